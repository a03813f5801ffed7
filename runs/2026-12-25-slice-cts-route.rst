..
   ==========================================================================
   2026-12-25-slice-cts-route.rst -- slice clock tree and routing
   ==========================================================================

=============================================
Run record: slice clock tree and routing
=============================================

The slice was taken from its placement through the clock tree, global
route and detailed route with ``make THREADS=8 rs_slice-route``, on the
sources of commit 42ac6b1, whose slice RTL, constraints and flow are those
of babb911. The new stage scripts (``flow/cts.tcl``,
``flow/cts_reports.tcl``, ``flow/cts_slew.tcl``, ``flow/route.tcl``) and
the ``rs_slice-cts`` and ``rs_slice-route`` targets of the Makefile are
uncommitted at that commit. Placement was up to date and was not run
again. Timing is at SS and FF with 5% OCV, 28 ps setup and 8 ps hold
uncertainty, with propagated clocks and the port budgets measured from the
built tree.

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12) in clusters of up
to 16 sinks within 30 um, with clock wires estimated on M5. The clock pins
of the four banks are taken off ``core_clk`` before the tree and each bank
then gets a buffer of its own beside its clock pin, fed from the same net
as the nearest leaf buffer of the ungated register tree. The six clock
gates land on the macro tree of ``core_clk``, and the tree builder balanced
their branches with six delay buffers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 111 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 6 delay buffers

The registers' clock arrivals (clock gates and banks left out) and the
banks' arrivals against their mean are given in the following table.

=========  ==================  ==================  ===================
Corner     register arrival    register spread     banks to the mean
=========  ==================  ==================  ===================
SS         233.5 to 285.6 ps   52.1 ps             +4.7 to +24.9 ps
FF         132.2 to 166.3 ps   34.1 ps             +2.5 to +18.2 ps
=========  ==================  ==================  ===================

Banks 0 and 1 lie 69 to 80 um from the nearest ungated leaf buffer, which
makes them the latest. ``report_clock_skew`` gives 215.9 ps of setup skew
because it counts the clock pins of the gates, which sit about 100 ps
ahead of the flops. Clock slew at the typical corner, read in a session
with that corner alone, is 52.3 ps at worst over 2,758 pins of the clock
network (60 ps allowed), at the input of the root buffer. At SS that pin
reads 74.0 ps.

The first run repaired after the tree with 5 ps of setup margin and 10 ps
of hold margin. It met timing after the tree (+14.6 ps), but lost 27 ps of
setup at global route, at the bank address pins::

    After global route, before repair
    corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
    ss              -12.3        -82.1         15.4          0.0
    ff              177.1          0.0         -1.3         -1.3

The repair on global-route parasitics left -1.9 ps, and detailed routing did
not start, because ``detailed_route`` no longer takes layer options
(``DRT-0509 -bottom_routing_layer is deprecated``). The margins after the
tree were raised to 20 ps for setup and 15 ps for hold, and the router now
reads its layers from ``set_routing_layers``. Global routing then needed no
repair, and detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 7003.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1156.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6)

The second run routed clean but stopped at the last line of
``flow/route.tcl``, which had been edited while the router ran, so the
stage left no stamp. A trial that also repaired hold to 10 ps at global
route bought 1.8 ps of hold at FF for 11 ps of setup (-8.9 ps at SS after
the incremental route) and was stopped before detailed routing. The final
run repeats the second one with the same scripts.

The figures before and after are given in the following table.

=========================  ============  ============  ============
Figure                     placement     first run     final run
=========================  ============  ============  ============
clocks                     ideal         tree          tree
WNS / TNS after tree (ps)  +7.2 / 0      +14.6 / 0     +14.6 / 0
hold SS / FF after tree    -9.3 worst    +21.4 / +8.3  +29.3 / +12.2
hold buffers               0             2,511         3,064
WNS / TNS at global route  --            -12.3 / -82   +2.3 / 0
hold SS / FF at g. route   --            +15.4 / -1.3  +22.1 / +4.4
global-route overflow      0             0             0
detailed-route DRC         --            not run       0
standard cells             23,439        26,214        26,771
utilization                46.9%         50.0%         50.6%
=========================  ============  ============  ============

Global routing used 32.7% of the M2 to M6 resources (M2 46.7%, M6 25.0%),
after four extra iterations to clear an early overflow, for 279,009 um.
Detailed routing used M2 to M6 only (236,043 um, none on M7) and took
17 minutes on 8 threads (1,109 s for the whole stage). The tree stage took
100 s in the second run.

Not checked: timing on extracted parasitics after detailed routing, filler
insertion, antennas, IR drop and sign-off. Hold at FF is 4.4 ps on
global-route estimates, below the 10 ps margin set after the tree. The
gated and ungated branches are balanced only by the tree builder, and the
bank clocks were not adjusted after hanging them on the register tree.
