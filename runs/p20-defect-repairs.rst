p20 and e05: three RTL defects repaired, both revisions laid out again
=====================================================================

Three faults of the RTL showed at the ports, two of which hang the block. All three repairs went
into one round of layout, run p20 for the base revision and e05 for the ECO revision on p20's
routed database. The RTL also holds the clock gating of release 1.1 (``760fd85``, ``cf546be``,
``8f606ee``), laid out before in run p19.

The defects and their repairs
-----------------------------

========================================  ==========================  ===========================
case, at the ports                        cause                       repair
========================================  ==========================  ===========================
With 14 key misses held and a lane's      The credit check passed     A free count below the
translation miss waiting, a signature     every check when the        lookups in flight fails
request's layout miss was never sent      registered free count read  every check
and the request never ended; with two     below the K1 lookups, and   (``avail_at_least``), and
translation misses, tag 15 was sent a     that count had already      an assertion holds the
second time while outstanding             taken off a claim for the   misses of a cycle to the
                                          waiting translation, so     free tags
                                          its grant took a reserved
                                          tag
A fill accepted at the second ``clk``     The fill was registered at  The reset branch of the
edge after ``rst_n`` fell was lost, and   the edge at which the       tag update frees the tag
its tag held for ever (MISS_STATUS read   core's reset falls, and     that the registered fill
1 tag in use after the sweep)             the reset branch orphaned   answers, outstanding or
                                          the tag and ignored the     orphaned
                                          fill
With separate guard keys, 882 requests    A same-bank piece waits a   A separate-guard request
in 3,000 cycles where the data and guard  cycle in RM, the lanes ran  starts its lane in the
translations share a PTC bank (goal:      out, and first lookups      cycle that its guard key
one every three cycles)                   went back to their slots    arrives, as an interleaved
                                          after spending the KCC      one starts with its data
                                          port                        key
========================================  ==========================  ===========================

For the second case the request, miss, configuration and core-side register paths were checked
for the same race in scratch simulations (a transfer accepted at the last edges before its
domain's reset acts). A request accepted there is dropped with no pair and nothing held, a miss
accepted there leaves an orphan whose later fill is dropped and counted, and core-side register
writes get a response either way. None needed a change.

For the third case other mends were measured in scratch copies first. Stopping the K2 and layout
reads from W1 when no lane is free gave 923 requests, and a stricter admission of first lookups
gave 882 and cost the different-bank case. Reading the guard translation earlier needs the guard
identifier before remap has it. The lane start needs one term beside the existing fast start,
fed from flops, and no new flop.

Bench
-----

The bench has a test for each case, each seen to fail on the RTL before the repairs: the stolen
tag at the end of run ``misses`` (a layout miss never sent; with two walks, index 15 sent while
outstanding), the fill at the second reset edge at the end of run ``resets`` (MISS_STATUS 1 tag
in use), and the separate-guard rate in the new run ``separate``, which prints
``FIGURE sep_requests_per_kcycle`` as the lower of the same-bank and the different-bank rates and
fails below 333 (294 before, from 882 and 1,001 requests). After the repairs::

   PASS  bench        16 of 16 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 646 s
   figures: bench_sig_requests_per_kcycle=500 bench_pairs_per_kcycle=1000
     bench_first_pair_latency_cycles=11 bench_dr10_pairs_per_kcycle=1000
     bench_sep_requests_per_kcycle=333

Coverage is 99.5% of lines and 98.7% of branches. The mutation run catches 29 of 30 and 19 of 20
in control. The RTL changes moved the draw, and mutant 21 survived: bit 0 of slot 8's state stuck
at 1 in the wake of parked slots by a key fill, so a slot whose first lookup is in flight takes
the error of a fill on the tag it last parked on. A new test at the end of run ``errors`` holds
every lane, keeps nine requests going back to their slots, and sends an error fill at latencies 0
to 23. It fails on sign-off's own mutated netlist of mutant 21 (a wrong error pair at latencies 8
to 11) and passes on the RTL. It reaches slot 8 only because slots are taken lowest index first
and a first lookup that hits records the lowest free tag in its slot.

Layout
------

``make flow-final THREADS=12`` from an empty build folder (the machine had been replaced again).
Synthesis gives 82,250 cells. Two flow changes went in before the run, both for the slew checks
that p19 failed:

- The tree stage sizes a clock driver one step up while the loads of its net exceed 52 ps at SS
  on the placement estimate, from the root down. In p20 it sized 34 drivers, and the worst
  register clock pin read 59.1 ps on the estimate, a register hung on a branch net of a BUFx16f.
- The routed repair swaps the driver of each net with a pin above 304 ps to a faster flavour, and
  the driver of each register clock pin above 62 ps at SS to SLVT.

