..
   ==========================================================================
   2026-12-26-top-eco-signoff.rst -- the top's ECO, final stage and sign-off
   ==========================================================================

==========================================================================
Run record: the top's ECO, final stage and sign-off on the new distribution
==========================================================================

This record follows runs/2026-12-26-top-clock-distribution.rst, whose
route of 9663f25's tree it takes on. The ECO ran as ``make
rs_engine-views FLOW_THREADS=7`` beside another build, and the final
stage as ``make rs_engine-views`` with the scripts of b9a07d5. Sign-off
ran as ``make signoff-rs_engine THREADS=7``, and the own checks as ``make
report-rs_engine report-rs_slice flat scan-rs_engine scan-rs_slice xcheck
views-check mbist-engine``. The slice is the layout of 1a184e3 throughout.

1. The ECO
==========

The ECO (flow/eco.tcl, mode 3) took 10,037 s on 7 threads, most of it in
the detailed router, which routes every signal net again. It fed three
groups of port registers from new leaf buffers (``port_clkbuf_4`` to
``_6``), split ten slow clock nets (``clock_split_500`` to ``_602``),
and repaired on the extracted parasitics. Its timing, from
reports/7_eco_before.rpt, 7_eco_repaired.rpt and 7_eco_after.rpt, is given
in the following table.

=============================  ========  ==========  =========  ==========
State                          WNS SS    TNS SS      hold FF    hold TNS FF
=============================  ========  ==========  =========  ==========
routed, extracted              -17.4 ps  -117.5 ps   -12.8 ps   -707.4 ps
after the repair (estimated)   +43.0 ps  0           +8.0 ps    0
routed again, extracted        -42.7 ps  -1,152.3    -7.1 ps    -17.7 ps
=============================  ========  ==========  =========  ==========

