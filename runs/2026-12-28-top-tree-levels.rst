..
   ==========================================================================
   2026-12-28-top-tree-levels.rst -- the ingress trees' level, clock gates, hold cells
   ==========================================================================

===========================================================================
Run record: the top's tree stage with a level more in the ingress trees
===========================================================================

Trial P's route (runs/2026-12-28-top-tree-balance.rst) left ten tree pins
over 60 ps at SS, all but one on the ingress stages' r2 and r3 gated
trees, and its hold buffers were 5,286 against the target of 3,457 (half
of release 1.0's 6,915). This record gives the cause, the changes that
this record's commit brings to main, and the trials that decided them.
Every trial ran the tree stage (flow/cts.tcl) on release 1.0's placement
of the top (build/rs_engine/4_place.odb of the kept build, the same file
as trial S's) with the slice's abstract of 1.0, in a scratch folder, at 5
or 6 threads. Figures are on placement parasitics unless named otherwise.

1. Cause of the slow ingress nets
=================================

The tree builder divides a gated tree's region into an H-tree until a
region holds fewer than 16 leaf clusters. The r2 and r3 gates each clock
512 registers in two columns of the ingress, at x = 137 to 153 um and 204
to 216 um, over the whole height of the die (y = 9 to 224 um). The H-tree
stopped after two levels (its log: ``Stop criterion found. Max number of
sinks is 15``), so each of its four last buffers drove eight leaf buffers
over 80 to 104 um of one column (trial S's tree database):

.. code-block:: text

   clkbuf_1_0_0_u_ingress.r3_clk at (178,83) -> clknet_1_0_0 (2 loads) x 163-193 y 60
     clkbuf_2_1__f_u_ingress.r3_clk at (193,60) -> 8 leaf buffers, x 204-216 y 9-113
     clkbuf_2_0__f_u_ingress.r3_clk at (163,60) -> 8 leaf buffers, x 136-152 y 16-106

The slow-net round then split each of those nets in two and put the copy
at the far half's centre, which moved the long wire up one level: after
the splits, clknet_1_0_0_u_ingress.r3_clk drove four BUFx24 at (149,21),
(212,22), (216,92) and (137,90) from (178,83). That net read 74 ps at a
tree pin at the tree stage, 146.5 ps on global-route parasitics (a probe
that routes the tree stage's database globally as flow/route.tcl does and
times it) and 108.7 ps extracted after trial P's ECO. The extraction of a
single-load clock net of trial P's route gave 16 to 31 ohm/um and 0.16 to
0.25 fF/um (median 22.8 ohm/um, 0.199 fF/um, nine nets over 20 um),
against the 19.3 ohm/um and 0.172 fF/um of the M5 estimate, so the
estimate is a little fast, but the slow pins came from the net's shape:
two 90 um paths from one driver to four loads.

2. Changes
==========

* flow/cts_levels.tcl (from flow/cts_rs_engine.tcl, before the trunk):
  a gated tree whose widest last H-tree net spans over 60 um gets a level
  more. Each of its last nets is cut in two along its longer side at the
  median, and each half gets a buffer of the driver's master at its
  centre. Every last net of the tree gets it, so the tree's leaves keep
  one depth. On 1.0's placement only r2 (95 um) and r3 (104 um) qualify;
  the next widest last net of any gated tree spans under 40 um.
* flow/cts.tcl: the slow-net rounds size clock gates too, from ICGx1 to
  ICGx3, as they size buffers. With the level in, the one pin left over
  60 ps was clkbuf_0_u_solver.u_bank5.high_clk/A, 72.9 ps: the bank's
  high gate (ICGx1) drove the tree's root buffer 21 um away.
* flow/cts.tcl: the stream capture registers take no offset in the
  balance (section 3).
* flow/cts.tcl: the top repairs slew and load (repair_design, 10% margins)
  after the chain order, which leaves new scan wires: 67 to 84 scan inputs
  and port buffers were over the slew limit after the stage in trials P
  and T1, and trial P's ECO found 113 slew violations after routing.
* flow/common.tcl (repair_hold, used by every hold repair of the flow):
  at the top, the kit's HB delay cells are freed for hold repair alone.
  The platform bars them with its other *xp* cells. HB4xp67 gives 34 to
  37 ps at FF at small loads, where BUFx2 gives 13 to 15 ps (the kit's FF
  Liberty), for 0.102 um2 against 0.073 um2. The slice keeps its buffers.

3. Tree-stage trials
====================

Each trial adds to the one before it, except where named:

====  ================================================  ======  =========  =======  ======  =========  ========  ========
Run   Change                                            hold    cells      area     spread  worst      pins      setup
                                                        cells              (um2)    SS      tree pin   over 60   SS
====  ================================================  ======  =========  =======  ======  =========  ========  ========
S     main before this record (6b12ca4)                 3,034   52,657     9,088.9  59.9    74.2       12        +20.1
T1    the level in the r2 and r3 trees                  3,121   52,750     9,093.1  59.9    72.9       1         +20.1
T2    HB cells in the hold repair                       2,091   51,720     9,079.0  59.9    --         1         +20.3
T3    clock gates sized                                 2,094   51,719     9,078.8  59.9    54.8       0         +20.0
T4    T3, window 32 ps, capture offset 25 ps            2,094   51,755     9,082.9  60.9    50.7       0         +19.1
T5    T3, repair_design, capture offset 12 ps           2,087   51,763     9,089.7  59.9    54.8       0         +21.3
T6    T5, no capture offset                             1,784   51,444     9,054.2  49.8    54.8       0         +21.4
T7    T5, capture offset 6 ps                           2,219   51,883     9,100.9  55.9    54.8       0         +23.2
====  ================================================  ======  =========  =======  ======  =========  ========  ========

Trial S's capture offset was 33 ps. The stage's hold at FF after repair
was +1.0 to +2.0 ps in every trial (margin 5 ps on placement parasitics;
the summary is taken after legalization). T6's registers spread over
49.8 ps at SS (452.2 to 501.9 ps) and 36.7 ps at FF, its worst port
register stands 18.4 ps from the mean at SS (limit 46.85 ps), and its
stage report lists no slew or load violation. The stage took 6:29 at 6
threads and peaked at 1.9 GB (GNU time, trial T5).

The capture offset. The balance inserts whole stages of about 18 ps, and
a subtree takes one only where its earliest register lies more than half
a stage below the window. At 33 or 12 ps of offset the capture registers
of the two stream trees (clone_1_u_ingress.u_a_gate and u_b_gate, 521
registers each, all within 0.5 ps of one another on each leaf net) took
no stage and stayed at 444.8 to 449 ps, the earliest arrivals; with none
they took one stage. Their early clock helped the inputs' hold, but they
launch into the next ingress stage, whose hold lost as much, and the
count of hold cells fell by 303 without the offset.

HB cells, on trial P's database before its repair: the same repair took
2,541 cells (all HB4xp67, 259.3 um2) against trial P's 4,438 buffers.

4. Global route of the tree stage
=================================

On global-route parasitics (the probe of section 1, no repair), at SS:

=====  ===========================================  ============  ==============
Run    worst tree pin                               pins over 50  register spread
=====  ===========================================  ============  ==============
P      146.5 ps, clock_split_3/A (ingress r3)       35            61.6 ps
T2     75.3 ps, clkbuf_0_u_solver.u_bank5.high_clk  12            67.3 ps
       (next: 59.9 ps, clock_split_1/A)
=====  ===========================================  ============  ==============

The repair of the route stage, tried on the same probe with the stage's
setup repair: at a hold margin of 5 ps on T6 it added 164 hold cells and
left -2.4 ps at FF once the repaired nets were routed globally again; at
10 ps, 778 cells and +2.2 ps; at 15 ps on T3, 1,412 cells, +3.9 ps and
congestion (GRT-0115). The route stage keeps its margin of 5 ps, and the
ECO repairs what is left on extraction.

5. Route of trial T6 (trial R)
==============================

The route stage of this record's commit (flow/route.tcl: repair_design
at 10% margins, setup margin 35 ps, hold margin 5 ps, on global-route
parasitics) ran on T6's tree-stage database in a scratch folder with the
slice of 1.0, at 14 threads. The tree stage of this record's commit,
run again from 1.0's placement at 5 threads, wrote a database
byte-identical to T6's (cmp), so trial R is this commit's flow from the
tree stage on.

.. code-block:: text

   After global route, before repair
   ss              -33.4       -747.0          5.3          0.0
   ff              227.1          0.0         -8.9        -86.0
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0046] Found 165 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   After global route and repair
   ss               30.3          0.0          4.7          0.0
   ff              209.8          0.0         -2.4         -3.7
   violations after each router pass: 16901 1845 1407 22 1 1 0
   [INFO DRT-0267] cpu time = 10:34:18, elapsed time = 00:50:35, memory = 23040.91 (MB), peak = 27806.16 (MB)
   stage (GNU time): 3,419 s, peak 27.2 GB

The routed database holds 51,614 cells (9,071.8 um2) with 1,948 hold
cells, all HB4xp67 (1,784 from the tree stage, 164 from the route
stage). Trial P's route took 4,097 s at 12 threads.

Extracted (the ECO's extraction of 6_route.odb, timed with SS, TT and FF
loaded by a probe):

.. code-block:: text

   Routed, extracted, before the ECO
   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss               17.6          0.0          4.3          0.0
   ff              163.7          0.0         -3.7         -3.8
   registers ss n=12273 min 441.6 mean 474.9 max 512.1 spread 70.5
   registers tt n=12273 min 326.4 mean 351.5 max 379.4 spread 53.0
   registers ff n=12273 min 260.4 mean 280.9 max 303.7 spread 43.3
   tree pins ss: 14389 pins, worst 61.0 at u_slice3_clkbuf/A, 2 over 60
       u_slice3_clkbuf/A 61.018
       u_slice0_clkbuf/A 60.689
   tree pins tt: 14389 pins, worst 53.9 at u_slice3_clkbuf/A, 0 over 60
   tree pins ff: 14389 pins, worst 51.0 at u_slice3_clkbuf/A, 0 over 60
   port registers: worst 17.4 ps from the mean at SS, 20.9 ps at FF

Against trial P's routed tree (10 pins over 60 ps at SS, worst 108.7 ps,
7 at TT, 6 at FF), no ingress pin is left over 50 ps. The two pins over
60 ps at SS are the inputs of two slice branch buffers, which
slice_clock_east and slice_clock_west (BUFx12, flow/cts_rs_engine.tcl)
drive over about 61 um each (slice_clock_east at (215.0, 119.3) um,
u_slice3_clkbuf at (216.8, 58.1) um). The slow-net rounds, which size
such a driver up from BUFx12 where a load reads over 45 ps, left both at
BUFx12, so they were under 45 ps on placement parasitics.

