..
   ==========================================================================
   2026-12-27-top-final-repair.rst -- hold repair on the routed top
   ==========================================================================

=======================================================
Run record: hold and slew repair on the routed top
=======================================================

This record follows runs/2026-12-27-top-port-balance.rst. The ECO of
5abb0bd, built from an empty folder, met the port-register bar after
routing but left hold at FF at -42.1 ps on 334 ingress endpoints. It
gives the cause, the final-stage step that repairs it on the routed
layout (flow/final_repair.tcl, 2cba19d and ceaf637), and the run of
``make signoff`` on that build.

1. Cause: the ECO's split lengthens a gated tree's input wire
=============================================================

Probe sessions (not flow stages) timed the worst hold path,
``u_ingress.r2_data[257]`` to ``u_ingress.r3_data[257]``, at FF with
``report_checks -format full_clock_expanded`` on three databases with
their extracted parasitics, and read the nets of the stage-3 tree from
the databases and the SPEF files.

The ECO's slew splits (flow/cts_clock_slew.tcl) give a slow clock net a
copy of its driver, fed from the driver's input net, for the loads on the
far side. On the ingress stage-3 tree, ``clknet_1_0_0_u_ingress.r3_clk``
had three loads; its split moved one of them to ``clock_split_500``, and
the second round moved one more to ``clock_split_600``. Each copy stands
beside its single load and is fed from ``clknet_0_u_ingress.r3_clk``,
which so went from two loads to four, spread over 73 x 129 um:

=====================================  ==========  =========  ==========  ===========
``clknet_0_u_ingress.r3_clk``          loads       R (ohm)    C (fF)      routed (um)
=====================================  ==========  =========  ==========  ===========
before the ECO (6_route)               2           1,608      9.6         --
ECO of b9a07d5 (earlier build)         4           4,758      29.3        213.1
ECO of 5abb0bd (empty-folder build)    4           5,932      38.9        281.5
=====================================  ==========  =========  ==========  ===========

The routed wire of the empty-folder build runs 117 um on M4, 88 um on M5,
24 um on M6 and 50 um on M7. Along the capture clock of the worst path:

=======================================  ===========  ===========  ===========
FF, ps                                   before ECO   b9a07d5 ECO  5abb0bd ECO
=======================================  ===========  ===========  ===========
``clkbuf_0_u_ingress.r3_clk`` output     189.4        191.1        190.9
``clkbuf_1_0_0_u_ingress.r3_clk`` out    211.8        242.6        293.2
register clock pin                       304.3        310.3        361.2
hold slack (D)                           -3.9         +12.3        -37.7
=======================================  ===========  ===========  ===========

The ECO's own slew report, with the split nets estimated from placement,
gave 94.5 ps at ``clock_split_500/A`` (3 pins over its 64 ps); routed and
extracted it is 218.3 ps at SS and 212.3 ps at TT. The ECO repairs hold
on those estimates and then routes every signal net again, so the
stage-3 registers come 50 ps later than its repair saw.

2. The final-stage repair
=========================

flow/final_repair.tcl runs in the final stage after the port step
(final_ports.tcl) and before the threshold-voltage swaps (final_vt.tcl),
on the routed database and its extracted parasitics. Where hold is above
the final stage's aim (2 ps at the slice, 7 ps at the top) and no slew
limit is broken, it passes the database on; the slice's final database
came out equal (md5) with it in place. Otherwise, in a first session, it
moves every clock buffer of a gated tree whose registers' mean arrival at
FF lies more than 40 ps after the clock's mean to SLVT, which changes no
wire, and writes that database. A second session repairs slew and hold
(margin 10 ps) on it, with unchanged nets on their extracted parasitics
and new nets estimated from placement, legalizes only the new cells and
routes only the nets that the repair changed (incremental global route,
then detailed route). Every other wire, the clock's included, stays as
routed. A detailed route that stops at pins without access (DRT-1231) on
untouched nets takes those nets' wires off and runs again, up to three
times; a failed route passes on the database with the swaps only. The
routing steps are shared with the port step (flow/final_route.tcl).

3. Runs
=======

