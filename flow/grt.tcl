source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/cts.odb
source $platform_dir/setRC.tcl
read_sdc $out/cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# GLOBAL ROUTE
# Signals take M2 to M7 and clocks M4 to M7. A quarter of each layer is held back for the
# detailed router, as the trial route of the placed design needed.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 50 -verbose -congestion_report_file $out/grt_congestion.rpt
estimate_parasitics -global_routing

# No setup path from scan_en is reported here. Reason: sign-off holds scan_en constant by case
# analysis in both modes; the exception is taken back before the SDC is written.
set_false_path -setup -from [get_ports scan_en]
puts "GRT before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTES
# The routes make wires longer than the placement estimate, so slew and hold are repaired again,
# and only the touched nets are routed anew. Setup repair on the routes took over 40 s a move
# at this size (run p10), so setup is left to the tree stage and to repair on the routed database.
# Slew keeps 25% in hand: in run p12 a KCC net of 87 loads passed here with 10% and reached
# 347 ps against 320 ps on the extracted routes, so the estimate here was at least 17% low.
set hold_margin 5
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
source [file dirname [info script]]/macro_hold.tcl
macro_hold_margin on
crossing_hold_margin on
repair_timing -hold -hold_margin $hold_margin
macro_hold_margin off
crossing_hold_margin off
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/grt_incremental_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
puts "GRT after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file dirname [info script]]/report_units.tcl
puts "GRT [report_units $out/grt_units.rpt] failing endpoints, by unit in grt_units.rpt"

write_db $out/grt.odb
unset_path_exceptions -setup -from [get_ports scan_en]
write_sdc -no_timestamp $out/grt.sdc
