p21 and p22: clock slew of the register tree
============================================

Run p20 failed the clock slew limit (60 ps at TT) on 12 register clock pins of one leaf. Runs
p21 and p22 repeat the flow from the tree stage on p20's placement, with the RTL of p20, at 12
threads. Each changes only the tree stage; the ECO fill-pin step changed between them too.

p21: macro buffers on feeds of their own, tighter sizing
---------------------------------------------------------

Changes to the tree stage (``07892ec``):

- The macro clock buffers that would share a leaf's feed net get a feed buffer of their own, a
  sibling of that net's driver. In p20 eight of them loaded the feed net of
  ``clknet_leaf_3_clk_regs`` to 87.5 ps at SS on the routes.
- Clock driver sizing estimates the wires again before each pass. ``replace_cell`` leaves the
  nets on a resized cell without parasitics, so the second pass of p20 read their slews too low
  (a probe of the stage found a BUFx12 net at 84.5 ps once re-estimated).
- The bound is 40 ps at SS on nets with clock pins among their loads and 60 ps on nets that feed
  only clock buffers and gates. A BUFx16f still above its bound is split: a twin on the same
  input net takes the half of its loads beyond the median.

A probe with one bound of 40 ps on every net split its way up to the clock gates' outputs and the
root (130 to 180 ps there), hence the two bounds. Sign-off limits the slew at clock pins only.

===================  ==========  =========  =========  ====================================
stage                setup ps    TNS ns     hold ps    notes
===================  ==========  =========  =========  ====================================
clock tree, repair   -24.32      -0.03      +10.00     139 drivers sized, 22 nets split;
                                                       worst clock pin 46.5 ps SS (estimate)
global route         -35.11      -5.63      +1.09      no overflow (p20: -58.5 ps)
detailed route                                         clean, 4,696 s
extracted routes     -85.63      -19.30     -5.53 FF   864 endpoints
repair, data swaps   -11.65                 +0.44 FF   447 setup and 24 hold swaps
repair, clock swaps  +10.03      0          +2.01 FF   31 clock buffer and register swaps
===================  ==========  =========  =========  ====================================

The repair stage took 495 s (p20: 2,023 s) and changed no wire. Its clock slew section left six
register clock pins of the KCC between 68.3 and 69.4 ps at SS after an SLVT swap of their leaf.

``make signoff THREADS=12`` at ``07892ec`` with the fill-pin step of ``146e92a``, without
``--record``::

   PASS  slack        36 of 36 items passed, 697 s
   PASS  electrical   13 of 13 items passed, 688 s
   PASS  routing      6 of 6 items passed, 1995 s
   PASS  mutants      2 of 2 items passed, 1787 s
   OPEN  clocks       14 of 16 items passed, 1488 s
           fail slew/func/TT: 65.826 ps (at most 60), u_kcc/w_ctx[23]$_DFFE_PP_/CLK;
             6 of 12054 pins over
   OPEN  record       15 of 20 items passed, 0 s
   SIGNOFF OPEN skr (not signed off): 28 passed; open: clocks, record

Setup is +10.0 ps at SS and hold +2.0 ps at FF. Mutants are caught 30 of 30, and 19 of 20 in
control. IR drop is 1.50%, and ``cell_power_mw`` is 16.77 mW (clock 5.04 mW; power_mw 102.6),
an estimate on the typical-only SRAM views. The own checks passed on p21's final database and
netlist: floorplan and Vt mix, scan shift and four-state reset, each with its fault case failing.

Why the six pins stay over
--------------------------

