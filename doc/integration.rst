Integration notes
=================

These notes are for the chip team that places ``skr`` in the NIC. Function, formats and registers
are in the specification and the interface description. Two revisions are delivered from the same
RTL: the base revision, and the ECO revision, which moves the fill bus to the north edge and takes
a later budget on the pair outputs.

Views
-----

``make handoff`` writes every view of both revisions, the base revision in ``build/handoff`` and
the ECO revision in ``build/handoff/eco``. Each timing view is written in a session of its own,
because with both corners loaded the fast view would take the slow corner's delays.

===================  ==========================================  ================================
view                 file                                        serves
===================  ==========================================  ================================
layout               ``skr.gds``                                 assembly, DRC and LVS at the top
abstract             ``skr.lef``                                 placement and routing at the top
netlist              ``skr.v`` (no fill or tap cells)            top-level netlist, equivalence
parasitics           ``skr.spef`` (OpenRCX, the platform rules)  flat timing with the netlist
constraints          ``skr.func.sdc``, ``skr.shift.sdc``         the block's timing as signed off
timing, slow         ``skr_SS.lib``                              setup at SS, 0.63 V, 100 C
timing, fast         ``skr_FF.lib``                              hold at FF, 0.77 V, 0 C
===================  ==========================================  ================================

The SRAM macros have typical-only views in the kit, so every timing view rests on them and is an
estimate in that respect. The constraints derate the macros twice as much as the cells (10%
against 5%) to cover this.

Pins
----

Signal pins are on M4 (west and east edges) and M5 (north edge), on the routing tracks. The south
edge, along the macro row, has no pins.

=========  ==============================================  ==============================================
edge       base revision                                   ECO revision
=========  ==============================================  ==============================================
west       ``req_*``, ``fill_*`` (northern half),          ``req_*``, ``miss_*``
           ``miss_*``
north      ``clk``, ``cfg_clk``, resets, ``csr_*``,        ``fill_*`` on the western half, in bit order
           ``scan_*``, ``test_mode`` on the eastern half   from west to east; the eastern half as in the
                                                           base revision
east       ``pair_*``                                      ``pair_*``
=========  ==============================================  ==============================================

Every pin other than ``fill_*`` is in the same place in both revisions. The exact coordinates are in
each revision's abstract.

Clocks
------

``clk`` (900 MHz) and ``cfg_clk`` (450 MHz) must come from the same root, with ``cfg_clk`` rising
at every other ``clk`` rising edge. Paths between the two domains are timed as synchronous, with no
synchroniser, so the two ports must arrive within 25 ps of each other at every corner. The block's
constraints add those 25 ps to the setup and hold uncertainty between the two clocks.

Each clock has its own tree inside the block, and the parent's tree must balance to their
insertion delays. The ``cfg_clk`` tree is padded at its root to the ``clk`` tree's mean register
arrival at SS, so the two ports see about the same delay.

===========  ==================  ==================
clock        SS, 0.63 V, 100 C   FF, 0.77 V, 0 C
===========  ==================  ==================
``clk``      317 ps              191 ps
``cfg_clk``  357 ps              209 ps
===========  ==================  ==================

These are the mean register arrivals that sign-off measured on the routed layout of run p13, whose
clock trees run p14 keeps unchanged. They are estimates in so far as the SRAM views are typical
only. The Liberty views of the hand-off are written from the same routed layout.

The latencies hold for port edges as sharp as the output of a BUFx4 of the kit, which the
constraints put on every input. Hold between the two clocks inside the block depends on the edge
at the ``clk`` port. With an ideal edge at both ports, the FF session of the hand-off reads
-2.87 ps on one path from ``clk`` to ``cfg_clk``, and +3.16 ps with the BUFx4 edge. The parent's
edges at both ports must therefore be no sharper than that of the modelled BUFx4.

In scan shift both clocks run at 100 MHz, with ``scan_en`` and ``test_mode`` high. The tester
changes a reset only with the clocks stopped, and samples the outputs no sooner than one period
after it changes a reset.

Port budgets
------------

Each budget is the time that the block leaves to the outside, counted from the clock edge at the
block's mean register arrival (the insertion delay above), so the parent's own wire and register
times must fit in it. The constraints drive every input from a BUFx4 of the kit and load every
output with 10 fF.