The register spread at SS is 70.5 ps routed against 49.8 ps at the tree
stage. The earliest and latest leaves moved by 9 to 11 ps each, whole
gated trees at a time (SS; the earliest register of the first two leaf
nets, the latest of the other two):

.. code-block:: text

   leaf net                                          routed   tree stage
   clknet_1_1__leaf_u_host.u_event.bundle_clk        441.6    452.5   earliest
   clknet_2_0__leaf_u_solver.u_bank5.high_clk        444.6    453.7
   clknet_3_6__leaf_u_coef.u_buffer.g_entry[31]      512.1    about 501 (T5's list)   latest
   clock_split_15_net                                505.7    500.7

The balance works on placement parasitics, and a gated tree's routed
delay differs from its estimate by up to about 10 ps either way, so a
spread of 50 ps at the tree stage is not enough margin for 60 ps routed.

6. ECO of trial R
=================

The ECO of this record's commit (mode 2, setup margin 20 ps, slew margin
20%, hold margin 12 ps, at 14 threads) on trial R's route:

.. code-block:: text

   [INFO RSZ-0034] Found 74 slew violations.
   [INFO RSZ-0038] Inserted 40 buffers in 55 nets.
   [INFO RSZ-0094] Found 21 endpoints with setup violations.
   [INFO RSZ-0046] Found 818 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 800 hold buffers.
   ECO: 840 cells added, 1749 nets touched
   attempt 1: violations 4182, 879, then
   [ERROR DRT-1231] Pin u_coef.u_buffer.g_entry\[28\].value\[9\]$_DFF_P_/D does not have access point
   attempt 2 (net4353 taken off): routed to 0 violations
   Routed, extracted, after the ECO
   ss               20.6          0.0         10.8          0.0
   ff              175.0          0.0          6.0          0.0
   stage (GNU time): 4,781 s, peak 28.5 GB

Hold at FF came out at +6.0 ps from an aim of 12 ps, under the final
stage's aim of 7 ps, so the final stage would repair and route again.
The hold cells number 1,948 + 800 = 2,748 after the ECO (target at most
3,457). The final stage, the GDS and sign-off did not run on trial R in
this session.

7. Open
=======

* The register spread routed (70.5 ps at SS against at most 60 ps): the
  next attempt balances on global-route parasitics, before detailed
  routing, or narrows the tree stage's window by the drift of section 5.
* Two slice branch pins at 61.0 and 60.7 ps at SS: slice_clock_east and
  slice_clock_west drive 61 um each.
* The ECO's hold result (+6.0 ps at FF from an aim of 12 ps) against the
  final stage's aim of 7 ps, and DRT-1231 once more on an untouched pin.
