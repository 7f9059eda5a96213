# SPARE CELLS
# Sourced by the placement stage after global placement, scan stitching and
# repair, so the spares join no chain and no repair has seen them. Each cluster
# gets one cell of each kind in spare_mix, a TIELO that holds every spare
# input low, and a flop on the compute clock. Outputs are left open.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_x0 [expr {[$spare_core xMin] / double($spare_dbu)}]
set spare_y0 [expr {[$spare_core yMin] / double($spare_dbu)}]
set spare_x1 [expr {[$spare_core xMax] / double($spare_dbu)}]
set spare_y1 [expr {[$spare_core yMax] / double($spare_dbu)}]

proc spare_unit {name} {
    foreach {unit prefixes} $::spare_units {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} { return $unit }
        }
    }
    return ""
}

# MACRO KEEPOUTS
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_keepouts [list \
        [expr {[$box xMin] / double($spare_dbu) - $spare_macro_clearance}] \
        [expr {[$box yMin] / double($spare_dbu) - $spare_macro_clearance}] \
        [expr {[$box xMax] / double($spare_dbu) + $spare_macro_clearance}] \
        [expr {[$box yMax] / double($spare_dbu) + $spare_macro_clearance}]]
}

proc spare_site_free {x y} {
    foreach box $::spare_keepouts {
        lassign $box xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { return 0 }
    }
    return 1
}

# CELLS BY UNIT
# Synthesis names only the registers by their unit, so a unit's region is
# where its registers lie. Every logic cell counts towards the density.
set spare_cells_by_unit [dict create]
set spare_logic_cells {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set point [list [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}]]
    lappend spare_logic_cells $point
    set unit [spare_unit [$inst getName]]
    if {$unit ne ""} { dict lappend spare_cells_by_unit $unit $point }
}

proc spare_window_count {points x y} {
    set half_x [expr {$::spare_pitch_x / 2.0}]
    set half_y [expr {$::spare_pitch_y / 2.0}]
    set count 0
    foreach point $points {
        lassign $point px py
        if {abs($px - $x) < $half_x && abs($py - $y) < $half_y} { incr count }
    }
    return $count
}

proc spare_unit_counts {x y} {
    set counts [dict create]
    dict for {unit points} $::spare_cells_by_unit {
        set count [spare_window_count $points $x $y]
        if {$count > 0} { dict set counts $unit $count }
    }
    return $counts
}

# CLUSTER GRID
# A regular grid over the core, centred on it. Points on or next to a macro,
# and points with too little logic around them to need a spare, are dropped.
set columns [expr {int(($spare_x1 - $spare_x0) / $spare_pitch_x)}]
set rows [expr {int(($spare_y1 - $spare_y0) / $spare_pitch_y)}]
set origin_x [expr {$spare_x0 + (($spare_x1 - $spare_x0) - ($columns - 1) * $spare_pitch_x) / 2.0}]
set origin_y [expr {$spare_y0 + (($spare_y1 - $spare_y0) - ($rows - 1) * $spare_pitch_y) / 2.0}]
set spare_clusters {}
set served_units [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$origin_x + $column * $spare_pitch_x}]
        set y [expr {$origin_y + $row * $spare_pitch_y}]
        if {![spare_site_free $x $y]} continue
        if {[spare_window_count $spare_logic_cells $x $y] < $spare_min_cells} continue
        set main_unit ""
        set main_count 0
        dict for {unit count} [spare_unit_counts $x $y] {
            if {$count > $main_count} {
                set main_unit $unit
                set main_count $count
            }
        }
        lappend spare_clusters [list $x $y $main_unit grid]
        dict set served_units $main_unit 1
    }
}

# UNITS OFF THE GRID
# A unit that no grid cluster lies in gets a cluster of its own, in the bin of
# half a pitch that holds most of its cells.
foreach {unit prefixes} $spare_units {
    if {[dict exists $served_units $unit] || ![dict exists $spare_cells_by_unit $unit]} continue
    set bin_x [expr {$spare_pitch_x / 2.0}]
    set bin_y [expr {$spare_pitch_y / 2.0}]
    set bins [dict create]
    foreach point [dict get $spare_cells_by_unit $unit] {
        lassign $point px py
        dict incr bins [list [expr {int(($px - $spare_x0) / $bin_x)}] [expr {int(($py - $spare_y0) / $bin_y)}]]
    }
    set best {}
    set best_count 0
    foreach key [lsort [dict keys $bins]] {
        lassign $key i j
        set x [expr {$spare_x0 + ($i + 0.5) * $bin_x}]
        set y [expr {$spare_y0 + ($j + 0.5) * $bin_y}]
        if {[dict get $bins $key] > $best_count && [spare_site_free $x $y]} {
            set best [list $x $y]
            set best_count [dict get $bins $key]
        }
    }
    if {$best eq ""} {
        error "no free spot for a spare cluster in the $unit"
    }
    lappend spare_clusters [list {*}$best $unit unit]
    dict set served_units $unit 1
}

# INSTANCES
# Cells of a cluster start side by side in two rows at the cluster's point,
# and detailed placement legalizes them there.
set spare_clock_net [[$spare_block findBTerm $spare_clock] getNet]
set db [ord::get_db]
set index 0
set spare_instances {}
foreach cluster $spare_clusters {
    lassign $cluster x y unit source
    set cluster_name [format "%s_%02d" $spare_prefix $index]
    incr index

    set tie [odb::dbInst_create $spare_block [$db findMaster $spare_tie_low] ${cluster_name}_tielo]
    set low_net [odb::dbNet_create $spare_block ${cluster_name}_low]
    [$tie findITerm L] connect $low_net
    set members [list $tie]

    foreach {kind master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $spare_block [$db findMaster $master] ${cluster_name}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$iterm isClocked]} {
                    $iterm connect $spare_clock_net
                } else {
                    $iterm connect $low_net
                }
            }
            lappend members $inst
        }
    }

    set row_y [expr {$spare_y0 + round(($y - $spare_y0) / $row_height) * $row_height}]
    set left [expr {$spare_x0 + round(($x - $spare_x0) / $site_width) * $site_width}]
    set offset 0.0
    foreach inst $members {
        set width [expr {[[$inst getMaster] getWidth] / double($spare_dbu)}]
        if {$offset + $width > $spare_cluster_width} {
            set offset 0.0
            set row_y [expr {$row_y + $row_height}]
        }
        $inst setLocation [expr {round(($left + $offset) * $spare_dbu)}] [expr {round($row_y * $spare_dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        lappend spare_instances $inst
    }
    puts [format "spare cluster %s at (%.1f, %.1f) in the %s (%s)" $cluster_name $x $y $unit $source]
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
puts "spare cells: [llength $spare_instances] in [llength $spare_clusters] clusters"
