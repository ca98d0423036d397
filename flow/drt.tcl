source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/grt.odb
source $platform_dir/setRC.tcl
read_sdc $out/grt.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} { error "grt.odb holds no global routes" }

# DETAILED ROUTE
# In run p10 the violations fell to 7 by the sixth iteration and then stayed, at 1.5 minutes an
# iteration, while the router only stops at 64. It stops at 12 here, and what is left goes to
# repair on the routed database.
set route_iterations 12
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter $route_iterations -output_drc $out/drt_drc.rpt -output_maze $out/drt_maze.log -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# The technology LEF gives no antenna rules, so the check is run for the record only.
check_antennas -report_file $out/drt_antennas.rpt

write_db $out/route.odb
write_sdc -no_timestamp $out/route.sdc
