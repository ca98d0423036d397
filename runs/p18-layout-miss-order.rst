p18: sign-off with the miss order test
======================================

Run p18 signs off ``428ed18``. Since p17 only the specification and the bench have changed. The
RTL, the constraints and the flow scripts are those of ``2664253``.

The last surviving mutant took the translation-miss grant in a cycle with a layout miss
(``rtl/skr_seq.sv:721``, ``layout_missed`` stuck at 0). The specification did not say which tag a
miss takes, how fast the port drains them, or whether a translation miss may take its tag in the
same cycle as a layout miss, so no port trace could tell the mutant from the RTL. It now states all
three (Pipeline, Page translation, and Misses and fills), and says that they were taken from the
RTL after freeze.

The new test
------------

``layout_miss_before_translation`` starts each of 16 offsets with every tag free and tag 0 the
last one sent, made by a single translation miss that is checked at the port. A level-1 request
whose layout was invalidated then follows a level-0 walk whose second page was invalidated, 1 to 16
edges later, with every fill held until both misses are out. The two misses must take tags 0 and
1, and tag 0 must leave first. At offset 8 the two misses meet. There the RTL sends the layout
miss on tag 0 one edge before the translation miss, and a scratch build of an RTL copy with the
mutant's change failed::

   BENCH FAIL at 77694.035 ns: layout_miss_before_translation, offset 8: kind 2 index 1 left at walk + 15, then kind 1 index 0 at walk + 16; expected indices 0 and 1 with index 0 first

On the RTL all 16 offsets pass, with tag 0 on the layout miss at 8 offsets and on the translation
miss at 8. The misses run grew from 68,217 to 71,239 cycles, and the 11 bench runs take about 19 s
together.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran at ``428ed18`` on p17's build, so no flow
stage ran again. It took 47 minutes. Both revisions give SIGNOFF PASS::

   PASS  mutants      2 of 2 items passed, 2850 s
   SIGNOFF PASS skr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS skr_eco: 30 passed; not applicable: antenna, levels, faults, record

===========================  ==================  ==================
figure                       p17 (``0e8fc2b``)   p18 (``428ed18``)
===========================  ==================  ==================
mutants caught, all          29 of 30            30 of 30
mutants caught, control      20 of 20            20 of 20
setup at SS                  +1.5 ps             +1.5 ps
hold at FF                   +2.4 ps             +2.4 ps
ECO cells changed            0.004%              0.004%
===========================  ==================  ==================

Both runs list mutant 0 as caught by ``test=misses``, and two further mutants as equivalent, as
before. ``--record`` left ``runs/signoff.csv`` unchanged. The own checks passed (final check, scan
shift on all 8 chains, four-state reset), and each fault case failed as it must. The pin-side
check of the ECO revision did not run again, because its inputs are unchanged, and its report from
p17 stands (``CHECK PASS``, and ``CHECK FAIL: 10 misses`` on its fault case).

Release check
-------------

``signoff run --release`` then ran on each configuration on the same build, in a checkout of
``249d250``, whose files differ from ``428ed18`` only in the README and the records::

   signoff run signoff/skr.toml -j 7 --release
   SIGNOFF PASS skr: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/skr_eco.toml -D base=build/flow -D eco=build/eco -j 7 --release
   SIGNOFF PASS skr_eco: 31 passed; not applicable: antenna, levels, faults

The record check compared each run's figures with ``runs/signoff.csv`` and passed (20 and 21
items). The two runs side by side took 66 minutes.

Not done: the hand-off views were not written again, since the databases are those of p17.

The test covers one pair of requests, one page, a ``miss_ready`` held high and a layout miss
against a translation miss. The order of a key miss and a layout miss in one cycle is not tested.
