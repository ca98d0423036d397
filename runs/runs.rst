Flow runs
=========

Runs of the physical flow on ``skr``, newest last. Slack is setup at SS (0.63 V, 100 C) with ideal
clocks, 5% derates and 33 ps of uncertainty, on placement parasitics. Hold is not judged before the
clock tree. Cell counts are at synthesis, area is the placed standard cell area.

===  =======  ============  ========  ========  ====  ========  ===  ========  =======
run  RTL      stage         WNS ps    TNS ns    hold  overflow  DRC  area um2  cells
===  =======  ============  ========  ========  ====  ========  ===  ========  =======
p01  7bfec05  synthesis                                                        100,617
p02  226e7b0  placement     -1,499.5  -1,746.3                       26,917    95,758
p03  69243ba  global route  -1,221.1  -1,957.1        0              25,326    85,722
p04  fd2cb5c  placement     -572.5    -415.4                         24,407    82,843
p05  69243ba  power grid
p06  9cec66d  global route  -191.3    -120.3          0              24,453    84,292
p07  e89caaf  placement     -275.0    -290.1                         24,481    83,361
p08  5d18d04  placement     -241.1    -213.3                         24,432    83,313
p09  5d18d04  detailed      -306.4    -381.7    5.0   0         (1)  24,854    83,313
              route
p10  d143c20  detailed      -62.3     -7.6      5.0   0         (2)  25,075    85,616
              route
p11  d143c20  sign-off      -61.9     -1.4      -7.4  0         0    25,092    85,616
p12  3078829  sign-off      -41.5     -4.2      -2.0  0         0    25,228    86,202
p13  3078829  sign-off      -1.1      -0.001    2.4   0         0    25,306    85,880
p14  3078829  sign-off      +1.5      0         2.4   0         0    25,306    85,880
p15  3078829  sign-off      +1.5      0         2.4   0         0    25,306    85,880
p16  3078829  sign-off      +1.5      0         2.4   0         0    25,306    85,880
p17  3078829  sign-off      +1.5      0         2.4   0         0    25,306    85,880
p18  3078829  sign-off      +1.5      0         2.4   0         0    25,306    85,880
p19  a27b8cb  clock tree    -19.6     -0.03     8.3                  25,055    83,419
p19  a27b8cb  swapped       -14.6     -0.17     -6.3  0         0    25,071    83,419
              (probe)
p19  a27b8cb  sign-off      +10.0     0         2.1   0         0              83,419
p20  d94a5ef  clock tree    -12.4     -0.83     9.0                  25,108    82,250
p20  d94a5ef  global route  -58.5     -14.99    5.1   0              25,127    82,250
p20  d94a5ef  extracted     -90.4     -23.81    -3.8  0         0              82,250
p20  d94a5ef  repair swaps  +5.8      0         2.3   0         0              82,250
p20  d94a5ef  sign-off      +5.8      0         2.3   0         0              82,234
p21  d94a5ef  clock tree    -24.3     -0.03     10.0                 25,111    82,250
p21  d94a5ef  global route  -35.1     -5.63     1.1   0              25,128    82,250
p21  d94a5ef  extracted     -85.6     -19.30    -5.5  0         0              82,250
p21  d94a5ef  sign-off      +10.0     0         2.0   0         0              82,234
p22  d94a5ef  clock tree    -23.8     -0.03     10.0                 25,102    82,250
p22  d94a5ef  global route  -42.6     -6.42     5.6   0              25,119    82,250
p22  d94a5ef  extracted     -84.3     -16.73    -1.5  0         0              82,250
p22  d94a5ef  repair swaps  +2.3      0         2.1   0         0              82,250
p22  d94a5ef  sign-off      +2.3      0         2.1   0         0              82,234
p23  d94a5ef  rebuild       +2.3      0         2.1   0         0              82,234
===  =======  ============  ========  ========  ====  ========  ===  ========  =======

From p09 on, slack is with propagated clocks after the tree, at SS and FF together, and area is
the standard cell area after the last repair. The figures of p09 and p10 are those of the global
route, since neither detailed route finished. p09 had no setup repair. (1) p09 was stopped in the
second iteration of the detailed route, after 27,776 violations in the first. (2) p10's detailed
route was stopped in its eleventh iteration at 7 violations, which two faults of the floorplan
cause (stacked macros with no gap, and a clock pin off the M5 tracks). p11's and p12's figures are
those of the whole sign-off run on the routed layout (setup at SS in ``func``; hold at FF in p11
and at SS in p12, where FF passes); the DRC column is the detailed router's count, and the sign-off
DRC markers are in the records. The RTL column of p12 to p15 names the commit of the last RTL
change; p12 was made from ``a46cb54`` and p13 from ``5bb5792``, each from a clean checkout. p14 took
p13's build through the repair stage of ``b70f45f`` and a new sign-off run
(``p13-full-flow.rst``). p15 was made from a clean checkout of ``2664253``, whose flow
is that of ``b70f45f``, and gave databases equal to p14's (``p15-clean-checkout.rst``). p16
and p17 were each made from an empty build folder on a replaced build machine, from ``1585d0c``
and ``84c4298``, and p17 was signed off at ``0e8fc2b`` (``p16-new-machine.rst``,
``p17-lane-resume.rst``). p18 signed off ``428ed18`` on p17's build (``p18-layout-miss-order.rst``). p19 is release
1.1 with clock gating. Its first row is after the tree's repair, its second from sign-off's slack
check on the routed database after the repair's swaps, finished in a scratch folder as a probe,
and its third from the whole sign-off run of the rebuild at ``f2b98aa``, which fails the clock and
data slew checks (``p19-clock-gating.rst``). p20 carries the three RTL repairs of release 1.1 and
was made from an empty build folder at 12 threads; its hold figures after the tree are at FF and
SS together, and its last row is the routed repair's own figure after its swaps
(``p20-defect-repairs.rst``). p21 and p22 redo the flow from the tree stage on p20's placement,
each with a change to the clock slew work of that stage; p21's sign-off fails only the clock
slew limit and the record, and p22 is signed off as release 1.1 at ``a769fcd``. p23 rebuilt
``a769fcd`` from an empty build folder, and its databases equal p22's byte for byte, so its row
repeats p22's sign-off figures (``p21-clock-slew.rst``).

Empty cells were not measured at that stage. At global route the worst slack is -1,302.5 ps in p03
and -231.6 ps in p06. Run p05 redrew only the grid of p03's placement, to measure IR drop.

Each run has a record of its name, for example ``p01-synthesis-mapping.rst``.
