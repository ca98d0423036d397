# Antisana-SKR

`skr` is the signature key resolver of a 2x400 Gb/s RDMA SmartNIC. It takes requests (key, wire
offset, length), splits them at block and page edges of a protected layout, resolves the
underlying keys down to direct keys, translates pages, and emits one segment pair (data segment
and guard segment) per piece. It is one flat block in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), with
about 86,000 standard cells and 16 SRAM macros in a 300.24 x 150.12 um outline.

![floorplan of run p12](runs/p12-floorplan.png)

Run p12, final layout: the 16 macros (blue) in one row along the south edge, the logic band
(grey, darker where denser) above them and in the channels, and the pins by interface: `req_*`
red, `fill_*` orange and `miss_*` purple on the west edge, `pair_*` green on the east edge, and
`csr_*` blue with clocks, resets and scan (dark grey) on the eastern half of the north edge. The
ECO revision moves `fill_*` to the western half of the north edge.

The specification is in `doc/`: `spec.rst` (function, formats, pipeline, units),
`interface.rst` (ports, registers), `physical.rst` (floorplan, power grid, clock and scan plans),
`integration.rst` (what the chip team needs), `protocol.rst` (protocol models) and
`design_review.rst`. Run records are in `runs/`.

## Status

The design is not signed off. Run p12, made from a clean checkout of `a46cb54` (brought to
`4676c45` for its last step, which adds the bench and changes no flow input), took the design from
a new synthesis to a routed, clean GDS, and `make signoff` gave SIGNOFF FAIL. Of its checks, ir and
clocks failed only on pending rows left from run p11, which are now removed: every item of both
passes, where p11 missed them. Lock, design, bench, coverage, mutants, gatesim, size, structure,
equiv, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions, drc, lvs, routing and goals pass. The own checks pass on the
final database and netlist. Open, each with its figure in `signoff/pending`:

- slack: setup -41.5 ps at SS in `func` (431 endpoints); hold passes at FF and misses by 2.0 ps at
  SS on one endpoint (`scan_in[2]`). The repair stage for the routed database is not in the flow.
- electrical: slew 0.329 ns at SS (limit 0.32) on one KCC net of 87 loads; `scan_in[2]` has no
  port buffer.
- rtl: 3,786 of 11,946 registers differ from the RTL, because arrays that synthesis maps to flops
  are named differently (DR-25).

The flow now buffers every `scan_in` port as well, for the hold miss and the port buffer failure;
no run has taken that change to a layout yet. The ECO revision (`eco/`, `signoff/skr_eco.toml`,
`runs/e01-eco-revision.rst`) was built on run p12's routed database: three cells swapped
(0.003%) give the pair outputs +16.7 ps against their 611 ps budget, and the fill bus moved to the
western half of the north edge with 162 nets rerouted and no cell changed. Its second sign-off run
(`runs/e01-eco-revision.rst`) passes routing with 0 violations and carries the base's open
classes; the revision has no row yet in `runs/signoff.csv`. Release 1.0 is not marked.

## Targets and results

Measured figures are from run p12 (`runs/p12-full-flow.rst`) unless a row names another run.
Timing, power and IR figures rest on the typical-only SRAM views and are estimates in that respect.

| target | specification | base revision, run p12 | ECO revision, run e01 |
|---|---|---|---|
| clock `clk` | 1.111 ns at SS, 0.63 V, 100 C | setup -41.5 ps at SS in `func`, 431 endpoints (missed) | -41.5 ps, 429 endpoints (missed) |
| hold | met at SS and FF | +1.6 ps at FF; -2.0 ps at SS on `scan_in[2]` (missed) | -2.1 ps at SS on `scan_in[2]` (missed) |
| insertion delay | given to the parent | `clk` 327 ps, `cfg_clk` 371 ps at SS after the tree | tree unchanged |
| clock slew | 60 ps at TT | passes (clocks check) | tree unchanged |
| port budgets | req 444 ps, fill 555 ps, miss and pair 500 ps (ECO: pair 611 ps), CSR 1.11 ns | met | met; pair outputs +16.7 ps at 611 ps |
| fill pins | west edge, northern half | west edge, northern half | western half of the north edge |
| first pair latency | 12 cycles at most | 11 cycles (bench, `c4231db`) | same RTL |
| signature requests | 500 per 1,000 cycles | 500 (bench, `c4231db`) | same RTL |
| segment pairs | 1,000 per 1,000 cycles | 1,000 (bench, `c4231db`) | same RTL |
| size | 86,000 cells planned (the requirements estimated about 48,000); 172,000 at most | 86,202 cells at synthesis, 85,833 by the size check | 3 cells changed (0.003%, at most 3%) |
| outline | 300.24 x 150.12 um | 300.24 x 150.12 um, utilisation 52.2% at floorplan, 58.5% final | same outline |
| SLVT share | 25% of cells at most | 4.1% (96,089 LVT, 3,777 RVT, 4,315 SLVT) | 4.1% |
| routing | no overflow, no violation, no signal above M7 | 0 overflow, 0 violations, none above M7 | 162 fill nets rerouted; 0 violations (second sign-off run) |
| static IR drop | 2% per rail | VDD 1.31%, VSS 1.50% | VDD 1.31%, VSS 1.50% |
| scan | 8 chains, shift on the final netlist | 7 chains of 1,703 or 1,704 flops on `clk`, 136 on `cfg_clk`; shift passes | shift passes |
| reset | no control output unknown after reset | four-state simulation passes on the final netlist | passes |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches (`c4231db`) | same RTL |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (`c4231db`) | same RTL |
| RTL match | final netlist equal to the RTL | equiv passes; rtl fails (DR-25) | equiv passes |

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

`build/` is scratch; every result rebuilds from the committed files. Flow runs pin their thread
count (`THREADS`), since the placer and router give the same result only at the same count.

## RTL freeze

The RTL was frozen at `d143c20`. Changes after the freeze, each with its reason:

- `3078829`: the fill port registers a one-hot decode of the fill's miss tag beside the fill word,
  and the sequencer reads the tag table through it, which takes the decode off the path into the
  victim way (`u_seq/f1_way`, -61.9 ps routed in run p11).
- `3078829`: send-pending miss tags leave in rotating order from the one after the last sent. In
  index order a high tag could wait without bound behind low ones that kept being reused.

Synthesis runs without FSM extraction since run p12, so state registers keep their RTL encoding
and names (DR-25).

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

- Two mutants survive on `c4231db`, and no test derived from the specification can catch them,
  since each changes only the timing of misses, which the specification leaves free:
  `layout_missed` stuck at 0 in the translation-miss grant (`rtl/skr_seq.sv`), and the `WAIT`
  match stuck at 0 in a lane's held offer (`rtl/skr_lane.sv`).
- A write response given after an invalidation is queued but before it reaches the cache port
  cannot be seen at the ports, because the queued invalidation goes ahead of every later lookup.
  The bench's invalidation cases would not catch such a fault.
- The specification counts the 256-cycle sweep from the reset pin; the bench counts it from the
  synchroniser output, two edges later, as the RTL does.
- Not reached by any test: the PTC's blocked invalidation, an invalidation clear waiting behind a
  fill, a full miss skid buffer, the test-mode bypass of the reset synchronisers and the lane state
  machine's default case.
- The protocol models leave out translation misses, level-2 lookups and a third request slot, and
  drain misses in index order (`doc/protocol.rst`).

## Release

Release 1.0 is not marked: neither revision is signed off. It follows once `make signoff` gives the figures above on both revisions.
