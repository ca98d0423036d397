source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty $lib }
read_db $out/pdn.odb
read_sdc $out/pdn.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# TIES AND PORTS
# Synthesis leaves one tie cell per constant, so each load gets its own before placement.
repair_tie_fanout -separation 2 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 2 [lindex $tie_hi 0]/[lindex $tie_hi 1]
buffer_ports -inputs -outputs -buffer_cell $repair_buffer

# FILL PORT REGION
# The fill port registers are held to the north-west corner, near both the base pins (west edge,
# northern half) and the later revision's pins (north edge, western half).
set block [ord::get_db_block]
set core [$block getCoreArea]
set region_size [expr {40 * [$block getDbUnitsPerMicron]}]
set fill_region [odb::dbRegion_create $block fill_port]
odb::dbBox_create $fill_region [$core xMin] [expr {[$core yMax] - $region_size}] \
  [expr {[$core xMin] + $region_size}] [$core yMax]
set fill_group [odb::dbGroup_create $fill_region fill_port]
set fill_cells 0
foreach inst [$block getInsts] {
  if {[string match u_fill_in/* [$inst getName]]} {
    $fill_group addInst $inst
    incr fill_cells
  }
}
if {$fill_cells == 0} { error "no cell of u_fill_in found" }
puts "PLACE $fill_cells cells of u_fill_in in the north-west region"

# GLOBAL PLACEMENT
# Timing-driven weights pull the long pipeline nets in, and routability-driven inflation
# keeps the macro channels and the band above the macro row from overfilling.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains follow the placement: the clk flops fall into seven strips from west to east,
# each walked down its western half and back up its eastern half, so both ends lie near
# the north edge where the scan pins are. Chain 7 takes the cfg_clk flops the same way.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc walk {insts} {
  if {[llength $insts] == 0} { return {} }
  set placed {}
  foreach inst $insts { lappend placed [list $inst {*}[location $inst]] }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set band [expr {8 * 270}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set rows [dict create]
    foreach entry $part { dict lappend rows [expr {[lindex $entry 2] / $band}] $entry }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach entry $row { lappend order [lindex $entry 0] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Flops behind one clock gate follow each other in a chain, in the order of the walk, and the
# gates' groups follow in the order in which the walk first meets them. In p19's first tree, 2,675
# of the 3,759 hold misses were shifts from one gated subtree into another.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      return [[$pin getInst] getName]
    }
  }
  return [$net getName]
}

proc group_walk {insts} {
  set groups [dict create]
  foreach inst [walk $insts] { dict lappend groups [clock_group $inst] $inst }
  set order {}
  dict for {group members} $groups { lappend order {*}$members }
  return $order
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      error "[$inst getName] is a falling-edge scan flop, which the chain order does not handle"
    }
    lappend flops $inst
  }
  return $flops
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# A flop whose D comes from an input port through buffers only is a synchroniser's first stage.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# PORT BUFFERS
proc place_at_pin {buffer port core} {
  lassign [[lindex [$port getBPins] 0] getBoxes] pin_box
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# No chain may end on a first stage, so such a flop moves to the head of its chain.
proc stitch {index flops} {
  for {set turn 0} {$turn < [llength $flops] && [first_stage [lindex $flops end]]} {incr turn} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }

  # Input buffer at the pin, like every other input port. In run p12 chain 2 began straight at
  # its port, and sign-off failed it as a port with no buffer and with 2 ps of hold.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::repair_buffer] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm Y] connect $net
  place_at_pin $buffer $scan_in $core

  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect

  # Output buffer at the pin, like every other output port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::repair_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  place_at_pin $buffer $scan_out $core

  # The RTL's tied-low output buffer would still carry the port's name in the netlist, so it goes.
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      if {[$pin isOutputSignal]} { odb::dbInst_destroy [$pin getInst] }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts "SCAN chain $index: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [scan_flops clk]]
set config_flops [scan_flops cfg_clk]
set core_chains [expr {$scan_chains - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  stitch $chain [group_walk [lrange $core_flops $first $last]]
}
stitch $cfg_chain [group_walk $config_flops]

# The freed tie cells of the scan outputs would float, so they go.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

# The edits above destroy nets and cells under the timer; repair_design in the same session then
# crashed on a stale port net (signal 11 in dbNetwork::findFlatDbNet). Repair therefore runs in a
# session of its own, on the saved database.
write_db $out/stitched.odb
write_sdc -no_timestamp $out/stitched.sdc
