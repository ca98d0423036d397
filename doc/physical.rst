Physical design notes
=====================

``skr`` is one flat block in ASAP7 with 16 SRAM macros. Data enters on the west edge, passes the
key context cache (KCC), the layout descriptor cache (LDC), the split lanes, the remap datapath and
the page translation cache (PTC), and leaves as segment pairs on the east edge. The floorplan
follows that order from west to east. All macros stand in one row along the south edge, and the
logic and the west-to-east buses run in the band above the row.

These notes derive the main sizes and margins. The scripts in ``flow/`` build the layout from
them, and ``scripts/check_floorplan.tcl`` holds the placed database to them.

Outline and core
----------------

The core is sized for a starting utilisation of 53%, counted as standard cells, taps and macros
over the core area, with the outline twice as wide as tall.

=====================================  ==============
item                                   value
=====================================  ==============
macro area (16 macros)                 11,704 um2
standard cells at synthesis            10,804 um2
core area                              43,145 um2
core                                   295.92 x 145.80 um
outline (2:1)                          300.24 x 150.12 um
die margin on every side               2.16 um
=====================================  ==============

The macros add up to 4 x 16.72 x 84 (KCC data), 4 x 8.36 x 42 (KCC tags), 6 x 16.72 x 42 (LDC and
PTC banks) and 2 x 8.36 x 28 um (sequencer register files). With the cell area ``A`` from the
synthesised netlist, the core height is ``sqrt((A + 11,704) / 0.53 / 2)``, rounded up to whole
rows of 0.27 um. The margin of 2.16 um is a whole number of rows and of M4 tracks (0.048 um), so
macros placed flush with the core's south edge have their pins on track.

The outline was computed this way from each synthesis until the RTL was frozen, and it has been
fixed at 300.24 x 150.12 um since run p10, whose figures stand in the table. The floorplan script
takes the outline and the core as fixed numbers and only prints the utilisation that the netlist
gives. Scan flops, the port buffers and placement repair add about 4 points to the utilisation
(57.0% after placement in run p10), and the clock trees and hold buffers one more.

Macro placement
---------------

The 16 macros stand flush with the south edge in pipeline order. Every fakeram and fakeregfile
has all its signal pins on the west edge on M4. R0 keeps them on the west edge and MY turns them
to the east edge, so only those two orientations are used, and each macro is turned so that its
pin edge faces a channel.

=========================  ================================  ===========  ================
unit                       macros, west to east              orientation  pin edge faces
=========================  ================================  ===========  ================
sequencer                  RF0 under RF1                     MY           channel c0
KCC                        D0                                MY           channel c1
KCC                        T0 under T1, then D1              R0, MY       c1, c2
KCC                        D2, then T2 under T3              R0, MY       c2, c3
KCC                        D3                                R0           channel c3
LDC                        bank 0 under bank 1               MY           the lane area
PTC                        banks 0 and 2, banks 1 and 3      MY, R0       channel cP
=========================  ================================  ===========  ================

Each KCC channel serves the pins of a data macro and of either a second data macro or a pair of
tag macros. The tag macros stand in pairs between the data macros (design review, DR-1), so no
macro is stacked above a data macro and the 4 mW data macros are spread apart. The LDC column
abuts D3 on its pinless side and faces the lane area. The two PTC columns face one channel just
west of the output band. The lane and remap area lies between the LDC and the PTC in the row,
and the band above the row holds the rest of the logic.

Channel width
~~~~~~~~~~~~~

A channel must hold the read registers of the macros that face it and about five hold buffers
on every macro input, because the fakeram inputs need some 50 ps of hold at every corner. For
the channel between D1 and D2:

* inputs: 2 x 138 (8 address, 128 write data, write and chip enables), 5 BUFx2 each, 1,380 x
  0.073 um2 = 101 um2
* read registers: 2 x 128 SDFHx1, 256 x 0.365 um2 = 93 um2
* together about 194 um2

A halo of 2 um on each macro leaves ``w - 4`` um of rows in a channel ``w`` wide and 84 um tall.
At the placement density of 0.62, a 10 um channel holds 6 x 84 x 0.62 = 312 um2, 1.6 times the
need, while an 8 um channel would hold 208 um2 with almost no margin. The KCC channels and the
PTC channel are therefore 10 um wide. The register file channel c0 is 8 um wide, since the
register files are only 56 um tall and the channel opens into the band above them. The output
band east of the PTC is 20 um wide for the pair registers and the skid buffer.

