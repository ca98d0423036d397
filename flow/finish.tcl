source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/repair.odb
source $platform_dir/setRC.tcl
read_sdc $out/repair.sdc
set_propagated_clock [all_clocks]

# FILL
# Filler cells close the rows, so the wells and rails run unbroken. Decap cells stay out, because
# their M1 can break spacing to the routed wires. The placer fills beside each cell with a filler
# of its own threshold voltage, so every flavour's fillers are offered (DPL-0050, no fillers found
# for RVTN, with the LVT ones alone).
set filler_cells {}
foreach flavour {L R SL} { lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $filler_cells
global_connect
check_placement -verbose

report_design_area

# FINAL VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc -no_timestamp $out/final.sdc
