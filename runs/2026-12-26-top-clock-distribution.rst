..
   ==========================================================================
   2026-12-26-top-clock-distribution.rst -- the top's clock distribution
   ==========================================================================

==========================================================================
Run record: the top's clock distribution, designed from the floorplan
==========================================================================

This record follows runs/2026-12-26-top-tree-grid.rst. The top's tree
stage was rewritten around a planned distribution, tried from the placed
database of 8a68afc's inputs (the placement is unchanged since), and the
top was rebuilt from the tree stage with it. Trials ran as
``openroad flow/cts.tcl`` on copies of the placed database, 4 to 8
threads; the builds ran as ``make -o rs_slice-abstract -o rs_slice-gds -o
rs_slice-final rs_engine-route THREADS=12`` and on. Arrival and slew
figures of the tree stage are on placement parasitics at SS unless a
corner is named.

1. The distribution
===================

The port ``core_clk`` sits on the north edge at x = 143 um, and the four
slice clock pins face the spine at (133.0, 58.0), (133.0, 180.0),
(219.8, 58.0) and (219.8, 180.0) um. In the layout of fb8101a the slices
hung on a trunk buffer under the port and one buffer for each row of slice
pins, both at the port's x, so the bottom row's buffer drove 171 um of
wire: in flat timing at SS the bottom slices' registers came 97 and
106 ps after the top's register mean and the top slices' 29 and 21 ps
before it. The register tree's root buffer, ``clkbuf_0_core_clk``, which
the tree builder places at the middle of the spine (175.4, 118.3 um), was
fed from the port over about 117 um: 95.2 ps of slew at TT.

The tree stage (flow/cts.tcl with flow/cts_rs_engine.tcl and
flow/cts_rs_engine_balance.tcl, commit 9663f25) now builds:

- ``clock_root``, a BUFx12 beside the port, 4 um inside the core;
- ``clock_trunk`` half way and ``clock_tap`` at the tap point, the mean of
  the four slice pins, (176.6, 119.1) um, in the channel between the
  solver's two bank columns;
- an H from the tap: ``slice_clock_west`` and ``slice_clock_east`` level
  with it, 5 um from the pins' x, and one buffer beside each slice pin;
- the tree builder's two loads of the port's net, the register tree's
  root and the head of the delay chain of its clock-gate tree (beside the
  port), each on the root or the tap, whichever is nearer. The builder had
  balanced them over the port's wire (the register tree's root 26.1 ps
  after the chain's head at SS). On the trunk the root of the register
  tree came 80.5 ps after it, so two BUFx4 go ahead of the chain's head
  and restore the offset;
- delay stages ahead of the slice sides if the slice pins are early, or
  ahead of both of the builder's loads if they are late, until each
  slice's registers are within half a stage of the top's register mean.
  The slice's own register arrival is read from the slice's abstract
  stage, which now writes it for each corner on the extracted layout
  (``rs_slice_<corner>_latency.rpt``: 214.0 ps at SS, 128.9 ps at FF),
  instead of the slice's tree stage (256.4 ps at SS, on placement
  parasitics). One stage went ahead of the slices.

The tree stage's report:

::

  corner   slice        pin (ps)  insertion  registers     to top
  ss       top                                   447.2        0.0
  ss       u_slice0        240.5      214.0      454.5        7.3
  ss       u_slice3        239.4      214.0      453.4        6.2
  ff       top                                   266.5        0.0
  ff       u_slice0        148.1      128.9      277.0       10.5
  ff       u_slice3        147.1      128.9      276.0        9.5

2. Trials of the tree stage
===========================

All from the same placed database. "Pins over" counts tree pins over
60 ps, worst of SS and FF, unless TT is named; the hold buffers are those
of the stage's own repair; "slices to top" is the slices' mean register
arrival less the top's register mean at SS. The row of 8a68afc is that
commit's tree stage run again from the same placed database with its
scripts.

=============================================  ======  ======  ========  ========  ==========  ==========  ===========
trial                                          mean    WNS     FF hold   hold      port reg.   pins over   slices to
                                               (ps)    (ps)    (ps)      buffers   worst (ps)  60 ps       top (ps)
=============================================  ======  ======  ========  ========  ==========  ==========  ===========
8a68afc (before)                               417.0   +19.2   --        6,222     66.5 (8)    37 (TT)     +97 to -29
                                                                                                           (flat, routed)
