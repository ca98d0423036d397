# Antisana-SKR

`skr` is the signature key resolver of a 2x400 Gb/s RDMA SmartNIC. It takes requests (key, wire
offset, length), splits them at block and page edges of a protected layout, resolves the
underlying keys down to direct keys, translates pages, and emits one segment pair (data segment
and guard segment) per piece. It is one flat block in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), with
about 86,000 standard cells and 16 SRAM macros in a 300.24 x 150.12 um outline.

![floorplan of run p14](runs/p14-floorplan.png)

Run p14, final layout: the 16 macros (blue) in one row along the south edge, the logic band
(grey, darker where denser) above them and in the channels, and the pins by interface: `req_*`
red, `fill_*` orange and `miss_*` purple on the west edge, `pair_*` green on the east edge, and
`csr_*` blue with clocks, resets and scan (dark grey) on the eastern half of the north edge. The
ECO revision moves `fill_*` to the western half of the north edge.

The specification is in `doc/`: `spec.rst` (function, formats, pipeline, units),
`interface.rst` (ports, registers), `physical.rst` (floorplan, power grid, clock and scan plans),
`integration.rst` (what the chip team needs), `protocol.rst` (protocol models) and
`design_review.rst`. Run records are in `runs/`.

## Status

Release 1.1 is signed off: both revisions give SIGNOFF PASS, and nothing is pending. Its RTL
repairs three defects that showed at the ports (RTL freeze, below), and holds the clock gating of
the power work (8,466 of 12,054 flops behind 80 clock gates).

Run p20 laid the base revision out from an empty build folder (`runs/p20-defect-repairs.rst`).
Runs p21 and p22 repeat it from the tree stage, each with a change to the clock slew work of that
stage (`runs/p21-clock-slew.rst`). The ECO revision, run e06, is built on p22's routed database.
One `make signoff THREADS=12 SIGNOFF_ARGS=--record` at `a769fcd`, on p22's and e06's build
folders, found every flow and ECO stage up to date by content and redid only the GDS stream:

- The base gives SIGNOFF PASS with 29 checks passed: setup +2.3 ps at SS, hold +2.1 ps at FF,
  clock slew 43.2 ps at TT (60 ps allowed), IR drop 1.50%, mutants 30 of 30 and 19 of 20 in
  control. Standard-cell power is 16.79 mW against the 19.7 mW goal (`cell_power_mw`, an
  estimate on the typical-only SRAM views).
- The ECO revision gives SIGNOFF PASS with 30 checks passed. Two cells swapped (0.002%) give the
  pair outputs +10.9 ps against their 611 ps budget, and the 162 fill nets are rerouted to the
  western half of the north edge with no violation.
- The own checks pass on both: floorplan and Vt mix, pin sides, scan shift and four-state reset.
  Each fault case fails as it must.

`signoff run --release` at `a769fcd` on the same build folders gives SIGNOFF PASS on both
configurations (30 and 31 checks passed, the record within its bounds). At a release the design's
bench binds alone: 30 of 30 mutants and 18 of 20 in control, coverage 99.5% of lines and 98.7%
of branches. The hand-off views of both revisions were written from p22's and e06's databases by
`make handoff` (`build/handoff`, not committed).

## Targets and results

Measured figures are from the sign-off runs of release 1.1 (`runs/p21-clock-slew.rst`): run p22
for the base revision and run e06 for the ECO revision, both by `make signoff` at `a769fcd`.
Timing, power and IR figures rest on the typical-only SRAM views and are estimates in that
respect.