===================  ==========  =========  =========  ====================================
stage                setup ps    TNS ns     hold ps    notes
===================  ==========  =========  =========  ====================================
clock tree, repair   -12.44      -0.83      +8.96      152 endpoints; insertion 384.6 ps SS
global route         -58.53      -14.99     +5.08      851 endpoints; no overflow
detailed route                                         clean in the 8th iteration, 4,095 s
extracted routes     -90.42      -23.81     -3.77 FF   1,090 endpoints, 436 of them u_kcc to u_seq
repair, data swaps   -18.78                 -1.25 FF   804 setup and 11 hold swaps
repair, clock swaps  +5.80       0          +2.32 FF   53 clock buffer and register swaps
===================  ==========  =========  =========  ====================================

The worst path on the extracted routes runs from the KCC's key register through the sequencer's
tag match into the tag identifiers (``u_kcc/w_key[0]`` to ``u_seq/tag_id[19]``). Its launching
register sits in a gated group clocked 51 ps after the capturing one once the derates are taken,
with no reconvergence credit, and a BUFx10 of fanout 38 drives a BUFx2 across 164 ps of wire.
The data-path swaps took the block to -18.78 ps and the clock buffer and register swaps to
+5.80 ps, with no wire changed.

The stage then sized four cells for its 10 ps margin, and the router, started on the database
read in, set out to route the whole block for the 15 touched nets. The stage was stopped, and it
now takes a wire change only when the swaps leave an endpoint below zero. In the repeat the
sizing still ran, since it follows the list of endpoints below the margin, and its four resized
cells were legalised with their old wires (the stage reported +10.23 ps with no route). That
database was not used. The sizing and the hold buffers now follow the same rule, and the stage was
run a third time.

Clock slew on the routes
------------------------

The repair stage reads 12 register clock pins between 77.4 and 79.2 ps at SS on the extracted
routes, all on ``clknet_leaf_3_clk_regs`` (KCC read and context registers at x = 73 um), where the
tree stage's estimate gave at most 52.2 ps. The leaf is a BUFx12 whose input net,
``clknet_4_0_0_clk_regs``, carries 19 loads over 65 x 68 um, eight of them the buffers that the
tree stage adds for the macro clock pins, and reaches the leaf at 87.5 ps. The SLVT swap of the
leaf was judged and not kept. The placement estimate of the clock wires is about 1.5 times low
here, so the tree stage's bound of 52 ps is too loose by that factor. A bound near 40 ps, and the
macro buffers fed from a net of their own, need the tree stage and both routes again (about 1.7 h
at 12 threads), which did not fit in this session.

Fill-pin ECO window check
-------------------------

The ECO's fill-pin step now checks its window with ``drt::check_drc`` once every held wire is
back. On p20's routed database, a scratch M2 wire of a special net laid over ``fi_data[100]``
gave four violations in the window (one short, three end-of-line), and the check counts the
``violation type`` lines of that report. The same wire on a net not marked special gave none,
since the checker reads special wiring only on nets marked special. The step's own fill wires and
restored nets are ordinary routed wires, which the checker reads.

Sign-off
--------

``make signoff THREADS=12`` at ``15006ed`` on the third repair's database, without ``--record``::

   PASS  slack        36 of 36 items passed, 883 s
   PASS  electrical   13 of 13 items passed, 880 s
   PASS  routing      6 of 6 items passed, 2136 s
   OPEN  clocks       14 of 16 items passed, 1614 s
           fail slew/func/TT: 74.283 ps (at most 60), u_kcc/w_ctx[32]$_DFFE_PP_/CLK;
             12 of 12054 pins over
   OPEN  record       15 of 20 items passed
   SIGNOFF OPEN skr (not signed off): 28 passed; open: clocks, record

Setup is +5.8 ps at SS and hold +2.3 ps at FF, the repair stage's own figures. Electrical passes,
so the 320.1 ps data pins of p19 are gone (no net read above 304 ps in the repair stage). Mutants
catch 30 of 30 and 19 of 20 in control, and ``cell_power_mw`` is 16.39 mW (power_mw 102.2),
within the 19.7 mW goal as an estimate on the typical-only SRAM views. The record check fails on
figures that release 1.1 moves (power, synthesis cells, wire length, excepted endpoints) and on
two that have no recorded value yet.

The own checks of the same run failed on the final netlist for want of a model of ICGx2, which
the tree stage's sizing now places. With models of ICGx2 and ICGx3 beside ICGx1 (``4a52ebc``),
scan shift passes and its cut chain fails alone, and the four-state reset passes and its run
without reset fails on X. The floorplan check passed in the run (5.1% SLVT).

The ECO revision was not built: the fill-pin step stopped on its window check with 10 markers on
``fill_data[132]`` (M2 spacing and end-of-line keep-out) and ``fill_data[148]`` (M3), each on the
fill net alone, where the router's own report of the step is empty. Whether sign-off's routing
and drc checks see them was not tried. The hand-off views were not written for p20.
