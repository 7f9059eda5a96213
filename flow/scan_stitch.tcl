set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin leads back to,
# through clock gates, buffers and inverters.
proc clock_source {net} {
  global clock_source_cache
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set key [$net getName]
    if {[info exists clock_source_cache($key)]} {
      return $clock_source_cache($key)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      set clock_source_cache([$start getName]) $source
      return $source
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

set scan_flops {}
set flop_domain [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  dict set flop_domain [$inst getName] $domain
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    if {$domain eq ""} {
      error "scan flop [$inst getName] has no clock port behind its clock pin"
    }
    lappend scan_flops $inst
  }
}

# SYNCHRONIZERS
# A first stage samples a register of the other domain within three gates,
# repeaters not counted, and drives the D pin of one register, its second
# stage, through at most a reset gate or two. It is stitched right ahead of that
# register, so that its output reaches no other register, and it never ends
# a chain.
proc fanin_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {![[$inst getMaster] isCore]} {
    return $found
  }
  set step [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? 0 : 1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - $step}]]
    }
  }
  return $found
}

proc sole_register_load {net depth} {
  if {$net eq "NULL" || $depth < 0 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[is_register $inst]} {
    if {[[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    return NULL
  }
  if {![[$inst getMaster] isCore]} {
    return NULL
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    return NULL
  }
  return [sole_register_load [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
}

set second_stage [dict create]
set is_second [dict create]
set crossing_receivers [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  set domain [dict get $flop_domain $name]
  set foreign 0
  foreach source [fanin_registers [[$inst findITerm D] getNet] 3] {
    set source_domain [dict get $flop_domain [$source getName]]
    if {$source_domain ne "" && $source_domain ne $domain} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  dict set crossing_receivers $name 1
  set next [sole_register_load [[$inst findITerm QN] getNet] 3]
  if {$next ne "NULL" && [regexp {^SDF} [[$next getMaster] getName]] && \
      [dict get $flop_domain [$next getName]] eq $domain} {
    dict set second_stage $name $next
    dict set is_second [$next getName] 1
  }
}
puts "scan stitch: [dict size $crossing_receivers] crossing receivers,\
  [dict size $second_stage] synchronizer pairs"

# ORDER BY LOCATION
# Flops are ordered along a Hilbert curve over two squares side by side, so
# that consecutive pieces of the order are compact regions.
proc hilbert_index {order x y} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

set die [$block getDieArea]
set square [expr {[$die dy]}]
set curve_order 8
set cells [expr {1 << $curve_order}]
proc curve_key {inst} {
  global square cells curve_order
  lassign [$inst getLocation] x y
  set half [expr {$x >= $square}]
  set cx [expr {min($cells - 1, int(($x - $half * $square) * $cells / double($square)))}]
  set cy [expr {min($cells - 1, int($y * $cells / double($square)))}]
  return [expr {$half * $cells * $cells + [hilbert_index $curve_order $cx $cy]}]
}

set units_by_domain [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $is_second $name]} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend unit [dict get $second_stage $name]
  }
  dict lappend units_by_domain [dict get $flop_domain $name] [list [curve_key $inst] $unit]
}

foreach domain [dict keys $units_by_domain] {
  if {$domain ni [list $scan_main_clock $scan_test_clock]} {
    error "scan flops clocked from $domain, which has no chain"
  }
}

# CHAINS
# Chains 0 to 14 share the clk flops within one flop of each other, and
# chain 15 holds the reg_clk flops. A pair that would overfill a chain by one
# trades places with the next single flop.
proc split_units {units chain_count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set chains {}
  set pending {}
  set queue $units
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members {}
    set count 0
    while {$count < $target} {
      set unit ""
      if {[llength $pending] > 0 && $count + [llength [lindex $pending 0]] <= $target} {
        set unit [lindex $pending 0]
        set pending [lrange $pending 1 end]
      } elseif {[llength $queue] > 0} {
        set unit [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$count + [llength $unit] > $target} {
          lappend pending $unit
          continue
        }
      } else {
        break
      }
      lappend members $unit
      incr count [llength $unit]
    }
    lappend chains $members
  }
  if {[llength $pending] > 0 || [llength $queue] > 0} {
    error "scan stitch could not balance [llength $pending] pairs"
  }
  return $chains
}

proc sorted_units {entries} {
  set units {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend units [lindex $entry 1]
  }
  return $units
}

set chains [split_units [sorted_units [dict get $units_by_domain $scan_main_clock]] \
  $scan_clock_chains]
if {[dict exists $units_by_domain $scan_test_clock]} {
  lappend chains [sorted_units [dict get $units_by_domain $scan_test_clock]]
} else {
  lappend chains {}
}
if {[llength $chains] != $scan_chain_count} {
  error "scan stitch built [llength $chains] chains, not $scan_chain_count"
}

# WIRING
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The netlist ties each scan output low, by a tie cell or a buffer behind
# one. The tie goes, and the port is driven from the tail of its chain.
proc untie_scan_output {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    $bterm disconnect
    return
  }
  set inst [$driver getInst]
  if {[is_tie $inst]} {
    $bterm disconnect
    if {[load_count $net] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    return
  }
  if {[regexp {^BUF} [[$inst getMaster] getName]] && [load_count $net] == 1} {
    set input_net [[$inst findITerm A] getNet]
    set tie [driver_iterm $input_net]
    if {$tie ne "NULL" && [is_tie [$tie getInst]]} {
      odb::dbInst_destroy $inst
      $bterm disconnect
      odb::dbNet_destroy $net
      if {[load_count $input_net] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $input_net
      }
      return
    }
  }
  error "$name is driven by [$inst getName], not by a tie"
}

proc distance_to_port {inst name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# TAILS
# The end nearer the scan ports is the head. The tail may not be a receiver
# of a crossing: a chain whose tail is one ends on another of its flops
# instead, and a chain made only of receivers, such as the staging
# registers, trades one of them for a plain flop of the nearest chain of its
# domain that can spare one.
proc is_receiver {unit} {
  return [dict exists $::crossing_receivers [[lindex $unit end] getName]]
}

proc plain_singles {units} {
  set found {}
  for {set index 0} {$index < [llength $units]} {incr index} {
    set unit [lindex $units $index]
    if {[llength $unit] == 1 && ![is_receiver $unit]} {
      lappend found $index
    }
  }
  return $found
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set units [lindex $chains $chain]
  if {[llength $units] == 0} {
    error "scan chain $chain is empty"
  }
  set head [lindex $units 0 0]
  set tail [lindex $units end end]
  set in_port "scan_in\[$chain\]"
  if {[distance_to_port $tail $in_port] < [distance_to_port $head $in_port]} {
    lset chains $chain [lreverse $units]
  }
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set units [lindex $chains $chain]
  if {![is_receiver [lindex $units end]]} {
    continue
  }
  set plain -1
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_receiver [lindex $units $index]]} {
      set plain $index
      break
    }
  }
  if {$plain < 0} {
    if {$chain >= $scan_clock_chains} {
      error "scan chain $chain holds only receivers of crossings"
    }
    set single -1
    for {set index 0} {$index < [llength $units]} {incr index} {
      if {[llength [lindex $units $index]] == 1} {
        set single $index
      }
    }
    set donor -1
    for {set distance 1} {$distance < $scan_clock_chains && $donor < 0} {incr distance} {
      foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
        if {$other >= 0 && $other < $scan_clock_chains && $donor < 0 &&
            [llength [plain_singles [lindex $chains $other]]] >= 2} {
          set donor $other
        }
      }
    }
    if {$single < 0 || $donor < 0} {
      error "scan chain $chain holds only receivers of crossings, and none can be traded"
    }
    set donor_units [lindex $chains $donor]
    set given [lindex [plain_singles $donor_units] 0]
    set plain_unit [lindex $donor_units $given]
    lset donor_units $given [lindex $units $single]
    lset chains $donor $donor_units
    set units [lreplace $units $single $single]
    lappend units $plain_unit
  } else {
    set units [concat [lreplace $units $plain $plain] [list [lindex $units $plain]]]
  }
  lset chains $chain $units
}