| target | specification | base revision, run p22 | ECO revision, run e06 |
|---|---|---|---|
| clock `clk` | 1.111 ns at SS, 0.63 V, 100 C | setup +2.3 ps at SS in `func` | +2.3 ps |
| hold | met at SS and FF | +2.1 ps at FF, +6.9 ps at SS | +2.1 ps at FF, +7.3 ps at SS |
| insertion delay | given to the parent | `clk` 376 ps, `cfg_clk` 409 ps at SS (mean register arrival, routed) | same tree |
| clock slew | 60 ps at TT | 43.2 ps | 43.3 ps |
| port budgets | req 444 ps, fill 555 ps, miss and pair 500 ps (ECO: pair 611 ps), CSR 1.11 ns | met | met; pair outputs +10.9 ps at 611 ps |
| fill pins | west edge, northern half | west edge, northern half | western half of the north edge |
| first pair latency | 12 cycles at most | 11 cycles (bench) | same RTL |
| signature requests | 500 per 1,000 cycles | 500 (bench) | same RTL |
| separate-guard requests | 333 per 1,000 cycles (one every three cycles), data and guard translations in one PTC bank | 333 (bench) | same RTL |
| segment pairs | 1,000 per 1,000 cycles | 1,000 (bench) | same RTL |
| size | 86,000 cells planned (the requirements estimated about 48,000); 172,000 at most | 82,234 cells at synthesis, 81,881 by the size check | 2 cells changed (0.002%, at most 3%) |
| outline | 300.24 x 150.12 um | 300.24 x 150.12 um, utilisation 58.2% final | same outline |
| SLVT share | 25% of cells at most | 5.3% (91,336 LVT, 4,624 RVT, 5,380 SLVT) | 5.3% |
| routing | no overflow, no violation, no signal above M7 | 0 overflow, 0 violations, none above M7 | 162 fill nets rerouted; 0 violations, none above M7 |
| standard-cell power | 19.7 mW at most (`cell_power_mw`, workload at TT) | 16.79 mW (clock network 5.05 mW) | 16.79 mW |
| static IR drop | 2% per rail | VDD 1.31%, VSS 1.50% | VDD 1.31%, VSS 1.50% |
| scan | 8 chains, shift on the final netlist | 7 chains of 1,702 or 1,703 flops on `clk`, 136 on `cfg_clk`; shift passes | shift passes |
| reset | no control output unknown after reset | four-state simulation passes on the final netlist | passes |
| coverage | 90% of lines and branches | 99.5% lines, 98.7% branches | same RTL |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control (18 of 20 by the bench alone) | same RTL and draw |
| RTL match | final netlist equal to the RTL | equiv and rtl pass | equiv and rtl pass |

## Build

The sign-off tool is the machine's `signoff` command (`signoff help`). The build also needs
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), all as installed on the build machine, and Python 3. CI runs

    bash .ci/run

which runs the reference model test, checks the committed test cases, runs
`signoff run signoff/skr.toml --only lock,design,bench,coverage,mutants` in the background, takes
the flow through placement (`make place`), holds the placed design to the floorplan and scan
targets (`make check`), runs `signoff run --early` on it, and simulates a scan shift and a
four-state reset of the placed netlist.

| command | what it does |
|---|---|
| `make bench`, `make function` | sign-off's bench checks; with coverage and mutants |
| `make place`, `make check`, `make early` | flow to placement; floorplan and scan targets; early sign-off |
| `make flow-final` | clock trees, global and detailed route, repair on the routed database, fill, GDS |
| `make signoff` | both revisions from a clean checkout to GDS, the own checks, then every check of `signoff` |
| `make handoff` | GDS, abstract, netlist, SPEF, SDC of each mode and Liberty for SS and FF, for both revisions |
| `make model` | Murphi protocol models (Debian package `rumur`; outside CI) |
| `python3 tests/formal/lane_offer.py` | proof that mutant 102 cannot change the lane's outputs as remap reads them (SymbiYosys; outside CI) |
| `make enable-duty` | load share of every register group and edge rate of every clock net on the workload run |
| `make flow-gates GATES_STAGE=cts` | each clock gate's flops, their spread, the gate's place and its enable slack |

`build/` is scratch; every result rebuilds from the committed files. Flow runs pin their thread
count (`THREADS`), since the placer and router give the same result only at the same count.

## RTL freeze

The RTL was frozen at `d143c20`. Changes after the freeze, each with its reason:

- `3078829`: the fill port registers a one-hot decode of the fill's miss tag beside the fill word,
  and the sequencer reads the tag table through it, which takes the decode off the path into the
  victim way (`u_seq/f1_way`, -61.9 ps routed in run p11).
