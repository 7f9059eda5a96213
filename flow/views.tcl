set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

set views_script [file normalize [info script]]
set handoff_dir [file normalize [setting HANDOFF_DIR $layout_dir/handoff]]
set mode_sdc [dict create \
    func $flow_sdc \
    shift [file normalize [setting SHIFT_SDC_FILE $repo_dir/constraints/shift.sdc]]]
set step [setting VIEW_STEP ""]

# Every timing view and constraint file is made in a session of its own,
# started from the first one.
proc view_session {kind name} {
    set ::env(VIEW_STEP) [list $kind $name]
    exec [info nameofexecutable] -no_init -exit $::views_script >@ stdout 2>@ stderr
    unset ::env(VIEW_STEP)
}

# Worst slacks of the register, input and output paths at both corners, one
# line an endpoint, to compare two readings of a mode's constraints.
proc slack_record {} {
    set lines {}
    foreach corner {ss ff} {
        foreach side {max min} {
            set found [concat \
                [find_timing_paths -path_delay $side -scenes $corner -group_path_count 200 -endpoint_path_count 1] \
                [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -scenes $corner -group_path_count 200 -endpoint_path_count 1] \
                [find_timing_paths -to [all_outputs] -path_delay $side -scenes $corner -group_path_count 200 -endpoint_path_count 1]]
            foreach end $found {
                lappend lines [format "%s %s %s %.3f" $corner $side [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
            }
        }
    }
    return [lsort -unique $lines]
}

# HAND-OFF SET
if {$step eq ""} {
    file delete -force $handoff_dir
    file mkdir $handoff_dir
    read_db $layout_dir/final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

    # PIN ORDER
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } else {
            set edge east
        }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
        }
        lappend pins [list [$bterm getName] $edge [join [lsort -unique $layers] ,] [expr {[$box xCenter] / double($dbu)}]]
    }
    set channel [open $handoff_dir/pin_order.txt w]
    puts $channel "# port edge layer x_um"
    foreach pin [lsort -real -index 3 $pins] {
        puts $channel [format "%s %s %s %.3f" {*}$pin]
    }
    close $channel

    # LAYOUT, NETLIST AND PARASITICS
    file copy $layout_dir/final.gds $handoff_dir/$design_top.gds
    file copy $layout_dir/final.v $handoff_dir/$design_top.v
    file copy $layout_dir/final.spef $handoff_dir/$design_top.spef
    file copy $layout_dir/scan_chains.txt $handoff_dir/scan_chains.txt

    # TIMING MODELS AND CONSTRAINTS
    foreach corner {ss ff} { view_session timing $corner }
    foreach mode [dict keys $mode_sdc] {
        view_session constraints $mode
        view_session readback $mode
    }

    # LISTING
    set listing [list \
        $design_top.gds "layout, the kit's cells merged in, the SRAMs as empty cells named after their macros" \
            "copy of final.gds, merged from final.def by the final stage" \
        $design_top.lef "abstract: outline, signal pins, obstructions on the routing layers, supply pins on M9" \
            "write_abstract_lef -bloat_occupied_layers on final.odb" \
        ${design_top}_ss.lib "timing model at SS" \
            "write_timing_model on final.odb and final.spef, SS libraries only, func SDC without set_driving_cell" \
        ${design_top}_ff.lib "timing model at FF" \
            "write_timing_model on final.odb and final.spef, FF libraries only, func SDC without set_driving_cell" \
        $design_top.v "scan-inserted netlist, without fill, taps and end caps" \
            "copy of final.v, written by the final stage" \
        $design_top.spef "extracted parasitics" \
            "copy of final.spef, extracted by the final stage" \
        ${design_top}_func.sdc "constraints of the function mode, port delays against fixed reference pins" \
            "write_sdc after func.sdc on final.odb and final.spef at SS and FF, clock tree built" \
        ${design_top}_shift.sdc "constraints of the scan shift mode, port delays against fixed reference pins" \
            "write_sdc after shift.sdc on final.odb and final.spef at SS and FF, clock tree built" \
        pin_order.txt "every signal port with its edge, layer and x, west to east" \
            "pin shapes of final.odb" \
        scan_chains.txt "scan chains, flop by flop in shift order, with polarity" \
            "copy of the placement stage's scan_chains.txt"]
    set channel [open $handoff_dir/contents.txt w]
    puts $channel [format "%-22s %10s  %-90s %s" "# file" bytes contents "made by"]
    foreach {name contents source} $listing {
        puts $channel [format "%-22s %10d  %-90s %s" $name [file size $handoff_dir/$name] $contents $source]
    }
    close $channel
    puts "hand-off set written to $handoff_dir"
    exit
}

