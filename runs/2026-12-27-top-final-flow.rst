..
   ==========================================================================
   2026-12-27-top-final-flow.rst -- the final stage's repeaters and routed repair in the flow
   ==========================================================================

==========================================================================
Run record: clock repeater chains, the final stage in the flow, sign-off
==========================================================================

This record follows runs/2026-12-27-top-route-retry.rst. It gives the
change to the clock repeaters' placement (e23fc40), a probe of the two
pins that lose their access, the run of ``make signoff`` at e23fc40 on
the build from an empty folder, in which the final stage's new steps
(clock repeaters, a route attempt in a new session, the carry-over of
nets without pin access) ran in the flow for the first time, and the
sign-off runs that followed it.

1. Repeater chains on the clock tree's slow nets (e23fc40)
==========================================================

A probe session timed the routed test of the last record (57588bd's
rule: one BUFx12 halfway between the driver and each group's middle) at
TT, with its extracted parasitics, and listed each repeater's input and
load:

.. code-block:: text

   repeater (net driven from)              branch from driver   input slew   load slew
   clock_repeater_0 (stage-3 first net)    69.7 um               75.7 ps      28.3 ps (clock_split_500/A)
   clock_repeater_2 (stage-3 first net)    32.5 um               60.7 ps      19.1 ps
   clock_repeater_1 (stage-3 first net)    23.4 um               40.8 ps      21.9 ps
   clock_repeater_3 (stage-3 first net)    17.4 um               27.3 ps      10.7 ps
   clock_repeater_8 (stage-2, 1_0_0)       43.5 um               37.8 ps      22.9 ps
   other stage-2 repeaters                 12.2 to 26.6 um       21.3 to 35.2 ps

The stage-3 tree's first net still carried a 70 um branch to the
repeater of a group 139 um away; the route of the repeater beside it
(32.5 um) shares that branch's wire, and both inputs were over the bar.
The same routed net was 19.4 fF against 13.6 and 14.3 fF for the two
stage-2 nets, whose farthest branch, 43.5 um, read 37.8 ps.

e23fc40 gives a group d um away a chain of n - 1 buffers at equal steps
on the line from the driver to the group's middle, with
n = max(2, ceil(d / 45 um)): a near group keeps one buffer halfway, and
no step is longer than 45 um, about the longest branch that met the bar
above. On the top's ECO database the rule places 13 repeaters on the
same 3 nets (12 before): the group 128 um away (by the group's middle)
gets two buffers in a chain, the first 37.2 um from the driver after
legalization, and the stage-2 nets keep their repeaters. The step's
summary now names each buffer as inserted (insert_buffer adds a number
to the name that it is given). The rule was tried on the ECO database in
a probe session without routing (placement and connections only) before
the run below.

2. The two pins without access: a probe of pin access alone
===========================================================

The routes of this final stage stop with DRT-1231 at the scan-enable
pins of ``u_solver.u_bank0.factor[1]$_SDFF_PP0_`` and
``u_solver.u_bank1.read_word[38]$_DFF_P_``. A probe session ran the
router's pin access alone (``pin_access``, same routing layers) on the
ECO database: it took 529 s at 4 threads and gave each pin of both cells,
the two scan-enable pins included, one preferred access point. So the
access is lost inside the route's workers, not in pin access, and a pin
access run before routing cannot name these nets; the carry-over between
steps (aa9a087) remains the way to spare later steps the failed attempt.
Why the workers lose it was not traced.

3. make signoff at e23fc40: the top's final stage
=================================================

``make signoff`` in a checkout of main at e23fc40 whose build folder is
the one built from an empty folder (stamps compare content; the stages
up to the ECO were unchanged and taken as they stood). Flow threads 8.
The slice's final stage ran again (final_clock.tcl changed; no slice
net is over the trigger) in 162 s and gave the same layout; the top's
final stage ran in 12,942 s.

Port registers (flow/final_ports.tcl):

.. code-block:: text

   [INFO FLW-0801] No port register group beyond 40.0 ps: the ECO's database is kept.

Clock repeaters (flow/final_clock.tcl), first attempt and the new
session that final_step started:

.. code-block:: text

   [INFO FLW-0821] 13 clock repeaters on 3 nets.
   attempt 1  pass 0: 1,165 violations   pass 1: 853   pass 2: stopped, DRT-1231
   [INFO FLW-0804] Route of the clock step stopped at u_solver.u_bank0.factor[1]$_SDFF_PP0_/SE, on net1693.
   [INFO FLW-0804] Route of the clock step stopped at u_solver.u_bank1.read_word[38]$_DFF_P_/SE, on net1557.
   [INFO FLW-0805] Route attempt 1 of the clock step stopped at pins without access; it runs again with their nets taken off.
   attempt 2  pass 0: 1,179   pass 1: 853   pass 2: 844   pass 3: 18   pass 4: 0

   Clock network slew at TT before the repeaters: routed, extracted
   clock pins                    14348
   worst slew (ps)               212.3
   worst pin                clock_split_500/A
   pins over the limit               8

   Clock network slew at TT after the repeaters: routed, extracted
   clock pins                    14361
   worst slew (ps)                58.4
   worst pin                clkbuf_repeater_10/A
   limit (ps)                     60.0
   pins over the limit               0

The first attempt ended about 65 minutes after the stage began, and the
second took about 77 minutes (times as seen while the run went on). The two
nets were written to build/rs_engine/7_final_access_nets.txt
(``net1557 net1693``) and taken off from the final repair's first
attempt.

Final repair (flow/final_repair.tcl):

.. code-block:: text

   Routed, extracted, before the final repair
   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss              -18.4       -140.0         17.9          0.0
   ff              150.9          0.0         -3.7        -10.7

   worst hold before (ps)                 -3.7
   slew violators before                    24
   cells added                             316
   nets routed again                       631
   attempt 1  pass 0: 980 violations   pass 1: 511   pass 2: 500   pass 3: 2   pass 4: 0
   worst hold after (ps)                   9.9
   slew violators after                      4

   Routed, extracted, after the final repair
   ss              -17.8       -118.2         30.6          0.0
   ff              150.9          0.0          9.9          0.0

Threshold-voltage swaps (flow/final_vt.tcl): 106 cells one flavour
faster for setup (aim +16 ps), none slower for hold, and two drivers for
slew (place4953 BUFx3 L to SL, load_slew1525 BUFx16f R to L), after
which no slew limit is over. The stage's last timing:

.. code-block:: text

   Routed, extracted parasitics
   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss               24.6          0.0         30.6          0.0
   ff              160.3          0.0          9.9          0.0

Against the run of cfed0cb, the same build and the same ECO database:

=========================================  ==============  ==============
Top final stage                            cfed0cb         e23fc40
=========================================  ==============  ==============
tree pins over 60 ps at TT (worst)         8 (213.2 ps)    0 (58.4 ps)
hold at FF before the final repair         -42.1 ps        -3.7 ps
final repair: cells added, nets routed     949, 1,890      316, 631
final repair route                         not routed      routed, 1st attempt
hold at FF, final stage                    -21.8 ps        +9.9 ps
setup at SS, final stage                   +25.4 ps        +24.6 ps
stage time                                 8,634 s         12,942 s
=========================================  ==============  ==============

4. Sign-off
===========

In the same ``make signoff``, the slice's sign-off (run beside the top's
final stage) gave:

