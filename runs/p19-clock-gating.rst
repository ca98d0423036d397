p19 and e04: clock gating for release 1.1
=========================================

Release 1.1 cuts the standard-cell power of the workload by clock gating, with the function, the
bench and every target of release 1.0 unchanged. Run p19 is the base revision built from the
gated RTL, and e04 the ECO revision on p19's routed database.

Measurement before the design
-----------------------------

Sign-off's power check of run p15 (typical corner, the bench's workload run, 10.9 us) gave
110.5 mW, of which 85.8 mW is the macros' (their Liberty clock-pin power plus the specification's
allowance). Split by ``scripts/enable_duty.py power`` from the check's table of instances, the
standard cells take 24.7 mW::

   group          cells  internal switching   leakage  total mW
   flops          12055    11.758     0.285     0.031    12.074
   clock tree       920     2.545     4.293     0.003     6.841
   clock gates       17     0.008     0.001     0.000     0.009
   other cells    91444     2.079     3.537     0.155     5.771

An idle flop on the ungated tree drew about 1.1 uW (the pair skid buffer, 576 flops that never
load in the workload), and one behind a closed gate about 0.16 uW (the lane context banks). In
p15's netlist 1,982 of the 12,055 flops were behind the 17 gates of release 1.0.

``make enable-duty`` simulates the generic netlist of the RTL on the workload run, with a counter
on every flop process and every clock net. On the RTL of release 1.0, 67% of all flop-cycles were
idle, and the largest idle groups were the pair skid buffer, the miss tag table, the sequencer's
lane copies, the pseudo-LRU bits, the slot tags, the last translations, the fill port word and
the lane loop registers. The specification's clock gating table lists the groups that were gated
and their measured open shares.

Plan and review
---------------

The plan (specification, Clock gating) was reviewed before the layout by a reader who had the
requirements and the plan. It found six faults, CG-1 to CG-6 of the design review table. Two
were medium: the pair skid gate of entry 0 opened with every pair although the skid never loads
while ``pair_ready`` is high, and the enables of the lane lookup and replay gates came out of the
lookup arbiter at about 1,164 ps against about 1,138 ps needed at a gate early in the tree. Both
were fixed in the RTL (``8f606ee``) before the flow went past placement. A first try of that fix
kept no inner load condition under the wider lookup gates, and the bench failed on 8 of its 11
runs (requests that never finished), which made that commit's RTL the one in use.

Mutants
-------

The sign-off mutant run on the gated RTL drew 30 mutants over all modules and 20 in control
logic. With the locked bench alone it caught 30 of 30 and 17 of 20 (two more were proved
equivalent). Mutants 91 (the pseudo-LRU write of one set reaching the other 15 sets of its gate)
and 93 (a layout miss loaded with kind 3) were caught by neither run of the locked bench, so the
extra bench ``tests/bench/skr_order_tb.sv`` was written from the specification. It checks the
victim order over sets that share a gate and the kind of every miss. On scratch copies of the RTL
with each mutant, it failed at its first check::

   BENCH FAIL at 928.379 ns: set A after its fifth fill, lookup of key a5c30035: miss 00a5c30035
   for key a5c30035 (set 35 ways a5c30035 a5c30235 a5c30435 a5c30335, victim way 3), which the
   model holds
   BENCH FAIL at 317.190 ns: miss c100024601 has kind 3 and identifier 00024601, a layout, whose
   misses have kind 1

The mutation run faults one unrolled copy of a statement, so the first version of the extra
bench, whose scratch copies faulted every copy, still let both through. The bench now fills and
checks all 256 sets over ten passes of victim patterns, and makes a layout miss take a new tag
at every index. Both runs pass on the RTL (0.97 s and 0.12 s) and fail on 20 scratch copies with
one faulted copy each (pair, lower and upper bits of several sets and groups, and tag indices 0, 5,
10 and 15). Sign-off's mutation run on ``f8c5ca3``, with the extra bench beside the locked one,
then caught 30 of 30 and 19 of 20 in control; mutant 102 alone survived::

   PASS  mutants      2 of 2 items passed, 1024 s
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 102 (control): rtl/skr_lane.sv:518: the arm 'SETUP: begin' is never taken

While holding 15 key misses, the bench saw no layout miss sent for the last free tag within 400
cycles. That is the credit rule of the protocol models document (Protocol models, Decisions). A
first lookup is issued only when the free tags exceed what the lookups in flight can claim, and it
counts two, since a hit at W1 issues the next key lookup and the layout lookup together. With one
tag free no first lookup is issued (design review DR-20), so the bench reaches index 15 with a
request that misses on its key and on its layout together.