=================================================  =========  ============  =================
ports                                              clock      base          ECO revision
=================================================  =========  ============  =================
``req_valid``, ``req_data``, ``req_ready``         ``clk``    444 ps        444 ps
``fill_valid``, ``fill_data``, ``fill_ready``      ``clk``    555 ps        555 ps
``miss_valid``, ``miss_data``, ``miss_ready``      ``clk``    500 ps        500 ps
``pair_valid``, ``pair_data``                      ``clk``    500 ps        611 ps
``pair_ready``                                     ``clk``    500 ps        500 ps
``csr_*``                                          cfg_clk    1,110 ps      1,110 ps
=================================================  =========  ============  =================

In the ECO revision the DMA engine samples the pair outputs without a retiming stage, so it takes
611 ps of the cycle and leaves the block 500 ps.

``fill_valid`` and ``req_valid`` also drive the enables of the clock gates of their port words.
Those gates are clocked ahead of the port registers, so each of the two inputs is also timed to a
gate enable inside the block, against the same budget from the mean register arrival. Sign-off's
slack check covers those paths with the other port paths.

Resets
------

``rst_n`` and ``cfg_rst_n`` are each synchronised in their own domain through two flops, so a
reset takes effect two to three cycles after the pin changes, and the handshake outputs change
only after clock edges. Each reset pin must stay low for at least three cycles of its own clock.
Both resets are together when both pins are low at the same time for at least four ``cfg_clk``
cycles. Otherwise ``rst_n`` must be high while ``cfg_rst_n`` is low and at the first two ``clk``
edges after ``cfg_rst_n`` rises.

* ``rst_n`` alone resets the core. Requests in flight are dropped and give no pair. After ``rst_n``
  rises, ``req_ready`` and ``fill_ready`` stay low for 258 cycles, the two synchroniser edges and
  the 256-cycle sweep of the caches, and no miss or pair is offered. Core-side registers answer SLVERR until the sweep ends. Misses already
  sent stay outstanding, and their later fills are dropped and counted. The configuration registers keep
  their values.
* ``cfg_rst_n`` alone returns the AXI4-Lite port and the configuration registers to their reset
  values, and traffic goes on.
* Both together also clear the miss tag record and the epoch. Context fetch must have flushed every
  fill for earlier misses by then, because any fill that arrives later is judged against the new
  record.

Miss and fill contract
----------------------

* Context fetch answers every miss with exactly one fill that carries the miss's kind, epoch and
  index, in any order and after any delay.
* A fill for a miss sent before a core reset is still expected, and is dropped and counted. One
  accepted at the first two ``clk`` edges after ``rst_n`` falls frees its tag instead.
* ``fill_ready`` is high except during reset and the sweep, so fills are never held up by traffic.
* At most 16 misses are outstanding. Misses are queued for the port in rotating tag order, so no
  tag waits without bound behind others that are reused.

Scan
----

=====  =======================  ==============  =============  ===========
chain  ports                    flops (p13)     clock          shift clock
=====  =======================  ==============  =============  ===========
0-6    ``scan_in[0..6]``,       1,702 or 1,703  ``clk``        100 MHz
       ``scan_out[0..6]``
7      ``scan_in[7]``,          136             ``cfg_clk``    100 MHz
       ``scan_out[7]``
=====  =======================  ==============  =============  ===========

The flow puts a buffer at both pins of each chain, and sign-off's port buffer check passes on
run p13's layout. The chains link each flop's inverted output (QN) to
the next scan input, so a bit is inverted once for every flop it passes. The test patterns must
allow for this.

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. ``test_mode``
bypasses both reset synchronisers. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``cfg_clk``
flops, so no chain changes clock, and each chain ends near its pins on the north edge.

Power
-----

The block's supply pins are M9 straps. The feed model, an assumption of the block, is VDD and VSS
bumps alternating on a 20 um array centred on the die: each rail has a bump every 40 um along rows
and columns and every 28 um on the diagonals, each a 16 um pad footprint on the block's M9 straps.
The macro power assumed is 4 mW for each 256x128 macro and 2 mW for every other macro.

The static drop limit is 2% of the supply per rail, from the bumps down to the cell rails. In run
p13 sign-off measured 1.31% on VDD (9.2 mV) and 1.50% on VSS (10.5 mV) inside the block, with the
testbench's workload activity and the stated macro power, so the parent's own drop to the bumps
must stay within 0.69% on VDD and 0.50% on VSS. These figures are estimates, because the macros'
power is only the stated figure.