The repair added 772 cells (654 hold buffers, 99 slew buffers, 3 setup
buffers) and resized 108, touched 1,804 nets, and left no router
violation. The final layout holds 6,915 hold buffers in all (5,919 from
the tree stage, 342 from the route stage's repair, 654 from the ECO).

Routing every net again cost 86 ps of setup against the repair's
estimate. The worst path runs from ``u_solver.coef_select_data[1]``
through two buffers of fanout 87 and 60 to an AO21x1 whose output slew
came out at 204 ps, and on to bit 51 of every entry of the read-ahead
buffer, the last wire alone taking 34.9 ps:

.. code-block:: text

   3    9.8  128.6  118.8  602.1 ^ u_solver.coef_select_data[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  87   60.4   92.1   67.9  670.0 ^ place6085/Y (BUFx10_ASAP7_75t_L)
  60   49.9  115.7   91.8  761.8 ^ place6084/Y (BUFx6f_ASAP7_75t_L)
   4   13.0  204.0  173.8  935.6 ^ _52780_/Y (AO21x1_ASAP7_75t_R)
  ...
             124.2   34.9 1341.0 ^ u_coef.u_buffer.g_entry[25].value[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          -42.7   slack (VIOLATED)

The read-ahead buffer's gated tree clocks that entry at 421.6 ps, 62 ps
before the launching register (483.3 ps). A first sign-off run on this
layout, stopped after its slack section, read the same: setup -42.65 ps
at SS with 86 of 27,516 endpoints short, and a slew of 333.5 ps at
``place4953/Y`` against 320 ps.

2. Threshold-voltage swaps in the final stage
=============================================

Vt flavours of an ASAP7 cell share its layout and pins, so a swap on the
routed database changes no wire and leaves the extracted parasitics
valid. The final stage (flow/final_vt.tcl, b9a07d5, in place of
final_hold.tcl) now makes three passes on the ECO's extracted parasitics
before fill:

* setup: each cell of a path under +10 ps, endpoint excepted, one
  flavour faster, undone where a hold path through it falls under 6 ps;
* slew: each driver over its slew limit one flavour faster, under the
  same hold rule;
* hold: each cell of a path under +7 ps at the top (2 ps at the slice,
  the aim its signed-off layout was built with), launching register
  first, one flavour slower where the setup slack through it stays above
  20 ps.

The pass results on the top, from reports/7_final_*_swaps*.rpt, are given
in the following table.

==================  ========  ========  ===================================
Pass                WNS SS    hold FF   Cells
==================  ========  ========  ===================================
after the ECO       -42.7 ps  -7.1 ps   --
setup               +15.3 ps  -7.1 ps   120 one flavour faster (178 endpoints)
slew                +15.3 ps  -7.1 ps   ``place4953`` BUFx3 LVT to SLVT, none over after
hold                +12.9 ps  +6.1 ps   125 one flavour slower
==================  ========  ========  ===================================

The top then has 595 SLVT cells of 56,628 (1.1%). The slice's final
stage, run again with the new script, made no swap and wrote the same
database, netlist and DEF as before (md5 equal to those of 1a184e3's
layout), so its abstract and everything after it stayed up to date. The two
path queries of the passes were later folded into one procedure; the
final stage run again with it wrote the same database, netlist and DEF
at both levels (md5 equal), so the figures of this record hold for it.

3. Sign-off of the top
======================

``signoff run signoff/rs_engine.toml`` on the final layout of b9a07d5
took about 40 minutes on 7 threads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 375 s
   PASS  slack        36 of 36 items passed, 379 s
   OPEN  clocks       15 of 16 items passed, 862 s
           fail port_skew/func/SS/core_clk: 0.057657 ns (at most 0.04685), u_egress.read_slot[5]$_SDFFE_PN0P_/CLK
           at 0.3877, mean 0.4453; 3 of 1618 port registers over
   PASS  ir           2 of 2 items passed, 1296 s
   figures: ... power_mw=134.29 period_ns=0.937 setup_slack_ns=0.012867 hold_slack_ns=0.006088 ...
   SIGNOFF OPEN rs_engine (not signed off): 28 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The clock-pin slew at TT, open on fb8101a at 64.0 ps, now reads 50.1 ps
at its worst register, none of 12,996 over 60 ps. Port-register skew
passes at TT (42.5 ps) and FF (33.3 ps) and misses at SS, where three
registers of the egress read slot, ``u_egress.read_slot[2]``, ``[4]``
and ``[5]``, are clocked 57.7 ps before the mean against 46.85 ps.

They hang on ``port_clkbuf_6``, the ECO's feed for their group, which it
took from ``clknet_1_0_0_core_clk_regs`` at the group's centre. The ECO
predicted that feed at 0.3 ps beyond its 35 ps aim, from the extracted
arrival plus the change that the feed made on placement parasitics. The
old leaf path's routed delay was longer than its estimate, so removing it
moved the group earlier than predicted, and the option chosen lay at the
edge of the aim, with nothing to spare for that error. A Vt swap of the
feed buffer gives a few ps, not the 11 needed, so the fix needs the
ECO's feed choice to aim at the mean and to be measured again after
routing. That is the next run.

The figures of the top before and after the rebuild are given in the
following table.

================================  ================  ================
Figure                            fb8101a           b9a07d5
================================  ================  ================
setup WNS, SS (sign-off)          +18.6 ps          +12.9 ps
hold WNS, FF (sign-off)           +4.6 ps           +6.1 ps
clock-pin slew, TT (sign-off)     64.0 ps (4 over)  50.1 ps (0 over)
port-register skew, SS            40.5 ps           57.7 ps (3 over)
flat setup, SS (func)             +0.5 ps           +5.6 ps
flat hold, FF                     +2.6 ps           +6.1 ps
slices from the top's mean, SS    -29.0 to +106.2   +15.5 to +20.2 ps
slices from the top's mean, FF    -26.4 to +66.8    +12.6 to +17.5 ps
top register spread, SS           113.5 ps          125.8 ps
power (TT, virus window)          133.8 mW          134.29 mW
cells (final)                     56,132            56,628
================================  ================  ================

4. Own checks
=============

Flat timing (``make flat``) passes in both modes with every slice within
25 ps of the top's register mean:

.. code-block:: text

   PASS  setup/SS             worst slack 5.6 ps, at least 5 ps
   PASS  hold/FF              worst slack 6.1 ps, at least 5 ps
         arrival/u_slice0/SS  mean 463.5 ps, +18.1 ps from the top's 445.3 ps
         arrival/u_slice3/SS  mean 464.7 ps, +19.4 ps from the top's 445.3 ps
   FLAT TIMING PASS

Scan shift passes through all ten top chains and both slice chains, the
four-state reset check passes, the views check passes at both levels,
and the engine MBIST run passes 6 of 6 cases on the new top netlist with
the slice netlists of 1a184e3 (``MBIST ENGINE PASS: 6 of 6 cases``). The
final report of the slice passes. The top's final report (``make
report-rs_engine``) fails its own bar at 5 of 14,346 tree pins:

.. code-block:: text

   FAIL  clock-slew/core_clk/TT worst 90.0 ps at clock_split_500/A, 5 of 14346 pins over 60 ps
         clock-slew/core_clk/SS worst 97.3 ps at clock_split_500/A, 20 of 14346 pins over 60 ps, judged at TT only
         clock-slew/core_clk/FF worst 87.8 ps at clock_split_500/A, 3 of 14346 pins over 60 ps, judged at TT only

On fb8101a it failed at 45 pins, worst 95.2 ps at the root buffer's
input. The worst pin now is the input of a buffer that the ECO's split
added on the ingress stage-3 gated tree, so the split lengthened the wire
into its own input; the registers behind it are within the sign-off
bar.

5. Static IR drop after the rebuild
===================================

``make ir-report`` on this record's sign-off run gives the worst static
drop per rail beside that of fb8101a in the following table, at 1.0 x
virus power (134.29 and 133.8 mW).

====  ===================  ====================  ==============================================
Rail  fb8101a              b9a07d5               Place, and what draws the current (b9a07d5)
====  ===================  ====================  ==============================================
VDD   8.474 mV (1.211%)    8.534 mV (1.219%)     (208.06, 167.67) at ``max_length7776``; clock
                                                 buffers 33.1% and logic 35.6% of the window
VSS   9.828 mV (1.404%)    9.823 mV (1.403%)     (207.90, 167.40) at a bank-5 multiplier clock
                                                 buffer; clock buffers 36.3% of the window
====  ===================  ====================  ==============================================

The rebuild did not move the hot spot. Its place is the same, and the
10 um window still holds the bank-5 multiplier tree's BUFx12 buffers and
the long-wire buffer ``max_length7776``, now with the ECO's
``clock_split_602`` (16.3 uW) as well. The padding of the tree stage did
not take those buffers out of the window. The window draws
1.84 to 1.87 times the level's mean density, as before. The top's drop at
the slices is 6.6 to 7.4 mV on VDD and 6.0 to 8.5 mV on VSS, so most of
the worst drop is the grid's path from the bumps to the east half, and
the cluster adds about 1.1 mV (VDD) and 1.3 mV (VSS) on top. Both rails
stay inside the limits (1.6% at 1.0 x, 2.0% at 1.25 x, where VSS reads
1.754%); the hot spot itself is unchanged, and a further cut would need
the grid, whose straps are at the widest that the rule deck allows, or
the multiplier trees' buffers spread beyond 10 um. The timing before and after
is that of the table in section 3, from the same two layouts.

6. The clean build
==================

``make signoff`` was started at 1126c78 in a fresh clone with an empty
build folder, with the flow pinned at 8 threads. The slice's stages and
its sign-off ran through (``SIGNOFF PASS rs_slice: 28 passed``), and the
slice's database, netlist and DEF came out identical to those of the
layout of 1a184e3. The top's synthesis, floorplan, grid, placement and
tree stage came out identical to the databases that this record's route
was built on. Its route was then stopped by the kernel for memory (26 GB)
while this record's sign-off ran beside it, and the build was ended, so
the clean make signoff is not complete.

A placement of the top at 7 threads gave a database different from the
one at 8 and at 10 threads, which are equal to each other. Since then the
Makefile runs every flow stage at a fixed 8 threads (FLOW_THREADS). One
such 7-thread placement was started in the build folder of this record by
mistake and stopped before the tree stage; the placed database was put
back from the clean build (byte-equal to the one the route was built on),
and the tree stage run again at 8 threads gave the same database as
before, so the route and the ECO stayed valid.

7. Not done
===========

* The port-register skew at SS is open (section 3), so rs_engine is not
  signed off and its record row is not written.
* The clean make signoff is not complete (section 6).
* The ECO ran at 7 threads, not the 8 that the Makefile now fixes, so a
  clean build repeats this layout only if the ECO's result does not
  depend on the thread count; that has not been checked.