lassign $step kind name
read_db $layout_dir/final.odb

# TIMING MODEL
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the next level up.
if {$kind eq "timing"} {
    set corner $name
    read_timing_libraries $corner
    # The SPEF goes in ahead of the SDC, so that the mean clock arrival that
    # places the port delays is measured on the extracted wires.
    read_spef $layout_dir/final.spef

    # The model would count the clock port's driving cell into every arc,
    # which makes hold look better at the next level than flat timing does, so
    # the SDC is read without its set_driving_cell lines.
    set channel [open $flow_sdc]
    set text [string map [list \\\n " "] [read $channel]]
    close $channel
    set view_sdc $layout_dir/views_$corner.sdc
    set channel [open $view_sdc w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
    }
    close $channel

    set ::clock_tree_built 1
    read_sdc $view_sdc
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $handoff_dir/${design_top}_$corner.lib
    exit
}

read_timing_libraries {ss ff}
foreach corner {ss ff} {
    read_spef -corner $corner $layout_dir/final.spef
}
set written_sdc $handoff_dir/${design_top}_$name.sdc
set slack_file $layout_dir/views_${name}_slacks.txt

# CONSTRAINTS
# The mode's SDC places the port delays at the mean clock arrival through a
# procedure of the sign-off installation. Written out after the tree, they name
# the chosen reference pins and need no outside file.
if {$kind eq "constraints"} {
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $name]
    set raw_sdc $layout_dir/views_$name.sdc
    write_sdc $raw_sdc

    # write_sdc names the SS library of the driving cell, which a session at FF
    # does not have, so the cell is left to be found by name at each corner.
    set channel [open $raw_sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
    if {[regexp -line {^\s*source\M} $text]} {
        error "$written_sdc would source another file"
    }
    set channel [open $written_sdc w]
    puts -nonewline $channel $text
    close $channel

    set channel [open $slack_file w]
    puts $channel [join [slack_record] \n]
    close $channel
    exit
}

# READ BACK
# A fresh session without the sign-off procedures reads the written SDC and
# must find the same slacks as the mode's own SDC gave.
if {$kind eq "readback"} {
    read_sdc $written_sdc
    set channel [open $slack_file]
    set expected [split [string trim [read $channel]] \n]
    close $channel
    set found [slack_record]
    set missing {}
    set extra {}
    foreach line $expected { dict set missing $line 1 }
    foreach line $found {
        if {[dict exists $missing $line]} {
            dict unset missing $line
        } else {
            lappend extra $line
        }
    }
    set missing [dict keys $missing]
    if {[llength $missing] || [llength $extra]} {
        puts "$name: slacks of the mode's SDC that the written one lacks:\n[join [lrange $missing 0 9] \n]"
        puts "$name: slacks of the written SDC that the mode's lacks:\n[join [lrange $extra 0 9] \n]"
        error "[file tail $written_sdc] does not time as [file tail [dict get $mode_sdc $name]] does"
    }
    puts "[file tail $written_sdc] reads back alone: [llength $found] endpoint slacks as the mode's SDC gave"
    exit
}

error "unknown view step $step"
