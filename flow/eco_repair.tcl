source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads
set start_time [clock seconds]

source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/eco.odb
source $platform_dir/setRC.tcl
read_sdc $out/eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# No path from scan_en is timed or repaired here. Reason: sign-off sets scan_en to a constant by
# case analysis in both modes (0 in func, 1 in shift), so no check starts there; the flow SDC
# leaves it free only so that the shift paths into SI get hold repair, and those do not start at
# scan_en. Both exceptions are taken back before the SDC is written.
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Paths between the two clocks keep the extra hold margin of the earlier repairs, so that no swap
# takes it back.
source [file dirname [info script]]/macro_hold.tcl
crossing_hold_margin on

# PARASITICS
# The parasitics are those that the eco stage extracted from exactly these routes. REPAIR_TRIAL=1
# leaves out the detailed route and the extraction, for a trial on a global-routed database
# whose eco.spef holds the estimate from its global routes.
set trial [expr {[info exists ::env(REPAIR_TRIAL)] && $::env(REPAIR_TRIAL)}]
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef

# PORT BUDGETS ON THE ROUTES
# The port budgets count from the register whose clock arrives nearest the mean (at_mean_arrival).
# The SDC read in chose it on the tree's estimate, while sign-off chooses it on the extracted
# routes. In p19's rebuild the two choices were 11.8 ps apart at SS, and hold from scan_in[3] read
# +5.6 ps here and -6.2 ps with the SDC read again on the routes, as sign-off read -6.3 ps on the
# first build. So the SDC is read again here, and the exceptions above are set again after it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
crossing_hold_margin on

set block [ord::get_db_block]
set setup_margin 10                    ;# ps
set hold_margin 2                      ;# ps
set min_gain 0.1                       ;# ps
set slvt_limit 0.25
set summary {}

proc note {line} {
  lappend ::summary $line
  puts "REPAIR $line"
}

# TIMING FIGURES
# Worst slack and TNS are taken from the worst path to each endpoint. In run p19 the block's own
# worst-slack figure lagged behind the cell swaps: it read -538.43 ps after the setup swaps and
# -14.60 ps after the hold swaps that followed (the figure that a fresh session on the database
# gave), and after the sizing -303.44 ps at the fast corner, where no endpoint failed.
proc timing_figures {} {
  set figures [dict create]
  foreach scene {slow fast} {
    foreach check {max min} {
      set worst ""
      foreach path_end [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set worst [get_property $path_end slack]
      }
      if {$worst eq ""} { error "no $check path found at the $scene corner" }
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
      dict set figures $scene $check [list $worst $total $failing]
    }
  }
  return $figures
}

proc report_figures {title figures} {
  foreach scene {slow fast} {
    foreach check {max min} {
      lassign [dict get $figures $scene $check] worst total failing
      note [format "%-7s %-5s %-5s worst %8.2f ps  TNS %9.2f ps  failing %4d" $title $scene [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $failing]
    }
  }
}

# A worse worst slack, TNS or failing count in either check at either corner
proc worse_checks {before after} {
  set worse {}
  foreach scene {slow fast} {
    foreach check {max min} {
      lassign [dict get $before $scene $check] worst_before total_before failing_before
      lassign [dict get $after $scene $check] worst_after total_after failing_after
      if {min($worst_after, 0) < min($worst_before, 0) - $::min_gain || $total_after < $total_before - $::min_gain
          || $failing_after > $failing_before} {
        lappend worse "$scene [expr {$check eq "max" ? "setup" : "hold"}]"
      }
    }
  }
  return $worse
}

# Endpoints below a slack at either corner, worst first, as pins. Path ends are dropped at once,
# because any timing update invalidates them.
proc endpoints_below {check limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  return [lmap end [lsort -real -index 1 $ends] { lindex $end 0 }]
}

# Cells of the worst path to a pin, largest stage delay first
proc path_cells {pin check} {
  set stages {}
  set previous {}
  foreach path_end [find_timing_paths -to $pin -path_delay $check] {
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {} && ![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
        lappend stages [list [get_cells -of_objects $point_pin] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
  }
  return [lmap stage [lsort -real -decreasing -index 1 $stages] { lindex $stage 0 }]
}

# A swap moves the slack at the cell's outputs, and at the drivers of its inputs, whose load changes.
proc output_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

proc driver_pins {cell} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"] }
  }
  return $pins
}

proc pin_slacks {pins} {
  return [lmap pin $pins { list [get_property $pin slack_max] [get_property $pin slack_min] }]
}

# LAYOUT SIGNATURES
# Each net's wire and each cell's place, to show that only the routing step changes the layout
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  return [list [$wire count] [$wire length]]
}

proc cell_signature {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

proc layout_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] { dict set signatures "net [$net getName]" [wire_signature $net] }
  foreach inst [[ord::get_db_block] getInsts] { dict set signatures "cell [$inst getName]" [cell_signature $inst] }
  return $signatures
}

proc layout_changes {before} {
  set changes {}
  set seen 0
  foreach net [[ord::get_db_block] getNets] {
    set key "net [$net getName]"
    if {![dict exists $before $key]} continue
    incr seen
    if {[dict get $before $key] ne [wire_signature $net]} { lappend changes $key }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set key "cell [$inst getName]"
    if {![dict exists $before $key]} continue
    incr seen
    if {[dict get $before $key] ne [cell_signature $inst]} { lappend changes $key }
  }
  if {$seen < [dict size $before]} { lappend changes "[expr {[dict size $before] - $seen}] nets or cells removed" }
  return $changes
}