T1: both builder loads on the tap, every       463.5   +0.1    -11.5     6,565     100.9 (10)  60          -14 to -15
leaf buffer of a gated tree at its loads
A: T1, the builder's root moved to the tap     489.7   -20.3   -24.1     7,960     134.8 (53)  60          -41 to -43
B: A, ``-distance_between_buffers 60``         455.7   -9.0    +9.4      9,197     138.5 (53)  241         -7 to -8
C: A, repeaters' reach 50 um                   487.2   -22.9   +12.3     10,149    178.0 (53)  29          -39 to -40
D: trunk built first, builder from the tap     --      --      --        9,107     --          --          --
F: T1, leaf moves on gated trees only          463.2   -2.1    +11.3     6,563     97.5 (8)    56          -14 to -15
G: F and the splits of section 3               463.0   -4.0    -4.1      6,810     108.2 (16)  10 (1 TT)   -13 to -15
H: G, no leaf moves, padding of section 5      461.6   +3.2    +10.5     6,672     109.5 (16)  17 (3 TT)   -12 to -13
W: H, builder's loads on root or tap with      444.1   +20.9   +10.5     4,847     69.6 (8)    17          +6 to +7
their offset kept, one stage to the slices
W10: W, chain order of section 4 (built)       444.1   +22.0   +10.5     5,919     69.6 (8)    17 (3 TT)   +6 to +7
=============================================  ======  ======  ========  ========  ==========  ==========  ===========

T1 to H put both of the builder's loads on the tap, so its root for the
gate tree's delay chain, which stands beside the port, was reached over
131 um back up the spine through two repeaters: the gate trees came about
50 ps after the register tree instead of 26 ps before it, the banks (hung
on the register tree) came 25 to 60 ps after the registers' mean, and the
banks' inputs took 496 hold buffers instead of 228. Moving the builder's
root to the tap (A) broke its balance further. B and C were worse on
every count. D stopped at the placement check (its trunk buffers were
FIRM), after its repair had inserted 9,107 hold buffers.

The latency table of the tree stage (``5_cts_latency.rpt``) counts the
slice clock pins and the matrix banks with the registers, so its minimum
and spread are the slice pins' (239.4 ps in W10), not the registers'. The
figure "314 ps of spread" of the last run was read from the same table
and holds the slice pins too. Read from the 12,273 register and bank
clock pins alone at SS:

=====================  ==========  ==========
figure                 8a68afc     W10
=====================  ==========  ==========
mean (ps)              417.0       444.2
earliest (ps)          379.0       406.5
latest (ps)            483.5       513.8
spread (ps)            104.5       107.3
=====================  ==========  ==========

The register tree is the builder's in both, 27 ps later by the root
buffer and the restored offset. The earliest registers are the solver's
broadcast words (gated), the latest the egress read slots, which the
ECO's port-register feeds bring in.

3. Slow clock nets
==================

The 37 tree pins of 8a68afc over 60 ps at TT were the root wire from the
port and 34 inputs of leaf buffers, 70 to 77 ps, within the 75 um reach
of the repeaters. flow/cts_clock_slew.tcl gives a clock net whose slowest
load exceeds 60 ps at SS a second driver: its loads are cut at the median
along their longer spread, a copy of the driver takes the half farther
from it, and each driver moves to the middle of its half. The trunk and
the slice branches are left alone. Up to four rounds run in the tree
stage, since a split lengthens the parent net. In W10 they split 9 nets in
the first round and one in the second:

::

  [INFO FLW-0342] clknet_2_0__leaf_core_clk_regs: 85.3 ps at its slowest load.
  [INFO FLW-0341] clknet_2_0__leaf_core_clk_regs: 10 of 19 loads to clock_split_3.
  [INFO FLW-0342] clknet_3_7__leaf_u_coef.u_buffer.g_entry\[22\].entry_clk: 65.6 ps at its slowest load.
  [INFO FLW-0341] clknet_3_7__leaf_u_coef.u_buffer.g_entry\[22\].entry_clk: 6 of 12 loads to clock_split_7.