- `3078829`: send-pending miss tags move to the miss port in rotating order from the one after the
  tag moved last, and leave in the order moved. In index order a high tag could wait without bound
  behind low ones that kept being reused.

- `760fd85`, `cf546be` and `8f606ee` (release 1.1): 63 more clock gates on wide register groups, for
  power. The workload power of release 1.0 (run p15) gave 24.7 mW to the standard cells, of which
  12.1 mW went to flops and 6.9 mW to the clock network, with 10,073 of the 12,055 flops on
  ungated clocks. Every gated register keeps its value in every cycle, so the function is
  unchanged (specification, Clock gating).
- `f130487` (release 1.1): no miss tag credit check passes when the free count is below the
  lookups in flight. Before, a lane's translation miss could take a tag that a lookup in flight
  had reserved, so a layout miss was never sent and its request never ended, or a tag was sent
  twice while outstanding.
- `5bac7e0` (release 1.1): a fill accepted at the second `clk` edge after `rst_n` falls frees its
  tag. Before, the core's reset orphaned the tag and the fill's answer was lost, so the tag was
  held until both resets were asserted together.
- `2ff3a62` and `852215d` (release 1.1): a separate-guard request starts its lane in the cycle that
  its guard key arrives. Before, the block completed 882 requests in 3,000 cycles where the data
  and guard translations of a request share a PTC bank, against one every three cycles.

Synthesis runs without FSM extraction since run p12, and maps arrays to word registers before any
pass can share or widen their words since run p13, so every register keeps its RTL encoding and
name, and the netlist is proved against the RTL register by register (DR-25).

## Own checks

`signoff` does not trace scan chains, judge the Vt mix, the floorplan targets or the pin sides of
the ECO revision, so the project has its own scripts. Each has a case on which it must fail.

| script | checks | fault case |
|---|---|---|
| `scripts/check_floorplan.tcl` | outline, utilisation, macro row and orientation, keep-outs, pin sides and layers, supplies, scan chains, SLVT at most 25% | the first plan's macro stack, the fill pins on the north edge, a signal wire on M8 |
| `scripts/check_pins.tcl` | ECO revision: fill pins on the western half of the north edge, in order and on tracks, every other pin where the base has it | misplaced fill pins and one moved pin |
| `scripts/scan_shift.py` | a walking 1 and a random word through every chain of the netlist | one chain cut |
| `scripts/reset_x.py` | no control output unknown after both resets, from an all-X start | the same run with no reset |

## Known weaknesses

- The stolen-tag test sweeps the distance between a lane's walk and the signature request over
  the pipeline as it is. A change of pipeline timing can move the race out of the sweep, and the
  ports do not show whether it was reached. Only walks on one direct key are tried.
- The reset-edge fill test covers a translation fill for one outstanding tag. Key and layout fills
  at the second edge, and tags that pile up over many resets, are not tested.
- The separate-guard rate is exactly at its goal (1,000 requests in 3,000 cycles, 333 per 1,000
  cycles), and each key of the test has one to three requests on one or two pages.
- The test of an error fill that meets requests returning to their slots reaches slot 8 only
  because slots are taken lowest index first, which the specification does not state, and only
  at fill latencies 8 to 11 of its sweep.
- A lane's translation miss that waits for its grant still counts as a claim on a miss tag. With
  two tags free and a translation waiting, the K2 and layout lookups of a new request wait for a
  fill. This costs cycles, not progress.
- The miss order test covers one level-1 request against one level-0 walk, a layout miss against
  a translation miss and a `miss_ready` held high. The order of a key miss and a layout miss
  raised in one cycle is not tested.
- The lane resume test covers level-0 requests, successful translation fills and a `pair_ready`
  held high. Which lane a request holds does not show at the ports, so the test takes all five
  lanes as used because its five requests hold lanes at the same time.
- A write response given after an invalidation is queued but before it reaches the cache port
  cannot be seen at the ports, because the queued invalidation goes ahead of every later lookup.
  The bench's invalidation cases would not catch such a fault.
- Not reached by any test: the PTC's blocked invalidation, an invalidation clear waiting behind a
  fill, a full miss skid buffer, the test-mode bypass of the reset synchronisers and the lane state
  machine's default case.