set layout_before [layout_signatures]

# BEFORE
set figures_before [timing_figures]
report_figures before $figures_before

# FOOTPRINTS
# A swap is taken only between masters with the same outline, pin shapes and routing-layer
# obstructions, so that every wire still lands on its pin. The threshold-voltage implant layers
# are the one thing allowed to differ.
proc box_keys {boxes {routing_only 0}} {
  set keys {}
  foreach box $boxes {
    if {[$box isVia]} {
      set layer [[$box getTechVia] getName]
    } else {
      set tech_layer [$box getTechLayer]
      if {$routing_only && [$tech_layer getType] ni {ROUTING CUT}} continue
      set layer [$tech_layer getName]
    }
    lappend keys [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $keys]
}

proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    lappend pins [list [$mterm getName] [box_keys $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [box_keys [$master getObstructions] 1]]
}

proc is_dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc flavour {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { return $flavour }
  return {}
}

set flavour_rank {R 0 L 1 SL 2}        ;# slowest first

set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [flavour [$master getName]] eq {}} continue
    dict set masters [$master getName] $master
  }
}

# Alternatives of each master, slowest first: its other flavours and any equivalent master of
# the same footprint
set footprints [dict map {name master} $masters { footprint $master }]
set by_footprint [dict create]
dict for {name shape} $footprints { dict lappend by_footprint $shape $name }
set alternatives [dict create]
set refused {}
dict for {name shape} $footprints {
  set library_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$library_cell eq "" || [is_dont_use $name]} continue
  set base [regsub {_ASAP7_75t_\w+$} $name {}]
  set others [dict get $by_footprint $shape]
  foreach tag {L R SL} { lappend others ${base}_ASAP7_75t_$tag }
  set choices {}
  foreach other [lsort -unique $others] {
    if {$other eq $name || ![dict exists $masters $other] || [is_dont_use $other]} continue
    set other_cell [lindex [get_lib_cells -quiet */$other] 0]
    if {$other_cell eq "" || ![sta::equiv_cells $library_cell $other_cell]} continue
    if {[dict get $footprints $other] ne $shape} {
      lappend refused "$name $other"
      continue
    }
    lappend choices [list $other [dict get $flavour_rank [flavour $other]]]
  }
  dict set alternatives $name [lmap choice [lsort -integer -index 1 $choices] { lindex $choice 0 }]
}
set pairs 0
dict for {name choices} $alternatives { incr pairs [llength $choices] }
note "$pairs swaps between masters offered, [llength $refused] refused for a different outline, pin or obstruction"
foreach pair [lrange $refused 0 9] { puts "REPAIR   refused $pair" }

