p09: trial clock tree and route of the p08 placement
=====================================================

The new stages (``cts.tcl``, ``grt.tcl``, ``drt.tcl``) were first run on the p08 placement
(``5d18d04``), to find the traps of the full flow before the RTL that followed p08 was placed. The
trial ran with setup repair taken out after the tree and on the routes, and the detailed route was
stopped in its second iteration. It gave no database for sign-off.

::

   CTS-0011  Clock net "clk" for macros has 16 sinks.
   CTS-0011  Clock net "clk_regs" for registers has 9746 sinks.
   after the tree:   worst slack max -279.93, worst slack min -203.61
   CTS insertion clk slow 339.1 ps, cfg_clk slow 133.2 ps
   RSZ-0032  Inserted 3518 hold buffers.
   GRT-0096  Total overflow 0 (usage M2 43.8%, M3 45.6%, M4 23.2%)
   DRT-0195  0th optimization iteration: 27776 violations, 50 min at 7 threads, 32 GB

What it decided:

* The ``cfg_clk`` tree, with about 140 sinks, came out 206 ps shorter than the ``clk`` tree at
  SS. Every path between the two clocks then needed hold buffers, which accounts for most of the
  -204 ps of hold after the tree. ``flow/balance.tcl`` now delays ``cfg_clk`` at its root by a
  chain of BUFx4 to the ``clk`` mean arrival. Measured in a separate session on this tree, ten
  buffers of 24 ps closed the gap to 5 ps, and hold after the tree fell to -19 ps.
* Setup repair after the tree, from -280 ps over 3,060 endpoints, took 30 minutes to reach
  -94 ps, and then swung between -94 and -115 ps without end. It was stopped. The RTL work that
  followed p08 was needed before repair could close the rest.
* The global route has no overflow and leaves M4 to M7 mostly free, so congestion is not an
  issue.
* Detailed routing needs about 32 GB, two thirds of the machine, so two detailed routes must
  never run together.
* The FF libraries of SIMPLE_RVT come in two releases, and the glob took the newer one, whose
  arcs differ from SS (STA-1111). ``flow/corners.tcl`` now reads FF from the same releases as SS.

Not checked: timing after repair, detailed routing to the end, GDS and sign-off.
