# KEPT SPARE CELLS
# Sourced by the placement stage in place of spares.tcl when the settings name
# a spare list (spare_places). Each spare of that list is made again under its
# name, in its kind at the flavour spare_vt, at its place and orientation. The
# cells are FIRM, so that legalization moves the logic around them instead.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_clock_net [[$spare_block findBTerm $spare_clock] getNet]
set db [ord::get_db]

# SPARE LIST
set spare_list {}
set channel [open $spare_places]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master x y orientation
    if {![regexp "^(${spare_prefix}_\\d+)_" $name -> cluster_name] || $orientation eq ""} {
        error "$spare_places: cannot read the line '$line'"
    }
    lappend spare_list [list $cluster_name $name [regsub {_R$} $master _$spare_vt] $x $y $orientation]
}
close $channel
if {[llength $spare_list] == 0} {
    error "$spare_places: no spare cell listed"
}

# TIE CELLS FIRST
# Each cluster's tie-low cell drives the net that holds its spares' inputs.
set spare_instances {}
set low_nets [dict create]
foreach spare [lsort -index 1 $spare_list] {
    lassign $spare cluster_name name master x y orientation
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master for $name"
    }
    set inst [odb::dbInst_create $spare_block $found $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}]
    $inst setPlacementStatus FIRM
    lappend spare_instances $inst
    if {[string match *_tielo $name]} {
        set low_net [odb::dbNet_create $spare_block ${cluster_name}_low]
        [$inst findITerm L] connect $low_net
        dict set low_nets $cluster_name $low_net
    }
}

# INPUTS
foreach inst $spare_instances {
    regexp "^(${spare_prefix}_\\d+)_" [$inst getName] -> cluster_name
    if {![dict exists $low_nets $cluster_name]} {
        error "cluster $cluster_name has no tie-low cell"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$iterm isClocked]} {
            $iterm connect $spare_clock_net
        } else {
            $iterm connect [dict get $low_nets $cluster_name]
        }
    }
}

# Repair may neither size nor remove the spares. A flop marked so would stop
# the tree builder, so the flops stay free and hold only their clock.
foreach inst $spare_instances {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$spare_block getNets] {
    if {[string match ${spare_prefix}_*_low [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare cells: [llength $spare_instances] in [dict size $low_nets] clusters, kept from $spare_places"