# CELLS THAT MAY BE SWAPPED
# Flops and clock gates are dont_use or clocked, so they stay LVT, and the clock tree is left alone.
proc swappable {inst} {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} { return 0 }
  if {![dict exists $::alternatives [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc count_flavours {} {
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set tag [flavour $name]
    if {$tag ne {}} { dict incr flavours $tag }
  }
  return $flavours
}

proc flavour_share {flavours tag} {
  set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
  return [expr {double([dict get $flavours $tag]) / $cells}]
}

set flavours_before [count_flavours]
set logic_cells [expr {[dict get $flavours_before L] + [dict get $flavours_before R] + [dict get $flavours_before SL]}]
set slvt_cells [dict get $flavours_before SL]

# SWAP AND JUDGE
# A swap is kept only if its endpoint gains and no pin that the swap can move loses. For setup,
# hold at those pins may not fall below its margin. For hold, every path through the cell must
# keep the setup margin.
set moves {}
set tried [dict create]
proc try_swap {cell target endpoint purpose} {
  global setup_margin hold_margin min_gain slvt_cells slvt_limit logic_cells moves tried
  set inst [sta::sta_to_db_inst $cell]
  set from [[$inst getMaster] getName]
  # A swap refused for one endpoint may still help another, whose worst path runs through the
  # cell, so a refusal holds only for the endpoint it was judged on, and only in this round.
  set key "[get_full_name $endpoint] [$inst getName] $target"
  if {[dict exists $tried $key]} { return 0 }
  dict set tried $key 1
  set slvt_change [expr {([flavour $target] eq "SL") - ([flavour $from] eq "SL")}]
  if {$slvt_change > 0 && $slvt_cells + 1 > $slvt_limit * $logic_cells} { return 0 }

  set slack_property [expr {[string match *hold $purpose] ? "slack_min" : "slack_max"}]
  set outputs [output_pins $cell]
  set pins [concat $outputs [driver_pins $cell]]
  set endpoint_before [get_property $endpoint $slack_property]
  set pins_before [pin_slacks $pins]
  if {![$inst swapMaster [dict get $::masters $target]]} { error "swapMaster refused $target for [$inst getName]" }
  set endpoint_after [get_property $endpoint $slack_property]

  set keep [expr {$endpoint_after > $endpoint_before + $min_gain}]
  foreach before $pins_before after [pin_slacks $pins] {
    lassign $before setup_before hold_before
    lassign $after setup_after hold_after
    if {$setup_after < min($setup_before, $setup_margin) - $min_gain} { set keep 0 }
    if {$hold_after < min($hold_before, $hold_margin) - $min_gain} { set keep 0 }
  }
  if {[string match *hold $purpose]} {
    foreach after [pin_slacks $outputs] {
      if {[lindex $after 0] < $setup_margin} { set keep 0 }
    }
  }
  if {!$keep} {
    $inst swapMaster [dict get $::masters $from]
    return 0
  }
  incr slvt_cells $slvt_change
  lappend moves [list [$inst getName] $from $target $purpose]
  return 1
}

# Work along the worst path to each endpoint below the target, one swap at a time, and find the
# path again after each swap, since the worst path may then run elsewhere. Rounds repeat while
# any swap is kept. Within a round no cell is offered the same master twice for one endpoint; in
# run p13 a cell refused once was never offered again, and the last endpoint (-1.09 ps) kept
# five LVT cells on its path whose SLVT swap each gave it +1.8 ps with no pin losing.
proc repair_endpoints {purpose check target} {
  global flavour_rank alternatives
  set slack_property [expr {$check eq "max" ? "slack_max" : "slack_min"}]
  set kept 0
  for {set round 1} {$round <= 10} {incr round} {
    set ::tried [dict create]
    set round_moves 0
    set endpoints [endpoints_below $check $target]
    set done 0
    foreach endpoint $endpoints {
      if {[incr done] % 200 == 0} {
        puts "REPAIR $purpose round $round: $done of [llength $endpoints] endpoints, $round_moves swaps"
        flush stdout
      }
      while {[get_property $endpoint $slack_property] < $target} {
        set moved 0
        foreach cell [path_cells $endpoint $check] {
          set inst [sta::sta_to_db_inst $cell]
          if {![swappable $inst]} continue
          set from [[$inst getMaster] getName]
          set rank [dict get $flavour_rank [flavour $from]]
          # Setup tries the least leaky faster master first, hold the slowest.
          foreach name [dict get $alternatives $from] {
            set other [dict get $flavour_rank [flavour $name]]
            if {$purpose eq "setup" && $other < $rank} continue
            if {$purpose eq "hold" && $other > $rank} continue
            if {[try_swap $cell $name $endpoint $purpose]} {
              set moved 1
              break
            }
          }
          if {$moved} break
        }
        if {!$moved} break
        incr round_moves
      }
    }
    puts "REPAIR $purpose round $round: $round_moves swaps"
    incr kept $round_moves
    if {$round_moves == 0} break
  }
  return $kept
}

# SETUP
set setup_swaps [repair_endpoints setup max $setup_margin]
note [format "setup: %d swaps, worst setup now %.2f ps" $setup_swaps [lindex [dict get [timing_figures] slow max] 0]]

# HOLD BY SWAPS
set hold_swaps [repair_endpoints hold min $hold_margin]
note [format "hold: %d swaps, worst hold now %.2f ps" $hold_swaps [lindex [dict get [timing_figures] fast min] 0]]

# CLOCK BUFFER SWAPS
# A wire change costs a whole route here: the router, started on a database read in, takes the
# global route guides of every net (998,151 in run p19) and routes the whole block again, and in
# p19 it stopped on a pin without an access point and then took over 40 minutes a pass. So what
# the data-path swaps leave is taken next by the flavour of the clock buffers of the failing
# paths, which changes no wire: a faster buffer ahead of the launching register or a slower one
# ahead of the capturing register for setup, and the other way for hold. Such a swap moves the
# clock of every register below the buffer, so it is judged at the data pins and outputs of all
# of them, as a data swap is judged at its own pins. Buffers on both clock paths are left alone,
# and only the six nearest each register are tried.
set clock_levels 6
set clock_moves 0

# Clock buffers from a cell's clock pin up to its gate or the clock port, nearest first
proc clock_path_buffers {inst} {
  set found {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return {} }
  while {[llength $found] < $::clock_levels} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set driver NULL
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend found $driver
    set iterm [$driver findITerm A]
  }
  return $found
}

# Signal pins of every cell clocked below a clock buffer, through buffers and gates
set clock_pin_cache [dict create]
proc clocked_pins {buffer} {
  set key [$buffer getName]
  if {[dict exists $::clock_pin_cache $key]} { return [dict get $::clock_pin_cache $key] }
  set pins {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
          continue
        }
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
          lappend pins {*}[get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  dict set ::clock_pin_cache $key $pins
  return $pins
}

proc try_clock_swap {buffer target endpoint check} {
  global setup_margin hold_margin min_gain slvt_cells slvt_limit logic_cells moves
  set from [[$buffer getMaster] getName]
  set slvt_change [expr {([flavour $target] eq "SL") - ([flavour $from] eq "SL")}]
  if {$slvt_change > 0 && $slvt_cells + 1 > $slvt_limit * $logic_cells} { return 0 }
  set slack_property [expr {$check eq "min" ? "slack_min" : "slack_max"}]
  set pins [clocked_pins $buffer]
  set endpoint_before [get_property $endpoint $slack_property]
  set pins_before [pin_slacks $pins]
  if {![$buffer swapMaster [dict get $::masters $target]]} { error "swapMaster refused $target for [$buffer getName]" }
  set keep [expr {[get_property $endpoint $slack_property] > $endpoint_before + $min_gain}]
  foreach before $pins_before after [pin_slacks $pins] {
    lassign $before setup_before hold_before
    lassign $after setup_after hold_after
    if {[string is double -strict $setup_after] && $setup_after < min($setup_before, $setup_margin) - $min_gain} { set keep 0; break }
    if {[string is double -strict $hold_after] && $hold_after < min($hold_before, $hold_margin) - $min_gain} { set keep 0; break }
  }
  if {!$keep} {
    $buffer swapMaster [dict get $::masters $from]
    return 0
  }
  incr slvt_cells $slvt_change
  lappend moves [list [$buffer getName] $from $target "clock $check"]
  return 1
}

# Registers are dont_use for synthesis and stay out of the data-path swaps. A launching register
# may take another flavour of its own master, of the same footprint, here.
set register_alternatives [dict create]
dict for {name master} $masters {
  if {![$master isSequential] || [string match ICG* $name]} continue
  set library_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$library_cell eq ""} continue
  set base [regsub {_ASAP7_75t_\w+$} $name {}]
  set choices {}
  foreach tag {L R SL} {
    set other ${base}_ASAP7_75t_$tag
    if {$other eq $name || ![dict exists $masters $other]} continue
    set other_cell [lindex [get_lib_cells -quiet */$other] 0]
    if {$other_cell eq "" || ![sta::equiv_cells $library_cell $other_cell]} continue
    if {[dict get $footprints $other] ne [dict get $footprints $name]} continue
    lappend choices [list $other [dict get $flavour_rank $tag]]
  }
  if {[llength $choices]} { dict set register_alternatives $name [lmap choice [lsort -integer -index 1 $choices] { lindex $choice 0 }] }
}

proc repair_clock_buffers {check target} {
  global flavour_rank alternatives
  set slack_property [expr {$check eq "max" ? "slack_max" : "slack_min"}]
  set kept 0
  for {set round 1} {$round <= 5} {incr round} {
    set ::tried [dict create]
    set round_moves 0
    foreach endpoint [endpoints_below $check $target] {
      while {[get_property $endpoint $slack_property] < $target} {
        set path_end [lindex [find_timing_paths -to $endpoint -path_delay $check] 0]
        if {$path_end eq ""} break
        set start [get_property $path_end startpoint]
        set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        set capture_buffers [clock_path_buffers $capture]
        set launch_buffers {}
        if {![get_property $start is_port]} {
          set launch_buffers [clock_path_buffers [sta::sta_to_db_inst [get_cells -of_objects $start]]]
        }
        # Setup wants the launch earlier and the capture later; hold the other way.
        set candidates {}
        foreach buffer $launch_buffers {
          if {$buffer ni $capture_buffers} { lappend candidates [list $buffer [expr {$check eq "max" ? "faster" : "slower"}]] }
        }
        foreach buffer $capture_buffers {
          if {$buffer ni $launch_buffers} { lappend candidates [list $buffer [expr {$check eq "max" ? "slower" : "faster"}]] }
        }
        set moved 0
        # The launching register itself comes first: a faster flavour of it starts its paths sooner.
        if {![get_property $start is_port]} {
          set register [get_cells -of_objects $start]
          set from [[[sta::sta_to_db_inst $register] getMaster] getName]
          if {[dict exists $::register_alternatives $from]} {
            set names [dict get $::register_alternatives $from]
            if {$check eq "min"} { set names [lreverse $names] }
            set rank [dict get $flavour_rank [flavour $from]]
            foreach name $names {
              set other [dict get $flavour_rank [flavour $name]]
              if {$check eq "max" && $other <= $rank} continue
              if {$check eq "min" && $other >= $rank} continue
              if {[try_swap $register $name $endpoint [expr {$check eq "max" ? "register setup" : "register hold"}]]} { set moved 1; break }
            }
          }
        }
        # For setup the capturing register comes next, since a faster flavour needs less setup time.
        set capture_cell [get_cells -of_objects $endpoint]
        set from [[$capture getMaster] getName]
        if {!$moved && $check eq "max" && [dict exists $::register_alternatives $from]} {
          set rank [dict get $flavour_rank [flavour $from]]
          foreach name [dict get $::register_alternatives $from] {
            if {[dict get $flavour_rank [flavour $name]] <= $rank} continue
            if {[try_swap $capture_cell $name $endpoint "capture setup"]} { set moved 1; break }
          }
        }
        foreach candidate $candidates {
          if {$moved} break
          lassign $candidate buffer way
          set from [[$buffer getMaster] getName]
          if {![dict exists $alternatives $from]} continue
          set rank [dict get $flavour_rank [flavour $from]]
          set names [dict get $alternatives $from]
          if {$way eq "slower"} { set names [lreverse $names] }
          foreach name $names {
            set other [dict get $flavour_rank [flavour $name]]
            if {$way eq "faster" && $other <= $rank} continue
            if {$way eq "slower" && $other >= $rank} continue
            if {[try_clock_swap $buffer $name $endpoint $check]} { set moved 1; break }
          }
          if {$moved} break
        }
        if {!$moved} break
        incr round_moves
      }
    }
    puts "REPAIR clock buffers [expr {$check eq "max" ? "setup" : "hold"}] round $round: $round_moves swaps"
    incr kept $round_moves
    if {$round_moves == 0} break
  }
  return $kept
}

# The clock swaps move other paths, so the data-path swaps are offered again after them, and the
# passes repeat while either kind of swap is kept.
for {set pass 1} {$pass <= 3} {incr pass} {
  set pass_moves [repair_clock_buffers max $setup_margin]
  incr pass_moves [repair_clock_buffers min $hold_margin]
  incr clock_moves $pass_moves
  set data_moves [repair_endpoints setup max $setup_margin]
  incr data_moves [repair_endpoints hold min $hold_margin]
  incr setup_swaps $data_moves
  incr pass_moves $data_moves
  note [format "clock buffers, pass %d: %d swaps in all, worst setup now %.2f ps, worst hold now %.2f ps" $pass $pass_moves \
    [lindex [dict get [timing_figures] slow max] 0] [lindex [dict get [timing_figures] fast min] 0]]
  if {$pass_moves == 0} break
}

# SLEW
# Sign-off holds every pin to the Liberty's 320 ps at each corner on the extracted routes. The
# global-route stage keeps 25% in hand on its estimate, and still two lane pins of run p19 read
# 320.1 ps at FF here. The driver of each net with a pin above the bound takes a faster flavour,
# kept if the net then passes the bound and no pin that the swap moves loses its margins. The
# bound is set on the design for the report alone and put back to the Liberty's value after.
set slew_bound 304.0                   ;# ps
proc slew_nets {file {net ""}} {
  set_max_transition $::slew_bound [current_design]
  if {$net eq ""} {
    report_check_types -max_slew -violators -no_line_splits > $file
  } else {
    report_check_types -max_slew -violators -no_line_splits -net $net > $file
  }
  set_max_transition 320 [current_design]
  set nets [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> name slew]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} { dict set nets $net $slew }
  }
  close $handle
  return $nets
}
set slew_swaps 0
set slew_left 0
set slew_before [slew_nets $out/repair_slews.rpt]
dict for {name slew} $slew_before {
  set net [get_nets [string map {[ \\[ ] \\]} $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set fixed 0
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set from [[$inst getMaster] getName]
    if {[swappable $inst]} {
      set pins [concat [output_pins $cell] [driver_pins $cell]]
      set pins_before [pin_slacks $pins]
      foreach target [dict get $alternatives $from] {
        if {[dict get $flavour_rank [flavour $target]] <= [dict get $flavour_rank [flavour $from]]} continue
        $inst swapMaster [dict get $masters $target]
        set keep [expr {[dict size [slew_nets $out/repair_slew_net.rpt [get_full_name $net]]] == 0}]
        foreach before $pins_before after [pin_slacks $pins] {
          lassign $before setup_before hold_before
          lassign $after setup_after hold_after
          if {$setup_after < min($setup_before, $setup_margin) - $min_gain} { set keep 0 }
          if {$hold_after < min($hold_before, $hold_margin) - $min_gain} { set keep 0 }
        }
        if {$keep} {
          if {[flavour $target] eq "SL"} { incr slvt_cells }
          if {[flavour $from] eq "SL"} { incr slvt_cells -1 }
          lappend moves [list [$inst getName] $from $target slew]
          incr slew_swaps
          set fixed 1
          break
        }
        $inst swapMaster [dict get $masters $from]
      }
    }
  }
  if {!$fixed} {
    incr slew_left
    puts [format "REPAIR   slew %.1f ps on net %s left" $slew $name]
  }
}
note [format "slew: %d nets above %.0f ps, %d drivers swapped, %d nets left" [dict size $slew_before] $slew_bound \
  $slew_swaps $slew_left]

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps at TT, about 66 ps at SS on these routes. The tree
# stage sizes clock drivers on its own estimate, and a register hung on a branch net of a BUFx16f,
# the largest clock buffer, can stay above it. The driver of each register clock pin above the
# bound takes its SLVT flavour, judged at the pins of every register below it.
set clock_slew_bound 62.0              ;# ps at SS
set clock_slew_swaps 0
set clock_slew_left 0
set clock_slew_worst 0.0
foreach inst [$block getInsts] {
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set slew [get_property $clock_pin slew_max]
  if {$slew <= $clock_slew_bound} continue
  set driver NULL
  foreach term [[$clock_term getNet] getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  set fixed 0
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set from [[$driver getMaster] getName]
    set target [regsub {_ASAP7_75t_\w+$} $from {_ASAP7_75t_SL}]
    if {$target ne $from && [dict exists $masters $target]} {
      set pins [clocked_pins $driver]
      set pins_before [pin_slacks $pins]
      $driver swapMaster [dict get $masters $target]
      set keep [expr {[get_property $clock_pin slew_max] < $slew - $min_gain}]
      foreach before $pins_before after [pin_slacks $pins] {
        lassign $before setup_before hold_before
        lassign $after setup_after hold_after
        if {[string is double -strict $setup_after] && $setup_after < min($setup_before, $setup_margin) - $min_gain} { set keep 0; break }
        if {[string is double -strict $hold_after] && $hold_after < min($hold_before, $hold_margin) - $min_gain} { set keep 0; break }
      }
      if {$keep} {
        if {[flavour $from] ne "SL"} { incr slvt_cells }
        lappend moves [list [$driver getName] $from $target "clock slew"]
        incr clock_slew_swaps
        set fixed [expr {[get_property $clock_pin slew_max] <= $clock_slew_bound}]
      } else {
        $driver swapMaster [dict get $masters $from]
      }
    }
  }
  if {!$fixed} {
    incr clock_slew_left
    set clock_slew_worst [expr {max($clock_slew_worst, [get_property $clock_pin slew_max])}]
    puts [format "REPAIR   clock slew %.1f ps at %s left" [get_property $clock_pin slew_max] [$inst getName]]
  }
}
note [format "clock slew: %d drivers swapped, %d register clock pins left above %.0f ps (worst %.1f ps)" \
  $clock_slew_swaps $clock_slew_left $clock_slew_bound $clock_slew_worst]

set figures_swapped [timing_figures]
set flavours_swapped [count_flavours]
report_figures swapped $figures_swapped
set setup_left [endpoints_below max $setup_margin]
set hold_left [endpoints_below min $hold_margin]

# The steps below change wires, and the router, started on a database read in, routes the whole
# block again. So they are taken only when the swaps leave an endpoint below zero, which sign-off
# would fail, and not for the margins alone. In run p20 the swaps left +5.8 ps of setup, and the
# sizing that followed for the 10 ps margin sent the router over the whole block for 15 nets.
set rework [expr {[llength [endpoints_below max 0]] > 0 || [llength [endpoints_below min 0]] > 0}]
if {!$rework} {
  set setup_left {}
  set hold_left {}
}

# Swaps change no wire, so the database after them stands in for the whole stage if the resized
# cells, the buffers and their routes turn out worse.
set touched_nets {}
set buffers {}
set resized {}
set removed 0
if {$rework} {
  write_db $out/repair_swapped.odb
}

# SETUP BY SIZING
# Endpoints that the swaps leave below the margin get a stronger cell of the same function and
# flavour on their path, judged as a swap is. In run p19 the last 18 endpoints ran through one
# trunk of SLVT cells already, from a register under the ungated tree to registers behind a lane
# gate, whose clock paths share no buffer. A resized cell may be wider, so it is placed again
# with the hold buffers, and every net on it is routed anew.
proc drive_base {name} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name {}]
}

