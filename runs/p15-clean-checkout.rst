p15 and e03: both revisions from a clean checkout
=================================================

Run p15 is the sign-off run of the base revision that the project asks for: a fresh clone of
``2664253`` with an empty build folder, and one command::

   make signoff THREADS=12 SIGNOFF_ARGS=--record

The same command built the ECO revision on p15's routed database and signed it off beside the
base (run e03), 7 threads each. The flow inputs are those of ``b70f45f``, from which p14 was made.

The flow
--------

Every stage ran from scratch. The databases came out the same, byte for byte, as those of p13
(up to the detailed route, from ``5bb5792``) and p14 (repair, fill and the final database)::

   synth.v, cts.odb, grt.odb   equal to p13's
   repair.odb, final.odb       equal to p14's
   final.v                     equal to p14's

Only the GDS differs in its bytes, by the time stamp in its header. The stage times, at 12
threads, with other jobs on the machine beside them:

===============  ========  ========
stage            p13       p15
===============  ========  ========
synthesis        149 s     157 s
placement        415 s     548 s
clock trees      2,058 s   1,984 s
global route     507 s     363 s
detailed route   7,088 s   5,944 s
repair           392 s     481 s
flow in all      3 h 08 m  2 h 50 m
===============  ========  ========

The own checks passed inside ``make signoff``, and each fault case failed as it must::

   CHECK final cells: 95515 LVT, 4094 RVT, 4827 SLVT (4.6% SLVT)
   CHECK 105683 signal nets with wires, 0 above M7
   CHECK 12055 scan flops on 8 chains
   CHECK PASS
   SCAN PASS
   SCAN FAULT CAUGHT: chain 3 fails alone
   RESET X PASS
   RESET X FAULT CAUGHT: the run without reset fails on X

Base sign-off
-------------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS skr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of the report equals p14's, apart from the bench's simulation time. ``--record``
wrote the same 18 figures to ``runs/signoff.csv``, so the file did not change.

==========================  ============  ============
figure                      p14           p15
==========================  ============  ============
setup, SS, ``func``         +1.515 ps     +1.515 ps
hold, FF                    +2.357 ps     +2.357 ps
clock slew, TT              52.6 ps       52.6 ps
IR drop, worst rail         1.50%         1.50%
DRC markers judged          0             0
router violations           0             0
mutants caught              93.3%         93.3%
lines, branches             99.6%, 99.1%  99.6%, 99.1%
==========================  ============  ============

Timing, power and IR figures rest on the typical-only SRAM views and are estimates in that
respect.

ECO revision
------------

The ECO scripts of e02 ran on p15's routed database and gave the same four swaps and the same
fill reroute, and the revision's database and netlist equal e02's byte for byte::

   ECO pair outputs after: setup 23.9 ps at the slow corner, hold 49.9 ps at the fast corner
   ECO cells: 0 added, 4 resized, 0 moved, of 104436 placed standard cells (0.004%)
   CHECK 494 other pins where the base has them
   CHECK 162 fill pins on the north edge, longest pin-to-cell distance 62.1 um
   CHECK PASS
   SCAN PASS
   RESET X PASS
   SIGNOFF PASS skr_eco: 30 passed; not applicable: antenna, levels, faults, record

The pin check's fault case and the gate-level fault cases failed as they must. Every figure of the
revision's report equals e02's, apart from the bench's simulation time, and ``--record`` left
``runs/signoff.csv`` as it was.

Hand-off views
--------------

``make handoff`` was not run again, since the final databases of both revisions equal those from
which the views of p14 and e02 were written.

Release runs
------------

After p15 and e03, ``signoff run --release`` ran on each configuration, on p15's build, in a
checkout of ``2f18a12``, whose files differ from ``2664253`` only in the README and the records::

   signoff run signoff/skr.toml -j 7 --release
   SIGNOFF PASS skr: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/skr_eco.toml -D base=build/flow -D eco=build/eco -j 7 --release
   SIGNOFF PASS skr_eco: 31 passed; not applicable: antenna, levels, faults

The record check compared each run's figures with ``runs/signoff.csv`` and passed (20 and 21
items). The two mutants that survive in every run are listed in the README.
