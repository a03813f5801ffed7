..
   ==========================================================================
   2026-12-29-top-tree-unloaded.rst -- tree stage without unloaded buffers
   ==========================================================================

==========================================================================
Run record: the bank step's unloaded buffers, and a rebuild from the tree
==========================================================================

The signed-off top of 2830b6a holds two BUFx12 of the core_clk tree
without a load (``clkbuf_repeater_5`` and ``clkbuf_repeater_6``). The
tree stage's long-wire repeaters built them as a chain to the clock
buffers of matrix banks 0 and 4, and the stage's bank step
(``hang_banks``, flow/cts_balance.tcl) then moved both bank buffers to
earlier nets and left the chain (runs/2026-12-29-top-clock-eco.rst,
section 4). Commit 5249ede makes the bank step remove, after its moves,
each driver whose net has lost all its loads, and each buffer above it
that the removal empties.

1. Probe of the stage's last session
====================================

The tree stage's last session ran alone (``CTS_PHASE=finish``,
``CTS_ROUND=2``, 4 threads) on ``5_cts_wires.odb`` of 2830b6a's build, in
a folder of its own:

.. code-block:: text

   [INFO FLW-0359] clkbuf_repeater_6 left without load by a bank move, removed.
   [INFO FLW-0359] clkbuf_repeater_5 left without load by a bank move, removed.

===============================  ===========  ===========
Tree stage (5_cts)               2830b6a      5249ede
===============================  ===========  ===========
standard cells                   51,923       51,915
clock buffers                    1,618        1,616
hold buffers                     2,162        2,156
setup at SS (ps)                 +19.1        +19.6
hold at FF (ps)                  +0.8         +0.8
worst tree pin (ps)              50.4         49.3
===============================  ===========  ===========

2. make signoff at 5249ede
==========================

``make signoff THREADS=8`` ran at 5249ede in a copy of 2830b6a's build
folder. The slice's tree stage ran again (its script inputs changed) and
gave a byte-identical database, so its later stages read up to date, and
its sign-off passed (28 passed; the lock is not applicable in that
checkout, which has no locked copy beside it). The top ran from its tree
stage. The tree stage gave the figures of the probe, in 819 s (the
slice's sign-off ran beside it). The route:

.. code-block:: text

   After global route, before repair
   ss              -22.5       -502.7        -17.7        -17.7
   ff              206.7          0.0        -11.0        -58.9
   After global route and repair
   ss                9.3          0.0          3.5          0.0
   ff              226.4          0.0         -4.8        -10.5
   Number of violations = 0.  (detailed route 68 minutes at 14 threads)
   rs_engine 6_route: done in 4522 s, peak 28181 MB

The ECO then read the routed, extracted layout:

.. code-block:: text

   Routed, extracted, before the ECO
   ss              -32.4       -603.7          5.4          0.0
   ff              196.4          0.0         -3.1        -15.2
   Clock network slew before the ECO: worst 77.4 ps
   (u_coef.u_buffer.g_entry[6].value[44]/CLK), 17 pins over 60 ps
   12 repeaters on 9 nets
   After the repair, before routing
   ss               21.0          0.0         24.9          0.0
   ff              203.2          0.0         12.0          0.0
   ECO: 907 cells added, 1863 nets touched

Against the route of 9e28314 (the signed-off layout's), the small change
of the tree gave another route: setup at SS after the global route's
repair +9.3 against +15.8 ps, and on extraction -32.4 against -24.5 ps,
with 17 clock pins over 60 ps against 8 (the same read-ahead buffer
leaf, g_entry[6], is again the slowest).

The ECO's one route of every signal net ended with 0 violations (60
minutes at 14 threads; 597,272 um of wire), and the stage took 4,013 s:

.. code-block:: text

   Routed, extracted, after the ECO
   ss              -34.0      -1952.1         22.1          0.0
   ff              193.6          0.0          6.9          0.0
   Clock network slew after the ECO: worst 61.3 ps
   (u_coef.u_buffer.g_entry[6].value[44]/CLK), 2 pins over 60 ps
   (the same leaf; value[40] at 60.3 ps)

The final stage (269 s) repaired no hold (worst +6.9 ps, over its 5 ps
trigger), moved 216 cells one flavour faster for setup and one slower
for hold, and read setup +36.5 ps at SS and hold +7.1 ps at FF.

So on this route the ECO's repeaters left the read-ahead buffer's
entry-6 leaf at 61.3 ps, its worst of the loaded corners, where on
9e28314's route they took it to 51.7 ps at SS. The ECO routed the new
repeaters' nets only after judging them on placement estimates, the
weakness that the README lists; a bar of 60 ps at SS, which the own
final report applies, is then missed by 1.3 ps.

The top's sign-off in that run, in the worktree of 5249ede, which has no
locked copy of the limits beside it (so its lock check reads N/A):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 758 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  drc          3 of 3 items passed, 2086 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=9225.1 wire_length_um=5.9727e+05 power_mw=133.33 period_ns=0.937 setup_slack_ns=0.036469 hold_slack_ns=0.007308 ...
   SIGNOFF PASS rs_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks (final reports, scan shift, reset check, flat timing,
views check, MBIST) had begun and had not finished when this record was
written; the run was stopped there. The top's final report applies the
60 ps tree-pin bar at SS, where the ECO's report read 61.3 ps, so it is
expected to fail unless sign-off's extraction reads lower. Not yet done:
the own checks, a sign-off run in a checkout with the locked limits,
``--record`` and ``--release``. The layout of 2830b6a stays the
signed-off one.
