..
   ==========================================================================
   2026-12-27-top-port-balance.rst -- port registers aimed at the mean
   ==========================================================================

===============================================================
Run record: port registers aimed at the mean, and a clean build
===============================================================

This record follows runs/2026-12-26-top-eco-signoff.rst, whose top
layout (b9a07d5) missed sign-off only on port-register skew at SS: three
registers of the egress read slot 57.7 ps before the mean against
46.85 ps. It covers the change to the ECO's port-register balance
(5abb0bd), a new final-stage step that measures the routed arrivals
(flow/final_ports.tcl, 5abb0bd and 08327ae), and the build from an empty
folder that runs them.

1. Cause and change in the ECO
==============================

The ECO fed each group of port registers from the ancestor net that gave
the smallest excess beyond its 35 ps aim, judged on placement
parasitics. For the read-slot group it chose a feed from
``clknet_1_0_0_core_clk_regs`` with a predicted excess of 0.3 ps, so the
choice sat at the edge of the aim, and the routed feed arrived 22 ps
earlier than its estimate. Two things changed in
flow/cts_port_balance.tcl:

* A trial's score is now ten times the excess beyond the aim over every
  port register, plus the group's own largest distance from the mean.
  Of the trials that meet the aim, the most central one wins.
* A group that is still more than 15 ps early after its feed gets a chain
  of one or two buffers at its centre, behind the feed. The chain's wires
  are short, so their estimate is close to the routed delay.

The balance alone, run on the route of b9a07d5 with that ECO's extracted
arrivals (a probe session, not a flow stage), gave the following choices
(FLW-0334 and FLW-0337 lines of its log):

.. code-block:: text

   clknet_leaf_39_core_clk_regs: 12 port registers now fed by port_clkbuf_1 from clknet_2_0__leaf_core_clk_regs
   clknet_leaf_39_core_clk_regs: 12 port registers delayed by port_delay_2 (BUFx3_ASAP7_75t_R)
   clknet_leaf_38_core_clk_regs: 12 port registers delayed by port_delay_3 (BUFx4_ASAP7_75t_R)
   clknet_leaf_36_core_clk_regs: 5 port registers delayed by port_delay_4 (BUFx4_ASAP7_75t_R)
   clknet_leaf_48_core_clk_regs: 2 port registers now fed by port_clkbuf_5 from clkbuf_repeater_11_net
   clknet_leaf_49_core_clk_regs: 3 port registers now fed by port_clkbuf_6 from clkbuf_repeater_9_net
   clknet_leaf_50_core_clk_regs: 3 port registers now fed by port_clkbuf_7 from clkbuf_repeater_9_net
   clknet_leaf_40_core_clk_regs: 6 port registers delayed by port_delay_8 (BUFx4_ASAP7_75t_R)
   clknet_leaf_26_core_clk_regs: 1 port registers delayed by port_delay_9 (BUFx4_ASAP7_75t_R)
   clknet_leaf_33_core_clk_regs: 1 port registers delayed by port_delay_10 (BUFx4_ASAP7_75t_R)

The read-slot group (``clknet_leaf_50``) now takes its feed from a
repeater net nearer the group, predicted 37.4 ps from the mean where the
old choice was predicted at 35.1 ps and landed at 57.7 ps.

2. A measured step in the final stage
=====================================

flow/final_ports.tcl runs first in the final stage, on the ECO's
database and extracted parasitics. A group of port registers on one leaf
that is more than 40 ps early gets a chain of one or two buffers behind
its leaf, chosen on estimates as in the ECO, and only the leaf and the
new nets are routed again. A late group is reported and kept. With no
such group the ECO's database passes on unchanged, which is the case at
the slice.

On the ECO database of b9a07d5 the step chose BUFx4 RVT and BUFx2 RVT
behind ``port_clkbuf_6`` (from reports/7_final_ports.rpt):

.. code-block:: text

   leaf                                 regs buffers                                  ss before/after ff before/after
   port_clkbuf_6_net                       3 BUFx4_ASAP7_75t_R + BUFx2_ASAP7_75t_R     -57.6    1.0    -33.2   -3.2

   Routing failed, the ECO's database is kept: DRT-1231

Its incremental detailed route stopped after the first pass at a pin of
an untouched net 55 um from the change:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coef.u_buffer.g_entry\[39\].value\[1\]$_DFF_P_/D does not have access point
   [WARNING FLW-0802] Port register buffers not routed (DRT-1231): the ECO's database is kept.

The step kept the ECO's database as designed. Since 08327ae it takes
the wires of such a net off and routes again, up to three times; that
retry has not run yet. The incremental route used 26 GB and took 33
minutes to its stop, as much memory as the full route, so it cannot run
beside another top job on this machine; a first attempt beside the
route was stopped by a memory guard.

3. Build from an empty folder
=============================

The build started from an empty folder at 1126c78 and was taken on at
5abb0bd, with ``make rs_engine-eco`` and ``make rs_slice-abstract``,
then ``make signoff-rs_slice THREADS=4``, at the fixed 8 flow threads.

