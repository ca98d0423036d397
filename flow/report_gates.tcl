source [file dirname [info script]]/settings.tcl
source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/macros.tcl
set db $::env(GATES_DB)
read_db $db
source $platform_dir/setRC.tcl
read_sdc [file rootname $db].sdc
# Before the tree the clocks stay ideal.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { set tree_built 1; break }
}
if {$tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# CLOCK GATES
# For each gate: the flops it clocks through buffers, the box they span, how far the gate sits
# from their centre, and the setup slack at its enable.
proc gate_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend sinks {*}[gate_sinks [$out getNet]] }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set handle [open $::env(GATES_REPORT) w]
puts $handle [format "%-44s %6s %9s %9s %8s %9s" gate flops "width um" "height um" "off um" "enable ps"]
set count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} { error "clock gate [$inst getName] clocks no flop" }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  lassign [$inst getLocation] gate_x gate_y
  set centre_x [expr {[tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs]}]
  set centre_y [expr {[tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys]}]
  set off [microns [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]]
  set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  puts $handle [format "%-44s %6d %9.1f %9.1f %8.1f %9.1f" [$inst getName] [llength $sinks] $width $height $off $slack]
  incr count
}
close $handle
puts "GATES $count clock gates in $::env(GATES_REPORT)"
