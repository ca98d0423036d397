source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/macros.tcl
read_db $out/place.odb
source $platform_dir/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the flops
# beside them. Their clock pins leave the root net here and join the nearest register leaf after.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK"} continue
    set net [$pin getNet]
    if {[$net getName] ne "clk"} { error "[$inst getName]/[[$pin getMTerm] getName] is not on the clk root net" }
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
puts "CTS [llength $macro_clock_pins] macro clock pins held off the tree"

# TREES
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# Clock wires run on M5 and above, so the tree is estimated with M5's resistance, not the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each leaf buffer whose input traces back to the clk port through buffers alone is ungated.
proc ungated_leaf {inst} {
  set input [$inst findITerm A]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
    set driver NULL
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set input [$driver findITerm A]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {[ungated_leaf $inst]} { lappend leaves [list $inst {*}[$inst getLocation]] }
}
if {[llength $leaves] == 0} { error "no ungated leaf buffer found on the clk tree" }

# Each macro clock pin gets a leaf buffer of its own beside the pin, at the depth of the register
# leaves. Hung straight on a register leaf, as in run p11, the macro pins loaded those leaves to a
# clock slew of 125 ps at TT. Fed from the net that feeds the nearest register leaf, as in run p20,
# eight macro buffers shared one such net with 11 leaf buffers: its slew reached 87.5 ps at SS on
# the routes, and 12 flops behind one of those leaves read 74.3 ps at TT against the 60 ps limit.
# So the macro buffers that would share a feed net get a feed buffer of their own, a sibling of
# that net's driver on the same input net, and the register leaves keep their net to themselves.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_feed_buffer BUFx12_ASAP7_75t_L
set macro_groups [dict create]
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  dict lappend macro_groups [[$best findITerm A] getNet] [list $pin $best_distance]
}
set macro_index 0
set feed_index 0
dict for {feed members} $macro_groups {
  set driver NULL
  foreach term [$feed getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "[$feed getName] is not driven by a clock buffer"
  }
  set parent [[$driver findITerm A] getNet]
  set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $macro_feed_buffer] "clkbuf_macro_feed_$feed_index"]
  set feeder_net [odb::dbNet_create $block "clknet_macro_feed_$feed_index"]
  $feeder_net setSigType CLOCK
  [$feeder findITerm A] connect $parent
  [$feeder findITerm Y] connect $feeder_net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member pin best_distance
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clkbuf_macro_$macro_index"]
    set net [odb::dbNet_create $block "clknet_macro_$macro_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feeder_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [[$pin getInst] getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [[$buffer getMaster] getWidth] : [$macro_box xMax]}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr sum_x $x
    incr sum_y $pin_y
    incr macro_index
    puts [format "CTS %s/%s on %s, fed by %s beside %s, %.1f um from its leaf buffer" [[$pin getInst] getName] \
      [[$pin getMTerm] getName] [$buffer getName] [$feeder getName] [$driver getName] [microns $best_distance]]
  }
  $feeder setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $feeder setPlacementStatus PLACED
  puts "CTS [$feeder getName] on [$parent getName] drives [llength $members] macro clock buffers"
  incr feed_index
}
detailed_placement

