# GATE BALANCE
# The tree builder clocks most gated groups earlier than the ungated registers, up to 80 ps at
# SS, which turned thousands of paths between them into hold misses. A chain of buffers in front
# of each early gate's clock pin brings its registers' mean arrival to that of the ungated
# registers. Later groups are left as they are.
set gate_balance_buffer BUFx4_ASAP7_75t_L
set gate_balance_master [[ord::get_db] findMaster $gate_balance_buffer]
set gate_balance_step 20.0             ;# ps at SS, about one BUFx4 with a short wire
set gate_balance_count 0

# The gate that a clock pin hangs from, through buffers, "ungated" on the clk port alone, or
# "other" for cfg_clk
proc clock_source {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? "ungated" : "other"}]
    }
    set driver NULL
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [expr {[clock_source [$inst findITerm CLK]] eq "ungated" ? $inst : "other"}]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock source found within 64 buffers of [[$term getInst] getName]"
}

# {source {count sum}} of the clk registers' arrivals at SS, in ps
proc gate_arrivals {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq "other"} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![dict exists $sums $source]} { dict set sums $source {0 0.0} }
    lassign [dict get $sums $source] count total
    dict set sums $source [list [expr {$count + 1}] [expr {$total + $arrival}]]
  }
  return $sums
}

proc add_gate_buffers {gate count} {
  global gate_balance_master gate_balance_count
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set feed [$clock_pin getNet]
    set net [odb::dbNet_create $block "clknet_gate_balance_$gate_balance_count"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $gate_balance_master "clkbuf_gate_balance_$gate_balance_count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    incr gate_balance_count
  }
}

# Two rounds: the second corrects what the step estimate missed.
for {set round 1} {$round <= 2} {incr round} {
  set sums [gate_arrivals]
  if {![dict exists $sums ungated]} { error "no ungated clk register found" }
  lassign [dict get $sums ungated] count total
  set target [expr {$total / $count}]
  set spread {}
  set added 0
  dict for {source value} $sums {
    if {$source eq "ungated"} continue
    lassign $value count total
    set gap [expr {$target - $total / $count}]
    lappend spread $gap
    set buffers [expr {int(floor($gap / $gate_balance_step + 0.5))}]
    if {$buffers > 0} {
      add_gate_buffers $source $buffers
      incr added $buffers
    }
  }
  puts [format "GATE BALANCE round %d: ungated mean %.1f ps, gated groups from %.1f ps early to %.1f ps late, %d buffers added" \
    $round $target [tcl::mathfunc::max {*}$spread] [expr {-[tcl::mathfunc::min {*}$spread]}] $added]
  estimate_parasitics -placement
}
set sums [gate_arrivals]
lassign [dict get $sums ungated] count total
set target [expr {$total / $count}]
set spread {}
dict for {source value} $sums {
  if {$source eq "ungated"} continue
  lassign $value count total
  lappend spread [expr {$target - $total / $count}]
}
puts [format "GATE BALANCE after: gated groups from %.1f ps early to %.1f ps late, %d buffers in all" \
  [tcl::mathfunc::max {*}$spread] [expr {-[tcl::mathfunc::min {*}$spread]}] $gate_balance_count]