Halos and rows
~~~~~~~~~~~~~~

Rows stop 2 um short of every macro (``cut_rows``), and taps stand every 25 um in every row, so
every cell lies within 30 um of a tap. Macros are placed FIRM. Routing over the macros uses M5 to
M7, since the macros block M1 to M4.

Pin plan
--------

Pins are on M4 on the west and east edges and on M5 on the north edge. Signals use M1 to M7. M8
and M9 carry only power.

=====================  ===========================================================
edge                   pins
=====================  ===========================================================
west, north part       ``fill_*`` (all in the northern half of the edge)
west, middle           ``req_*``
west, above the RFs    ``miss_*``
north, eastern half    ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``csr_*``,
                       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
east                   ``pair_*``
north, western half    none (kept for the fill bus of the later revision)
south                  none (macro row)
=====================  ===========================================================

The west edge carries 334 pins. They start 4 um above the register file column, where the edge
is free of macros, and are shared out in proportion to the pin counts, so fill, request and miss
get about the same pitch (about 0.25 um, five M4 tracks). The fill pins end up above the middle of
the edge. ``clk`` and ``cfg_clk`` sit at the west end of the allowed span on the north edge,
nearest the middle of the block, where both trees start.

Power grid
----------

==========  ==========  ===============  ========================================
layer       width (um)  pitch (um)       use
==========  ==========  ===============  ========================================
M1, M2      0.018       0.54             cell rails
M5          0.12        2.7              core straps, half the platform's pitch
M5          0.12        2.16             over every macro, crossing its M4 pins
M6          0.288       5.4              core straps
M7          0.544       10.8             straps
M8          1.6         10.0             straps
M9          1.6         5.0, 10.0        straps, at half pitch from the west edge to the
                                         end of the KCC
==========  ==========  ===============  ========================================

Pitches are per rail, with VDD and VSS straps alternating. The block pins are the M9 straps. The
macro grid adds M5 straps at 2.16 um over every macro, so even the 8.36 um tag and register file
macros get at least three pairs across their M4 supply pins. V6 and V8 are drawn with cut pitches
of 0.078 and 0.114 um, because the default arrays break the via spacing rules.

IR feed model
~~~~~~~~~~~~~

The block is fed from bumps above it. We assume VDD and VSS bumps alternating on a 20 um array
centred on the die, like the squares of a checkerboard, so each rail has a bump every 40 um along
rows and columns and every 28 um on the diagonals, and no point of the die lies more than about
20 um from a bump of either rail. With the 300.24 x 150.12 um outline this gives 15 columns and 7
rows, 53 VDD and 52 VSS bumps, and the pattern maps onto itself when the die is turned half round.
Each bump is a 16 um pad footprint landing on the M9 straps below it. ``flow/power_sources.tcl``
turns this into the source points for sign-off: every 2 um along each M9 strap of the bump's rail
under its footprint.

Run p11 assumed each rail on its own 40 um grid, VDD from 20 um and VSS from 40 um. The VSS grid
then left the register files in the south-west corner about 57 um from the nearest VSS bump and
28 um from VDD, and sign-off's ``ir`` check read 2.98% on VSS while VDD stayed within 2%.

The static drop limit is 2% of the supply per rail. We split it as 1.5% from the bump to M6 and
0.5% from M6 down to the cell rails. With the stated macro power (4 mW for each 256x128 macro,
2 mW for the rest), the KCC draws about 24 mW from its macros alone over some 114 x 150 um, about
1.4 W/mm2 before logic. A 40 um bump cell there carries about 2.2 mW, or 3.2 mA at 0.7 V. Half
pitch M9 puts three straps of each rail under every footprint, so each strap carries about 0.5 mA
each way and the M9 share of the drop stays well inside the 10.5 mV (1.5%) above M6.

Below M6 the current runs in the 0.018 um cell rails to the nearest M5 strap. At the platform's
5.4 um M5 pitch the first estimate put the worst VDD point under dense sequencer logic 7 um from
a bump, at 2.94%. Halving the M5 pitch brought it to 1.97% on the same placement (run p05), so
the core M5 straps stand at 2.7 um. Each pair blocks about 7 of the 56 M5 tracks in its pitch,
and the trial route still has no overflow.