set drives [dict create]
dict for {name master} $masters {
  if {[is_dont_use $name]} continue
  dict lappend drives "[drive_base $name] [flavour $name]" [list $name [$master getWidth]]
}
set stronger [dict create]
dict for {group members} $drives {
  foreach member $members {
    lassign $member name width
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$library_cell eq ""} continue
    set choices {}
    foreach other $members {
      lassign $other other_name other_width
      if {$other_name eq $name || $other_width < $width} continue
      set other_cell [lindex [get_lib_cells -quiet */$other_name] 0]
      if {$other_cell eq "" || ![sta::equiv_cells $library_cell $other_cell]} continue
      lappend choices $other
    }
    if {[llength $choices] > 0} {
      dict set stronger $name [lrange [lmap choice [lsort -integer -index 1 $choices] { lindex $choice 0 }] 0 2]
    }
  }
}

proc resizable {inst} {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} { return 0 }
  if {![dict exists $::stronger [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc repair_sizing {target} {
  set kept 0
  for {set round 1} {$round <= 5} {incr round} {
    set ::tried [dict create]
    set round_moves 0
    foreach endpoint [endpoints_below max $target] {
      while {[get_property $endpoint slack_max] < $target} {
        set moved 0
        foreach cell [path_cells $endpoint max] {
          set inst [sta::sta_to_db_inst $cell]
          if {![resizable $inst]} continue
          foreach name [dict get $::stronger [[$inst getMaster] getName]] {
            if {[try_swap $cell $name $endpoint size]} {
              lappend ::resized [$inst getName]
              set moved 1
              break
            }
          }
          if {$moved} break
        }
        if {!$moved} break
        incr round_moves
      }
    }
    puts "REPAIR sizing round $round: $round_moves cells"
    incr kept $round_moves
    if {$round_moves == 0} break
  }
  return $kept
}

if {[llength $setup_left] > 0} {
  set size_moves [repair_sizing $setup_margin]
  set resized [lsort -unique $resized]
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets $net }
    }
  }
  report_figures sized [timing_figures]
  set hold_left [endpoints_below min $hold_margin]
}

