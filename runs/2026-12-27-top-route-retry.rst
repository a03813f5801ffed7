..
   ==========================================================================
   2026-12-27-top-route-retry.rst -- flat setup margin, route retry, clock repeaters
   ==========================================================================

=============================================================================
Run record: flat setup margin, the final stage's route retry, clock repeaters
=============================================================================

This record follows runs/2026-12-27-top-final-repair.rst. It gives the
cause and fix of the flat setup miss (cfed0cb), the run of ``make
signoff`` at cfed0cb on the build from an empty folder, the slice's
release run, why the final repair's second route attempt did not route,
and two changes to the final stage that that run did not include: a new
session for each route attempt, and repeaters on the clock tree's slow
routed nets (flow/final_clock.tcl).

1. Flat setup: the port budgets' reference moves with the slices
================================================================

In the run of 3b685c9, flat timing read setup +3.1 ps at SS against its
+5 ps bar, while the top's sign-off read +11.2 ps. The worst flat path
(scripts/flat_timing.tcl's report, func, SS) and the same path in the
top's sign-off (timing/func/SS/setup.rpt) were read side by side:

.. code-block:: text

   m_axis_tready (in) -> ... -> u_egress.out_data[194]$_DFFE_PP_/D
                                  flat        top alone
   input external delay at       815.1 ps    807.0 ps
   slack                          +3.1 ps    +11.2 ps

The launch of a stream input is the SDC's mean register arrival plus
330 ps (constraints/rs_engine_func.sdc, ``at_mean_arrival``). In flat
timing the mean takes in the slices' 9,960 registers, which arrive 15 to
20 ps after the top's 12,281 at SS, so the launch moves 8.1 ps later and
every stream-input path loses 8.1 ps. The final stage's setup swaps
(flow/final_vt.tcl) aimed at +10 ps on the top alone. cfed0cb aims the
top at +16 ps (the slice stays at +10 ps): 5 ps of flat bar, 8 ps of
reference shift and 3 ps for the routes.

In the run below, the setup swaps moved 103 cells one flavour faster (44
in the run of 3b685c9), setup at SS on the top alone went to +25.4 ps
(final stage) and +24.7 ps (sign-off), and flat setup at SS to +16.1 ps:

.. code-block:: text

   PASS  setup/SS             worst slack 16.1 ps, at least 5 ps     (make flat, func, cfed0cb)

2. make signoff at cfed0cb
==========================

``make signoff`` in a checkout of main at cfed0cb whose build folder is
the one built from an empty folder (stamps compare content; the stages
up to the ECO were unchanged and taken as they stood). Flow threads 8.
The slice's final stage ran again (final_vt.tcl changed) and gave the
same layout; the top's final stage ran in 8,634 s.

.. code-block:: text

   SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rs_engine (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=46732 die_area_um2=83161 core_area_um2=81894 cell_area_um2=9352 wire_length_um=6.1693e+05 power_mw=134.21 period_ns=0.937 setup_slack_ns=0.024739 hold_slack_ns=-0.021761 timed_endpoints=56176 exceptions=14 excepted_endpoints=1256 max_delays_ns=0.937

The top's open items are the pending rows of hold at FF (-21.8 ps, 138
endpoints) and slew at FF (18 pins, 329.9 ps against 320 ps), both as in
the run of 3b685c9, because the final repair's route again did not
complete (section 3). Setup improved from +11.2 to +24.7 ps.

The own checks of the same run:

.. code-block:: text

   FAIL  clock-slew/core_clk/TT worst 213.2 ps at clock_split_500/A, 8 of 14348 pins over 60 ps   (report-rs_engine)
   FINAL REPORT PASS                                             (report-rs_slice)
   CHECK FLOORPLAN PASS                                          (both levels)
   SCAN SHIFT PASS                                               (slice 2 chains, top 10 chains)
   RESET XCHECK PASS
   PASS  setup/SS             worst slack 16.1 ps, at least 5 ps   (flat timing, func)
   FAIL  hold/FF              worst slack -21.8 ps, at least 5 ps
   PASS  arrival/u_slice0/SS  mean 463.5 ps, +17.1 ps from the top's 446.4 ps, at most 25 ps apart
         (u_slice1 to u_slice3: +19.5, +15.1, +19.2 ps at SS; +11.9 to +16.5 ps at FF)
   VIEWS CHECK PASS                                              (both levels)
   MBIST ENGINE PASS: 6 of 6 cases

``make signoff`` ended with an error, as the top's sign-off (open items),
its final report and flat timing failed. The top's IR maps of this run
are doc/figures/rs_engine_ir_vdd.png and rs_engine_ir_vss.png (1.210% on
VDD, 1.398% on VSS at 1.0 x, at the same places as on b9a07d5;
doc/power_integrity.rst), and doc/figures/rs_engine_7_final.png is this
run's final layout.

The slice's release run, ``signoff run signoff/rs_slice.toml --release
--out build/release/rs_slice`` on the same layout, applied the release
bars:

.. code-block:: text

   SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. The final repair's second route attempt
==========================================

As expected from the run of 3b685c9, the final repair (949 cells added,
1,890 nets to route) stopped in its first attempt at the scan-enable pins
of ``net1693`` and ``net1557`` (DRT-1231), and b255dea's retry now found
both nets and took their wires off. The second attempt, in the same
session, did not route:

.. code-block:: text

   attempt 1  pass 0: 2,233 violations   pass 1: 884   pass 2: stopped, DRT-1231
   attempt 2  pass 0: 3,130 violations   pass 1: 1,769   pass 2: 1,751   pass 3: 889
              passes 4 to 19: 884, unchanged
   [WARNING FLW-0812] Final repair not routed (884 violations in build/rs_engine/reports/7_final_repair_drc.rpt): the database is passed on with the swaps only.

The second attempt began with 897 more violations than the first, on the
same wires less two nets, and the 884 never fell. The probe of the last
record, a new session with the same two nets taken off before the first
attempt, routed the same repair clean (passes 3 to 6: 6, 1, 1, 0). So a
detailed route after a stopped one in the same session does not start
from a clean state; its cause inside the router was not traced.

A second finding came from the test of the clock repeaters (section 4):
their route, which changed 15 clock nets of the ingress trees, stopped at
the same two pins, in its third pass, as the repair's had. The two pins lose their access in every
incremental route of this database, whatever the edits.

Change (not in the run above): a route that stops at pins without access
ends its session, naming those pins' nets in a file; ``final_step``
(flow/final_route.tcl) runs the step again in a new session, which
repeats its edits (the flow repeats exactly at a fixed thread count) and
takes those nets' wires off with the touched ones, up to three attempts;
after the third, or on any other failure, the step passes its input
database on, as before. Since two routes with different edits stopped at
the same pins, the nets found in one step are taken off from the first
attempt of every later step of the same final stage (aa9a087), which
spares the final repair a failed attempt of about 75 minutes. scripts/final_step_test.sh runs final_step and
final_route_or_keep with tclsh in place of openroad and stand-ins for
the router: a clean route, one and two stops (each routed in a new
session with the nets found so far), three stops and a vanished net
(both passed on with the reason written) pass; with the accumulation of
earlier nets removed, the two-stop case fails (``TEST FAIL``); a sixth
case, a later step that routes at its first attempt with the earlier
step's net taken off, passes, and fails with the carry-over removed.

4. Repeaters on the clock tree's slow routed nets
=================================================

The own tree-pin slew bar fails at 8 pins, all on the ingress stage-2
and stage-3 gated trees (213.2 ps at TT at ``clock_split_500/A``). The
layout of those trees was read from the ECO's database (probe session,
not a flow stage): the stage-3 tree's first net drives four loads spread
over 74 x 129 um, the stage-2 tree's two level-1 nets six and four loads
over 74 x 72 and 51 x 70 um.