Mutant 102 (the SETUP arm of a lane's moved offer never taken) is in RTL that release 1.1 did not
change. It only clears ``offer_moved`` in SETUP, and remap reads ``offer_moved`` only for a lane
that it picked, while a lane in SETUP never offers and so is never picked. A miter of the lane
against the mutant, with remap's two rules as assumptions (a pick needs an offer, a take needs a
pick), is proved by ``tests/formal/lane_offer.py``. Without the first rule the proof fails, and a
cover shows the two offers differ::

   LANE OFFER reach: PASS (expected PASS) ok
   LANE OFFER control: FAIL (expected FAIL) ok
   LANE OFFER prove: PASS (expected PASS) ok        (abc pdr, 1,157 s)

Sign-off's own proof of this mutant did not finish within its time limit on the whole design, so
the mutation run still lists it as a survivor.

Clock tree
----------

The first tree of p19 (``cts.tcl`` of ``8f606ee``) put every gate's clock pin among the sinks of
the ungated tree, and the tree builder's own latency balance (35 delay buffers) left the gated
groups between 80 ps early and 40 ps late at SS against the ungated registers' mean of 433 ps.
Hold repair then stopped at its buffer limit::

   [INFO RSZ-0046] Found 6166 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8226 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A trial on that tree showed the cause and the fix. A chain of BUFx4 ahead of each early gate's
clock pin (``flow/gate_balance.tcl``, 104 buffers in two rounds) brought every early group to
within 5.6 ps of the ungated mean. Worst hold after the tree went from -95.6 to -72.1 ps, with
3,759 endpoints failing hold, and worst setup from -284.7 to -236.8 ps. The CSR counters and a few
small groups stay up to 39.5 ps late, because a chain can only delay a gate. The flow now runs the
gate balance after the tree and allows hold buffers up to 10% of the cells.

Of the 3,759 hold misses left on the balanced trial tree, 2,675 were on scan inputs: the chains
were stitched by location alone, so neighbours in a chain often sat under different gates. The
stitching now keeps the flops of one gate together (``a27b8cb``), and hold repair needed
4,691 buffers, against 3,686 in p15. Scan shift, its fault case and the four-state reset pass
on the placed netlist with the new chains.

