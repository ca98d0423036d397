yosys -import

# READ
set blackboxes {}
foreach master {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  lappend blackboxes --blackboxed-module $master
  read_liberty -lib $::env(LIB_DIR)/$master.lib
}
foreach vt {LVT RVT SLVT} { read_liberty -lib -overwrite $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib }
read_slang -D SYNTHESIS --top skr --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top skr
foreach line [split [tee -q -s result.string select -list t:skr_* %M] "\n"] {
  if {$line eq "" || [string first / $line] >= 0} continue
  if {[regexp {^(skr_sram_|skr_rf_|skr_clock_gate|skr_reset_sync)} $line]} continue
  setattr -mod -set keep_hierarchy 1 $line
}

# GENERIC NETLIST
# The same steps as synthesis up to the generic gates, so every flop stands as one process with
# its load condition and its RTL name.
yosys proc
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean
synth -top skr -flatten -nofsm -run :fine
synth -top skr -run fine:check -noabc
opt -purge
yosys rename -wire {t:$_*DFF*}
setundef -zero
opt_clean -purge
write_verilog -noattr $::env(OUT)
