p17: sign-off with the lane resume test
=======================================

Run p17 signs off ``0e8fc2b``, whose only changes since the release are in the specification, the
bench and the README. The specification now gives the edge at which a lane resumes after its
translation fill (Pipeline, Page translation), and the bench's misses run checks it with a new
test, ``lane_resume``. The RTL, the constraints and the flow scripts are those of ``2664253``.

The flow
--------

The build machine had again been replaced, so the flow ran from synthesis to GDS from a fresh
clone of ``84c4298`` with an empty build folder, by ``make flow-final flow-sources eco-final
THREADS=12``. The clone was then moved to ``0e8fc2b`` and ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` ran on the same build. Make keys each stage by the content of its inputs,
so no flow stage ran again. The detailed route took 6,842 s (p16: 3,878 s), because Verilator
builds shared the machine with it for its first two iterations. Its result is that of p16, as the
final check shows::

   CHECK final utilisation 58.7%, outline 300.24 x 150.12 um
   CHECK final cells: 95515 LVT, 4094 RVT, 4827 SLVT (4.6% SLVT)
   CHECK 105683 signal nets with wires, 0 above M7
   CHECK 12055 scan flops on 8 chains
   CHECK PASS

The ECO scripts again chose four swaps out of 104,436 placed cells (0.004%).

The new test
------------

Five level-0 requests on pages of their own are taken with every fill held, so that all five
hold a lane at once. The held fills then return one every 25 cycles, and each of the 22 repeated
steps must give its pair exactly 8 edges after its translation fill, with no pair in between. A
scratch build of an RTL copy in which every lane restarts one cycle late failed the test on all
22 resumes, and the unchanged RTL passed it. The misses run grew from 67,137 to 68,217 cycles.

A sign-off function run at ``1645a37`` (``signoff run signoff/skr.toml --only
lock,design,bench,coverage,mutants -j 6``) gave::

   PASS  mutants      2 of 2 items passed, 484 s
           note: survivor 0 (all): rtl/skr_seq.sv:721: u_seq.layout_missed stuck at 0 in '!layout_missed', in the logic of u_seq.trans_go

Mutant 2 (``rtl/skr_lane.sv:529``, the ``ASK, WAIT`` match stuck at 0 in lane 1's held offer) is
now caught by ``test=misses``, so 29 of 30 and 20 of 20 are caught.

Sign-off
--------

Both revisions give SIGNOFF PASS at ``0e8fc2b``::

   SIGNOFF PASS skr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS skr_eco: 30 passed; not applicable: antenna, levels, faults, record

Both runs report the one survivor above. Setup is +1.5 ps at SS and hold +2.4 ps at FF in both
revisions, and ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure equals
p15's. The own checks passed (final check, scan shift on all 8 chains, four-state reset), and
each fault case failed as it must. The ECO revision's verdict, which p16 did not see, is in this
run.

Not done: ``signoff run --release`` was not repeated at ``0e8fc2b``, and the hand-off views were
not written again. CI was not run by hand.
