..
   ==========================================================================
   2026-12-28-fill-rule-layout.rst -- make signoff at bcfb481, top not signed off
   ==========================================================================

==========================================================================
Run record: the read-ahead fill mend in a new layout at bcfb481
==========================================================================

Commit bcfb481 holds the rs_sequencer mend (the read-ahead fill keeps the
release pass's erased-strip rule) with the bench cases that fail without
it, and 29dad7a's flow changes: the slice branches' side buffers are
BUFx24, and the final stage routes a hold repair only under 5 ps. The top
was rebuilt from synthesis on main's flow of f6ba884 with those changes,
since the RTL change gives a new netlist. ``make signoff THREADS=8`` ran
once at bcfb481, on a checkout with no local change, in a build folder
that was empty at the start of the session. The slice's stages up to its
route had run earlier at the same content and read up to date (the
stamps compare content); its ECO ran again in the run.

1. Result
=========

The run took 14,728 s (exit status 2).

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
``signoff run`` rs_slice               SIGNOFF PASS, 29 passed; the 19 figures of the slice's row
                                       in runs/signoff.csv are equal (the layout is 1.0's)
``signoff run --release`` rs_slice     SIGNOFF PASS (separate folder, same layout)
``signoff run`` rs_engine              SIGNOFF FAIL: clocks (slew at TT 74.7 ps at
                                       ``u_coef.u_buffer.g_entry[6].value[44]$_DFF_P_/CLK``,
                                       6 of 12,997 register clock pins over 60 ps, both modes),
                                       record (wire length 600,350 um against 617,320 um
                                       recorded for 1.0's layout); 28 passed
make report-rs_slice                   FINAL REPORT PASS
make report-rs_engine                  FINAL REPORT FAIL: tree pins over 60 ps, 13 at SS (worst
                                       77.6 ps, ``clock_balance_36/A``), 12 at TT and 10 at FF
                                       (74.7 and 74.6 ps at the same register as above)
scan, xcheck, flat, views-check        PASS (flat hold at FF +10.2 ps, slices +8.9 to +19.5 ps
                                       from the top's register mean)
mbist-engine                           PASS, 6 of 6 cases
=====================================  ==========================================================

The top's sign-off figures: setup +21.1 ps at SS, hold +7.7 ps, virus
power 133.45 mW, cell area 9,244.3 um2, 53,229 cells, 3,430 hold cells.
The final report's register arrivals spread over 60.6 ps at SS, 50.4 at
TT and 43.6 at FF.

2. Stages
=========

Wall time and peak memory of each stage of the top, from ``make
stage-times``:

===========  ========  =========
Stage        wall (s)  peak (MB)
===========  ========  =========
1_synth            53        288
2_floorplan        16        831
3_pdn              86      1,743
4_place           452      2,147
5_cts             460      1,977
6_route         3,426     28,668
7_eco           5,228     29,351
7_final           205      2,314
7_gds              13        893
abstract          138      1,551
===========  ========  =========

The slice: route 1,362 s, ECO 1,458 s, final 115 s. The route of the top
was clean (0 violations). The ECO added 894 cells on 1,853 nets; its first
route attempt stopped with DRT-1231 at
``u_coef.u_buffer.g_entry[23].value[35]$_DFF_P_/SE``, a pin of a net that
it did not change, and the second attempt routed clean. The ECO left hold
at +7.5 ps, so the final stage's repair passed the database on and did not
route; its new floor of 5 ps was not exercised.

3. Cause of the slow clock pins
===============================

The placement of bcfb481 differs from 1.0's, on which the tree stage had
been tried. At the end of the tree stage five pins were already over 60
ps at the worst of SS and FF (72.3 ps at ``clock_split_0/A``, 66.4 ps at
TT), all on the ingress stage-1 gated tree: the first round's splits and
one repeater chain hung four buffers on the tree's root net
(``clknet_0_u_ingress.r1_clk``), whose BUFx24 driver then drove seven
loads over 65 x 78 um, and later rounds only size drivers. Routing made
these and some read-ahead buffer leaves slower, as on trial P.

A change of the tree stage, tried after this run on the same built tree at
4 threads, gives such a root net a level more in the later rounds
(9e28314): worst tree pin 50.4 ps at the end of the stage (72.3
in this run), none over 60, 2,162 hold cells (2,352). A split of the root
net there instead hung its copies on the clock gate, whose output then
read 134 ps. That change was not routed, and the read-ahead buffer leaf
that fails at TT (``g_entry[6]``) is not on the stage-1 tree, so it is not
shown to be mended.

4. Not done
===========

The top was not signed off, so no ``--record`` or ``--release`` run was
made at the top, the layout pictures and IR maps are not redrawn, and the
README's figures stay those of release 1.0.