Sign-off's ``ir`` check computes the static drop of each rail on the final layout, with the
power of the testbench's workload and the stated macro power, fed from the bump points above. On
the checkerboard array of bumps, run p22 (release 1.1) measured 1.31% on VDD and 1.50% on VSS at
102.6 mW. The
macro power rests on the typical-only SRAM views and the stated allowance, so these figures are
estimates in that respect. ``make flow-ir`` still gives OpenROAD's own estimate on the placed
design, with inputs toggling at 0.2 per cycle instead of the workload's activity, so it serves
only to compare placements.

Clock plan
----------

``clk`` and ``cfg_clk`` each get their own tree from pins next to each other on the north edge.
Flops and clock buffers are built LVT, and the routed repair may swap some of them to other
flavours (below). Clock gates are the RTL's own ``skr_clock_gate`` instances
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``); the tree stage's driver sizing may make a
gate larger (three ``ICGx3_ASAP7_75t_R`` in run p22). Until the tree is built, placement and timing
use ideal clocks, and port budgets count from the clock's ideal edge.

The trees are built by ``clock_tree_synthesis`` from BUFx4, BUFx8 and BUFx12 (LVT), with sink
clusters of 20 within 40 um. Clock wires are estimated with M5's resistance, since the platform's
default of 51 ohm/um is that of the lowest layers and clock nets route on M4 to M7.

* The macros' clock pins are taken off the root net before the tree is built. Each then gets a
  BUFx8 of its own beside the pin, at the depth of the register leaves: the macro buffers near
  one leaf share a feed buffer, which hangs on the net above that leaf's feed net. Left on the
  root, the tree builder gives the 16 macros a tree of their own, clocked well ahead of the
  flops that launch their inputs, and every macro input then needs hold buffers. Fed from the
  leaf's own feed net, as in run p20, eight macro buffers loaded that net to 87.5 ps at SS on the
  routes, and the 12 flops of the leaf under it failed the clock slew limit.
* Each clock gate's output is a clock net of its own, and the tree builder gives it a subtree
  under the gate, with the gate's clock pin among the sinks of the ungated tree. Its own latency
  balancing leaves most gated groups early, by up to 80 ps at SS in the first tree of release 1.1,
  which turns many paths between gated and ungated registers into hold misses. A chain of BUFx4
  ahead of each early gate's clock pin then brings the mean arrival of its registers to that of
  the ungated ``clk`` registers (``flow/gate_balance.tcl``, in two rounds). Groups that come out
  later than the ungated registers, such as the CSR counters, are left as they are. The gates'
  tree and the register tree part at the clock port, so a path between a gated and an ungated
  register gets no reconvergence credit for the 5% derates; in run p20 this left setup at
  -58.5 ps on the global routes, closed on the routed database by swaps (below).
* The tree builder sizes its buffers for delay. After the tree, each clock driver is made one
  size larger while its loads see more than the bound at SS on the placement estimate: 40 ps on
  a net with a clock pin among its loads, 60 ps on a net that feeds only clock buffers and gates.
  A BUFx16f still above its bound is split: a twin on the same input net takes the half of its
  loads on one side of the median. The wires are estimated again before each pass, since a
  resized cell's nets otherwise read without parasitics. Sizing alone raised the nets above the
  resized leaves, and one bound for every net split its way up to the gates' outputs (130 to
  180 ps), hence the two bounds. Sign-off limits the slew at clock pins only. In run p21 the stage
  sized 139 drivers and split 22 nets, and the worst clock pin read 46.5 ps on the estimate.
* The tree builder's sink clusters ignore macros. A net with clock pins whose loads lie on both
  sides of a macro is therefore split at the macro, whatever its estimate: in run p21 three
  leaves that joined registers across the KCC macros read 35 ps on the estimate and up to
  69.4 ps at SS on the routes, where the median leaf reads within 1 ps of its estimate. A net on
  a port, or driven from the port's net, is never split, since its twin or moved driver would
  lengthen the port's own net. In run p22 the stage sized 118 drivers and split 22 nets on their
  bound and 36 at macros, and sign-off read 43.2 ps at TT on the routed layout.
* ``cfg_clk`` drives about 140 flops and ``clk`` about 11,900, so the ``cfg_clk`` tree comes out
  some 230 ps shorter. A chain of BUFx4 between the ``cfg_clk`` port and its tree delays it to the
  ``clk`` tree's mean register arrival at SS (``flow/balance.tcl``), so the paths between the two
  clocks see the 25 ps port skew and the tree skew only. Hold between them is then repaired at FF.