# The incremental route starts after the sizing, because it would reroute every net of a cell
# that was only tried. The kept sizes are taken back and made again under it.
set final_masters [dict create]
foreach name $resized {
  set inst [$block findInst $name]
  dict set final_masters $name [$inst getMaster]
  foreach move $moves {
    lassign $move cell_name from to purpose
    if {$cell_name eq $name && $purpose eq "size"} {
      $inst swapMaster [dict get $masters $from]
      break
    }
  }
}
if {$rework} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -start_incremental
}
dict for {name master} $final_masters {
  [$block findInst $name] swapMaster $master
}

# USEFUL SKEW ON LAUNCH REGISTERS
# An endpoint that the swaps and sizes leave below the margin may start at a register with time
# to spare at its own inputs. Such a register takes its clock one buffer earlier, from the net
# that feeds its leaf buffer. In run p19 the last 18 endpoints all started at
# gen_lane[1].u_lane/state[3], clocked at 456 ps on the global routes, with 282 ps of setup slack
# at its D input and 34 ps of hold slack on the paths it launches at FF. The move is judged on
# the arrivals before it, since the two clock nets have no parasitics until they are extracted.
# Hold from the register must keep the gain plus the margin at each corner, and so must setup at
# its inputs. The moves come before the hold buffers, which see the register launch earlier than
# it will on the routes (its new branch has no wire yet), and the figures after extraction judge
# the moves with the rest of the stage.
set max_skew_moves 20
set skew_moves {}
proc scene_slack {pin check scene direction} {
  set worst 1e30
  foreach path_end [find_timing_paths -$direction $pin -path_delay $check -scenes $scene] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
if {$rework} {
  set launches {}
  foreach endpoint [endpoints_below max $setup_margin] {
    foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
      # The start point of a register path is its output pin.
      set start [get_property $path_end startpoint]
      if {[get_property $start is_port]} continue
      set cell_name [get_full_name [get_cells -of_objects $start]]
      if {$cell_name ni $launches} { lappend launches $cell_name }
    }
  }
  foreach cell_name $launches {
    if {[llength $skew_moves] >= $max_skew_moves} break
    set cell [get_cells $cell_name]
    set inst [sta::sta_to_db_inst $cell]
    set iterm NULL
    foreach candidate [$inst getITerms] {
      if {[[$candidate getMTerm] getSigType] eq "CLOCK"} { set iterm $candidate }
    }
    if {$iterm eq "NULL"} continue
    set name "$cell_name/[[$iterm getMTerm] getName]"
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    set leaf [$iterm getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach pin [$leaf getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL" || [llength [$feed getBTerms]] > 0} continue
    set feed_pin [get_pins "[[$driver getInst] getName]/A"]
    set gain_slow [expr {[get_property $clock_pin arrival_max_rise] - [get_property $feed_pin arrival_max_rise]}]
    set gain_fast [expr {[get_property $clock_pin arrival_min_rise] - [get_property $feed_pin arrival_min_rise]}]
    if {$gain_slow <= 0} continue
    set setup_room 1e30
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $input] eq $name} continue
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack]} { set setup_room [expr {min($setup_room, $slack)}] }
    }
    set hold_slow [scene_slack $clock_pin min slow from]
    set hold_fast [scene_slack $clock_pin min fast from]
    set fits [expr {$setup_room > $gain_slow + $setup_margin && $hold_slow > $gain_slow + $hold_margin
      && $hold_fast > $gain_fast + $hold_margin}]
    note [format "useful skew: %s %s, %.1f ps earlier at SS and %.1f ps at FF; setup at its inputs %.1f ps, hold from it %.1f ps at SS and %.1f ps at FF" \
      $name [expr {$fits ? "moves from [$leaf getName] to [$feed getName]" : "stays"}] $gain_slow $gain_fast $setup_room $hold_slow $hold_fast]
    if {!$fits} continue
    $iterm disconnect
    $iterm connect $feed
    lappend touched_nets $leaf $feed
    lappend skew_moves [list [$inst getName] [$leaf getName] [$feed getName]]
  }
}
if {[llength $skew_moves] > 0} {
  set hold_left [endpoints_below min $hold_margin]
}

