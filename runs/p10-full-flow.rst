p10: the frozen RTL through the whole flow
===========================================

The RTL after the timing work on the sequencer, the lanes and remap (``d143c20``) taken from
synthesis through the global route at 8 threads, with the clock tree, the ``cfg_clk`` balance
chain, setup and hold repair after the tree, and hold repair on the global routes. The detailed
route (14 threads) had not finished when this record was written, so there is no final database,
GDS or sign-off run of p10 yet.

Timing work in the RTL
----------------------

The p08 groups were closed in the RTL as follows.

* The sequencer grants a lane's translation miss and writes its tag from registered state. It
  predicts the lane's drop of a request on a forwarded fill from its own registers, and an
  assertion checks the prediction against ``tmiss_valid`` in every bench cycle. Free tags are
  found from the tag states alone, and a grant needs only a tag to spare.
* The lanes compare a forwarded fill a cycle early, offer both possible next pieces to remap, and
  keep their own copy of the pick. Remap registers the picked lane's keys a cycle ahead.
* The PTC sweeps one cycle behind the sequencer.

=============================  =============  ==============
figure                         p08            p10
=============================  =============  ==============
cells at synthesis             83,313         85,616
WNS at placement, ideal        -241.1 ps      -267.8 ps
TNS at placement, ideal        -213.3 ns      -37.5 ns
failing endpoints, placement   3,060          572
=============================  =============  ==============

The worst placed path of p10 runs from ``u_kcc/w_invalid`` through the sequencer's lane decision
into a chain of OR3 gates in lane 1 (-268 ps over 15 endpoints). It is the only group worse than
-186 ps, and repair after the tree closes it.

Clock tree
----------

::

   CTS-0011  Clock net "clk_regs" for registers has about 9,800 sinks
   BALANCE cfg_clk arrives 192.7 ps before clk at SS
   BALANCE 9 buffers of about 20.9 ps: cfg_clk ends -21.3 ps before clk at SS, -8.2 ps at FF
   after the tree:   worst slack max -315.25, worst slack min -48.99
   after repair:     worst slack max -20.50, worst slack min 8.32, tns max -111.93
   RSZ-0051  Resized 3657 instances: 638 up, 3019 VT
   RSZ-0032  Inserted 3560 hold buffers.
   CTS insertion clk slow 320.5 ps, fast 191.2 ps

The worst path after repair (-20.5 ps) runs from the ``scan_en`` port to the enable of a lane clock
gate. The flow leaves ``scan_en`` free so that shift paths get hold repair, so this path is timed at
900 MHz here, while sign-off times it only in ``shift`` at 10 ns. The worst functional path is
-6.4 ps in lane 3, with 29 endpoints failing in all. Of the 2,452 cells named as hold buffers in
the database, 1,181 drive a scan input directly and 15 a macro pin, since every SI pin takes the
previous flop's QN with no logic between.

Setup repair after the tree took about 25 minutes.

Global route
------------

::

   GRT before repair: worst slack max -62.33, worst slack min -7.54
   RSZ-0032  Inserted 35 hold buffers.
   GRT after repair:  worst slack max -62.33, worst slack min 5.01, tns max -7614.87

Setup repair on the global routes ran at over 40 s a move and was taken out of ``grt.tcl``, so
hold alone is repaired there. Without the ``scan_en`` path the worst route estimate is -43.7 ps, in
the lanes and the paths from lanes to remap.

Detailed route
--------------

::

   iteration   DRT-0199 violations   elapsed
   0           37,116                30 min
   1            7,071                33 min (beside a CI run)
   2            5,440                21 min (M2 eolKeepOut 2,040, M3 spacing 1,082, M2 EOL 434)
   3              192                15 min
   4               14                 2 min
   5 to 10          7                 1.5 min each
   peak memory 39 GB

The route was stopped in its eleventh iteration, with 7 violations left that no iteration changed.
The router goes on to its 64th iteration unless the count reaches zero, which would have taken
another 80 minutes, so ``drt.tcl`` now ends at the twelfth. The report of the tenth iteration
(``drt_drc.rpt-10.rpt``) shows two causes, both in the floorplan:

::

   Metal Spacing  inst:u_kcc/u_tag2.u_macro  net:u_kcc/u_tag3.rdata[0]  M4 (105.428, 44.160)
   Metal Spacing  inst:u_kcc/u_tag0.u_macro  net:u_kcc/u_tag1.rdata[0]  M4 (45.252, 44.160)
   Metal Spacing  inst:u_ldc/u_bank0.u_macro net:u_ldc/u_bank1.rdata[0] M4 (148.888, 44.160)
   Metal Spacing  inst:u_backend/u_ptc/u_bank0.u_macro  net:u_backend/u_ptc/u_bank2.rdata[0]  M4
   Metal Spacing  inst:u_backend/u_ptc/u_bank1.u_macro  net:u_backend/u_ptc/u_bank3.rdata[0]  M4
   Metal Spacing and Lef58EolKeepOut  net:clk  net:csr_araddr[5]  M5 (153.096, 149.920)

* Five macros stand on top of another of their master with no gap. The top pin of the lower macro
  (``rdata[0]`` on M4, at 44.16 um) then lies closer to the upper macro's obstruction than M4
  spacing allows, and no route to that pin can be legal. Stacked macros need a gap of at least
  one M4 spacing, so the floorplan must move the upper macro of each stack up by a few tracks.
* ``clk`` is placed by hand at 1 um into the allowed span of the north edge, off the M5 track
  grid, and the pin placer put ``csr_araddr[5]`` on the next track, too close. The clock pins must
  be placed on M5 tracks, with the next track left empty.

Both fixes move macros or pins, so they need the flow again from the floorplan. The grid,
placement and clock tree of p10 stay in ``build/flow`` for comparison.