Both runs are ``make signoff`` in a checkout of main whose build folder is
the one built from an empty folder (started at 1126c78, taken on at
5abb0bd; the stamps compare content, so every stage whose inputs were
unchanged was taken as it stood). Flow threads 8.

First run, 2cba19d (repair without the late-branch swaps). The repair read
hold at FF -42.1 ps and 21 slew violators, split 3 slow nets with 2
buffers and added 1,135 hold buffers for 565 endpoints below its 10 ps
margin (estimated hold +10.0 ps at FF, +30.9 ps at SS). Only the new cells
moved in legalization (949 cells at most 9.9 um). The incremental detailed
route then stopped in its third pass, 77 minutes in, in two threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2420.     (pass 0, 25 min)
   [INFO DRT-0199]   Number of violations = 894.      (pass 1, 27 min)
   [ERROR DRT-1231] Pin u_solver.u_bank0.factor\[1\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin u_solver.u_bank1.read_word\[38\]$_DFF_P_/SE does not have access point

Both are scan-enable pins of nets that the repair did not touch, 15 and 30
um from the nearest new cell (a probe placed the repair's cells again and
measured). The retry of 08327ae took off only the first pin's net; since
the second would stop the next attempt at the same place, the run was
stopped by hand.

Second run, 3b685c9 (late-branch swaps, two sessions). The first session
moved 17 buffers of the ingress stage-3 tree to SLVT, from
``clkbuf_1_0_0_u_ingress.r3_clk`` (65.9 ps after the mean at FF, 128
registers) down to its leaves:

=====================================  ========  ==========  =========  ==========
State (extracted, FF hold)             WNS SS    TNS SS      hold FF    hold TNS FF
=====================================  ========  ==========  =========  ==========
after the ECO                          -18.0 ps  -131.3 ps   -42.1 ps   -4,411.1 ps
late branches' buffers to SLVT         -18.0 ps  -131.3 ps   -31.2 ps   -2,433.1 ps
repair, new nets estimated             -18.0 ps  -131.3 ps   +10.0 ps   0
=====================================  ========  ==========  =========  ==========

The repair added 2 slew buffers and 947 hold buffers (1,890 nets to route
again). The detailed route stopped at the same two pins after the same
two passes (2,233 and 884 violations). The new retry read the pin names
from the error message, where the brackets are not escaped, and did not
find the instance in the database, whose names keep them escaped; so it
gave up, and the step passed on the database with the swaps only
(``FLW-0812``). b255dea reads the names both ways; its two procedures
were run on this run's log lines in a session on the database and found
``net1693`` and ``net1557``, and NULL for an unknown instance and an
unknown pin.

The final stage then ran its threshold-voltage passes on the swaps-only
database (44 cells one flavour faster for setup, 524 one flavour slower
for hold; stage 4,414 s), and the sign-off run on that layout reported:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 18 pins over; worst _56885_/A 0.3299 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.021761 ns (at least 0), u_coef.broadcast[5]$_DFF_P_/QN to u_ingress.r3_data[257]$_DFF_P_/SI; 138 of 27416 endpoints miss

The full sign-off lines of that run (``make signoff`` at 3b685c9; the
slice's run compared the lock):

.. code-block:: text

   SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row rs_engine:clocks: remove the row
   SIGNOFF FAIL rs_engine (not signed off): 26 passed; failed: slack, clocks, electrical; open: record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=46732 die_area_um2=83161 core_area_um2=81894 cell_area_um2=9352 wire_length_um=6.1693e+05 power_mw=134.21 period_ns=0.937 setup_slack_ns=0.011221 hold_slack_ns=-0.021761 timed_endpoints=56176 exceptions=14 excepted_endpoints=1256

The clocks check's one failure is the stale pending row: port-register
skew and clock-pin slew pass on this layout, so the row was removed
(signoff/pending). Hold at FF and the slew at FF stand as pending rows
with their figures. The slice's layout is again equal to 1a184e3's (md5
of its final database and abstract files unchanged).

Setup and hold through the top's stages on this build (extracted, from
the stage reports and the sign-off run):

=====================================  ========  =========
State                                  WNS SS    hold FF
=====================================  ========  =========
ECO, routed                            -18.0 ps  -42.1 ps
late branches to SLVT                  -18.0 ps  -31.2 ps
final: setup swaps (44 cells)          +11.9 ps  -31.2 ps
final: hold swaps (524 cells)          +11.9 ps  -21.8 ps
sign-off                               +11.2 ps  -21.8 ps
=====================================  ========  =========

The project's own checks in the same ``make signoff`` (3b685c9):

.. code-block:: text

   FAIL  clock-slew/core_clk/TT worst 213.2 ps at clock_split_500/A, 8 of 14348 pins over 60 ps
   FINAL REPORT FAIL (1 failed)                                (report-rs_engine, both modes)
   SCAN SHIFT PASS                                             (slice 2 chains, top 10 chains)
   RESET XCHECK PASS
   FAIL  setup/SS             worst slack 3.1 ps, at least 5 ps   (flat timing, func)
   FAIL  hold/FF              worst slack -21.8 ps, at least 5 ps
   PASS  arrival/u_slice0/SS  mean 463.5 ps, +17.1 ps from the top's 446.4 ps, at most 25 ps apart
         (u_slice1 to u_slice3: +19.5, +15.1, +19.2 ps at SS; +11.9 to +16.5 ps at FF)

The slice's final report and floorplan check and the top's floorplan
check passed, the views of both levels read back (``VIEWS CHECK PASS``),
and MBIST over APB on the top's and slices' final netlists passed
(``MBIST ENGINE PASS: 6 of 6 cases``). ``make signoff`` ended with an
error, as its sign-off, final report and flat timing failed.

4. Probe: the route with the two nets taken off up front
========================================================

A probe session (not a flow stage) ran the second session's repair on
the same database, took the wires of ``net1693`` and ``net1557`` off with
the touched nets, and routed with one attempt. Its third pass went past
the point where both runs stopped (60%) without DRT-1231:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2018.     (pass 0)
   [INFO DRT-0199]   Number of violations = 890.      (pass 1)
       Completing 60% with 874 violations.
       Completing 70% with 854 violations.
       Completing 80% with 854 violations.

The route then completed with no violation (passes 3 to 6: 6, 1, 1, 0;
detailed route 1 h 20 min, peak 27.4 GB), and the probe's extraction read
(its reports/7_final_repair_after.rpt and summary):

.. code-block:: text

   cells added                             936
   nets routed again                      1863
   worst hold after (ps)                   5.9
   slew violators after                      0

   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss              -18.6       -146.5         31.4          0.0
   ff              150.8          0.0          5.9          0.0

This is a probe on a database outside the flow's stamps, not a flow
result: the threshold-voltage passes (which brought setup from -18.0 to
+11.9 ps in the run above), the views and sign-off did not run on it.
The flow reaches the same state only after its first route attempt stops
and the retry of b255dea takes the two nets off.

5. What failed or went unchecked
================================

* The top is not signed off. On the build from an empty folder it misses
  hold at FF (-21.8 ps, 138 endpoints) and slew at FF (18 pins, 329.9 ps
  against 320 ps); both stand in signoff/pending. The final repair that
  addresses both has not completed a route.
* The retry fix (b255dea) was checked on the run's log lines only, not in
  a routed run; the probe took the nets off by name.
* The own tree-pin slew bar fails at 8 pins (213.2 ps). Its cause is the
  ECO's split of 2- and 3-load nets, which this stage does not touch.
* Flat setup at SS is +3.1 ps, below the own +5 ps bar; the top alone
  reads +11.2 ps in sign-off. The flat path was not read in this session.
* The IR maps of this build were not drawn; sign-off's IR check passed.
* Why the empty-folder build's ECO routed the stage-3 tree's first net
  68 um longer than the earlier build's (same route database, different
  port-register buffers) was not traced further.

6. Next
=======

* ``make signoff`` again: the top's final stage reruns with b255dea. The
  first route attempt is expected to stop at the same two pins after
  about 75 minutes, the second to take them off (the probe's start).
* The tree-pin slew bar needs the gated trees built for routed wire in
  the tree stage (no single-load split copies), which means a top
  rebuild from the tree stage: route about 2.4 h, ECO about 2.8 h.
