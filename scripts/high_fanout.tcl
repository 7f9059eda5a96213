# FANOUT AND SLACK OF THE HIGH-FANOUT REGISTERS
# Counts the loads that each register output reaches through buffers and
# inverters on the placed database, and gives the worst setup slack at SS
# through that output, for every register above min_fanout loads.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

read_db $layout_dir/place.odb
read_timing_libraries ss
read_sdc $flow_sdc
set_layout_rc
estimate_parasitics -placement

proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [tree_loads [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set min_fanout [expr {[info exists ::env(MIN_FANOUT)] ? $::env(MIN_FANOUT) : 64}]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [tree_loads [$iterm getNet]]
    if {$loads >= $min_fanout} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend rows [list [$inst getName] $loads [get_property $pin slack_max]]
    }
  }
}

set report $layout_dir/high_fanout.rpt
set channel [open $report w]
puts $channel [format "%-72s %7s %9s" register loads slack_ps]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts $channel [format "%-72s %7d %9.1f" {*}$row]
}
close $channel
puts "[llength $rows] registers with $min_fanout loads or more, listed in $report"