flow/final_clock.tcl, a new final-stage step between the port step and
the final repair, reads the routed layout's extracted slews at TT (its
session holds that corner alone). Each tree net with a load over 55 ps
gets repeaters: its loads more than 25 um from the driver are grouped
(within 30 um of a group's farthest load), and each group is driven by a
new BUFx12 halfway between the driver and the group's middle. A net
whose driver's input is itself over 55 ps is left to the repair of the
net above it. The trunk, the slice branches and the nets into and out of
the port registers' leaf buffers are left alone. Only the changed nets
are routed again, and the final repair then times the routed result.

On the ECO's database it places 12 repeaters on 3 nets:

.. code-block:: text

   net                                              slew (ps)  loads repeater
   clknet_0_u_ingress.r3_clk                            212.3      1 clock_repeater_0..3 (four groups)
   clknet_1_1_0_u_ingress.r2_clk                         69.6   1-2 clock_repeater_4..7 (four groups)
   clknet_1_0_0_u_ingress.r2_clk                        111.0      1 clock_repeater_8..11 (four groups)

Before routing, the tree's slews were estimated in probe sessions with
the same estimator before and after: with parasitics from a global route
of the whole layout, 281.2 ps (before) and no tree pin over 45 ps
(after) at TT; with placement estimates, 100.4 ps before and no
repaired net's load over 45 ps after. Extracted, the worst pin before
is 212.3 ps, so the global-route estimate overstates this net and the
placement estimate understates it.

A routed test of the step ran in probe sessions outside the flow's
stamps, on the same ECO database, with the scripts of 57588bd. Its first
attempt stopped at the two pins of section 3. A second, new session with
those nets taken off (FINAL_ROUTE_EXTRA and FINAL_ROUTE_ATTEMPT set as
final_step sets them) routed clean:

.. code-block:: text

   [INFO FLW-0821] 12 clock repeaters on 3 nets.
   [INFO DRT-0199]   Number of violations = 1196.     (pass 0)
   [INFO DRT-0199]   Number of violations = 890.      (pass 1)
   [INFO DRT-0199]   Number of violations = 893.      (pass 2)
   [INFO DRT-0199]   Number of violations = 29.       (pass 3)
   [INFO DRT-0199]   Number of violations = 0.        (pass 4)

   Clock network slew at TT after the repeaters: routed, extracted
   clock pins                    14360
   worst slew (ps)                75.7
   worst pin                clock_repeater_014536/A
   pins over the limit               2
     clock_repeater_014536/A                      75.7
     clock_repeater_214538/A                      60.7

A probe session then timed the extracted result (flow SDC, SS and FF)
against the ECO database the step started from:

=====================================  ==========  ==========  ==================  ==================
Extracted, before any final repair     setup SS    hold FF     hold TNS FF         stage-3 registers
                                                                                   at FF (mean, max)
=====================================  ==========  ==========  ==================  ==================
ECO database (7_ports)                 -18.0 ps    -42.1 ps    -4,411.1 ps         +29.9, +72.4 ps
with the clock repeaters, routed       -18.2 ps    -5.8 ps     -17.4 ps            +16.3, +38.5 ps
=====================================  ==========  ==========  ==================  ==================

(arrivals after the clock's mean register arrival at FF; the stage-2
registers moved from +1.9 to +3.5 ps.) The repeaters bring the stage-3
registers 13.6 ps nearer the mean and take hold at FF from -42.1 to
-5.8 ps before any hold buffer, and 8 tree pins over 60 ps become 2: the
inputs of two of the four repeaters on the stage-3 tree's first net,
which still spans about half its old extent. The flow's final repair
would start from this database; the two pins would stay over the own
bar, so a repeater placed nearer the driver on that net is the next
step for the bar. The (-18 ps) setup is recovered by the final stage's
threshold-voltage swaps, as in both runs of section 2.

5. What failed or went unchecked
================================

* The top is not signed off: hold at FF (-21.8 ps, 138 endpoints) and
  slew at FF (18 pins) stand as pending rows, since the final repair's
  route did not complete.
* The own tree-pin slew bar fails (213.2 ps, 8 pins); flow/final_clock.tcl
  addresses it and has not run in the flow. In a routed probe it left 2
  pins over the bar (75.7 and 60.7 ps).
* The new-session retry is tested on stand-ins only; it has not run in a
  routed flow stage.
* The cause of the phantom violations of a same-session second route was
  not traced inside the router.
* Release 1.0 is not made: the top is not signed off.
