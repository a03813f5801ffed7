..
   ==========================================================================
   2026-12-26-top-tree-grid.rst -- SRAM power, top clock wires, grid, ECO
   ==========================================================================

=========================================================================
Run record: SRAM power at its estimate, the top's clock wires and grid
=========================================================================

This record follows runs/2026-12-25-top-route-eco.rst. It covers the
changes that the open items of that run's sign-off called for, and the top
rebuilt from its grid stage with them. Top stages ran as ``make -o
rs_slice-abstract -o rs_slice-gds -o rs_slice-final rs_engine-<stage>``,
on the signed-off slice's views; trials of the tree stage ran from copies
of the placed database in scratch folders, on 2 to 4 threads.

1. SRAM power at the specification's estimate (R9)
==================================================

Sign-off adds ``power.macro_mw`` (1.8 mW for each 64x256, 0.7 mW for each
128x64) to what the SRAM's Liberty gives, and the kit's views give about
3 mW of their own, so each SRAM counted about 4.8 mW (slice) and 3.7 mW
(top). ``scripts/sram_power_view.tcl`` now writes views without
``internal_power`` groups and with zero leakage to ``build/sram/`` at build
time, and both sign-off configurations name them (7c2c4de). The script
stops on a view whose braces do not balance or which holds no power to
drop; it was seen to stop on a copy cut off after 5,000 bytes.

The slice's sign-off on its signed-off layout (1a184e3) then read:

=====================  ==========  ==========
figure                 before      after
=====================  ==========  ==========
power_mw               37.46       25.46
ir_drop_pct            0.427       0.427
verdict                PASS        PASS (after ``--record``)
=====================  ==========  ==========

The 12.0 mW that went are the four banks' 3.0 mW of Liberty power. The
first run failed only ``record`` (``power_mw: 25.461, recorded as
37.458``); the run with ``--record`` passed and rewrote the row. The IR
drop is unchanged to the last digit: the slice is fed at every M6 strap,
and the banks draw their current through their own M4 and M5 connections,
so the worst cell's drop does not see them. The power tables of the IR
step give each bank 1.84 mW (1.8 mW and the switching of its pins).

2. Long clock wires in the top's tree
=====================================

The final report of the last top layout put four leaf buffers of the
register tree at 197.7 ps of input slew (TT), and sign-off found 8 egress
port registers (``u_egress.read_slot``, ``out_user``) up to 78 ps from the
mean arrival. Both come from one net of the tree stage's database. The
tree builder's repair of long clock wires had put ``max_length7776``
(BUFx16f) beside its parent at (207.5, 167.4) um, driving 11 loads whose
``y`` ran from 51 to 141 um:

::

  5_cts: leaf47 at (210816,65880) driven by max_length7776 BUFx16f_ASAP7_75t_SL
         at (207468,167400), net net7766 loads 12

The read-side registers hang on ``clkbuf_leaf_49`` at the far end, whose
input rose to 435.9 ps at SS after a 66 ps wire, so they were clocked
about 90 ps after the registers' mean.