.. code-block:: text

   SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off then began on the new final layout and read, at
slack and electrical:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 339 s
         fail pending/*: nothing fails under the pending row rs_engine:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 340 s
         fail pending/*: nothing fails under the pending row rs_engine:slack: remove the row

So hold at FF and the FF slew limits were met, and the run could only
end failing on the two rows. It was stopped there (with the make loop and
a release run started beside it), the rows and the record row were
removed from signoff/pending (d324c63), and the top's sign-off ran again
on the same build, as ``signoff run -j 4 signoff/rs_engine.toml
--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        36 of 36 items passed, 284 s
   PASS  drc          3 of 3 items passed, 2787 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=46732 die_area_um2=83161 core_area_um2=81894 cell_area_um2=9378.5 wire_length_um=6.1732e+05 power_mw=134.41 period_ns=0.937 setup_slack_ns=0.024676 hold_slack_ns=0.00986 timed_endpoints=56176 exceptions=14 excepted_endpoints=1256 max_delays_ns=0.937
   SIGNOFF PASS rs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its items, from build/signoff/rs_engine/report.json:

.. code-block:: text

   setup/func/SS       0.024676 ns, m_axis_tready to u_egress.out_data[425]$_DFFE_PP_/D
   hold/func/SS        0.030555 ns, u_coef.u_buffer.g_entry[30].value[27]$_DFF_P_/QN to u_coef.u_buffer.g_entry[26].value[52]$_DFF_P_/SI
   hold/func/FF        0.00986 ns, u_ingress.r2_data[260]$_DFF_P_/QN to u_ingress.r3_data[260]$_DFF_P_/D
   port_skew/func/SS/core_clk   0.042746 ns (at most 0.04685); 0 of 1618 port registers over
   slew/func/TT        50.194 ps (at most 60), 0 of 12996 pins over
   slew/func/FF        0 pins over; worst u_coef.u_buffer.g_entry[18].value[13]$_DFF_P_/SE 0.3188 ns (at most 0.32)
   drop/VDD            1.2111 % (at most 1.6), 8.48 mV at max_length7776 (208.062, 167.67)
   drop/VSS            1.3993 % (at most 1.6), 9.79 mV at clkbuf_3_0__f_u_solver.u_bank5.mac_clk (207.9, 167.4)
   total               134.4 mW on the run test=workload,seed=3, mode func, corner TT

The hold-critical paths are now the ingress stage-2 to stage-3
registers that the repeaters and the repair served. The tree at SS:
register mean 447.0 ps, spread 108.5 ps (403.2 to 511.7 ps); 109.0 ps on
cfed0cb. Port-register skew 42.7 ps at SS (43.6 ps on cfed0cb).

Release runs, on the same build (``signoff run -j 4 signoff/<level>.toml
--release --out build/release/<level>``), the top's started after the
record run had begun so that its record check would find the row:

.. code-block:: text

   SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run cannot write the record (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so
the first try of the top's release, started with ``--record``, did not
run.

5. Own checks
=============

Each ran as ``make <target>`` on the same build after the runs above
(report-rs_engine and flat after the top's record run, since they read
its parasitics):

.. code-block:: text

   report-rs_engine  PASS  clock-slew/core_clk/TT worst 58.4 ps at clkbuf_repeater_10/A, 0 of 14361 pins over 60 ps
                           clock-slew/core_clk/SS worst 63.9 ps, 9 of 14361 pins over 60 ps, judged at TT only
                           clock-slew/core_clk/FF worst 56.5 ps, 0 of 14361 pins over 60 ps, judged at TT only
                     PASS  slvt  524 of 56642 cells (0.9%, at most 25%), 0.7% of the cell area
                     PASS  utilization  62.8% (9378.5 um2 of cells in 14926.2 um2 of rows)
                     FINAL REPORT PASS (func and shift); CHECK FLOORPLAN PASS
   report-rs_slice   FINAL REPORT PASS (49.5 ps at TT, 0 of 2758 pins over); CHECK FLOORPLAN PASS
   scan-rs_slice     SCAN SHIFT PASS (2 chains of 1,243)
   scan-rs_engine    SCAN SHIFT PASS (10 chains: 5 of 2,469, 4 of 2,468, 723 on apb_pclk)
   xcheck            RESET XCHECK PASS
   flat              PASS  setup/SS   worst slack 16.1 ps, at least 5 ps
                     PASS  hold/SS    worst slack 30.5 ps, at least 5 ps
                     PASS  setup/FF   worst slack 153.1 ps, at least 5 ps
                     PASS  hold/FF    worst slack 9.9 ps, at least 5 ps
                     PASS  arrival/u_slice0..3/SS  +16.8, +19.2, +14.8, +18.9 ps from the top's 447.0 ps
                     PASS  arrival/u_slice0..3/FF  +14.7, +16.9, +12.3, +16.1 ps from the top's 267.2 ps
                     FLAT TIMING PASS (func and shift)
   views-check       VIEWS CHECK PASS
   mbist-engine      MBIST ENGINE PASS: 6 of 6 cases

With these, the own rows final_report_rs_engine and flat_rs_engine were
removed from signoff/pending, which now holds no row. The top's IR maps
and report were drawn again from the record run (``make ir-maps``,
``make ir-report``; doc/power_integrity.rst), and
doc/figures/rs_engine_7_final.png is the signed-off layout (``make
figures``).

6. What failed or went unchecked
================================

* ``make signoff`` did not run uninterrupted: it was stopped after the
  top's sign-off had shown the two stale pending rows, and its remaining
  steps ran one by one on the same build (sections 4 and 5). A full run
  at the landed commit would find every flow stage up to date.
* The repeater chains were tried before the run only on placement and
  connections (no route); their routed effect is the run's.
* The worst tree pin at TT is 58.4 ps, 1.6 ps under the own bar, on a net
  that the repeaters did not touch; 9 tree pins are over 60 ps at SS,
  where the bar is not applied.
* Why the router's workers lose the two pins' access was not traced.
* The clock step's first route attempt, known to stop at the two pins,
  still costs about an hour of each top final stage.