* Once the trees are built, the SDC is read again, so that every port budget counts from the mean
  register arrival of its clock.

Setup is repaired at SS and hold at SS and FF after the tree, and again on the global routes.
On the routed database the repair changes no wire where it can: after the Vt swaps of data-path
cells it swaps the flavour of the clock buffers on the failing paths and of the launching and
capturing registers, each kept only if no data pin or output of a register below it falls below
its margin. Drivers of nets above 304 ps and of register clock pins above 62 ps at SS take a
faster flavour. The router, started on a database read in, routes the whole block again, so the
stage adds or resizes cells only when the swaps leave an endpoint below zero.

The ASAP7 platform has one set of extraction rules, so the SS, TT and FF corners differ in their
cell libraries only. Every corner is timed with the same wire resistance and capacitance, and
sign-off's ``corners`` check notes this. No corner covers a wire RC spread, so the hold and setup
margins at FF and SS include none for it.
The insertion delays for the integration notes are in the run records.

Scan plan
---------

After the floorplan every plain flop (``DFFHQN``) is replaced by its scan twin (``SDFH``) of the
same drive and Vt, and its SE pin joins ``scan_en``. Synthesis keeps ``DFFHQx4`` out, since it has
no twin. The reset synchronisers are plain flops and are scanned like the rest, with
``test_mode`` bypassing them.

The eight chains are stitched after global placement, by location:

* chains 0 to 6 take the ``clk`` flops, split into seven strips of equal count from west to east
* chain 7 takes the ``cfg_clk`` flops
* each strip is walked down its western half and back up its eastern half, in 2.16 um bands, so
  both ends of a chain lie near the scan pins on the north edge
* a synchroniser's first stage never ends a chain, so the stitcher moves such a flop to the head

The SDFH flops have only an inverted output, so every stage inverts the shifted bit.

Flow
----

Each stage is one script in ``flow/`` that reads the previous checkpoint (``.odb`` and ``.sdc``)
and writes its own into ``build/flow``. ``flow/flow.mk`` redoes a stage only when the content of its
inputs changes.

================  =========================  ================================================
target            script                     work
================  =========================  ================================================
flow-synth        synth.tcl (Yosys)          read_slang, arrays mapped to word registers,
                                             units kept as hierarchy, no FSM extraction,
                                             LVT mapping
flow-floorplan    floorplan.tcl              outline, macro row, rows, taps, pins
flow-scan         scan.tcl                   scan flops
flow-pdn          pdn.tcl                    power grid to M9
flow-place        place.tcl,                 ties, port buffers, global placement, chains;
                  place_repair.tcl           then, in a second session, repair, detailed
                                             placement, unit report
flow-check        check_floorplan.tcl        floorplan and scan targets on both databases
flow-check-fault  check_floorplan_fault.tcl  the check on the first plan's macro stack,
                                             which must fail
flow-cts          cts.tcl, balance.tcl       both clock trees, clock driver sizing and
                                             splitting, macro clock buffers, gate and cfg_clk
                                             balance, setup and hold repair
flow-grt          grt.tcl                    global route, repair on the routes
flow-route        drt.tcl                    detailed route on M2 to M7, antenna check
flow-eco          eco.tcl                    extraction (OpenRCX), setup and hold repair on
                                             the routed database, reroute of touched nets
flow-repair       eco_repair.tcl             SDC read again on the extracted routes, Vt
                                             swaps of like footprint on data paths, then of
                                             clock buffers and registers, slew swaps; where
                                             swaps leave an endpoint below zero, stronger
                                             cells, useful skew, hold buffers and a route,
                                             which covers the whole block
flow-final        finish.tcl, gds.py         fillers on the repaired database, final
                                             database, DEF, netlists, GDS
flow-groute       groute.tcl                 trial global route and timing on its wires
flow-sources      power_sources.tcl          bump feed points for sign-off and ir.tcl
flow-ir           ir.tcl                     static drop estimate
flow-image        image.tcl                  placement picture
================  =========================  ================================================

Global placement is timing driven, so the resizer's view of the worst paths weights their nets,
and routability driven, so cells are spread where the router estimate shows congestion at the
mouths of the macro channels. The target density of 0.62 leaves room for repair.

Results of the runs are in the run records.