Trials of the tree stage from the same placed database (4_place of
8a68afc's inputs), with the port-register arrivals counted by a new
report (``5_cts_ports.rpt``; port registers are found through the logic
from the ports, scan and reset ports aside):

=============================================  ==========  =========  =========  ==============
trial                                          worst slew  mean SS    port reg.  port reg. SS
                                               SS/FF (ps)  (ps)       over       worst (ps)
=============================================  ==========  =========  =========  ==============
stock settings (as the last run)               178.6       416.7      8          74.3
``-distance_between_buffers 40``               178.6       415.4      --         --
``-distance_between_buffers 60``               164.8       382.1      --         --
repeaters, reach 40 um, port net included      77.5        459.1      --         --
repeaters, reach 40 um, port net left alone    164.4       420.0      8          122.4
buffer chain from the port before the tree     115.1       621.3      --         --
repeaters, reach 75 um                         164.4       416.7      8          89.6
repeaters, reach 75 um, chain replaces driver  164.4       417.0      8          66.5
=============================================  ==========  =========  =========  ==============

The tree builder's own buffer distance left the net as it was. Repeaters
(``flow/cts_repeaters.tcl``) fix the slew of far loads, but each stage
costs about 40 ps at SS: with a reach of 40 um the leaves at the far end
came later still, and repeaters on the port's own net put 60 ps into the
gated trees only, which the tree had balanced against the register tree's
delay buffers: registers of the ingress and the coefficient buffer came
113.7 ps before the new mean. A chain from the port built before the tree
made the tree builder start over below it, with a mean arrival of 621 ps
and 187 ps of hold misses. The stage keeps the last row: a reach of 75 um,
the port's net left alone, and a chain that replaces a buffer the tree had
put in only to drive the wire. The worst slew left at SS is the root
wire from the port (164.4 ps at ``clkbuf_0_core_clk/A``), which no
register sees.

Since no leaf of the register tree lies within 90 um of the egress
registers but the late ones, the last 66 ps are taken out in the ECO
(``flow/cts_port_balance.tcl``): each group of port registers more than
35 ps from the mean gets a BUFx8 of its own beside it, fed from one of the
first four ancestors of its old leaf. Each ancestor is tried on placement
parasitics, and the one whose change, added to the extracted arrival,
lands nearest the mean is kept. On the tree stage's database it moved 8
registers onto 3 new buffers and brought the worst from 66.5 to 31.1 ps
(SS) and from 40.7 to 28.6 ps (FF).

3. Tie cells
============

The four pins over the slew limit at FF were the inputs of the buffers on
``m_axis_tuser[12]`` to ``[15]``, which are 0 by definition. Synthesis
maps constants to a single tie cell (``hilomap -singleton``), and placement
left ``_74630_`` (TIELOx1) at y = 233.6 um, 220 um from those buffers.
The tree stage now gives every load of the tie nets a tie cell beside it
(``repair_tie_fanout``), 9 TIELOx1 cells at the top.

4. Top grid
===========

The top's drop was 2.34% (VDD) at 1.0 times the virus power, against its
1.6% share, with each bump's current spread by M9 and M8 straps of 1.6 um
at 8 um (20% of each layer for each net) and 28 bumps. M8 and M9 carry no
signals, so their straps are now 2.0 um at 6.4 um pitch, the widest that
the rule deck allows (``M8.W.5``/``M9.W.5``: 2 um; spacing 1 um beside an
edge over 1 um), which is 31% of each layer for each net. The bump count
was ``int(die / 50 um)`` on each side; it is now every position of the
50 um grid whose whole 16 um pad lies inside the die, 7 x 5 = 35 bumps
(18 VDD, 17 VSS) instead of 7 x 4. The grid stage reported:

::

  [INFO FLW-0141] 35 bumps, 147 VDD and 117 VSS feed points.

5. Top from the grid stage to route (8a68afc)
=============================================

The grid change reran the top from its grid stage: grid 65 s, placement
486 s, tree 324 s, and route 6,456 s on 12 threads. Placement gave the
same figures as before (56.6% utilization, worst setup +20.2 ps), since
M8 and M9 are not seen there. The tree stage:

=====================  ===========  ===========
figure                 1c563f7      8a68afc
=====================  ===========  ===========
tree, SS mean (ps)     416.7        417.0
tree, SS spread (ps)   292.0        313.6
slew at SS/FF (ps)     178.6        164.4 (root wire)
pins over 60 ps (TT)   59           37
port reg. worst (SS)   74.3         66.5
hold buffers           7,408        6,222
WNS after repair (SS)  +19.1        +19.2
cells                  56,923       55,762
=====================  ===========  ===========

The 37 pins over 60 ps at TT are the root wire from the port and the
inputs of 34 leaf buffers of the register tree (70 to 77 ps), which sit
within 75 um of their driver, so that the repeaters leave them alone; no
register clock pin is among them.

Global route had no overflow; its repair took setup from -15.9 to
+26.7 ps and FF hold from -8.1 to +4.2 ps (the last run: -18.4 ps after
repair). The detailed router's passes:

====  ===========  ===========
Pass  violations   minutes
====  ===========  ===========
0     16,806       27.0
1     1,933        30.9
2     1,350        16.4
3     14           10.0
4     6            2.9
5     6            0.5
6     0            11.3
====  ===========  ===========

Detailed routing took 99 minutes with a peak of 28.0 GB and ended with no
violation. A slice rebuild from its placed database ran beside it on 4
threads at low priority (section 7).

6. ECO of the top (6a6a60d)
===========================

The ECO extracted the routed top in a session of its own:

======  ========  ========  ==========  ==========
corner  WNS (ps)  TNS (ps)  hold (ps)   hold TNS
======  ========  ========  ==========  ==========
ss      +11.6     0         +9.2        0
ff      +195.5    0         -4.4        -19.6
======  ========  ========  ==========  ==========

Port registers on the extracted parasitics (``7_eco_ports_before.rpt``):
mean 392.5 ps at SS, worst ``u_egress.read_slot[3]`` 69.6 ps off, 8 of
1,609 over 46.85 ps; 43.5 ps at FF. The balance tried 8 feeds for each of
the three groups (leaves 48, 49 and 50 of the register tree) and kept:

::

  [INFO FLW-0334] clknet_leaf_48_core_clk_regs: 2 port registers now fed by port_clkbuf_1
                  from clkbuf_repeater_14_net; 225.7 ps beyond 35 ps expected.
  [INFO FLW-0334] clknet_leaf_49_core_clk_regs: 3 port registers now fed by port_clkbuf_2
                  from clkbuf_repeater_12_net; 114.4 ps beyond 35 ps expected.
  [INFO FLW-0334] clknet_leaf_50_core_clk_regs: 3 port registers now fed by port_clkbuf_3
                  from clkbuf_repeater_12_net; 32.9 ps beyond 35 ps expected.

Read back on the extracted SPEF with the changed nets' estimates, the
worst port register stood at 40.4 ps (SS) and 27.7 ps (FF), none over.
The repair (setup margin 40 ps, hold margin 8 ps) then added 231 cells
and touched 553 nets, for +40.0 ps setup and +8.0 ps hold at FF before
routing, and every signal net was routed again along the incremental
guides.

While the ECO ran, ``signoff run --only power,ir`` on a copy of the
routed database (a scratch configuration that differs from
signoff/rs_engine.toml only in ``files.odb``) gave the first drop on the
new grid, with every SRAM at its estimate:

=====================  ==================  ==================
figure                 62f8321 (final)     8a68afc (routed)
=====================  ==================  ==================
power_mw               206.1               133.7
M9 pin shapes VDD/VSS  28 / 28             49 / 39
drop VDD               2.338%              1.206%
drop VSS               2.301%              1.473%
worst VSS point        (207.9, 167.4)      (207.9, 167.4)
=====================  ==================  ==================

The worst point on both rails is still the clock buffer cluster of the
solver's bank-5 multiplier tree in the spine. Of the 72.4 mW less power,
72.2 mW are R9's (8 x 3.0 mW at the top and 4 x 12.0 mW in the slices'
own runs).

