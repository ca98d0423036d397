yosys -import
source [file dirname [info script]]/settings.tcl

set out $::env(FLOW_DIR)
set rtl_files $::env(RTL_FILES)
set include_args {}
foreach dir [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : {}}] { lappend include_args -I $dir }

# LIBRARIES
# Synthesis maps to LVT at the slow corner. Repair later trades in RVT and SLVT.
set map_libs [cell_libs SS L]
foreach lib [cell_libs SS] { read_liberty -lib -overwrite $lib }
set blackboxes {}
foreach lib [macro_libs] {
  read_liberty -lib $lib
  lappend blackboxes --blackboxed-module [file rootname [file tail $lib]]
}

# READ
read_slang -D SYNTHESIS --top skr --keep-hierarchy --ignore-assertions -j $threads {*}$include_args {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top skr

# UNIT HIERARCHY
# Units keep their boundary at every depth, so cells carry the unit's name into layout reports.
# Wrappers of macros, clock gates and synchronisers dissolve into their unit.
foreach line [split [tee -q -s result.string select -list t:skr_* %M] "\n"] {
  if {$line eq "" || [string first / $line] >= 0} continue
  if {[regexp {^(skr_sram_|skr_rf_|skr_clock_gate|skr_reset_sync)} $line]} continue
  setattr -mod -set keep_hierarchy 1 $line
}

# ARRAYS
# Arrays become registers word by word, straight after the processes, before any pass that may
# share, widen or re-order their words. Their flops then carry the RTL's array names and word
# order, which the register match between RTL and netlist needs.
yosys proc
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean

# GENERIC
# No FSM extraction: re-encoded state registers have no partner in the RTL, and the register
# match between RTL and netlist then fails for them and for their fan-out.
synth -top skr -flatten -nofsm -run :fine
# Adders take the Kogge-Stone carry tree, since the lane loop and the remap sums set the clock.
synth -top skr -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Flops take the names of the registers they hold, which keeps reports and proofs readable.
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC
# ABC maps for delay without buffering, since the placer's repair buffers with wire loads known.
setundef -zero
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
abc -D $clk_period_ps {*}$liberty_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -o $out/synth_stat.txt stat {*}$liberty_args -top skr
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
