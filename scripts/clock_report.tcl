proc rising_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock $early $late]
        }
    }
    return {}
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set macro_clock_pins {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macros [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} { lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
}

# REGISTERS
# Arrivals are in the SDC's time unit. Clock gates and macros are no registers
# here.
puts [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers early mean late spread]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -edge_triggered -clock_pins]
    foreach scene $scenes {
        set early_min inf
        set late_max -inf
        set sum 0.0
        set count 0
        foreach pin $pins {
            if {[dict exists $macros [get_full_name [get_property $pin instance]]]} continue
            set arrival [rising_arrival $pin $scene]
            if {![llength $arrival] || [lindex $arrival 0] ne $name} continue
            lassign $arrival -> early late
            set early_min [expr {min($early_min, $early)}]
            set late_max [expr {max($late_max, $late)}]
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
        if {!$count} {
            puts [format "%-8s %-6s %9d   no propagated arrival" $name $scene 0]
            continue
        }
        set mean($name,$scene) [expr {$sum / $count}]
        puts [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $name $scene $count \
            $early_min $mean($name,$scene) $late_max [expr {$late_max - $early_min}]]
    }
}

# SRAM CLOCK PINS
puts ""
puts [format "%-32s %-6s %9s %9s %9s" "SRAM clock pin" corner early late "from mean"]
foreach pin $macro_clock_pins {
    foreach scene $scenes {
        set arrival [rising_arrival $pin $scene]
        if {![llength $arrival]} {
            puts [format "%-32s %-6s   no clock" [get_full_name $pin] $scene]
            continue
        }
        lassign $arrival name early late
        if {![info exists mean($name,$scene)]} {
            puts [format "%-32s %-6s %9.1f %9.1f   no registers on %s" [get_full_name $pin] $scene $early $late $name]
            continue
        }
        set offset [expr {($early + $late) / 2.0 - $mean($name,$scene)}]
        puts [format "%-32s %-6s %9.1f %9.1f %9.1f" [get_full_name $pin] $scene $early $late $offset]
    }
}