On p21's routed database, the slew of each clock net with clock pins on the extracted routes was
compared with the placement estimate of the same database (at SS, M5's resistance), in a scratch
script. The median leaf reads
within 1 ps of its estimate. Three leaves read 21 to 34 ps more, all of the register tree near
the KCC:

============================  =====  ========  =======  ========================================
net                           loads  estimate  routed   loads at x (um)
============================  =====  ========  =======  ========================================
``clknet_leaf_0_clk_regs``    20     35.4 ps   69.4 ps  14.5 to 14.9, 37.9 to 42.8, 73.1 to 76.5
``clknet_leaf_3_clk_regs``    10     34.3 ps   57.4 ps  11.8 to 15.1, 38.1 to 40.0, 72.6
``clknet_leaf_175_clk_regs``  20     35.4 ps   56.6 ps  74.9 to 75.9, 107.9 to 109.7
============================  =====  ========  =======  ========================================

Each joins registers in the channels on both sides of a KCC data or tag macro (``u_data0`` at
x = 18.5 to 35.2 um, ``u_data1`` at 53.6 to 70.3 um, ``u_tag2`` at 97.1 to 105.5 um), since the
tree builder's sink clusters ignore macros. Wire length alone does not explain it: a leaf of
62.6 um on the same channels read 2.5 ps below its estimate.

p22: leaves split at macros
---------------------------

The tree stage now splits a net with clock pins whose loads straddle a macro at that macro,
whatever its estimate, and leaves whole a net on a port or driven from the port's net (a probe
moved the root's first buffer and took ``clk`` from 72 to 227 ps at SS). In p22's tree stage:
118 drivers sized, 22 nets split on their bound and 36 at macros; every clock pin at 39.9 ps or
less on the estimate; setup -23.75 ps and hold +10.0 ps after the stage's repair.

===================  ==========  =========  =========  ====================================
stage                setup ps    TNS ns     hold ps    notes
===================  ==========  =========  =========  ====================================
clock tree, repair   -23.75      -0.03      +10.00     118 drivers sized, 22 + 36 nets split
global route         -42.61      -6.42      +5.56      no overflow
detailed route                                         clean, 4,324 s
extracted routes     -84.29      -16.73     -1.45 FF   884 endpoints
repair, data swaps   -25.18                 +1.13 FF   581 setup and 18 hold swaps
repair, clock swaps  +2.27       0          +2.11 FF   36 clock buffer and register swaps
===================  ==========  =========  =========  ====================================

The repair stage's clock slew section found no register clock pin above 62 ps at SS on p22's
extracted routes (p21: six, up to 69.4 ps). It changed no wire; SLVT is 5.31% of the cells.

Sign-off of p22
---------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at ``b0f7a54``::

   PASS  slack        36 of 36 items passed, 980 s
   PASS  electrical   13 of 13 items passed, 976 s
   PASS  routing      6 of 6 items passed, 2293 s
   PASS  mutants      2 of 2 items passed, 1841 s
   FAIL  clocks       16 of 17 items passed, 1752 s
           fail pending/*: nothing fails under the pending row skr:clocks: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row skr:record: remove the row
   SIGNOFF FAIL skr (not signed off): 27 passed; failed: clocks, record

Both failures are the pending rows of p20 and p21, which no longer apply, and the rows are
removed. Setup is +2.3 ps at SS, hold +2.1 ps at FF, clock slew 43.2 ps at TT and clock skew
70.4 ps. ``cell_power_mw`` is 16.79 mW (clock 5.05 mW, power_mw 102.6), an estimate on the
typical-only SRAM views, and IR drop 1.50%. The run recorded its figures in ``signoff.csv``.
The run was made from a second checkout of the repository, where the lock check had no locked
files to compare and was not applicable; it passed in p21's run. The own checks passed on p22's
final netlist, each fault case failing. A whole run with the pending list as it now stands was
not made.

ECO revision
------------

The fill-pin step stopped in both rounds of this work:

- On p20's pair-output database (a scratch run), round 1 left the 10 markers of run e05, an
  8 nm gap between two via enclosures of ``fill_data[132]`` on M2 and one of ``fill_data[148]``
  on M3. A second round that routed those two nets again with every other net held left none
  (``146e92a``).
- In p21's sign-off run the router ended round 1 after its 12 iterations with 21 violations, 18
  of them shorts between fill nets and held nets, and the step stopped, since it then accepted
  a further round only for markers on fill nets alone. Now every marker must involve a fill net,
  whose wires go to the next round with 20 iterations, and a marker without a fill net stops the
  step. A short planted between a special net and a held net that is not a fill net stops it as
  it must.

``p22-final-layout.jpg`` is p22's final database (``make flow-image-final``): the 16 macros in
their row along the south edge, signal wires over the rest.

On p22 the fill-pin step was clean in its first round (run e06). ECO (a) swapped two cells on the
path to ``pair_valid`` to SLVT (pair outputs -13.9 ps before, +10.9 ps after, against 611 ps),
so the revision changed 2 cells (0.002%).

Sign-off of release 1.1
-----------------------

With the pending list empty, ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at ``a769fcd`` on
p22's and e06's build folders found every flow and ECO stage up to date by content and redid only
the GDS stream, which make judges by date::

   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 1728 s
   PASS  routing      6 of 6 items passed, 2084 s
   SIGNOFF PASS skr: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  frozen       8 of 8 items passed, 430 s
   PASS  routing      6 of 6 items passed, 2051 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS skr_eco: 30 passed; not applicable: antenna, levels, faults, record

The base's figures equal those recorded by the p22 run at ``b0f7a54``, and the ECO revision's
figures were recorded. In e06, clock slew is 43.3 ps at TT, setup +2.3 ps at SS, hold +2.1 ps at
FF and +7.3 ps at SS, IR drop 1.50%, the frozen check finds no change to ports, tree, logic,
placement or pins, and 162 fill nets are rerouted with no violation. The own checks passed on
both revisions, each fault case failing: floorplan and Vt mix (5.3% SLVT), pin sides (162 fill
pins on the north edge, 494 other pins where the base has them), scan shift and four-state reset.

``signoff run --release`` on each configuration at ``a769fcd``::

   PASS  mutants      2 of 2 items passed, 1621 s
           note: survivor 91 (control): rtl/skr_kcc.sv:209: ...
           note: survivor 102 (control): rtl/skr_lane.sv:518: ...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS skr: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS skr_eco: 31 passed; not applicable: antenna, levels, faults

At a release the design's bench binds alone, which catches 30 of 30 mutants and 18 of 20 in
control; the extra bench catches mutant 91 as well. ``make handoff`` then wrote the views of both
revisions from p22's and e06's databases, each timing view in a session of its own (the slow
view gives ``pair_valid`` 804 ps from the clock, the fast view 474 ps).

Rebuild from an empty build folder (p23)
----------------------------------------

To show that the signed-off databases rebuild from the committed files, a clean clone of
``a769fcd`` ran ``make flow-final eco-final THREADS=12`` from an empty build folder (run p23).
Every stage's database and netlist equal p22's and e06's byte for byte: ``synth.v``,
``floorplan.odb``, ``scan.odb``, ``place.odb``, ``cts.odb``, ``grt.odb``, ``route.odb``,
``eco.odb``, ``repair.odb``, ``final.odb`` and ``final.v`` of the base, ``pair_output.odb``,
``final.odb`` and ``final.v`` of the ECO revision. The GDS files differ only in the dates of their
191 library and structure headers: with those fields blanked, a scratch script gave equal hashes.

=========  ======  =========  ======
stage      s       stage      s
=========  ======  =========  ======
synth      84      grt        202
floorplan  10      drt        4,147
scan       8       eco        157
pdn        72      repair     898
place      (1)     finish     26
cts        1,536   ECO steps  943
=========  ======  =========  ======

(1) The placement was held stopped for about 44 minutes while the release runs used the cores,
so its 2,900 s of wall time do not measure it.

