source [file dirname [info script]]/../flow/settings.tcl
set out $::env(ECO_DIR)
set_thread_count $threads

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# START STATE
# Every cell's master and place, to count what this step adds, resizes or moves.
set start [dict create]
set placed 0
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { incr placed }
}

# FILL PORTS
# The pins are ordered from west to east by the mean x of the cells on their nets (the port
# buffer and any hold buffer), and cells at the same x from north to south, so no two nets cross.
set fill_names [list fill_valid fill_ready]
for {set bit 0} {$bit < 160} {incr bit} { lappend fill_names "fill_data\[$bit\]" }
set ports {}
foreach name $fill_names {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name is missing" }
  set x 0.0
  set y 0.0
  set cells 0
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
  }
  if {$cells == 0} { error "port $name reaches no cell" }
  lappend ports [list $name [expr {$x / $cells}] [expr {$y / $cells}]]
}
proc by_place {a b} {
  set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
  if {$order == 0} { set order [expr {[lindex $a 2] > [lindex $b 2] ? -1 : [lindex $a 2] < [lindex $b 2] ? 1 : 0}] }
  return $order
}
set ports [lsort -command by_place $ports]

# PIN SLOTS
# The fill pins take M5 on the north edge, as the base's north pins do: 0.024 x 0.084 um, centred
# on an M5 track, at least 0.144 um apart. They stay on the western half, at least 4 um from the
# corner, so the clock pins and their keep-out east of the middle are untouched. Each pin stands
# over its cell where it can and is pushed east or west only to keep the spacing.
set die [$block getDieArea]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set spacing [expr {round(0.144 * $dbu)}]
set west [expr {[$die xMin] + round(4.0 * $dbu)}]
set east [expr {([$die xMin] + [$die xMax]) / 2 - round(0.012 * $dbu)}]
proc track_up {x} { return [expr {$::track_origin + int(ceil(double($x - $::track_origin) / $::track_step)) * $::track_step}] }
proc track_down {x} { return [expr {$::track_origin + int(floor(double($x - $::track_origin) / $::track_step)) * $::track_step}] }

set slots {}
set last [expr {$west - $spacing}]
foreach port $ports {
  set x [track_up [expr {max(round([lindex $port 1]), $last + $spacing, $west)}]]
  lappend slots $x
  set last $x
}
set next [expr {$east + $spacing}]
for {set index [expr {[llength $slots] - 1}]} {$index >= 0} {incr index -1} {
  set x [track_down [expr {min([lindex $slots $index], $next - $spacing)}]]
  lset slots $index $x
  set next $x
}
if {[lindex $slots 0] < $west} { error "the fill pins do not fit on the western half of the north edge" }

# WIRES BEFORE
# Each net's wire as its encoded entries, and its guides, to find the nets that this step touches.
proc wire_key {net} {
  set key {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire length]} {incr index} { lappend key [$wire getOpcode $index] [$wire getData $index] }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return "[join $key] | [lsort $guides]"
}
set wires_before [dict create]
foreach net [$block getNets] { dict set wires_before [$net getName] [wire_key $net] }

# dbWire gives its length as a bare pointer, so the lengths come from the router's report.
set fill_nets [lmap name $fill_names { [[$block findBTerm $name] getNet] getName }]
proc fill_lengths {file} {
  report_wire_length -net $::fill_nets -detailed_route -file $file
  set lengths [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+)} $line -> net length]} { dict set lengths $net $length }
  }
  close $handle
  return $lengths
}
set lengths_before [fill_lengths $out/fill_pins_base_wires.csv]

# MOVE AND REROUTE
# Only the fill nets lose their wires, and the global router gives them new guides.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

set pin_y [expr {([$die yMax] - round(0.042 * $dbu)) / double($dbu)}]
foreach port $ports x $slots {
  set name [lindex $port 0]
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] $pin_y] -pin_size {0.024 0.084} -placed_status
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts [format "ECO pin %s at x %.3f um, over cells at x %.3f um, y %.3f um" $name [expr {$x / double($dbu)}] \
    [expr {[lindex $port 1] / $dbu}] [expr {[lindex $port 2] / $dbu}]]
}

global_route -end_incremental -congestion_report_file $out/fill_pins_congestion.rpt

# A trial on a database from global routing stops here, since it has no detailed wires to keep.
if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
  write_db $out/fill_pins_global.odb
  exit 0
}

