set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}

# SCAN INPUT TIE
# Every scan input waits on one tie cell until the chains are stitched after
# global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

# SWAP
# The odb swap refuses masters with more pins, so each flop is made anew
# under its own name with the same connections.
set swapped 0
set kept 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  set exempt 0
  foreach pattern $scan_exempt_masters {
    if {[string match $pattern $master_name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr kept
    continue
  }
  if {[regexp {^SDF[HL]x} $master_name] || [regexp {^ICG} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

if {[llength $unknown] > 0} {
  error "flops without a scan twin: [join [lrange $unknown 0 9] {, }]"
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"
global_connect