7. The slice rebuilt from its placed database
=============================================

The slice's tree, route and ECO stamps had gone stale with script changes
that the slice takes no part in. The three stages ran again in a scratch
folder from the slice's placed database, with the stage commands of the
Makefile on 4 threads and the scripts of 6a6a60d (the same as 8a68afc's
for these stages). Their timing reports equal those of the signed-off
run, the router's passes went 7,802, 1,084, 878, 30, 1, 1 and 0
violations in both, and the DEF written from both ECO databases is equal
line for line (dates aside). Only two report lines differ: the title of
``7_eco_repaired.rpt`` and its count of touched nets (157 before, 181
now), both changed in the script since. A clean ``make`` therefore
rebuilds the signed-off slice layout. The slice's port registers stand at
most 30.9 ps from its mean (SS) in the new report.

The ECO's detailed router needed 76 minutes on 14 threads (peak 29.1 GB)
and ended with no violation. Extracted after the ECO:

======  ========  ========  ==========  ==========
corner  WNS (ps)  TNS (ps)  hold (ps)   hold TNS
======  ========  ========  ==========  ==========
ss      +19.7     0         +27.0       0
ff      +189.7    0         -3.0        -3.0
======  ========  ========  ==========  ==========

Port registers stood at most 40.5 ps from the mean (SS) and 26.8 ps (FF),
and no pin broke a slew or capacitance limit. The one hold miss was
``u_solver.u_bank7.sum_low[24]`` to the bank's ``wd_in[24]`` at FF, whose
hold requirement is the SRAM's 50 ps; the first sign-off run on this
layout read it as -2.96 ps.