# PORT BUDGETS ON THE TREE
# With the tree built, the SDC measures the mean register arrival and counts port budgets from it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SLEW
# The tree builder sizes its buffers for delay and leaves the slew limit to the Liberty's 320 ps,
# while sign-off holds clock pins to 60 ps at TT. In run p19 a BUFx8 leaf under a clock gate gave
# seven flops 72.9 ps at TT (81.2 ps at SS). Each clock driver whose loads see more than the bound
# at SS is made one size larger, from the root down, and the pass repeats while any changes. In
# run p20 a bound of 52 ps on this estimate gave up to 79.2 ps at SS on the extracted routes, about
# 1.5 times the estimate, so the bound is 40 ps.
set clock_slew_bound 40.0
set clock_next_size {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R
  ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
}
proc clock_net_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc clock_pin_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "CLOCK" || ![$term isInputSignal]} continue
      if {[$term getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      lappend slews [list [get_property $pin slew_max] "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}
puts "CTS worst clock pin slews at SS before sizing: [lrange [clock_pin_slews] 0 4]"
# A buffer already at the largest size is split instead: a twin on the same input net takes the
# half of its loads on one side of the median along the wider spread, and each of the two moves
# to the load nearest the centre of its half, so both stay at the depth of the original. Sizing
# alone cannot cure a long net, and it loads the net above: in a probe of this stage, leaves made
# BUFx16f raised the slew of the level-4 net that feeds them from 24.8 to 84.9 ps.
set clock_split_index 0
proc nearest_load_location {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $terms]}]
  set mean_y [expr {$sum_y / [llength $terms]}]
  set best_distance 1e18
  foreach term $terms {
    set location [[$term getInst] getLocation]
    lassign $location x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} { set best $location; set best_distance $distance }
  }
  return $best
}
proc split_clock_net {net driver {cut {}}} {
  set block [ord::get_db_block]
  set loads [net_loads $net]
  # A net on a port, or driven from the port's net, stays whole: a twin or a moved driver there
  # lengthens the port's own net (a probe took clk from 72 to 227 ps at SS that way).
  if {[llength [$net getBTerms]] || [llength [[[$driver findITerm A] getNet] getBTerms]]} { return 0 }
  if {[llength $cut]} {
    lassign $cut axis at
    set kept {}
    set moved {}
    foreach load $loads {
      if {[lindex $load $axis] < $at} { lappend kept [lindex $load 0] } else { lappend moved [lindex $load 0] }
    }
    if {![llength $kept] || ![llength $moved]} { return 0 }
  } else {
    if {[llength $loads] < 4} { return 0 }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set kept [lmap load [lrange $loads 0 [expr {$half - 1}]] { lindex $load 0 }]
    set moved [lmap load [lrange $loads $half end] { lindex $load 0 }]
  }
  set twin [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$::clock_split_index"]
  set twin_net [odb::dbNet_create $block "clknet_split_$::clock_split_index"]
  incr ::clock_split_index
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach term $moved {
    $term disconnect
    $term connect $twin_net
  }
  $twin setLocation {*}[nearest_load_location $moved]
  $twin setPlacementStatus PLACED
  $driver setLocation {*}[nearest_load_location $kept]
  return 1
}
# Sign-off limits the slew at clock pins only. A net that feeds clock buffers and gates alone is
# held to a looser bound, since every split there adds a load to the net above: with 40 ps on
# every net, a probe split its way up to the clock gates' outputs and the root, and left them at
# 130 to 180 ps.
set clock_internal_slew_bound 60.0
proc net_slew_bound {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[[$term getInst] getMaster] isBlock]} { return $::clock_slew_bound }
    set master [[[$term getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master] && ![string match INV* $master]} { return $::clock_slew_bound }
  }
  return $::clock_internal_slew_bound
}
# A net with clock pins whose loads lie on both sides of a macro is split at the macro, whatever
# its estimate. The sink clusters of the tree builder ignore macros, and in run p21 three leaves
# joined registers in the channels between the KCC data macros, up to 62 um apart: the estimate
# gave 34 to 35 ps and the extracted routes 56.6 to 69.4 ps at SS, where the median leaf reads
# within 1 ps of its estimate.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# macro_gap LOADS: {axis cut} for the widest gap between loads along x or y that a macro fills,
# or {} when the loads do not straddle a macro
proc macro_gap {loads} {
  set best {}
  set best_width 0
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $loads]
    set other [expr {3 - $axis}]
    set low [tcl::mathfunc::min {*}[lmap load $loads { lindex $load $other }]]
    set high [tcl::mathfunc::max {*}[lmap load $loads { lindex $load $other }]]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set a [lindex $sorted [expr {$index - 1}] $axis]
      set b [lindex $sorted $index $axis]
      if {$b - $a <= $best_width} continue
      foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        lassign [expr {$axis == 1 ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] along0 along1 across0 across1
        if {$along0 >= $a && $along1 <= $b && $across1 > $low && $across0 < $high} {
          set best [list $axis [expr {($a + $b) / 2}]]
          set best_width [expr {$b - $a}]
          break
        }
      }
    }
  }
  return $best
}
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend loads [list $term $x $y]
  }
  return $loads
}
set clock_largest {BUFx16f_ASAP7_75t_L}
set clock_resized 0
set clock_split 0
set clock_macro_split 0
# replace_cell leaves the nets on a resized cell without parasitics, and their slews then read
# too low (a probe of this stage left a BUFx12 at 84.5 ps once re-estimated), so each pass
# estimates the wires again first.
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $clock_next_size $master] && $master ni $clock_largest} continue
    if {[net_slew_bound $net] == $clock_slew_bound && [string match BUF* $master]} {
      set cut [macro_gap [net_loads $net]]
      if {[llength $cut] && [split_clock_net $net $driver $cut]} {
        incr clock_macro_split
        incr changed
        continue
      }
    }
    if {[clock_net_slew $net] <= [net_slew_bound $net]} continue
    if {[dict exists $clock_next_size $master]} {
      replace_cell [get_cells [$driver getName]] [dict get $clock_next_size $master]
      incr clock_resized
      incr changed
    } elseif {[split_clock_net $net $driver]} {
      incr clock_split
      incr changed
    }
  }
  puts "CTS clock slew pass $pass: $changed drivers made one size larger or split"
  if {$changed == 0} break
}
detailed_placement
estimate_parasitics -placement
puts "CTS worst clock pin slews at SS after sizing $clock_resized drivers, splitting $clock_split nets and $clock_macro_split at macros: [lrange [clock_pin_slews] 0 4]"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew [clock_net_slew $net]
  if {$slew > [net_slew_bound $net]} { puts [format "CTS clock net %s still at %.1f ps at SS" [$net getName] $slew] }
}

