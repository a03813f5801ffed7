..
   ==========================================================================
   power_integrity.rst -- static IR drop of the slice and the top
   ==========================================================================

===================================
Mealhada-RSE Power Integrity Record
===================================

Mealhada-RSE has one supply, VDD at 0.7 V nominal, and one ground, VSS.
Each of the four ``rs_slice`` copies has M1 and M2 rails and M5 and M6
straps, and its M6 straps are its supply pins (21 shapes for each net).
The top ``rs_engine`` adds M7 straps over the slices and M8 and M9 straps
of 2.0 um at 6.4 um pitch, which carry power only, and expects bumps on a
50 um pitch with VDD and VSS alternating: 35 bump sites, 18 VDD and 17
VSS. Sign-off feeds the top over the M9 pin shapes at those bump sites
(49 for VDD, 39 for VSS) and the slice over its M6 pins, both as ideal
supplies, so the drop in the package and the bumps is outside every figure
here.

This record gives the static drop of both levels under the power virus,
where it is worst, what draws the current there, and the fixes made so
far. It is written from the sign-off runs named in section 3.

1. Budget
=========

The specification limits static IR drop to 3% per rail at 1.25 times the
power-virus power, for each slice alone and for the top with the slices
in place. The drops of the two levels add, so the limit is shared between
them (design specification, section 9.1). Sign-off judges the drop at the
workload's own power, so its limits (``ir_drop_pct`` in
signoff/rs_slice.limits.toml and signoff/rs_engine.limits.toml, equal to
the locked copies) are the shares divided by 1.25. The split is given in
the following table.

======  ================  ================  ==================
Level   Share at 1.25 x   Limit at 1.0 x    Limit at 0.7 V
======  ================  ================  ==================
slice   1.0%              0.8%              5.6 mV
top     2.0%              1.6%              11.2 mV
sum     3.0%              2.4%              16.8 mV
======  ================  ================  ==================

2. Load
=======

The power virus is the testbench's sustained workload, taken between
``virus_start_ns`` and ``virus_end_ns`` (61,136 to 62,636 ns), where
every lane, row and SRAM is active while elimination runs (design
specification, section 9.3). Sign-off computes the power of the final
netlist at TT with extracted parasitics, counts each SRAM at the
specification's estimate plus the switching of its pins (design review
finding R9), and counts each slice in the top at the power of the slice's
own run. The power at both loads is given in the following table.

======================  ===========  ============  ==================
Level                   1.0 x        1.25 x        Current at 1.25 x
======================  ===========  ============  ==================
slice                   25.46 mW     31.83 mW      45.5 mA
top, slices included    133.42 mW    166.77 mW     238.2 mA
======================  ===========  ============  ==================

These figures come from the runs of section 3, the top's from the run of
2830b6a and the slice's from its run on the layout of 1a184e3. The design
specification's section 9.2 quotes them in place of its estimate of about
92 mW made before the layout. Of the top's 133.42 mW, the SRAMs of both
levels draw 35.2 mW, close to their 34.4 mW estimate, and the standard
cells of both levels the other 98.2 mW. The SRAM figures are estimates,
and glitch power is left out, since the activity comes from a simulation
without cell delays.

3. Runs and method
==================

The figures of sections 2 and 4 to 6 come from the whole sign-off runs
listed in the following table, the top's from 2830b6a unless an earlier
layout is named, ``signoff run signoff/rs_slice.toml --record`` and
``signoff run signoff/rs_engine.toml``. Their output folders were checked
against the layouts: the layout hash in each run's report.json equals
that of the level's final database in the build. The drop figures of the
runs up to e23fc40 equal those of their records, and those of 2830b6a
equal the worst points of its voltage tables and solver logs, which
``make ir-report`` compares. The slice's run in the same ``make signoff``
at 2830b6a, on the unchanged layout of 1a184e3, passed with the same drop
figures.