8. Hold mended by threshold voltage (fb8101a)
=============================================

The final stage now runs ``flow/final_hold.tcl`` first, in a session of
its own: on the ECO's extracted parasitics, each register that launches a
path with under 2 ps of hold slack moves to the RVT flavour of its cell,
whose layout and pins are the same, where its setup slack is at least
20 ps. No wire changes, so no routing runs again. Its first version read
a property that the timer does not have and moved nothing; its second
crashed (signal 11 in ``Properties::getProperty``) on a path object read
after a swap, so the launching registers are now collected before any
swap. It moved one register:

::

  u_solver.u_bank7.sum_low[24]$_DFF_P_  SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_R  -3.0  246.5

and FF hold went from -3.0 to +4.6 ps. On the slice's ECO database it
moves nothing (worst hold +3.2 ps).

9. Sign-off of the top (layout of fb8101a)
==========================================

Three whole runs were started. The first, on the ECO's layout before the
hold step, read the -2.96 ps above and was stopped when the final stage
ran again. The second, on the final layout, passed slack, electrical and
ir, but failed them as checks because their pending rows no longer
matched a miss, and was stopped before its DRC ended. With those rows
taken out and the clocks row rewritten, the third
``signoff run signoff/rs_engine.toml`` on the final layout gave:

::

  PASS  slack        36 of 36 items passed, 174 s
  PASS  electrical   13 of 13 items passed, 169 s
  PASS  ir           2 of 2 items passed, 991 s
  PASS  drc          3 of 3 items passed, 1639 s
  OPEN  clocks       14 of 16 items passed, 767 s
          fail slew/func/TT: 63.976 ps (at most 60), u_coef.u_buffer.g_entry[35].value[5]$_DFF_P_/CLK;
               4 of 12996 pins over
  SIGNOFF OPEN rs_engine (not signed off): 28 passed; open: clocks, record

================================  ==================  ==================
figure                            62f8321             fb8101a
================================  ==================  ==================
setup, SS (ps)                    -2.0                +18.6
hold, SS / FF (ps)                +21.7 / +3.8        +27.0 / +4.6
slew over limit (pins)            4                   0
IR drop VDD / VSS                 2.34% / 2.30%       1.21% / 1.40%
port-register skew, SS (ps)       78.2 (8 over)       40.5 (0 over)
clock-pin slew, TT (ps)           69.2 (8 over)       64.0 (4 over)
power (mW)                        206.1               133.8
cells                             57,527              56,132
DRC markers judged                0                   0
================================  ==================  ==================

The project's own checks on this layout: scan shift through all 10
chains and the four-state reset check pass; flat timing with the four
slices passes in both modes (func: +0.5 ps setup at SS, +2.6 ps hold at
FF), and shows the bottom slices' registers 97 and 106 ps after the top's
mean at SS and the top ones 29 and 21 ps before it; the final report
passes SLVT (0.8%) and utilization (62.5%), and fails its 60 ps bar at 45
of 14,320 clock tree pins at TT, the worst 95.2 ps at the root buffer's
input (was 197.7 ps at 54 pins). The floorplan check passes.

Not done in this run: the clock-pin slew at the 4 read-ahead buffer
registers (a stronger or SLVT leaf buffer on the routed database is the
next step, not tried), and the root wire from the port, which the
repeaters leave alone for the balance of the gated trees.

The drop maps of these runs are committed as doc/figures/*_ir_*.png,
drawn by ``make ir-maps`` (scripts/ir_map.py) from the runs' voltage
tables: each instance's drop, red at the level's worst. No map was kept
of the top before the grid change; its worst drops per rail are in the
table above.