* The slice's ECO, final stage and abstract ran again with the new
  scripts (1,772 s, 95 s and 48 s) and wrote the same ECO database, final
  database, netlist, DEF and abstract files as before (md5 equal). Its
  final stage reported ``No port register group beyond 40.0 ps: the
  ECO's database is kept.``
* ``signoff run signoff/rs_slice.toml`` on it gave ``SIGNOFF PASS
  rs_slice: 28 passed`` (setup +16.1 ps, hold +4.2 ps, 25.461 mW).
* The top's route (8,610 s) wrote a database equal to that of the
  earlier build of the same scripts (md5 of 6_route.odb equal).
* The top's ECO took 10,205 s. Its balance made the choices of section
  1, and predicted every port register within 37.4 ps of the mean
  (FLW-0338); the port-register report on the estimate-patched
  extraction read 30.3 ps at SS.

After the ECO's routing, on extracted parasitics, no port register is
outside sign-off's bar (reports/7_eco_ports_after.rpt):

.. code-block:: text

   corner    mean (ps)    ports worst (ps)   over  worst register
   ss            446.8     1609       33.7      0  u_ingress.b_word[358]$_DFF_P_
   ff            267.5     1609       29.2      0  u_egress.read_slot[3]$_SDFFE_PN0P_

The port-register figures before and after the change, each after the
ECO's routing and on extracted parasitics, are given in the following
table.

====================  =====================  =====================
Figure                b9a07d5 (old balance)  5abb0bd (new balance)
====================  =====================  =====================
worst at SS           57.7 ps (3 over)       33.7 ps (0 over)
worst at FF           33.3 ps                29.2 ps
====================  =====================  =====================

The same ECO left hold short at FF, which the build of b9a07d5 did not
(reports/7_eco_*.rpt):

=============================  ========  ==========  =========  ==========
State                          WNS SS    TNS SS      hold FF    hold TNS FF
=============================  ========  ==========  =========  ==========
routed, extracted              -17.4 ps  -117.5 ps   -12.8 ps   -707.4 ps
after the balance (patched)    +6.4 ps   0           -28.0 ps   -2,160.5
after the repair (estimated)   +46.4 ps  0           +8.0 ps    0
routed again, extracted        -18.0 ps  -131.3 ps   -42.1 ps   -4,411.1
=============================  ========  ==========  =========  ==========

A timing session on that database (a probe, not a flow stage) counted
334 hold endpoints below zero at FF, all in the ingress pipeline:

.. code-block:: text

   281 u_ingress.r3_data[*]$_DFF_P_/D
    27 u_ingress.r2_data[*]$_DFF_P_/D
    18 u_ingress.r3_data[*]$_DFF_P_/SI
     8 u_ingress.r2_data[*]$_DFF_P_/SI

On one of them the stage-3 register is clocked at 361.2 ps at FF, 94 ps
after the mean of 267.5 ps, while its launching register is clocked at
240.3 ps. The repair had closed these paths on placement estimates of
the ingress gated trees, whose split nets (``clock_split_500`` to
``_504``, the same splits as in b9a07d5's ECO) were estimated, and the
routed trees came out later. Why the routed stage-3 tree is later here
than in b9a07d5's ECO was not found in this session; the two ECOs differ
in thread count (8 against 7) and in the balance's buffers on the
register tree.

The final stage then began on this database (``make rs_engine-views``).
Its port step found no group beyond 40 ps and passed the database on.
Its threshold-voltage passes gave the following, from
reports/7_final_*_swaps_timing.rpt and the stage log:

.. code-block:: text

   [INFO FLW-0801] No port register group beyond 40.0 ps: the ECO's database is kept.
   [INFO FLW-0703] 44 cells moved one flavour faster for setup.
   [INFO FLW-0701] 523 cells moved one flavour slower for hold.

=====================  ========  =========  ==========
Pass                   WNS SS    hold FF    hold TNS FF
=====================  ========  =========  ==========
after the ECO          -18.0 ps  -42.1 ps   -4,411.1
setup swaps            +11.5 ps  -42.1 ps   -4,411.1
hold swaps             +11.5 ps  -32.6 ps   -2,468.8
=====================  ========  =========  ==========

Two drivers stay 2.2 ps over their 320 ps slew limit after the slew
swaps. One flavour slower on each cell of the short paths is not enough
for the ingress stage-3 shortfall, which needs hold buffers on those
paths or a stage-3 tree clocked nearer the mean.

4. What failed or went unchecked
================================

* The top is not signed off. On the new ECO database the final stage's
  swaps leave hold at FF at -32.6 ps and two slew limits 2.2 ps over, so
  that layout cannot pass sign-off as it stands; its fill, views and
  sign-off had not finished when this record was written.
* The final-stage retry after DRT-1231 (08327ae) has not run; on the new
  ECO database no group is beyond 40 ps, so the step passes the database
  on unchanged.
* The balance's trials were checked on one route only (that of
  b9a07d5's tree), and its predictions after routing on one ECO.
* ``make signoff`` from the empty folder did not run to its end in this
  session; the stages up to the top's ECO are built and stamped.