# HOLD BUFFERS
# What the swaps leave gets buffers ahead of the endpoint while its setup slack keeps the margin.
# The new nets and the nets that they split have no parasitics until they are extracted, so the
# estimate here is short of the routed delay.
set hold_buffer BUFx2_ASAP7_75t_R
set max_hold_buffers 3                 ;# on one endpoint
if {[llength $hold_left] > 0} {
  foreach endpoint $hold_left {
    set count 0
    while {$count < $max_hold_buffers && [get_property $endpoint slack_min] < $hold_margin} {
      set input_net [sta::sta_to_db_net [get_nets -of_objects $endpoint]]
      set buffer [insert_buffer -load_pins $endpoint -buffer_cell $hold_buffer -buffer_name hold_repair -net_name hold_repair]
      if {[get_property $endpoint slack_max] < $setup_margin} {
        set name [get_full_name $buffer]
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} { error "the hold buffer $name could not be taken out again" }
        lappend touched_nets $input_net
        incr removed
        break
      }
      lappend touched_nets $input_net [sta::sta_to_db_net [get_nets -of_objects $endpoint]]
      lappend buffers [get_full_name $buffer]
      incr count
    }
    note [format "hold buffers: %d ahead of %s, %.2f ps estimated" $count [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
}

# LEGALISE
# Every cell but the new buffers and the resized cells is locked, so that nothing else moves.
set outcome repaired
set placed_again [concat $buffers $resized]
if {[llength $placed_again] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $placed_again} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # One free site on each side of every placed cell, so that no new neighbour takes the access
  # points of a pin that is already routed. In run p19 the incremental route stopped on the SE
  # pin of a flop beside the hold buffers (DRT-1231), with and without the resized cells.
  # get_cells takes the names one at a time: a list of escaped names finds none of them.
  set padded {}
  foreach name $placed_again { lappend padded {*}[get_cells $name] }
  if {[llength $padded] != [llength $placed_again]} { error "found [llength $padded] of the [llength $placed_again] placed cells" }
  set_placement_padding -instances $padded -left 1 -right 1
  set placed [expr {![catch {detailed_placement}]}]
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$placed} {
    note "the hold buffers or resized cells found no legal place, so they are left out"
    set outcome swapped
  }
}

