# TREE BALANCE
# The cfg_clk tree is much smaller than the clk tree, so a chain of buffers between the cfg_clk
# port and its tree delays it to the clk tree's mean arrival at SS, where the setup paths between
# the two clocks are timed. Hold between them is repaired at FF afterwards.
set balance_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $balance_buffer]
set port [$block findBTerm cfg_clk]
lassign [[lindex [$port getBPins] 0] getBoxes] port_box
set row_height_dbu [[[lindex [$block getRows] 0] getBBox] dy]
set balance_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set balance_y [expr {[[$block getCoreArea] yMax] - 4 * $row_height_dbu}]
set balance_count 0

proc clock_gap {corner} {
  return [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
}

proc add_balance_buffer {} {
  global block port balance_master balance_x balance_y balance_count
  set root [$port getNet]
  set output [odb::dbNet_create $block "cfg_clk_balance_$balance_count"]
  $output setSigType CLOCK
  foreach pin [$root getITerms] {
    $pin disconnect
    $pin connect $output
  }
  set buffer [odb::dbInst_create $block $balance_master "cfg_clk_balance_buffer_$balance_count"]
  $buffer setLocation [expr {int($balance_x)}] [expr {int($balance_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $output
  incr balance_count
}

# One buffer gives the delay of each, and the rest follow at once.
set gap [clock_gap slow]
puts [format "BALANCE cfg_clk arrives %.1f ps before clk at SS" $gap]
if {$gap > 0} {
  add_balance_buffer
  estimate_parasitics -placement
  set step [expr {$gap - [clock_gap slow]}]
  if {$step <= 0} { error "a balance buffer did not delay cfg_clk" }
  set more [expr {int(round($gap / $step)) - 1}]
  for {set count 0} {$count < $more} {incr count} { add_balance_buffer }
  estimate_parasitics -placement
}
puts [format "BALANCE %d buffers of about %.1f ps: cfg_clk ends %.1f ps before clk at SS, %.1f ps at FF" \
  $balance_count [expr {$gap > 0 ? $step : 0}] [clock_gap slow] [clock_gap fast]]
