p16: the flow again on a new build machine
==========================================

The build machine was replaced between sessions, and every earlier build folder was lost with it.
Run p16 is the same command as p15, ``make signoff THREADS=12 SIGNOFF_ARGS=--record``, from a fresh
clone of ``1585d0c`` (the release commit, whose flow inputs are those of ``2664253``) with an empty
build folder.

The flow
--------

Every stage ran from scratch, from synthesis to GDS, in 1 h 44 m (p15: 2 h 50 m), with nothing else
on the machine. The detailed route took 3,878 s (p15: 5,944 s). The final check gives the same
figures as p15, so the placement, Vt mix and chains came out the same::

   CHECK final utilisation 58.7%, outline 300.24 x 150.12 um
   CHECK final cells: 95515 LVT, 4094 RVT, 4827 SLVT (4.6% SLVT)
   CHECK 105683 signal nets with wires, 0 above M7
   CHECK 12055 scan flops on 8 chains
   CHECK PASS

p15's databases went with the old machine, so they could not be compared byte for byte. The scan
shift passed on all 8 chains, and the four-state reset passed, with each fault case failing as it
must. The ECO scripts chose the same four swaps as e02 and e03, with the pair outputs at +23.9 ps
against the 611 ps budget.

Sign-off
--------

The base revision gives SIGNOFF PASS, as in p15::

   SIGNOFF PASS skr: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote its 18 figures to ``runs/signoff.csv``, and the file came out unchanged, so
setup, hold, IR drop, slew and the bench figures equal p15's. Mutants again caught 28 of 30 and
20 of 20, with the same two survivors (``rtl/skr_seq.sv:721`` and ``rtl/skr_lane.sv:529``).

The ECO revision's sign-off was still running when this record was written. Lock, rebuilt, size,
design, structure, crossings, bench, coverage, equiv, frozen, electrical, parasitics, slack,
corners, power and gatesim had passed. Its verdict was not seen.
