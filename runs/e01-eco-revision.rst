e01: the ECO revision on run p12's routed database
==================================================

The two ECOs ran as scripts on a copy of run p12's final database (``make eco-final`` with
``ECO_BASE`` on the copy, 8 threads), beside the other jobs of the day. The RTL and the base's
scripts are those of p12.

ECO (a): pair outputs at 611 ps
-------------------------------

``eco/pair_output.patch`` gives the revision's copy of the functional SDC a 611 ps output budget
on ``pair_*``. On the base layout that budget fails by 17.0 ps, and ``eco/pair_output.tcl`` swaps
cells on the failing paths to faster flavours of the same footprint, so no wire moves::

   ECO pair outputs before: setup -17.0 ps at the slow corner, hold 46.8 ps at the fast corner
   ECO swap _13_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL (67.8 ps on the path to pair_valid, slack -17.0 ps)
   ECO swap u_seq/_22326_ INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL (55.6 ps on the path to pair_valid, slack -2.8 ps)
   ECO swap u_pair_out/_3449_ AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL (54.4 ps on the path to pair_valid, slack 8.5 ps)
   ECO pair outputs after: setup 16.9 ps at the slow corner, hold 46.8 ps at the fast corner
   ECO cells: 0 added, 3 resized, 0 moved, of 104181 placed standard cells (0.003%)

ECO (b): fill bus on the north edge
-----------------------------------

``eco/fill_pins.tcl`` moves the 162 ``fill_*`` pins to M5 tracks on the western half of the north
edge, ordered by the cells they reach so that their nets do not cross, and routes those nets
again inside a window over the north-west corner, with every other net held::

   ECO window 0.0 79.0 57.0 150.0 um
   ECO 162 fill nets rerouted: 9771.2 um of wire (3271.1 um in the base), longest 75.0 um
   ECO 162 nets with new wires, 0 of them outside the fill bus
   ECO cells: 0 added, 0 resized, 0 moved, of 104181 placed standard cells (0.000%)
   ECO revision: 3 cells added, resized or moved, 0.003% of 104181 placed standard cells (at most 3%)

Timing of the fill port, by the flow's extraction of each database:

=========================  ====================  ====================
figure                     base                  ECO revision
=========================  ====================  ====================
fill inputs, setup         +28.6 ps              +5.3 ps
fill inputs, hold          +1.6 ps               +0.9 ps
``fill_ready``, setup      +117.9 ps             +149.5 ps
pair outputs, setup        -17.0 ps (at 611 ps)  +16.9 ps
=========================  ====================  ====================

The fill port registers sit in the north-west region that run p12 gave them, which is what keeps
the longer nets inside the budget.

Own checks
----------

The pin check passes on the revision (``CHECK 162 fill pins on the north edge, longest
pin-to-cell distance 64.6 um``, ``CHECK 494 other pins where the base has them``), and its fault
case fails as it must. The scan shift and the four-state reset pass on the revision's netlist, and
their fault cases are caught.

Sign-off
--------

The revision's own configuration (``signoff/skr_eco.toml``, with ``-D base=... -D eco=...`` on
the copies) ran every check at 8 threads. The ``pair_*`` entry of the revision's limits file
binds, ahead of the locked 500 ps::

   pass output_setup/func/SS: 0.016657 ns (at least 0), u_seq/sweep_busy$_SDFF_PN1_/QN to pair_valid
   fail setup/func/SS: -0.0415 ns (at least 0), ... 429 of 25355 endpoints miss, by 4.211 ns in all
   fail hold/func/SS: -0.002068 ns (at least 0), scan_in[2] to u_seq/tag_kind[9][0]$_SDFFCE_PP0P_/SI

Lock, rebuilt, size, structure, design, bench, equiv, coverage, lvs, grid, placement,
parasitics, corners, gatesim, power, ir, macros, exceptions, constrained, clocks, sdc, drc and
mutants pass. slack, electrical and rtl fail as the base does, since the ECO reaches none of
their causes. frozen and crossings failed on two faults of the configuration: ``related_clocks``
and ``patience`` stood below ``[vars]`` and so belonged to it, and the north edge's order changed
for ``clk``, whose pin did not move but whose neighbour is now ``fill_ready``::

   fail pin_order: 1 changes: clk (was top edge after the corner, is top edge after fill_ready)

With both mended, ``--only frozen,crossings`` passes on the same databases (frozen 8 of 8,
crossings 4 of 4). The whole run ended::

   FAIL  routing      5 of 11 items passed, 4294 s
           fail rules/Corner_Spacing/M3: 8 ... fill_data[117] and u_fill_in/_0123_ at 14.571 116.430 um, ...
           fail rules/Lef58EolKeepOut/M4: 6 ... fill_data[108] and net500 at 4.153 103.104 um, ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for skr_eco: run once with --record, and commit it
   SIGNOFF FAIL skr_eco (not signed off): 24 passed; failed: rtl, crossings, frozen, routing,
   slack, electrical, record

The routing check found 21 spacing markers on M2 to M4 (corner spacing, end-of-line keep-out,
metal spacing), each between a rerouted fill net and a held net, all inside 15 um of the west
edge between y = 103 and 117 um. That is where the fill nets left their old pins. The held nets
had been given to the detailed router as special wires cut to the window, without their line
ends and the router's patches, so the new wires kept the spacing to shapes that were shorter
than the real ones.

Second run
----------

eco/fill_pins.tcl now hands the held wires over with their real line ends and patches. The
revision was built again on the same base and the whole sign-off run repeated, still without
``--record``. The routing check ended::

   FAIL  routing      6 of 7 items passed, 3446 s
           pass opens: 0 of 105602 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
           fail pending/*: nothing fails under the pending row skr_eco:routing: remove the row
   SIGNOFF FAIL skr_eco (not signed off): 26 passed; failed: routing; open: rtl, slack,
   electrical, record; not applicable: antenna, levels, faults

The routing miss was only the pending row written after the first run, and the row is removed.
The share of changed cells is 0.0029% (3 resized, 0 added or moved; 162 nets rerouted). rtl,
slack and electrical stay open on the base's causes, and record on the missing row.
