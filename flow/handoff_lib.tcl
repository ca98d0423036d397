source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $threads

# TIMING VIEW OF ONE CORNER
# One corner a session: with both loaded, the fast view would take the slow corner's delays.
source $platform_dir/liberty_suppressions.tcl
# The fast corner takes the slow corner's library releases, as in corners.tcl.
set libs [cell_libs SS]
if {$corner eq "FF"} { set libs [string map {_SS_ _FF_} $libs] } elseif {$corner ne "SS"} { error "corner $corner is neither SS nor FF" }
foreach lib [concat $libs [macro_libs]] { read_liberty $lib }
read_db $out/final.odb
source $platform_dir/setRC.tcl

# The functional constraints without set_driving_cell: the view's input arcs must not hold the
# delay of a driver that the parent supplies itself.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set lines [regsub -all -line {^set_driving_cell .*$} $text {}]
if {$lines eq $text} { error "no set_driving_cell line found in $::env(FLOW_SDC)" }
set copy [open $views/skr_view.sdc w]
puts $copy $lines
close $copy
set ::clock_tree_built 1
read_sdc $views/skr_view.sdc
set_propagated_clock [all_clocks]
read_spef $views/skr.spef

report_worst_slack -max
report_worst_slack -min
# The worst hold path of the session, since without the drivers it differs from sign-off's
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 2
write_timing_model -library_name skr_$corner -cell_name skr $views/skr_$corner.lib
puts "HANDOFF timing view $views/skr_$corner.lib"
