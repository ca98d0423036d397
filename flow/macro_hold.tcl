# fakeram inputs need about 50 ps of hold, and from the tree to the extracted routes run p11 lost
# 17 ps of hold there (-7.4 ps at FF on the LDC address). During hold repair only, the macros'
# clock pins carry the clock's hold uncertainty plus this margin, so their inputs get more delay
# than the register inputs do.
set macro_hold_extra 25
set macro_clock_hold_uncertainty 8     ;# the SDC's hold uncertainty, ps

proc macro_hold_margin {state} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} { lappend pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] }
    }
  }
  if {[llength $pins] == 0} { error "no macro clock pin found" }
  if {$state eq "on"} {
    set_clock_uncertainty -hold [expr {$::macro_clock_hold_uncertainty + $::macro_hold_extra}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# The hand-off views are timed with ideal edges at the clock ports, which leave the paths between
# clk and cfg_clk about 6 ps less hold than sign-off's modelled port drivers do (run p14: -2.87 ps
# at FF). During hold repair those paths carry 10 ps more than the SDC's 33 ps, so the views pass
# without any condition on the parent's clock drivers.
set crossing_hold_extra 10
set crossing_hold_uncertainty 33       ;# the SDC's hold uncertainty between the clocks, ps

proc crossing_hold_margin {state} {
  set uncertainty $::crossing_hold_uncertainty
  if {$state eq "on"} { set uncertainty [expr {$uncertainty + $::crossing_hold_extra}] }
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold $uncertainty
  set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold $uncertainty
}