# GLOBAL ROUTE OF THE TOUCHED NETS
# The incremental global route also takes the wire off a net whose buffer was taken out again.
set routed 0
if {$outcome eq "repaired" && $rework} {
  if {[llength $placed_again] > 0} {
    check_placement -verbose
    global_connect
  }
  set touched_nets [lsort -unique $touched_nets]
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set routed [expr {[llength $touched_nets] > 0}]
}

# LAYOUT CHECK
# Before the detailed route, wires and places must equal those read in, except for the wires
# taken off the touched nets and the new buffers.
if {$outcome eq "repaired"} {
  set allowed [concat [lmap net $touched_nets { string cat "net " [$net getName] }] [lmap name $placed_again { string cat "cell " $name }]]
  set changes {}
  foreach key [layout_changes $layout_before] {
    if {$key ni $allowed} { lappend changes $key }
  }
  if {[llength $changes] > 0} {
    puts "REPAIR layout changed outside the routing step: [lrange $changes 0 19]"
    error "[llength $changes] wires or cells changed outside the routing step"
  }
  note "layout check: no wire or cell changed but the [llength $touched_nets] touched nets, [llength $buffers] buffers and [llength $resized] resized cells"
}
unset layout_before

# DETAILED ROUTE OF THE TOUCHED NETS
# The router can stop on a pin without an access point on a net that was not touched (DRT-1231).
# Such a net loses its wire too, and the route is run again. A route that fails or leaves
# violations keeps the swaps alone.
set route_iterations 12
set rerouted 0
if {$routed && !$trial} {
  set layout_before_route [layout_signatures]
  for {set attempt 1} {1} {incr attempt} {
    set route_log $out/repair_route_$attempt.log
    set command [list detailed_route -droute_end_iter $route_iterations -output_drc $out/repair_drc.rpt -verbose 1]
    if {![catch {tee -file $route_log $command}]} break
    set handle [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$attempt == 3 || [llength $pins] == 0} {
      note "the detailed route failed, see $route_log"
      set outcome swapped
      break
    }
    foreach {line pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net found for the pin $pin_name in $route_log" }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend touched_nets [$iterm getNet]
      note "detailed route attempt $attempt: $pin_name has no access point, so [[$iterm getNet] getName] is routed again"
    }
  }
  if {$outcome eq "repaired"} {
    set violations [drt::detailed_route_num_drvs]
    set rerouted [llength [lsearch -all -inline [layout_changes $layout_before_route] {net *}]]
    note "detailed route: $violations violations, $rerouted nets rewired, [expr {$rerouted - [llength $touched_nets]}] of them untouched"
    if {$violations > 0} {
      note "the route left $violations violations, in repair_drc.rpt"
      set outcome swapped
    }
  }
}