After the stage, 3 tree pins stand over 60 ps at TT (63.5 ps at most,
leaf inputs of ``u_ingress.r2_clk``'s gated tree). The ECO runs the same
step on the extracted parasitics for nets over 64 ps at SS (about 58 ps
at TT), after the port-register feeds.

Two other means were tried and not kept. On the layout of fb8101a an SLVT
swap of the drivers of the 7 slowest clock nets (same footprint, no new
wires) took the worst leaf input from 79.5 to 77.5 ps at TT: the slew is
the wire's. Run on that layout's extracted parasitics in four rounds, the
splits took the pins over 60 ps at SS from 78 to 9, but they also moved
the worst port register from 40.5 to 46.3 ps from the mean (limit
46.85 ps), which is why the splits run in the tree stage, ahead of the
ECO's port-register feeds, and the ECO's own threshold is higher.

4. Global-route overflow and the chain order
============================================

The first builds of the new tree (aea5d16, 664ddf1) went into global
routing with overflow: 27 and 24 extra iterations without clearing it,
against 5 for 8a68afc's tree stage run again from the same placed
database, which cleared in 1.5 minutes. A scratch global route showed the
router dropping the non-default rule of one read-ahead buffer entry's
root net after another:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_coef.u_buffer.g_entry\[22\].entry_clk

Trials without the padding, without the splits and without both overflowed
alike. The cause was the placement wire after the tree stage's repair:
531,000 um for 8a68afc, 611,000 um for the new tree, with the wire before
the repair equal (504,000 um). The hold buffers' own nets account for
11,000 um of the difference. The rest is the scan chains: they are
restitched after the tree in order of falling clock arrival, leaf net by
leaf net, and on the new tree the order by arrival sends them back and
forth across the spine. flow/cts_scan.tcl now takes leaf nets whose
arrivals lie within a window of each other nearest first:

===========================  ==========  ============  ==================
chain order                  wire (um)   hold buffers  global route
===========================  ==========  ============  ==================
strict, by arrival           610,515     4,847         over 6 extra
                                                       iterations, stopped
window of 20 ps              540,751     6,173         3 extra, 59 s
window of 10 ps (built)      544,893     5,919         3 extra, 70 s
===========================  ==========  ============  ==================

A shift path inside the window can launch up to 10 ps before it captures,
which the stage's hold repair covers; that is where the strict order's
fewer hold buffers went.

5. Clock buffers over the solver
================================

The worst IR point of both rails in fb8101a, (207.9, 167.4) um, is a
cluster of clock buffers beside bank 7: the roots and upper buffers of the
gated trees of solver banks 5 to 7 (``clkbuf_0_u_solver.u_bank5.high_clk``
and others), the register tree's delay buffers ``delaybuf_0`` and ``_1``,
and the long-wire buffer ``max_length7776``, about 30 within a 12 um
square. flow/cts_rs_engine.tcl gives the solver's non-leaf gated-tree
buffers, the delay buffers and the dummy loads inside the solver's bank
columns (147.9 to 205.3 um by 68.1 to 167.4 um) 18 sites of padding on
each side, 174 cells. Padding every clock buffer in that area (467, with
leaves) or in the whole top (1,720), as the first builds did, spread the
read-ahead buffer's arrays as well.

6. The top routed on the new tree (9663f25)
===========================================

``make ... rs_engine-route THREADS=12`` ran the tree stage (335 s) and
the route stage (6,654 s). Global routing needed 3 extra iterations and
ended without overflow. On global-route parasitics:

======  ===============  ===============  ================  ================
corner  WNS before       hold before      WNS after repair  hold after repair
======  ===============  ===============  ================  ================
ss      -9.3 ps          -32.0 ps         +4.3 ps           +12.0 ps
ff      +207.7 ps        -18.5 ps         +180.2 ps         -13.7 ps
======  ===============  ===============  ================  ================

The repair inserted 36 buffers and 342 hold buffers and resized 136
cells. 8a68afc's route stage had ended at +26.7 ps of setup and +4.2 ps
of hold. The hold left at FF is on the ingress pipeline, from
``u_ingress.r2_data`` to ``u_ingress.r3_data``, whose two gated trees
were split differently in the tree stage; the ECO repairs hold on the
extracted parasitics. The detailed router's passes:

====  ===========  ===========
Pass  violations   minutes
====  ===========  ===========
0     17,314       19.0
1     2,088        27.0
2     1,556        17.1
3     52           12.4
4     8            8.0
5     7            2.9
6     0            16.8
====  ===========  ===========

Detailed routing took 103 minutes with a peak of 27.6 GB, against 99
minutes for 8a68afc.

7. Not done in this run
=======================

The ECO, final stage, sign-off and the project's own checks have not yet
run on this route, so the flat-timing balance of the slices, the
clock-pin slew at TT and the IR drop at the solver after the padding are
measured only on the tree stage's placement parasitics.

8. The slice rebuilt with the current scripts
=============================================

The slice's stages from the tree on were stale against the scripts of this
change, which concern only the top. ``make rs_slice-abstract THREADS=4``
ran them again beside the top at low priority: tree 147 s, route 4,304 s,
ECO 3,305 s, final 80 s (its hold step swapped no register), abstract
61 s. The router's passes in the ECO went 7,802, 1,084 and 878 violations
as before. The final DEF equals the signed-off one of 1a184e3 line for
line (header lines aside), and the final netlist, the LEF, the three
Liberty views and the latency reports are equal byte for byte, so the
top's stamps that read the slice's views stand. ``make rs_slice-views``
and ``make rs_slice-views-check`` then gave ``VIEWS CHECK PASS``. No
slice stamp is stale at 9663f25's scripts.

The clock nets of the routed top, with signal and supply nets left out,
are drawn in doc/figures/rs_engine_6_route_clock.png (layout of 9663f25's
route stage), by ``LEVEL=rs_engine STAGE=6_route
PICTURE=doc/figures/rs_engine_6_route_clock.png WIDTH=1000 CLOCK_ONLY=1
openroad -exit scripts/picture.tcl``.