# HELD WIRES
# The detailed router keeps existing wires only in its first passes and still takes the memory of
# a full route (33 GB when tried), so every other signal net is held out of its sight. Each
# becomes special, with the shapes that it has in a window around the fill nets as special wires,
# and its own wire detached until the fill nets are routed. The fill wires must then stay 1 um
# inside the window, so that every shape near them was in the router's view. The special wires
# are marked as core wiring, since the router extends an unmarked one by half its width at each
# end and then misjudges corner and end-of-line spacing to the real wire.
set window_x0 [$die xMin]
set window_y0 [$die yMax]
set window_x1 [lindex $slots end]
set window_y1 [$die yMax]
foreach port $ports {
  set window_x1 [expr {max($window_x1, round([lindex $port 1]))}]
  set window_y0 [expr {min($window_y0, round([lindex $port 2]))}]
}
set window_margin [expr {round(15.0 * $dbu)}]
set window_x1 [expr {min($window_x1 + $window_margin, [$die xMax])}]
set window_y0 [expr {max($window_y0 - $window_margin, [$die yMin])}]
puts [format "ECO window %.1f %.1f %.1f %.1f um" [expr {$window_x0 / $dbu}] [expr {$window_y0 / $dbu}] \
  [expr {$window_x1 / $dbu}] [expr {$window_y1 / $dbu}]]

# wire_shapes WIRE: {layer x0 y0 x1 y1} for a segment, {via x0 y0 x1 y1 x y} for a via
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}
# wire_patches WIRE: {layer x0 y0 x1 y1} for each patch. The path iterator leaves patches out, so
# they are read from the wire's entries, where the router writes each one as a path of its own:
# the layer, the origin's x and y, then the rectangle's four offsets.
proc wire_patches {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    set start [expr {$index - 3}]
    if {$start < 0 || ([$wire getOpcode $start] & 31) != 0 || ([$wire getOpcode [expr {$start + 1}]] & 31) != 4
        || ([$wire getOpcode [expr {$start + 2}]] & 31) != 5} {
      error "a patch of net [[$wire getNet] getName] does not follow its own path and origin"
    }
    set layer [odb::dbTechLayer_getTechLayer [ord::get_db_tech] [$wire getData $start]]
    set x [$wire getData [expr {$start + 1}]]
    set y [$wire getData [expr {$start + 2}]]
    lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] left bottom right top
    lappend patches [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  }
  return $patches
}

proc in_window {x0 y0 x1 y1 {margin 0}} {
  return [expr {$x1 >= $::window_x0 - $margin && $x0 <= $::window_x1 + $margin
    && $y1 >= $::window_y0 - $margin && $y0 <= $::window_y1 + $margin}]
}

set fill_set [dict create]
foreach name $fill_nets { dict set fill_set $name 1 }

# hold_nets ROUTED: holds every signal net whose name is not a key of ROUTED, and returns them
proc hold_nets {routed} {
  set held {}
  set held_shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
      foreach shape $shapes {
        if {[in_window {*}[lrange $shape 1 4] $::dbu]} {
          lappend shapes {*}[wire_patches $wire]
          break
        }
      }
      foreach shape $shapes {
        lassign $shape object x0 y0 x1 y1 via_x via_y
        if {![in_window $x0 $y0 $x1 $y1]} continue
        if {$swire eq "NULL"} { set swire [odb::dbSWire_create $net ROUTED] }
        if {$via_x ne {}} {
          odb::dbSBox_create $swire $object $via_x $via_y COREWIRE
        } else {
          odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 COREWIRE
        }
        incr held_shapes
      }
      $wire detach
    }
    # The router reads every net's guides, so those of a held net wait outside the database.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  puts "ECO [llength $held] nets held, $held_shapes of their shapes in the window"
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    if {$swire ne "NULL"} { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
  }
}

# The router finds pin access afresh, and writing it over the base's access points crashed
# (dbITerm::setAccessPoint on a stale point), so those are cleared before each route.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set pin_access [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    if {[$inst getPinAccessIdx] >= 0} { dict set pin_access [$inst getMaster] [$inst getPinAccessIdx] 1 }
  }
  dict for {master indices} $pin_access {
    foreach index [dict keys $indices] { $master clearPinAccess $index }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] { odb::dbAccessPoint_destroy $point }
    }
  }
}

# window_markers FILE: checks the window with every wire in place, and returns one list of
# sources (net:NAME, inst:NAME and the like) for each marker
proc window_markers {file} {
  drt::check_drc -box [list $::window_x0 $::window_y0 $::window_x1 $::window_y1] -output_file $file
  set markers {}
  set sources {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      if {[llength $markers] && [llength [lindex $markers end]] == 0} { error "a marker in $file has no sources" }
      lappend markers {}
    } elseif {[string match "srcs:*" $line]} {
      if {![llength $markers]} { error "sources before any marker in $file" }
      lset markers end [lrange [split [regsub -all {\s+} $line " "] " "] 1 end]
    }
  }
  close $handle
  if {[llength $markers] && [llength [lindex $markers end]] == 0} { error "a marker in $file has no sources" }
  return $markers
}