# OUTPUTS
# Written before any extraction, which drops the router's patches
file delete $out/repair.spef
if {$outcome eq "repaired"} {
  write_db $out/repair.odb
}
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]
crossing_hold_margin off
write_sdc -no_timestamp $out/repair.sdc
crossing_hold_margin on
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Only the touched nets lack parasitics, but extraction covers the whole block.
if {$outcome eq "repaired" && $routed && !$trial} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/repair.spef
  read_spef -corner slow $out/repair.spef
  read_spef -corner fast $out/repair.spef
}

# AFTER
if {$outcome eq "repaired"} {
  set figures_after [timing_figures]
  report_figures after $figures_after
  set flavours_after [count_flavours]

  # A worse result at either corner, or too much SLVT, keeps the swaps alone if they are not
  # worse, and otherwise the database read in.
  set worse [worse_checks $figures_before $figures_after]
  if {[flavour_share $flavours_after SL] > $slvt_limit} { lappend worse "SLVT share" }
  if {[llength $worse] > 0} {
    note "worse after repair: [join $worse {, }]"
    set outcome [expr {$routed && [llength [worse_checks $figures_before $figures_swapped]] == 0 ? "swapped" : "input"}]
  }
}

if {$outcome eq "swapped"} {
  note "the swaps alone are kept, without the resized cells and the hold buffers"
  file copy -force $out/repair_swapped.odb $out/repair.odb
  file delete $out/repair.spef
  set figures_after $figures_swapped
  set moves [lsearch -all -inline -not -index 3 $moves size]
  set resized {}
  set buffers {}
  set skew_moves {}
  set touched_nets {}
  set rerouted 0
} elseif {$outcome eq "input"} {
  note "the database read in is kept"
  file copy -force $out/eco.odb $out/repair.odb
  file delete $out/repair.spef
  set figures_after $figures_before
  set moves {}
  set resized {}
  set buffers {}
  set skew_moves {}
  set touched_nets {}
  set rerouted 0
}

# SUMMARY
set swapped [dict create]
foreach move $moves {
  lassign $move cell_name from to purpose
  if {$purpose eq "size"} {
    dict incr swapped "size [regsub {_ASAP7_75t_\w+$} $from {}] -> [regsub {_ASAP7_75t_\w+$} $to {}] [flavour $to]"
  } else {
    dict incr swapped "$purpose [regsub {_ASAP7_75t_\w+$} $from {}] [flavour $from] -> [flavour $to]"
  }
}
foreach key [lsort [dict keys $swapped]] { note [format "swapped %4d  %s" [dict get $swapped $key] $key] }
if {$outcome ne "repaired"} { report_figures kept $figures_after }
set flavours_after [dict get [dict create input $flavours_before swapped $flavours_swapped repaired [count_flavours]] $outcome]
note [format "cells: %d LVT, %d RVT, %d SLVT, SLVT %.2f%% (was %.2f%%, at most %.0f%%)" \
  [dict get $flavours_after L] [dict get $flavours_after R] [dict get $flavours_after SL] \
  [expr {100 * [flavour_share $flavours_after SL]}] [expr {100 * [flavour_share $flavours_before SL]}] [expr {100 * $slvt_limit}]]
set size_count [llength [lsearch -all -index 3 $moves size]]
note "$outcome: [expr {[llength $moves] - $size_count}] cells swapped, $size_count resizes on [llength $resized] cells, [llength $buffers] hold buffers ($removed taken out again for setup), [llength $skew_moves] registers clocked one buffer earlier, [llength $touched_nets] nets touched, $rerouted nets rewired by the router"
note "run time [expr {[clock seconds] - $start_time}] s"

set handle [open $out/repair.rpt w]
puts $handle [join $summary \n]
close $handle