- Mutant 102 (the SETUP arm of a lane's moved offer never taken) survives both benches, and no
  port-level test can catch it. `tests/formal/lane_offer.py` proves the lane and its mutant equal
  at every output that remap reads, given remap's two rules that a pick needs an offer and a take
  needs a pick, as remap's code states them (SymbiYosys, 19 minutes). Without the first rule the
  proof fails, as it must. A lane in SETUP is never picked, so its moved offer is never read.
  Mutant 91 survives the design's bench and is caught by the extra bench
  `tests/bench/skr_order_tb.sv`: with it, the mutation run of p22's sign-off at `a769fcd` catches
  30 of 30 and 19 of 20 in control (18 of 20 by the design's bench alone).
- Gated and ungated clock paths part at the clock port, since the tree builder gives the gates a
  tree of their own, so the 5% derates get no reconvergence credit between gated and ungated
  registers. This left p20 at -58.5 ps on the global routes and -90.4 ps on the extracted routes
  (p19: -44.0 and -42.1 ps). The routed repair closes it with Vt swaps of data cells, clock buffers
  and registers (869 in p20), which leaves flops and clock buffers no longer all LVT. Hanging the
  gates on the register tree was tried in p19 and did not fit (run record).
- The tree stage judges clock slew on the placement estimate. Most leaves route within a few ps
  of it, but leaves that straddle the KCC macros read up to twice it in p21 (69.4 ps at SS for
  35.4 ps), so it now splits such leaves at the macros. p22 reads 43.2 ps at TT against the 60 ps
  limit, but the stage builds in no margin for other routed outliers, and a new placement can
  bring some.
- The ECO fill-pin step routes the 162 fill nets in a window with every other net held as fixed
  wires. Its router left 21 violations there on p21's base, and further rounds route the fill
  nets of each marker again; on a base where three rounds do not clear the window, the step
  stops.
- The routed repair cannot add or resize a cell within reasonable time: the router, started on a
  database read in, routes the whole block again (998,151 guides), and in p19 it stopped on a pin
  without an access point on its first attempt and took over 40 minutes a pass on its second.
- Every timing corner uses the platform's one set of RC values, so no corner covers a wire RC
  spread (physical design notes).
- The protocol models leave out translation misses, level-2 lookups and a third request slot, and
  drain misses in index order (`doc/protocol.rst`).

## Release

Each release is named by the commit that was signed off for it.

| release | commit | base revision | ECO revision | what changed |
|---|---|---|---|---|
| 1.0 | `1585d0c` | run p15 | run e03 | first sign-off of both revisions |
| 1.1 | `a769fcd` | run p22 | run e06 | three RTL defects repaired (stolen miss tag, fill lost at a core reset, separate-guard rate); 63 more clock gates; new layout of both revisions |

Release 1.0 ships the base revision of run p15 and the ECO revision of run e03, made by `make
signoff` from a clean checkout of `2664253`, and signed off with `signoff run --release` on each
configuration (SIGNOFF PASS, 30 and 31 checks passed, `runs/p15-clean-checkout.rst`). The
hand-off views are those that `make handoff` writes from the same databases. Nothing was pending.
Runs p17 and p18 signed off the later commits `0e8fc2b` and `428ed18`, whose RTL, constraints and
flow are those of 1.0 and whose bench catches the two mutants that survived at 1.0.

Release 1.1 ships the base revision of run p22 and the ECO revision of run e06. Run p20 made the
synthesis and placement from an empty build folder, and p22 the stages from the clock tree on;
`make signoff` at `a769fcd` found each of those stages up to date by the content of its inputs
and signed both revisions off, and `signoff run --release` passed on each configuration (30 and
31 checks passed, `runs/p21-clock-slew.rst`). Nothing was pending. The hand-off views are those
that `make handoff` writes from the same databases. Run p23 rebuilt both revisions from a clean
clone of `a769fcd` with an empty build folder (`make flow-final eco-final THREADS=12`): every
database and netlist equals p22's and e06's byte for byte, and the GDS files differ only in the
dates of their headers.
