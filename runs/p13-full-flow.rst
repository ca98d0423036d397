p13 and p14: array registers, the repair stage ahead of fill
=============================================================

p13 is a whole run from a clean checkout of ``5bb5792`` with an empty build folder at 12 threads,
in one step: ``make signoff THREADS=12 SIGNOFF_ARGS=--record``. p14 is the same build taken
through the repair stage as mended in ``b70f45f``: the build folder of p13 was copied, and
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` was run in a checkout of ``b70f45f``. Between the
two commits only ``flow/eco_repair.tcl`` changes among the stages' inputs, so make redid the
repair stage, fill, GDS and sign-off, and took every earlier stage from p13 by its key. p14 is
therefore not a run from a clean checkout.

Changes against p12
-------------------

=====================  ==========================================================================
class                  change
=====================  ==========================================================================
rtl (DR-25)            arrays are mapped to word registers straight after the processes
                       (``memory_collect``, ``memory_map``), before any pass can share, widen or
                       re-order their words, so their flops carry the RTL's names
electrical (DR-26)     a buffer at every ``scan_in`` pin as well; slew margin 25% (was 10%) in the
                       repair after global route
slack                  the repair stage on the routed database (Vt swaps of like footprint, hold
                       buffers with an incremental route) now runs ahead of fill
sign-off               the two revisions' sign-off runs side by side, 7 threads each
=====================  ==========================================================================

Synthesis and placement
-----------------------

Synthesis gave 85,880 cells (p12: 86,186 by the same count). With the arrays mapped as registers,
the sequencer's ``slot_state`` flops are ``slot_state[entry][bit]`` as in the RTL, and no flop
is left without a name. ``signoff run --only rtl`` on p13's placed database, while the clock tree
was being built, passed 7 of 7 items in 889 s. With ideal clocks::

   place: worst slack max -233.96, tns max -66078.14 (1183 failing endpoints)
   u_backend/gen_lane[4].u_lane -> u_backend/gen_lane[4].u_lane  -234.0  103 endpoints

against -200.5 ps and -109.2 ns in p12.

Clock tree, global and detailed route
-------------------------------------

::

   CTS after the tree:  worst slack max -271.65, worst slack min -60.07, tns max -169613.34
   [INFO RSZ-0051] Resized 5323 instances: 692 up, 0 up match, 0 down, 4631 VT
   [INFO RSZ-0032] Inserted 3686 hold buffers.
   CTS after repair:    worst slack max 1.89, worst slack min 9.88, tns max 0.00
   CTS insertion clk slow 335.0 ps, fast 199.9 ps; cfg_clk slow 361.2 ps, fast 210.2 ps
   GRT before repair:   worst slack max -42.70, worst slack min -2.22, tns max -2964.39
   GRT after repair:    worst slack max -34.31, worst slack min 4.70, tns max -2862.64
   283 failing endpoints; overflow 0 on every layer; 992,635 um of wire

The tree stage took 34 minutes. What fails at global route lies in the lanes' own loops (lane 1,
-34.3 ps). The detailed route was started with setup 34 ps short at global route, since p12's
routed-database swaps had gained 42.6 ps on a like spread of paths.

::

   iteration   DRT-0199 violations
   0           38,776
   1            7,427
   2            5,667
   3              175
   4                8
   5                0
   [INFO DRT-0267] cpu time = 20:15:00, elapsed time = 01:51:05, memory = 34326.70 (MB), peak = 38388.65 (MB)

On the extracted routes, before the repair stage::

   worst slack max -46.23, worst slack min 1.00, tns max -1953.94
   ECO 239 failing endpoints (lane 1 to lane 1: -46.2 ps, 35 endpoints)

Repair stage
------------

========================  =====================  =====================
figure                    p13 (``5bb5792``)      p14 (``b70f45f``)
========================  =====================  =====================
setup swaps               302                    309
hold swaps                1                      1
worst setup at SS after   -1.09 ps, 1 endpoint   +1.51 ps
worst hold at FF after    +2.36 ps               +2.36 ps
hold buffers              0                      0
SLVT share                4.61%                  4.62%
run time                  391 s                  491 s
========================  =====================  =====================

No wire changed in either run (the stage's layout check). In p13 the last endpoint,
``gen_lane[1].u_lane/fresh[292]``, kept five LVT cells on its worst path. A probe on the repaired
database swapped each of them to SLVT alone: each gave that endpoint +1.8 ps (-1.09 to +0.73 ps)
and lowered no other pin below its margin. The stage had refused each of those swaps once, for an
earlier endpoint whose worst path ran elsewhere, and then never offered them again. From
``b70f45f`` a refusal holds only for the endpoint it was judged on, and only in its round.

Sign-off of p13
---------------

::

   FAIL  slack        35 of 36 items passed, 1756 s
           fail setup/func/SS: -0.001094 ns (at least 0), u_backend/gen_lane[1].u_lane/state[2]$_SDFFE_PN0P_/QN
             to u_backend/gen_lane[1].u_lane/fresh[292]$_DFFE_PP_/D; 1 of 25343 endpoints miss, by 0.001094 ns in all
   PASS  electrical   13 of 13 items passed, 1744 s
   PASS  rtl          7 of 7 items passed, 3127 s
           note: not a full proof: 184 of 38244 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 4252 s
   SIGNOFF FAIL skr (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
   levels, faults, record

rtl passes for the first time (DR-25), and electrical passes (DR-26): no slew is over the limit,
and every scan port has its buffer. Hold passes at every corner (+2.4 ps at FF). The static drop
is 1.50% on the worse rail, clock slew at TT is 52.6 ps, and drc, lvs and routing pass.

Of the own checks, the scan shift, the four-state reset and their fault cases passed inside
``make signoff``. ``final-check`` failed there on a fault of the Makefile, not of the layout: it
and the ECO revision's build stamped the same stage keys at once, through one temporary file
(``rm: cannot remove 'build/flow/synth.key.new'``). Run again after the sign-off on the same
build, it passed (58.7% utilisation, 4.6% SLVT, no signal wire above M7, 8 chains of 12,055
flops). ``b70f45f`` gives each make a temporary file of its own. The ECO revision of p13 was
stopped during its build, to give the machine to p14.

Sign-off of p14
---------------

::

   PASS  slack        36 of 36 items passed, 1893 s
   PASS  electrical   13 of 13 items passed, 1884 s
   PASS  rtl          7 of 7 items passed, 2720 s
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS skr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup at SS is +1.5 ps (``gen_lane[4].u_lane/state[3]`` to ``piece[159]``), hold +2.4 ps at FF
and +7.9 ps at SS; the static drop is 1.31% on VDD and 1.50% on VSS; clock slew at TT is
52.6 ps. Coverage is 99.6% of lines and 99.1% of branches, and 28 of 30 mutants (20 of 20 in
control) are caught. The own checks passed inside the same ``make signoff``: ``final-check``
(58.7% utilisation, 4.6% SLVT, no signal wire above M7, 8 chains), the scan shift, the
four-state reset, and the fault case of each. The figures are in ``runs/signoff.csv``.

p14 is not a run from a clean checkout: its stages up to the repair stage are p13's. The flow
redoes a stage only when the content of its inputs changes, and the stages run at a pinned thread
count, so a clean run of ``b70f45f`` is expected to rebuild the same databases, but that run has
not been made. The release bar (``signoff run --release``) was not run either: an attempt to join
it to ``--record`` in one run was refused by the command (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and a run of its own did not fit the
time left.

Hand-off views
--------------

``make`` of the base's hand-off targets and then ``make eco-handoff`` (2 threads) on p14's build
wrote, for each revision, ``skr.gds``, ``skr.lef`` (658 pins), ``skr.v``, ``skr.spef``,
``skr.sdc``, the SDC of both modes, and the two timing views, each corner in a session of its
own::

   base  skr_SS.lib: worst slack max 1.51, worst slack min 4.62
   base  skr_FF.lib: worst slack max 264.42, worst slack min -2.87
   ECO   skr_SS.lib: worst slack max 1.51, worst slack min 4.59
   ECO   skr_FF.lib: worst slack max 209.00, worst slack min -2.87

The view sessions read the functional SDC without ``set_driving_cell`` and the flow's own
extraction. In the FF session one path from ``u_csr_core/resp_rdata[31]`` (``clk``) to
``u_csr/csr_rdata[31]`` (``cfg_clk``) holds by -2.87 ps, against 33 ps of inter-clock
uncertainty. Sign-off's own timing at FF, on its own extraction, puts every hold path of the same
layout at +2.36 ps or more.

The cause is the ideal edge at the clock ports. We repeated the FF session on p14's build with the
unchanged functional SDC, so the ports keep the ``BUFx4_ASAP7_75t_R`` driver, and the same path
then holds by +3.16 ps. The driver adds 8.6 ps to the ``clk`` latency and 2.5 ps to the ``cfg_clk``
latency, so an ideal edge brings the launch 6.1 ps closer to the capture::

                                   clk latency   cfg_clk latency   slack
   view session, ideal ports         176.02 ps        220.25 ps   -2.87 ps
   same session, BUFx4 on ports      184.59 ps        222.80 ps   +3.16 ps

The Liberty arcs carry the block's delays alone, as intended. The internal hold between the two
clocks holds only with port edges no sharper than the modelled driver, which the integration notes
state.

Before and after
----------------

================================  ====================  ====================  ====================
figure                            p12                   p13                   p14
================================  ====================  ====================  ====================
cells at synthesis                86,186                85,880                85,880
worst setup, after the tree       +1.0 ps               +1.9 ps               (p13's)
worst setup, global route         -33.2 ps              -34.3 ps              (p13's)
worst setup, extracted routes     -41.5 ps              -46.2 ps              (p13's)
worst setup, sign-off             -41.5 ps, 431 ends    -1.1 ps, 1 end         +1.5 ps
worst hold, sign-off              -2.0 ps at SS         +2.4 ps at FF         +2.4 ps at FF
rtl, registers differing          3,786                 0                     0
electrical items failing          2                     0                     0
verdict                           FAIL (5 classes)      FAIL (slack)          PASS
detailed route                    124 min, 12 threads   111 min, 12 threads   (p13's)
================================  ====================  ====================  ====================
