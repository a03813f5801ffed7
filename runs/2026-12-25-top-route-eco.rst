..
   ==========================================================================
   2026-12-25-top-route-eco.rst -- the top's route to its end, and its ECO
   ==========================================================================

==========================================================
Run record: the top's route to its end, and its ECO
==========================================================

This record follows runs/2026-12-25-top-route-layers.rst. Every top run
here read the signed-off slice's views (``make -o rs_slice-abstract -o
rs_slice-gds rs_engine-<stage> THREADS=12``), on the tree database of
1c563f7, whose stamp was still valid.

1. Route to the end
===================

The route stage ran again on 12 threads with one change: the detailed
router stops after 20 passes at the top (2b034b5), since the run before
stood at 9 violations for three passes of three minutes each, and the
stock limit is 64 passes. Global route and its repair gave the same
figures as before (-18.4 ps, TNS -33.3 ps, hold +18.2/+4.6 ps at SS/FF),
and the router's passes were:

====  ===========  ===========  ==================
Pass  violations   minutes      kind
====  ===========  ===========  ==================
1     17,828       13.3         optimization
2     2,075        20.2         optimization
3     1,507        13.0         optimization
4     37           7.8          optimization
5     9            4.1          guides tiles
6     9            2.9          guides tiles
7     0            15.4         stubborn tiles
====  ===========  ===========  ==================

Detailed routing took 77 minutes, with a peak of 27.6 GB, and left no
violation. The limit of 20 passes was not reached.

2. Extracted timing of the routed top
=====================================

The ECO stage extracts the routed database before it repairs
(``flow/eco.tcl``, OpenRCX with the platform's rules, one SPEF for every
corner):

======  ========  ========  ==========  ==========
corner  WNS (ps)  TNS (ps)  hold (ps)   hold TNS
======  ========  ========  ==========  ==========
ss      +8.0      0         +22.3       0
ff      +190.4    0         -4.2        -10.5
======  ========  ========  ==========  ==========

Setup came out 26 ps better than at global route, but 78 pins broke the
SDC's 320 ps slew limit, the worst a scan input in the egress
(``u_egress.g_entry[4].data[32]$_DFF_P_/SI``, 596 ps) and the stream
output buffers (``output7749/A``, 540 ps). The route stage repairs only
timing at global route, not slew, and those wires came out longer than
their guides' estimate. So the top needs a repair after routing.

3. A repair that keeps the untouched wires
==========================================

A full reroute of the top takes over an hour, so the ECO was given a mode
that repairs on the extracted parasitics and routes only the nets that the
repair changes (``ECO_REPAIR = 2``). It was tried first on the slice's
routed database (not its signed-off flow, which stays at mode 1), on 3
threads in a scratch folder:

* With the extraction and the route in one session, the router's first
  pass found 417,032 violations by a third of the die and was stopped.
  The router alone on the same routed database, with no extraction and no
  repair, found 46 in its first pass. OpenRCX changes the wires in memory
  (``flow/final.tcl`` already writes its database before extraction, since
  the extraction drops the router's patches), so the extraction now runs
  in a session of its own, and the repair session reads its SPEF back;
  it gave the same slack.
* The changed nets were first found only from new, resized and moved
  cells. A pin swap or a removed buffer changes a net's pins without
  that, so each net's pins are now compared before and after the repair
  (126 nets became 135).
* With both fixes, the slice trial added 34 cells, touched 135 nets, and
  routed clean in five passes (1,408, 115, 106, 13, 0 violations; 24
  minutes on 3 threads), at +22.5 ps and hold +8.6 ps after extraction.

On the top, mode 2 fixed 83 slew misses (33 cells resized, 59 buffers),
two setup endpoints by Vt swaps, and 94 hold endpoints with 65 buffers:
153 cells added and 383 nets touched, and +21.5 ps with hold +8.0 ps at
FF on the repair's parasitics. The router's first two passes left 3,046
and 850 violations (14.5 and about 14 minutes), and its third stopped the
run::

    [ERROR DRT-1231] Pin u_coef.u_buffer.g_entry\[28\].value\[9\]$_DFF_P_/D does not have access point

That net was not touched by the repair. The Tcl error that the router
raises carries only the code, not the pin, so the script cannot route
such a net again by itself.

4. Repair with every net routed again along the kept guides
===========================================================

Mode 3 repairs as mode 2, routes the changed nets in the incremental
global route, and then takes the wires off every signal net, so that the
detailed router routes the whole top again along the kept guides
(``ECO_REPAIR_rs_engine = 3``).

The stage ran at commit 62f8321 (``make -o rs_slice-abstract -o
rs_slice-gds rs_engine-eco THREADS=12``, 100 minutes). The repair was the
same as in mode 2 (153 cells added, 383 nets touched), and the router
then took seven passes:

====  ===========  ===========  ==================
Pass  violations   minutes      kind
====  ===========  ===========  ==================
1     18,124       17.5         optimization
2     2,095        26.8         optimization
3     1,590        16.9         optimization
4     81           9.1          optimization
5     11           4.2          guides tiles
6     11           1.2          guides tiles
7     0            17.3         stubborn tiles
====  ===========  ===========  ==================

Detailed routing took 93 minutes, with a peak of 27.9 GB. After
extraction (``7_eco_after.rpt``; the final stage read the same):

======  ========  ========  ==========  ==========
corner  WNS (ps)  TNS (ps)  hold (ps)   hold TNS
======  ========  ========  ==========  ==========
ss      -2.0      -2.0      +21.7       0
ff      +193.4    0         +3.8        0
======  ========  ========  ==========  ==========

One endpoint misses setup, and four pins miss the slew limit by less
than 1 ps at FF (``_74685_`` to ``_74688_``, pin A, 320.4 to 320.7 ps).
The setup path runs from the solver's coefficient select into the
read-ahead buffer, through a fanout-87 buffer, and is launched 81 ps
later than it is captured (clock arrivals 445.0 and 364.3 ps)::

    u_solver.coef_select_data[1]$_DFF_P_/QN (SDFHx1, SLVT)   3  10.0 fF   98.0 ps
    place6085/Y (BUFx10)                                    87  60.6 fF   71.8 ps
    place6084/Y (BUFx6f)                                    60  48.8 fF   64.2 ps
    _52517_/Y (AO21x1)                                       4  12.3 fF  174.5 ps
    _53442_/Y (AND3x1)                                       3  12.6 fF  116.8 ps
    place4256/Y (BUFx2)                                     32  23.2 fF  109.2 ps
    u_coef.u_buffer.g_entry[25].value[56]$_DFF_P_/D                       -2.0 ps

The repair had estimated +21.5 ps on its parasitics, where the changed
nets were estimated from placement; the rerouted top came out 23.5 ps
slower on this path. The next ECO round needs a larger setup margin at
the top or a sizing of the two single-drive gates on the path, and it
takes another full detailed route (about 95 minutes), so it was not run
in this session.

5. Final stage, GDS and views
=============================

``make rs_engine-final``, ``rs_engine-gds`` and ``rs_engine-abstract``
then ran on the ECO's database (78 s, 16 s and 141 s). The layout
picture is doc/figures/rs_engine_7_final.png (``make figures``).

6. Sign-off and own checks on the final layout
==============================================

``signoff run signoff/rs_engine.toml -j 12`` ran on the layout of
62f8321 in 26 minutes (DRC 24 minutes, on 173 of the die's 864 windows).
Its verdict was SIGNOFF FAIL, for these reasons:

* Misses of the layout: ``slack`` (setup -1.96 ps at the endpoint of
  section 4, 1 of 27,516 endpoints), ``electrical`` (the four slew pins
  of section 4, in both modes), ``ir`` (static drop 2.3379% on VDD, worst
  at u_slice2 (286.0, 179.0) um, and 2.3009% on VSS, worst at a clock
  buffer of bank 5 at (207.9, 167.4) um, against 1.6%) and ``clocks``
  (port-register skew 78.2, 70.9 and 67.0 ps at SS, TT and FF at 8 of
  1,618 port registers, worst ``u_egress.read_slot[3]``, against
  46.85 ps; clock-pin slew 69.2 ps at TT at 8 of 12,996 registers, worst
  ``u_coef.u_buffer.g_entry[36].value[41]``, against 60 ps).
* Misses of the configuration: ``crossings`` found 323 crossings with no
  entry, since the entries named RTL nets (synchronizer inputs and
  module ports) that the final netlist does not keep, and ``structure``
  found ``apb_paddr[1:0]`` unread, which doc/interface.rst says are
  ignored. The entries were renamed to the source registers, with the
  same schemes and reasons, and the two bits listed (061a941). ``signoff
  run --only crossings,structure`` on the same layout then failed only
  on the pending rows of those two checks.
* Every other check passed its items, and failed only on pending rows
  written before the top was routed: gatesim, equiv, rtl, placement,
  macros, grid, routing, antenna, power (206.1 mW in the virus window at
  TT, each slice counted with its own run's 37.46 mW), drc, lvs,
  corners, parasitics, levels and goals. ``record`` is open, since
  runs/signoff.csv takes a row only from a passing run.

With signoff/pending rewritten to the misses above, a second whole run
(``-j 14``, 23 minutes, sign-off configuration of 061a941) on the same
layout ended::

    SIGNOFF OPEN rs_engine (not signed off): 25 passed; open: ir, slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    faults

Its figures: setup -1.957 ps and hold +21.7 ps at SS (func), hold +3.8 ps
at FF, 56,176 timed endpoints; 57,527 placed cells; 610,032 um of wire
and 645,041 vias, no router violation; power 206.1 mW (179.7 mW of it the
four slices and the banks); IR 2.338% (16.4 mV); DRC deck clean on the
sampled windows (141,302 markers in 15 rules that stock blocks break too,
not judged); mutants 28 of 30 and 17 of 20 caught; lines 99.29% and
branches 98.92% covered; 129,070 cells over both levels. ``antenna`` is
not applicable, since the kit has no antenna rules.

The project's own checks on the same layout:

* ``make scan-rs_engine``: all 10 chains of the top's final netlist, with
  the slice's final netlist in its four copies, shifted through with no
  mismatch, SCAN SHIFT PASS.
* ``make xcheck``: RESET XCHECK PASS; unknown at the end only
  m_axis_tdata (512 bits, data) and scan_out (10).
* ``make flat``: func at SS fails setup at -2.0 ps (the same endpoint);
  hold +21.7 ps (SS) and +3.8 ps (FF); shift passes at both corners.
* ``make report-rs_engine``: SLVT 478 of 57,527 cells (0.8%),
  utilization 63.2%, every floorplan target of the final database
  (outline, channels, pin order and sides, scan chains and balance), but
  clock-slew fails: 197.7 ps at TT at ``clkbuf_leaf_47_core_clk_regs/A``
  and 54 of 14,300 core_clk tree pins over the 60 ps bar that the script
  applies at both levels. The register arrivals of core_clk at SS span
  352.8 to 474.9 ps (skew 122.1 ps).

7. Open
=======

* Setup at one endpoint and four slew pins: a further ECO round, with a
  larger setup margin or a sizing of the path's two single-drive gates.
  Each round routes the whole top again (about 95 minutes).
* IR drop at the top: the grid above M6 needs more straps or feed
  points, from the grid stage on.
* Review finding R9: power/instances.tsv gives each SRAM 3.0 mW, the
  kit Liberty's own power (3.02 mW for each 128x64 here, 3.04 mW for
  each 64x256 in the slice's passing run of 1a184e3), not the 1.8 and
  0.7 mW that R9 asks for. The build-time SRAM views without power groups
  are not made yet, so power and IR at both levels count the Liberty's
  figures. This was found while reading this run's power report.
* The top's clock tree: port-register skew at the egress's read slots,
  slew at the moved gated trees of the read-ahead buffer, and the long
  nets into four leaf buffers.
