include = ["signoff/skr.limits.toml", "signoff/skr.power.toml"]
design = "design.json"

# cfg_clk rises on every other clk edge from the same root, so the two are timed together.
related_clocks = [["clk", "cfg_clk"]]

# About 100,000 cells flat: the gate-level runs and proofs need three times the tools' time-outs.
patience = 3

# The locked size is twice the planned 86,000 cells at five lanes, so the synthesis bar is
# tightened to 1.5 times the plan (129,000 cells).
[limits]
size_ratio = 0.75

# POWER
# Standard-cell power on the workload, at most 20% below the 24.7 mW of release 1.0 (run p15).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.7

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/skr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skr.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/skr.power.toml"
built = "build/flow/power_sources.toml"

# EXTRA BENCH
# The KCC's pseudo-LRU order and the kind of every miss, checked at the ports against the
# specification's rules.
[[extra_bench]]
top = "skr_order_tb"
files = ["tb/skr_tb_pkg.sv", "tests/bench/skr_order_tb.sv"]
plusargs = ["+test=victim_order", "+test=layout_misses"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# RESETS
# In shift, test_mode bypasses both reset synchronisers, so the reset ports reach the registers
# straight. The shift SDC times cfg_rst_n against cfg_clk, so only rst_n is a crossing there.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw reset around the synchronisers; the tester holds it steady while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "both resets are asserted asynchronously by the NIC and released through two-stage synchronisers"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "address bits 1:0 are ignored, and CTRL, the only register that reads the strobes, has writable bits in byte 0 alone (interface description, Registers)"