=====  ===============================  ==============  ======================================
Level  Layout and configuration         Verdict         Record
=====  ===============================  ==============  ======================================
slice  1a184e3, configuration of        PASS            runs/2026-12-26-top-tree-grid.rst,
       7c2c4de                                          section 1
top    b9a07d5                          OPEN (port-     runs/2026-12-26-top-eco-signoff.rst,
                                        register skew,  section 3
                                        record)
top    fb8101a, before the clock-tree   OPEN (clock     runs/2026-12-26-top-tree-grid.rst,
       rebuild                          pins, record)   section 9
top    cfed0cb, build from an empty     OPEN (hold and  runs/2026-12-27-top-route-retry.rst,
       folder (make signoff)            slew at FF,     section 2
                                        record)
top    e23fc40, build from an empty     PASS            runs/2026-12-27-top-final-flow.rst,
       folder (signoff run --record                     section 4
       after make signoff)
top    2830b6a, make signoff then       PASS            runs/2026-12-29-top-clock-eco.rst,
       signoff run --record                             section 4
=====  ===============================  ==============  ======================================

The sign-off IR step solves each net once at the workload's power
(OpenROAD's PDN analysis). It turns each instance's power into a current
at the nominal supply and solves a linear resistive network between the
instances' supply nodes and the ideal supplies. Every drop is therefore proportional to a uniform
scale of all instance powers, and the figures at 1.25 x are the sign-off
drops times 1.25. Sign-off reports no scaled figure of its own, and no run
was made at 1.25 x.

``make ir-report`` (scripts/ir_report.py) writes
build/<level>/reports/ir_report.txt from a level's sign-off outputs. It
checks that the voltage table, the solver's log and report.json agree on
the worst drop, and that the IR step's instance powers add to the logged
total. It then lists the instances within 10 um of the worst point with
the power that the IR step gave them, grouped by kind: clock buffers and
clock gates (instances whose outputs carry a clock, from sign-off's clock
groups), hold buffers (``hold`` followed by a number, as the hold repair
names them), registers, other logic, SRAMs and slices. The row power
density of that window is compared with the level's mean, both measured
over the 1 um squares that hold a cell, filler or tap, so that macros and
their halos do not dilute it. ``make ir-maps`` (scripts/ir_map.py) draws
the maps from the same voltage tables, at 2 pixels per um with north up.
Each pixel shows the worst drop among the instances in it, and a pixel
without an instance is black. The colour runs from blue at 0 mV through
green and yellow to red at the map's own worst drop. The bar beside each
map gives that scale in mV and in percent of the 0.7 V supply, with ticks
at 0, a quarter, half, three quarters and the worst drop. Because each
map has its own scale, drops on two maps are compared by the bar's
values, not by colour. SRAMs and slices appear as the one point that the
voltage table gives them.

4. Worst drop per level and rail
================================

The worst static drop of each level and rail is given in the following
table. The top's rows of fb8101a are those before the clock-tree
rebuild.

======  ====  ==================  ==========  ========  ==========  ========  ==================  ===============================
Level   Rail  Layout              1.0 x (mV)  1.0 x     1.25 x      1.25 x    Place (um)          Instance there
                                                          (mV)
======  ====  ==================  ==========  ========  ==========  ========  ==================  ===============================
slice   VDD   1a184e3             2.847       0.407%    3.559       0.508%    (52.62, 32.13)      hold5119
slice   VSS   1a184e3             2.988       0.427%    3.735       0.534%    (95.72, 83.16)      hold4988
top     VDD   fb8101a             8.474       1.211%    10.592      1.513%    (208.06, 167.67)    max_length7776
top     VSS   fb8101a             9.828       1.404%    12.285      1.755%    (207.90, 167.40)    clkbuf_3_0__f_u_solver.u_bank5
                                                                                                  .mac_clk
top     VDD   b9a07d5             8.534       1.219%    10.667      1.524%    (208.06, 167.67)    max_length7776
top     VSS   b9a07d5             9.823       1.403%    12.279      1.754%    (207.90, 167.40)    clkbuf_3_0__f_u_solver.u_bank5
                                                                                                  .mac_clk
top     VDD   cfed0cb             8.468       1.210%    10.585      1.512%    (208.06, 167.67)    max_length7776
top     VSS   cfed0cb             9.785       1.398%    12.231      1.747%    (207.90, 167.40)    clkbuf_3_0__f_u_solver.u_bank5
                                                                                                  .mac_clk
top     VDD   e23fc40             8.478       1.211%    10.597      1.514%    (208.06, 167.67)    max_length7776
top     VSS   e23fc40             9.795       1.399%    12.244      1.749%    (207.90, 167.40)    clkbuf_3_0__f_u_solver.u_bank5
                                                                                                  .mac_clk
top     VDD   2830b6a             7.415       1.059%    9.269       1.324%    (285.98, 57.07)     u_slice3
top     VSS   2830b6a             8.519       1.217%    10.649      1.521%    (285.98, 178.67)    u_slice2
======  ====  ==================  ==========  ========  ==========  ========  ==================  ===============================

Every figure of the runs of section 3 is within its level's share at
1.25 x. On the signed-off layouts (top 2830b6a, slice 1a184e3) the
smallest margin is the slice's VSS, 0.466 percentage points under its
1.0%, followed by the top's VSS at 0.479 under its 2.0%. On the earlier
top layouts the top's VSS had the smallest margin, 0.245 percentage
points on fb8101a, 0.246 on b9a07d5, 0.253 on cfed0cb and 0.251 on
e23fc40.

The maps of the runs of section 3 follow, each with a scale from 0 to
its own worst drop. The top's are those of the run of 2830b6a (the
signed-off layout). On each rail the top's worst drop is at a slice's
point, a single pixel inside that slice's black area, and the highest
drop in the spine lies along its east edge beside the east bank column
(section 5.1). The maps of e23fc40, which these replace, are in the
repository's history at commit 6f40a5e, and those of cfed0cb at commit
b983a5e. Neither was kept under other names. The top's maps of fb8101a,
from before the rebuild, are kept as doc/figures/rs_engine_ir_vdd_fb8101a.png
and rs_engine_ir_vss_fb8101a.png, and those of b9a07d5 as
rs_engine_ir_vdd_b9a07d5.png and rs_engine_ir_vss_b9a07d5.png (each drawn
by ``make ir-maps`` from that run). The runs of cfed0cb and e23fc40 have
their worst points at the same places as b9a07d5 and fb8101a, with the
same instances there (``make ir-report`` on each: clock buffers 31.8% and
35.1% of the window's power on VDD and VSS, hold buffers 8.0% and 8.4%).

.. figure:: figures/rs_slice_ir_vdd.png
   :width: 420

   rs_slice, VDD, layout of 1a184e3: worst 2.85 mV (0.407%).

.. figure:: figures/rs_slice_ir_vss.png
   :width: 420

   rs_slice, VSS, layout of 1a184e3: worst 2.99 mV (0.427%).

.. figure:: figures/rs_engine_ir_vdd.png
   :width: 700

   rs_engine, VDD, layout of 2830b6a (signed off): worst 7.42 mV (1.059%)
   at the point of u_slice3 in the south-east slice. The slices are the
   four points in the corners, and the dark rectangles are the eight
   matrix banks.

.. figure:: figures/rs_engine_ir_vss.png
   :width: 700

   rs_engine, VSS, layout of 2830b6a: worst 8.52 mV (1.217%) at the point
   of u_slice2 in the north-east slice.

5. What draws the current at the worst points
=============================================

The instances within 10 um of each worst point are summed by kind in the
following table, as shares of the window's power. The slice's columns
come from ``make ir-report`` on its run. On 2830b6a the top's worst
points are slice points, whose windows hold the slice instance alone
(section 5.1), so the top's columns give the windows around the top's
worst point among its own cells instead. A share far above the kind's
share of the level's cell power marks what crowds there. Over the level,
clock buffers draw 23.8% of the top's cell power and 10.5% of the
slice's, and hold buffers 2.1% and 14.3%.

=========================  ==========  ==========  ==========  ==========
Kind                       Slice VDD   Slice VSS   Top VDD     Top VSS
=========================  ==========  ==========  ==========  ==========
clock buffers              5.6%        19.9%       31.3%       31.4%
clock gates                0           0           0.1%        0
hold buffers               38.0%       29.9%       1.5%        1.7%
registers                  23.8%       30.2%       28.3%       34.4%
other logic                32.5%       20.0%       38.8%       32.6%
SRAMs and slices           0           0           0           0
window power               1.458 mW    0.733 mW    0.565 mW    0.586 mW
instances                  1,598       735         887         607
row density / level mean   1.92        1.84        1.45        2.01
=========================  ==========  ==========  ==========  ==========

5.1 Top
-------

Both worst points of the top lie at slice points on the east side. The
worst VDD drop is at the point of u_slice3, 4.4 um from the nearest M9
VDD pin shape, and the worst VSS drop at the point of u_slice2, 31.8 um
from the nearest M9 VSS pin shape. A slice is one point in the top's
voltage table, where its 25.46 mW is drawn from the top's grid, so each
window holds that instance alone and shows nothing of the cells around
it. The slices draw 101.8 mW of the top's 133.42 mW, and the top's drop
at the four slice points is 6.65 to 7.42 mV on VDD and 5.95 to 8.52 mV on
VSS. The worst slice points are the same as on e23fc40, at 1.324% (VDD)
and 1.521% (VSS) at 1.25 x (section 6).

What changed is the spine. On e23fc40 both worst points lay in the spine
just east of the upper end of the east bank column, at 8.48 mV (VDD) and
9.80 mV (VSS), on a cluster of the bank-5 multiplier tree's buffers with
the tree's long-wire buffer ``max_length7776`` and the ECO's split buffer
``clock_split_602``. Neither of those two buffers is in the layout of
2830b6a, and the drop at that place is now 6.84 mV on VDD and 5.70 mV on
VSS.

The top's worst points among its own cells were found in the run's
voltage tables by leaving out the points of the slices and SRAMs and
taking the largest remaining drop. They are also the spine entries of
the next hot spots that ``make ir-report`` lists. Their windows were
summed from the same run's outputs with the functions of
scripts/ir_report.py, with its 10 um radius, kinds and row area, in a
reading that ``make ir-report`` itself does not make.

On VDD the top's own worst is ``clkbuf_3_2_0_u_solver.u_bank5.mac_clk``
at (207.90, 167.13), 6.841 mV (0.977%, 1.222% at 1.25 x), at the place
of e23fc40's worst point. Its window holds the seven BUFx12 of the bank-5
multiplier tree (9.9 to 15.2 uW each), the two delay buffers of
``core_clk`` and two of its leaf buffers. The nearest M9 VDD pin shape is
27.8 um away.

On VSS the top's own worst is ``clock_balance_44`` at (207.79, 122.58),
6.871 mV (0.982%, 1.227% at 1.25 x), 45 um south of the VDD point on
the spine's east edge, beside the east bank column. Its window holds the
east slice branch buffer ``slice_clock_east`` (BUFx24, 27.5 uW), the
clock repeaters ``clkbuf_repeater_3`` and ``clkbuf_repeater_7`` (13.1 uW
each), leaf buffers of the ingress ``r2_clk`` and ``r3_clk`` trees and of
``core_clk_regs``, and delay buffers of the tree balance. The nearest M9
VSS pin shape is 24.5 um away.

These points stand 0.57 mV (VDD) and 1.65 mV (VSS) below the top's worst
slice point. The top needs no fix, since its worst points are 0.676
(VDD) and 0.479 (VSS) percentage points under its 2.0% share at 1.25 x.
A lower drop at the slice points would need a lower grid resistance from
the bumps to the slices, and the M8 and M9 straps are already at the
widest that the rule deck allows (section 7).

5.2 Slice
---------

The slice's worst VDD point lies between bank 0 and the middle of the
slice, 2.1 um from an M6 VDD strap. Its window holds 440 hold buffers
(38% of its power), the ``product`` and ``write_data`` registers, and
eight leaf buffers of ``product_clk`` and the write gate's clock, and its
rows draw 1.9 times the slice's mean density. The worst VSS point
(0.427%) lies west of bank 3, 19.2 um from the bank's supply point and
0.4 um from an M6 VSS strap. The current there is drawn by the
``write_data`` and ``read_b`` registers (30% of the window's power), 213
hold buffers (30%), logic (20%) and 18 clock buffers (20%, about twice
their share of the slice), at 1.8 times the slice's mean density. Since both
points lie within 2.1 um of a supply pin, the drop builds up in the rails
and straps below M6, where that dense mix of small cells is.

The slice needs no fix. Its worst point is 0.534% at 1.25 x against its
1.0% share, a margin of 0.466 percentage points, and the sum with the
top stays under 3% on both rails (section 6). The drop does not depend on
the SRAM estimates either: the slice's run before the SRAM power
correction (37.46 mW, SRAMs at their Liberty power) gave 0.427% too,
since the banks draw through their own M4 and M5 connections
(runs/2026-12-26-top-tree-grid.rst, section 1).

6. Sum of the levels
====================

The slice's own drop adds to the top's drop at the slice. The sum at
1.25 x is given in the following table in two forms for each of the top's
layouts, with the slice on the layout of 1a184e3. The first adds the two
levels' worst points, which may lie in different places, and so bounds
the sum. The second adds the slice's worst to the top's drop at the point
of the slice instance where the top's drop is largest.

====  ========  ==========  ==========  ===========  ====================  ===========  =======
Rail  Top       Top worst   Slice       Sum of       Top at slice          Sum at       Limit
      layout                worst       worsts                             slice
====  ========  ==========  ==========  ===========  ====================  ===========  =======
VDD   b9a07d5   1.524%      0.508%      2.032%       1.324% (u_slice3)     1.832%       3.0%
VSS   b9a07d5   1.754%      0.534%      2.288%       1.521% (u_slice2)     2.055%       3.0%
VDD   cfed0cb   1.512%      0.508%      2.020%       1.324% (u_slice3)     1.832%       3.0%
VSS   cfed0cb   1.747%      0.534%      2.281%       1.521% (u_slice2)     2.055%       3.0%
VDD   e23fc40   1.514%      0.508%      2.022%       1.324% (u_slice3)     1.832%       3.0%
VSS   e23fc40   1.749%      0.534%      2.283%       1.521% (u_slice2)     2.055%       3.0%
VDD   2830b6a   1.324%      0.508%      1.832%       1.324% (u_slice3)     1.832%       3.0%
VSS   2830b6a   1.521%      0.534%      2.055%       1.521% (u_slice2)     2.055%       3.0%
====  ========  ==========  ==========  ===========  ====================  ===========  =======

On the signed-off layout of 2830b6a the top's worst point on each rail is
at a slice, so both forms give the same sums, 1.832% on VDD and 2.055% on
VSS. They are 1.168 and 0.945 percentage points under the 3.0% limit.

No flat IR analysis of the top with the slices' grids was made. In the
slice's run its 21 M6 pins are ideal supplies, while in the top's run the
slice's 25.46 mW is drawn from the top's grid at the slice's supply nodes
(spread evenly over them, as the solver's source reads), so the sum is an
estimate.

7. History of hot-spot fixes
============================

Two changes aimed at the top's hot spot, the grid of commit 8a68afc and
the clock-tree rebuild of 9663f25 (final layout of b9a07d5). Its M8 and M9
straps went from 1.6 um at 8 um pitch (20% of each layer for each net) to
2.0 um at 6.4 um pitch (31%), the widest that the rule deck allows, and
the bump sites from 28 to 35, every position of the 50 um grid whose
whole 16 um pad lies inside the die. The rebuild moved the clock root
and the slices' branches and padded the solver's upper clock buffers in
the tree stage (runs/2026-12-26-top-clock-distribution.rst). The slice
has had no IR fix. The top's drop before and after is given in the
following table, at 1.0 x as sign-off measured it.

=====================================  ========  ==============  ==============  ===========================
Run                                    Power     VDD             VSS             Worst place (um)
=====================================  ========  ==============  ==============  ===========================
before: layout of 62f8321, whole run   206.1 mW  2.338%          2.301%          VDD at u_slice2 (286.0,
(configuration of 061a941),                      (16.4 mV)       (16.1 mV)       179.0), VSS at a bank-5
runs/2026-12-25-top-route-eco.rst,                                               clock buffer (207.9, 167.4)
section 6
after: routed database of 8a68afc,     133.7 mW  1.206%          1.473%          VSS at (207.9, 167.4)
``--only power,ir``,
runs/2026-12-26-top-tree-grid.rst,
section 6
after: layout of fb8101a, whole run,   133.8 mW  1.211%          1.404%          (208.06, 167.67) and
runs/2026-12-26-top-tree-grid.rst,               (8.47 mV)       (9.83 mV)       (207.90, 167.40)
section 9
after the clock-tree rebuild: layout   134.3 mW  1.219%          1.403%          (208.06, 167.67) and
of b9a07d5, whole run,                           (8.53 mV)       (9.82 mV)       (207.90, 167.40)
runs/2026-12-26-top-eco-signoff.rst,
section 5
build from an empty folder: layout     134.2 mW  1.210%          1.398%          (208.06, 167.67) and
of cfed0cb, whole run,                           (8.47 mV)       (9.79 mV)       (207.90, 167.40)
runs/2026-12-27-top-route-retry.rst,
section 2
release 1.0: layout of e23fc40,        134.4 mW  1.211%          1.399%          (208.06, 167.67) and
whole run,                                       (8.48 mV)       (9.80 mV)       (207.90, 167.40)
runs/2026-12-27-top-final-flow.rst,
section 4
signed-off layout of 2830b6a, whole    133.4 mW  1.059%          1.217%          VDD at u_slice3 (286.0,
run,                                             (7.42 mV)       (8.52 mV)       57.1), VSS at u_slice2
runs/2026-12-29-top-clock-eco.rst,                                               (286.0, 178.7)
section 4
=====================================  ========  ==============  ==============  ===========================

The before and after of the grid change are not comparable. The run
before it was made before the SRAM power correction of review finding R9,
with each SRAM counted at its Liberty power of about 3.0 mW on top of its
estimate, and each slice at 37.46 mW. The runs after it count each SRAM
at its estimate, and 72.2 mW of the 72.4 mW less power are that
correction. No run measured the old grid at the corrected power, or the
new grid at the old power, so the table does not say how much of the
change the grid made. No map and no voltage table of the top before the
grid change were kept, so the before has only the figures above.

The rebuild did not lower the drop: it left the worst points where they
were, within 0.06 mV, because the bank-5 multiplier tree's buffers stayed
within 10 um of each other and most of the drop is the grid's path to the
east half (section 5.1). Its timing before and after is given in the
following table, from the two sign-off runs.

==================  ==========  ==========
Figure              fb8101a     b9a07d5
==================  ==========  ==========
setup WNS, SS       +18.6 ps    +12.9 ps
setup TNS, SS       0           0
hold WNS, FF        +4.6 ps     +6.1 ps
==================  ==========  ==========

8. Not done
===========

The following was not run or not checked:

* No IR run at 1.25 x. Those figures are scaled, on the linearity of the
  solve (section 3).
* No flat IR analysis of the top with the slices' grids (section 6).
* No dynamic IR drop and no check of current density. Sign-off judges
  neither, and ir/NET.current.csv of each run was not read.
* The SRAM power is the specification's estimate, so every figure here is
  an estimate where SRAM current matters.
* The top's run of b9a07d5 is SIGNOFF OPEN on port-register skew, so
  its IR figures come from a run that did not sign the top off; its IR
  check passed.