# STITCH
set tie_net [$block findNet scan_si_tie]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach unit [lindex $chains $chain] {
    foreach inst $unit {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }
  }
  set out_port "scan_out\[$chain\]"
  untie_scan_output $out_port
  [$block findBTerm $out_port] connect $previous
}

if {[load_count $tie_net] > 0} {
  error "[load_count $tie_net] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net

# CHAIN LIST
# Written from the database as it stands, through whatever buffers and
# inverters repair put on the chains. A stage inverts when the way from the
# previous element's output to this flop's QN has an odd number of
# inversions, the flop itself included.
proc scan_successor {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF} $master_name]} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set turn [string match INV* $master_name]
      foreach next [scan_successor [[$inst findITerm Y] getNet]] {
        lassign $next kind item parity
        lappend found [list $kind $item [expr {$parity ^ $turn}]]
      }
    }
  }
  return $found
}

proc write_scan_chains {path} {
  global block scan_chain_count
  set channel [open $path w]
  puts $channel "# chain position instance inverting"
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while 1 {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        close $channel
        error "scan chain $chain branches or stops after position $position"
      }
      lassign [lindex $next 0] kind item parity
      if {$kind eq "port"} {
        puts $channel "$chain $position $item [expr {$parity ? {inverting} : {non-inverting}}]"
        break
      }
      set name [string map {\\ {}} [$item getName]]
      set stage [expr {$parity ^ 1}]
      puts $channel "$chain $position $name [expr {$stage ? {inverting} : {non-inverting}}]"
      set net [[$item findITerm QN] getNet]
      incr position
    }
  }
  close $channel
}

set lengths {}
foreach chain $chains {
  set count 0
  foreach unit $chain {
    incr count [llength $unit]
  }
  lappend lengths $count
}
puts "scan stitch: chain lengths $lengths"
