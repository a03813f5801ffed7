..
   ==========================================================================
   2026-12-29-top-clock-eco.rst -- clock repeaters in the top's ECO
   ==========================================================================

==========================================================================
Run record: slow routed clock nets of bcfb481, and repeaters in the ECO
==========================================================================

The top's layout of bcfb481 failed sign-off's clock slew at TT (74.7 ps,
six register clock pins over 60 ps) and its final report's 60 ps bar on
tree pins (runs/2026-12-28-fill-rule-layout.rst). This record holds the
probe sessions on that layout that found the cause, the probe of the
mend (e2f1cd5) on its routed database, the rebuild of the top from its
tree stage with 9e28314 and e2f1cd5, whose ECO route failed, and the run
of the ECO of 2830b6a on the same route, which both levels signed off.

1. Probes of bcfb481's routed top
=================================

Each probe read sign-off's database and SPEF of the failed run
(``build/signoff/rs_engine``) in OpenSTA with the kit's SS views, once
with parasitics estimated from placement (the platform's layer values,
``set_wire_rc -clock -layer M5``, as the tree stage does) and once with
the extracted SPEF. Worst load slew of each net at SS:

===================================================  ==========  ==========
Net                                                  estimated   extracted
===================================================  ==========  ==========
clknet_1_0_0_u_ingress.r2_clk (3 loads)                44.1 ps     77.6 ps
clknet_3_1__leaf_..g_entry[6].entry_clk (9 loads)      41.9 ps     77.0 ps
clknet_0_u_ingress.r1_clk (7 loads)                    73.1 ps     67.8 ps
clknet_3_4__leaf_..g_entry[3].entry_clk                44.3 ps     58.6 ps
clknet_3_2__leaf_..g_entry[15].entry_clk               42.9 ps     39.8 ps
clknet_leaf_47_core_clk_regs                           33.2 ps     38.2 ps
clknet_leaf_7_u_ingress.r2_clk                         34.2 ps     29.2 ps
===================================================  ==========  ==========

The six register pins over 60 ps at TT are all on the entry-6 leaf net.
Its driver, a BUFx24, stands at a corner of its loads (26 x 31 um); the
net routed to 91 um, 26 um of it on M3 and 4 on M2, and its extracted
wire resistance is 2,848 ohm for 17.5 fF. The ingress stage-2 net routed
to 130 um for loads over 48 x 54 um (M5 71 um, M6 41 um). The entry-15
leaf, whose driver is as far from its loads' middle, routed to 71 um and
matched its estimate. So a few nets come out of routing 15 to 35 ps
slower than any estimate from placement shows, and which ones is not
seen before the route. At SS, 15 tree nets read over 52 ps and 3 over
60 ps (the stage-1 root net of the ingress, 67.8 ps, is the one that
9e28314 gives a level at the tree stage).

2. The mend (e2f1cd5)
=====================

The ECO reads the routed, extracted layout. It now gives each tree net
with a load over 55 ps (worst of the loaded corners) repeaters on the
line to each group of its loads more than 25 um from the driver, the rule
of release 1.0's final-stage clock step (e23fc40), and routes them with
its own edits, where that step took a route of its own (65 and 77
minutes in runs/2026-12-27-top-final-flow.rst). A probe session on
bcfb481's routed database (``6_route.odb`` and the ECO's extraction, 4
threads), with the repeaters inserted and their nets estimated from
placement, and without the repair or the route:

.. code-block:: text

   PLAN clknet_1_0_0_u_ingress.r2_clk worst 77.5 groups 3
   PLAN clknet_0_u_ingress.r1_clk worst 67.3 groups 4
   PLAN clknet_0_u_coef.u_buffer.g_entry\[5\].entry_clk worst 57.7 groups 2
   PLAN clknet_2_1_0_u_coef.u_buffer.g_entry\[2\].entry_clk worst 57.2 groups 1
   PLAN clknet_3_4__leaf_u_coef.u_buffer.g_entry\[13\].entry_clk worst 57.8 groups 1
   PLAN clknet_3_2__leaf_u_coef.u_buffer.g_entry\[16\].entry_clk worst 57.0 groups 1
   PLAN clknet_3_1__leaf_u_coef.u_buffer.g_entry\[6\].entry_clk worst 76.5 groups 1
   PLAN clknet_3_2__leaf_u_coef.u_buffer.g_entry\[7\].entry_clk worst 55.7 groups 2
   PLAN clknet_3_4__leaf_u_coef.u_buffer.g_entry\[3\].entry_clk worst 57.0 groups 1
   16 repeaters on 9 nets

   kept (extracted)   ss WNS +3.0 ps   hold -5.2 ps   ff hold -17.1 ps
   after insertion    ss WNS +3.0 ps   hold +1.2 ps   ff hold  -5.7 ps
   clock pins 14,456, worst 56.1 ps (u_slice0_clkbuf/A, a slice branch,
   which the rule leaves alone), no other pin over 55 ps

The probe did not route the repeaters; their routed slew is measured by
the ECO's report session (``7_eco_clock_after.rpt``) in the rebuild
below.