# ROUTING ROUNDS
# The router saw the held nets only as special wires, and in run e04 one fill wire shorted a held
# net on M2 (fill_data[34]), which only sign-off's routing check found. So the window is checked
# again with every wire restored. Each marker must involve a fill net, and those fill nets go to
# a further round, in which they lose their wires and every other net, the other fill nets
# included, is held; a marker without a fill net stops the step. In run e05 on p20, round 1 left
# an 8 nm gap between two via enclosures of fill_data[132] on M2, which the router's own report
# did not show; on p21, the router stopped after its 12 iterations with 21 violations, 18 of
# them shorts between fill nets and held nets, so later rounds get 20 iterations.
set routed $fill_set
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set held [hold_nets $routed]
  clear_pin_access
  set report [expr {$round == 1 ? "$out/fill_pins_drc.rpt" : "$out/fill_pins_drc_$round.rpt"}]
  detailed_route -droute_end_iter [expr {$round == 1 ? 12 : 20}] -output_drc $report -verbose 1
  release_nets $held
  set window_report [expr {$round == 1 ? "$out/fill_pins_window_drc.rpt" : "$out/fill_pins_window_drc_$round.rpt"}]
  set markers [window_markers $window_report]
  puts "ECO window check, round $round: [llength $markers] violations with every wire restored"
  if {![llength $markers]} break
  set routed [dict create]
  foreach sources $markers {
    set fill_sources 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $fill_set $name]} {
        dict set routed $name 1
        incr fill_sources
      }
    }
    if {!$fill_sources} { error "a violation in the window involves no fill net: $sources ([file tail $window_report])" }
  }
  if {$round == $rounds} break
  puts "ECO round [expr {$round + 1}] routes [dict keys $routed] again"
  dict for {name -} $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
if {[llength $markers]} {
  error "[llength $markers] violations in the window after $rounds rounds of routing ([file tail $window_report])"
}

# The window's west and north sides are the die's edges.
set margin [expr {round(1.0 * $dbu)}]
set outside 0
foreach name $fill_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "net $name has no wire after routing" }
  foreach shape [wire_shapes $wire] {
    lassign $shape object x0 y0 x1 y1
    if {$x1 > $window_x1 - $margin || $y0 < $window_y0 + $margin} { incr outside }
  }
}
if {$outside} { error "$outside fill wire shapes reach within 1 um of the window's edge" }
check_antennas -report_file $out/fill_pins_antennas.rpt

# WIRE LENGTH OF THE MOVED NETS
set lengths [fill_lengths $out/fill_pins_wires.csv]
set total 0.0
set longest 0.0
foreach net $fill_nets {
  if {![dict exists $lengths $net]} { error "net $net has no wire after routing" }
  set total [expr {$total + [dict get $lengths $net]}]
  set longest [expr {max($longest, [dict get $lengths $net])}]
}
set total_before [tcl::mathop::+ 0.0 {*}[dict values $lengths_before]]
puts [format "ECO %d fill nets rerouted: %.1f um of wire (%.1f um in the base), longest %.1f um" \
  [llength $fill_nets] $total $total_before $longest]

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_key $net]} { lappend rerouted $name }
}
set others {}
foreach name $rerouted { if {$name ni $fill_nets} { lappend others $name } }
puts [format "ECO %d nets with new wires, %d of them outside the fill bus%s" [llength $rerouted] [llength $others] \
  [expr {[llength $others] ? ": [lrange $others 0 19]" : ""}]]
set handle [open $out/fill_pins_rerouted.txt w]
puts $handle [join $rerouted \n]
close $handle

# CELLS CHANGED
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { incr added; continue }
  lassign [dict get $start $name] master x y orientation
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orientation} { incr moved }
}
set handle [open $out/fill_pins.cells w]
puts $handle "added $added resized $resized moved $moved placed $placed"
close $handle
puts [format "ECO cells: %d added, %d resized, %d moved, of %d placed standard cells (%.3f%%)" \
  $added $resized $moved $placed [expr {100.0 * ($added + $resized + $moved) / $placed}]]

# The revision counts the cells of the pair output step too, when this step starts from its database.
if {[file tail $::env(ECO_START_DB)] eq "pair_output.odb" && [file exists $out/pair_output.cells]} {
  set handle [open $out/pair_output.cells]
  lassign [gets $handle] - first_added - first_resized - first_moved
  close $handle
  set changed [expr {$added + $resized + $moved + $first_added + $first_resized + $first_moved}]
  puts [format "ECO revision: %d cells added, resized or moved, %.3f%% of %d placed standard cells (at most 3%%)" \
    $changed [expr {100.0 * $changed / $placed}] $placed]
  if {$changed > 0.03 * $placed} { error "the revision changes more than 3% of the standard cells" }
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