==========================  ============  ============
figure after the tree       p15           p19
stage                       repair        repair
==========================  ============  ============
setup, SS and FF            +1.9 ps       -19.6 ps (9 endpoints, TNS -30 ps)
hold                        +9.9 ps       +8.3 ps
hold endpoints repaired     2,730         2,285
hold buffers                3,686         4,691
cell area                   25,287 um2    25,055 um2
clk insertion, SS           335.0 ps      412.6 ps
flops behind gates          1,982         8,466 of 12,055
synthesis cells             85,880        83,419 (before the review's fixes)
==========================  ============  ============

The ungated clk tree has 3,502 sinks and 176 leaf buffers (p15: 10,020 and 500). The insertion
delay is longer, because the tree builder delays the ungated tree towards its latest gated groups.

Global and detailed route
-------------------------

The global route had no overflow (M2 44.6% and M3 46.7% used, 995,892 um of wire) and read setup
at -43.95 ps with 465 failing endpoints and a TNS of -6.31 ns, against -34.3 ps and -2.86 ns in
p13. Nearly all of them run inside the lanes or from a lane into remap, and the clock arrivals on
the global routes show why. The ungated registers see the clock at 444.5 ps on average (413.7 to
469.4 ps), and every gated group arrives later, up to 489.1 ps for the CSR identifier gate and
484.8 ps for the replay buffer, because the gate balance only delays early gates. A late gated
launch against an early ungated capture loses the difference, and their clock paths part at the
root, so no reconvergence credit comes back. The detailed route was started on this database,
since the routed repair of p13 had closed a similar gap with swaps.

The detailed route took 8,379 s at 12 threads and ended clean in its fifth iteration::

   [INFO DRT-0199]   Number of violations = 38077.
   [INFO DRT-0199]   Number of violations = 7768.
   [INFO DRT-0199]   Number of violations = 5915.
   [INFO DRT-0199]   Number of violations = 251.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Routed repair
-------------

On the extracted routes setup was -42.12 ps on 347 endpoints. The Vt swaps brought it to
-14.60 ps, and left 18 endpoints::

   REPAIR before  slow  setup worst   -42.12 ps  TNS  -3508.28 ps  failing  347
   REPAIR before  fast  hold  worst    -9.49 ps  TNS    -72.59 ps  failing   22
   REPAIR setup round 1: 321 swaps
   REPAIR hold: 67 swaps, worst hold now -2.63 ps
   REPAIR swapped slow  setup worst   -14.60 ps  TNS   -172.47 ps  failing   18

All 18 run from ``gen_lane[1].u_lane/state[3]`` to the ``fresh`` registers of the same lane,
through a trunk of about 30 cells that were SLVT already. The launch register hangs on the
ungated tree (420.2 ps) and the ``fresh`` registers behind the lane's walk gate, whose early
arrival is 364.5 ps, with no reconvergence credit. A useful-skew delay on the ``fresh`` leaf was
not taken, because the paths that those registers launch had only 16 ps left. The repair stage now
gives the endpoints that the swaps leave short a stronger cell of the same function and flavour
on their path, judged as a swap is, and places and routes the resized cells with the hold
buffers. A first trial started the incremental route before the sizing, and the router then
rerouted every net of a cell that was only tried; the stage's own layout check stopped it::

   REPAIR sizing round 1: 11 cells
   REPAIR sizing round 2: 0 cells
   REPAIR layout changed outside the routing step: {net u_backend/guard_key\[103\]} ...

The sizes are now found first, taken back, and made again once the incremental route has
started.

With the sizing, the stage kept 11 stronger cells, and its figures before the route were::

   REPAIR sized   slow  setup worst  -528.17 ps  TNS   -626.31 ps  failing   13
   REPAIR sized   fast  setup worst  -303.44 ps  TNS   -303.44 ps  failing    0

The worst slacks there disagree with the failing counts (the fast corner reports no failing
endpoint), and the same kind of figure, -538.43 ps, was printed after the setup swaps, while the
figures taken a minute later read -14.60 ps. We did not find the cause. The route of the touched
nets then did not finish. Its first attempt stopped on a pin without an access point
(``u_seq/lane_inner_layout[129]$_DFFE_PP_/SE``, DRT-1231), as it had in the run before the
sizing, and the second attempt spent 40 minutes on its first pass over the whole block and left
628 violations, 590 a third of the way through the next pass. We stopped it, since the twelve
passes allowed would not have ended within the session. In p13 the whole repair stage took
392 s. The route of a repair on this database needs a look before the stage is run again.

Power on the swapped database
-----------------------------

To get the power of the gated design, the finish stage was run in a scratch folder on the
database that the repair writes after its swaps (``repair_swapped.odb``, no sizing and no hold
buffers), and sign-off's power, slack and clocks checks were run on it with a scratch copy of the
configuration that names that database. This is a probe, not a release candidate, and the power
figures rest on the typical-only SRAM views, so they are estimates::

   PASS  power        4 of 4 items passed, 890 s
   FAIL  slack        31 of 36 items passed, 856 s
           fail setup/func/SS: -0.014597 ns (at least 0), u_backend/gen_lane[1].u_lane/state[3]$_SDFFE_PN0P_/QN
             to u_backend/gen_lane[1].u_lane/fresh[286]$_DFFE_PP_/D; 18 of 25274 endpoints miss
           fail hold/func/SS: -0.006301 ns (at least 0), scan_in[3] to u_csr_core/inv_id[9]$_DFF_P_/SI
           fail hold/func/FF: -0.002627 ns (at least 0), u_kcc/w_ctx[39]$_DFFE_PP_/QN to
             u_seq/lane_inner_guard_key[137]$_DFFE_PP_/D; 3 of 25269 endpoints miss

Setup and hold agree with the repair stage's own figures for this database (-14.60 ps on 18
endpoints, -2.63 ps on 3 at FF); the hold buffers that the stage adds after the swaps are not in
it. Split by ``scripts/enable_duty.py power`` from the check's table of instances:

===============  ==========  =================
group            p15 (1.0)   p19 probe (1.1)
===============  ==========  =================
flops            12.07 mW    6.20 mW
clock tree       6.84 mW     4.61 mW
clock gates      0.01 mW     0.04 mW
other cells      5.77 mW     5.50 mW
standard cells   24.70 mW    16.34 mW
===============  ==========  =================

The standard cells draw 16.34 mW, 34% below release 1.0 and within the goal of 19.7 mW. The
clock tree has 1,556 cells against 920, but 871 of its buffers sit behind gates that are mostly
closed.

Not done yet
------------

No database of p19 has passed the repair stage, so no figure of release 1.1 comes from a whole
sign-off run, and neither the ECO revision (e04), the hand-off views nor the R2 check of the
integration notes were run. The power figures above come from the probe and are not signed off.