3. make signoff at e2f1cd5: the ECO's route passed nothing on
===============================================================

``make rs_engine-route THREADS=8`` ran at 9e28314 and ``make signoff
THREADS=8`` at e2f1cd5, in the build folder of the bcfb481 run. The
slice's tree stage ran again (9e28314 changed its scripts) and its ECO
ran again (e2f1cd5 changed eco.tcl); both gave byte-identical databases,
so the slice's later stages read up to date, and ``signoff run`` passed
on the slice (29 passed). The top ran from its tree stage:

===========  ========  =========  ==============================================
Stage        wall (s)  peak (MB)  Result
===========  ========  =========  ==============================================
5_cts             596      2,028  51,923 cells, 2,162 hold cells, worst tree
                                  pin 50.4 ps (SS and FF loaded), 46.3 at TT,
                                  none over 60; setup +19.1 ps, hold +0.8 ps
                                  at FF; register spread 52.6 ps at SS
6_route         4,277     28,281  global route and repair: setup +15.8 ps,
                                  hold -6.2 ps at FF; detailed route to 0
                                  violations
7_eco           4,086     29,431  repair done; all three route attempts
                                  stopped (DRT-1231), routed database passed
                                  on unrepaired
===========  ========  =========  ==============================================

The tree stage's figures are those of the trial of 9e28314 on the same
placement. The ECO's extraction of the route:

.. code-block:: text

   Clock network slew before the ECO: routed, extracted, worst of the loaded corners
   clock pins                    14438
   worst slew (ps)                69.4
   worst pin                u_coef.u_buffer.g_entry\[6\].value\[44\]$_DFF_P_/CLK
   pins over the limit               8   (g_entry[6] leaf 5, g_entry[32]'s two
                                           level-3 buffers, g_entry[16] leaf 2)

   Routed, extracted parasitics read back
   ss              -24.5       -338.1          0.5          0.0
   ff              195.8          0.0         -5.1        -28.4

   10 repeaters on 6 nets (clknet_1_0_0_core_clk_regs 59.6 ps, the
   g_entry[4] root and level-2 nets 56.9, g_entry[16] leaf 61.9,
   g_entry[6] leaf 69.4, g_entry[32] level-2 net 65.8)

   After the repair, before routing
   ss               22.1          0.0         21.9          0.0
   ff              195.8          0.0         12.0          0.0
   cells added                    1005
   nets touched                   2062

So the tree of 9e28314 mends the ingress stage-1 and stage-2 nets
(neither is over 55 ps after routing), and the read-ahead buffer's entry-6
leaf is slow again after routing (69.4 ps at SS), as the probes of
section 1 led to expect. The route of the ECO's edits, which keeps the
wires of every net that the ECO does not touch, stopped three times with
DRT-1231 at pins of nets that it had not touched:

.. code-block:: text

   attempt 1  u_coef.u_buffer.g_entry[25].value[32]$_DFF_P_/SE  net1694
   attempt 2  u_coef.u_buffer.g_entry[15].value[28]$_DFF_P_/D   net4226
   attempt 3  u_egress.g_entry[0].data[380]$_DFF_P_/SE          net1610
              (40% of the first pass, 38 minutes after the attempt began)
   [WARNING FLW-0802] The eco step's edits were not routed (DRT-1231):
   the routed database is passed on unrepaired.

The run was stopped at the top's final stage, which had begun on the
unrepaired database. Commit 2830b6a makes the ECO take off every signal
net's wires and route them again in one attempt, the untouched nets on
the route stage's guides (every routed net of the top's route database
has guides: 53,312 of 53,312).

4. make signoff at 2830b6a: the top signed off
==============================================

``make signoff THREADS=8`` ran at 2830b6a in the same build folder. The
slice's ECO (eco.tcl and final_route.tcl changed) and final stage ran
again and gave byte-identical outputs, its abstract the same views, and
``SIGNOFF PASS rs_slice`` (29 passed) again. The top ran from its ECO on
the route database of section 3:

===========  ========  =========  ==============================================
Stage        wall (s)  peak (MB)  Result
===========  ========  =========  ==============================================
7_eco           4,421     29,785  10 repeaters on 6 nets, repair 1,005 cells,
                                  2,062 nets touched; every signal net routed
                                  again, the 52,255 untouched on the route
                                  stage's guides, in one attempt, 0
                                  violations (detailed route 65 minutes at
                                  14 threads); setup -4.2 ps at SS, hold
                                  +8.6 ps at FF
7_final           191      2,305  no hold repair (worst +8.6 ps); 65 cells a
                                  flavour faster for setup: +21.3 ps at SS
7_gds              12        889
abstract          110      1,545
===========  ========  =========  ==============================================

The ECO's clock reports:

.. code-block:: text

   Clock network slew before the ECO: routed, extracted, worst of the loaded corners
   clock pins                    14438
   worst slew (ps)                69.4
   pins over the limit               8

   10 repeaters on 6 nets            (the nets of section 3)

   Clock network slew after the ECO: routed, extracted, worst of the loaded corners
   clock pins                    14448
   worst slew (ps)                56.9
   worst pin                u_slice2_clkbuf/A
   pins over the limit               0

   Routed, extracted, after the ECO
   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss               -4.2         -6.5         24.9          0.0
   ff              208.0          0.0          8.6          0.0

   Detailed route: 17,639 violations after pass 0, 2,234, 1,407, 44, 33,
   33, 0 after the seventh; total wire length 597,920 um

The route cost 26.3 ps of setup at SS against the repair's estimate
(+22.1 to -4.2 ps); the final stage's threshold-voltage swaps took it
back to +21.3 ps without touching a wire, and hold at FF (+8.6 ps) was
over the final repair's 5 ps trigger, so the final stage routed nothing.

The top's final report (``make report-rs_engine``) passes: no tree pin
over 60 ps at SS, TT or FF (worst 56.9, 52.2 and 51.5 ps; 56.9 and 52.2
at the slice branch buffer ``u_slice2_clkbuf/A``), 53,144 cells, 3,318
hold cells, 2,162 core clock tree cells, register spread 74.4 ps at SS
(55.5 at TT), 61.9% of the rows. Every own check after it passed: both
floorplan checks, scan shift at both levels, the reset check, flat timing
(setup +13.4 ps at SS, hold +8.6 ps at FF in the functional mode; the
slices' registers +5.4 to +13.9 ps from the top's mean at SS), the views
check and MBIST on the whole engine's final netlists (6 of 6 cases).

The top's sign-off in that run:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 628 s
           fail pending/*: nothing fails under the pending row rs_engine:clocks: remove the row
   OPEN  record       21 of 22 items passed, 0 s
           fail wire_length_um: 5.9792e+05, recorded as 6.1732e+05 (within 1.23e+04)
   figures: ... synth_cells=46753 die_area_um2=83161 core_area_um2=81894 cell_area_um2=9236.3 wire_length_um=5.9792e+05 power_mw=133.42 period_ns=0.937 setup_slack_ns=0.021318 hold_slack_ns=0.008438 timed_endpoints=56180 exceptions=14 excepted_endpoints=1256 max_delays_ns=0.937
   SIGNOFF FAIL rs_engine (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, among them slack (36 of 36), electrical, ir,
drc, lvs and routing. So clock slew was met and the run could only fail
on the pending row and on the record of release 1.0's wire length. The
three rows of ``signoff/pending`` (rs_engine:clocks, rs_engine:record and
final_report_rs_engine) were removed, and the top's sign-off ran again on
the same build:

.. code-block:: text

   signoff run -j 8 signoff/rs_engine.toml --record
   PASS  clocks       17 of 17 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   signoff run -j 6 signoff/rs_slice.toml --release --out build/release/rs_slice
   SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 8 signoff/rs_engine.toml --release --out build/release/rs_engine
   PASS  record       22 of 22 items passed
   SIGNOFF PASS rs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs began after the run with ``--record`` and read the same
layouts. The top's figures against release 1.0 (e23fc40), from each level's
sign-off run and its final report:

=============================================  ==============  ==============
Top                                            e23fc40 (1.0)   2830b6a
=============================================  ==============  ==============
setup at SS, hold at SS and FF (ps)            +24.7, +30.6,   +21.3, +24.9,
                                               +9.9            +8.4
register clock slew at TT, sign-off (ps)       50.2            51.6
worst tree pin at SS, TT and FF (ps)           63.9, 58.4,     56.9, 52.2,
                                               56.5            51.5
register spread at SS (ps)                     108.5           74.4
port-register skew at SS (ps)                  42.7            37.5
hold buffers                                   6,915           3,318
placed cells, cell area (um2)                  56,642, 9,379   53,144, 9,236
wire length (um)                               617,316         597,920
power in the virus window (mW)                 134.41          133.42
IR drop at 1.0 x, VDD and VSS                  1.211%, 1.399%  1.059%, 1.217%
=============================================  ==============  ==============

One flaw was found after the run, in the views' read-back, which lists
483 drivers without load: the BUFx12 ``clkbuf_repeater_6`` drives
nothing, and ``clkbuf_repeater_5`` drives only it. Both come from the
tree stage's long-wire repeaters (the chain for two loads of
``clknet_2_1__leaf_core_clk_regs``, 109 um away). The tree stage's saved
databases show where the loads went:

.. code-block:: text

   5_cts_wires.odb  clkbuf_repeater_6_net  u_solver.u_bank0.u_sram.u_macro_clkbuf/A
                                           u_solver.u_bank4.u_sram.u_macro_clkbuf/A
   5_cts.odb        clkbuf_repeater_6_net  (no load)

So the stage's last phase, in which ``hang_banks`` (flow/cts_balance.tcl)
moves each bank's clock buffer to the net that clocks the bank ahead of
the registers' mean, moved both buffers and left the chain that had
driven them. The step does not remove a driver whose net it empties.
They cost two cells and their clock power, and no check fails on them.
