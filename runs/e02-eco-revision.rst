e02: the ECO revision on run p14's routed database
==================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in run p14 built the ECO revision on p14's final
database and ran its sign-off beside the base's, 7 threads each (``b70f45f``). The ECO scripts
are those of e01's second run; only the base changed.

ECO (a): pair outputs at 611 ps
-------------------------------

p14's base misses the 611 ps budget by more than p12's did, and four swaps of like footprint close
it, with the hold through each swapped cell checked::

   ECO pair outputs before: setup -48.9 ps at the slow corner, hold 49.9 ps at the fast corner
   ECO swap _25_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL (92.0 ps on the path to pair_valid, slack -48.9 ps)
   ECO swap _14_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL (85.2 ps on the path to pair_valid, slack -29.0 ps)
   ECO swap u_pair_out/place24128 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (56.9 ps on the path to pair_valid, slack -14.0 ps)
   ECO swap u_seq/_22095_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_SL (51.3 ps on the path to pair_valid, slack 1.1 ps)
   ECO pair outputs after: setup 23.9 ps at the slow corner, hold 49.9 ps at the fast corner
   ECO cells: 0 added, 4 resized, 0 moved, of 104436 placed standard cells (0.004%)

ECO (b): fill bus on the north edge
-----------------------------------

::

   ECO window 0.0 84.0 57.0 150.0 um
   ECO 105696 nets held, 163706 of their shapes in the window
   ECO 162 fill nets rerouted: 9818.1 um of wire (3207.5 um in the base), longest 77.3 um
   ECO 162 nets with new wires, 0 of them outside the fill bus
   ECO revision: 4 cells added, resized or moved, 0.004% of 104436 placed standard cells (at most 3%)

Timing by the flow's extraction of each database (``eco/timing.tcl``):

=========================  ====================  ====================
figure                     base (p14)            ECO revision
=========================  ====================  ====================
worst setup, slow corner   +1.5 ps               +1.5 ps
worst hold, fast corner    +2.4 ps               +2.4 ps
fill inputs, setup         +92.8 ps              +72.7 ps
fill inputs, hold          +10.5 ps              +19.5 ps
``fill_ready``, setup      +41.6 ps              +108.5 ps
pair outputs, setup        -48.9 ps (at 611 ps)  +23.9 ps
=========================  ====================  ====================

Own checks
----------

The pin check passes (``CHECK 162 fill pins on the north edge, longest pin-to-cell distance 62.1
um``, ``CHECK 494 other pins where the base has them``) and its fault case fails as it must.

The scan shift and the four-state reset pass on the revision's netlist, and their fault cases
are caught.

Sign-off
--------

The revision's sign-off (``signoff/skr_eco.toml``, ``-D base=build/flow -D eco=build/eco``,
``--record``) ran beside the base's::

   PASS  frozen       8 of 8 items passed, 794 s
           note: pins: frozen.except allows 162 changes
           note: pin_order: frozen.except allows 163 changes
   PASS  slack        36 of 36 items passed, 1985 s
   PASS  routing      6 of 6 items passed, 4337 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS skr_eco: 30 passed; not applicable: antenna, levels, faults, record

The share of changed cells is 0.0038% (at most 3%). The figures are in ``runs/signoff.csv`` under
``skr_eco``.

The slack check holds the pair outputs to the revision's 611 ps entry, which binds ahead of the
locked 500 ps (shown in e01 with ``-v``).

Hand-off views
--------------

``make eco-handoff`` wrote the revision's GDS, LEF (658 pins), netlist, SPEF, SDC of both modes
and the SS and FF timing views into ``build/handoff/eco``; the figures of their sessions are in
the p14 record.
