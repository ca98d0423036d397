kind = "block"
kit = "asap7"
cells = 172000                   # twice the planned 86,000 at five lanes, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0
fakeregfile_64x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 1.11]
output_ns = [0.0, 1.11]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_sig_requests_per_kcycle"
min = 500

[[goal]]
figure = "bench_pairs_per_kcycle"
min = 1000

# One signature request every three cycles with a separate guard key, all hits, single-block
# requests, measured on requests whose data and guard translations fall in one PTC bank.
[[goal]]
figure = "bench_sep_requests_per_kcycle"
min = 333

[[goal]]
figure = "bench_max_first_pair_latency_cycles"
max = 12

# OUTLINE
# Fixed at RTL freeze: 300.24 x 150.12 um from the 53% starting utilisation, twice as wide as tall.
[[goal]]
figure = "die_area_um2"
min = 45071
max = 45073

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