source [file dirname [info script]]/gate_balance.tcl
detailed_placement
estimate_parasitics -placement
source [file dirname [info script]]/balance.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

puts "CTS after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Setup first, then hold at both corners with a margin for the routed parasitics. fakeram
# inputs need about 50 ps of hold, so repair may place several buffers per macro pin.
# Setup margin: in run p11 the worst functional slack fell from +3.7 ps after this repair to
# -48.6 ps on the global routes and -61.9 ps on the extracted detailed routes, so 65 ps is kept in
# hand here, and every failing endpoint is repaired, not only the worst fifth.
set setup_margin 65
set setup_tns_percent 100
set hold_margin 10
# Hold buffers may reach 10% of the cells: the gated groups later than the ungated registers
# left 3,759 hold misses after the tree, against 2,730 in run p15.
set hold_buffer_percent 10
source [file dirname [info script]]/macro_hold.tcl
detailed_placement
estimate_parasitics -placement
# During setup repair and the reports, no setup path starts at scan_en. Reason: sign-off sets
# scan_en to a constant by case analysis in both modes (0 in func, 1 in shift), so no setup check
# starts there; the flow SDC leaves it free so that shift paths get hold repair. In run p10 the
# worst setup path (-20.5 ps) ran from scan_en to a clock gate's SE. The exception is taken back
# before the SDC is written.
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent -skip_last_gasp -verbose
macro_hold_margin on
crossing_hold_margin on
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
macro_hold_margin off
crossing_hold_margin off
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
puts "CTS after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
foreach clock {clk cfg_clk} {
  foreach corner {slow fast} {
    puts [format "CTS insertion %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "CTS worst clock pin slews at SS after repair: [lrange [clock_pin_slews] 0 9]"
source [file dirname [info script]]/report_units.tcl
puts "CTS [report_units $out/cts_units.rpt] failing endpoints, by unit in cts_units.rpt"

write_db $out/cts.odb
unset_path_exceptions -setup -from [get_ports scan_en]
write_sdc -no_timestamp $out/cts.sdc
