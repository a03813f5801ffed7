..
   ==========================================================================
   2026-12-25-top-tree-route.rst -- top clock tree, routing and sign-off
   ==========================================================================

===================================================
Run record: top clock tree, routing and first sign-off
===================================================

The top was taken from synthesis through its clock tree and into routing
with ``make -o rs_slice-abstract THREADS=8 rs_engine-route`` (the tree
runs at THREADS=4 and 8) on the slice views of
runs/2026-12-25-slice-eco-final.rst, at the commits named below. The
``-o`` kept make from running the slice's stages again after the top-only
changes to ``flow/cts.tcl``. Timing is at SS and FF with 5% OCV and the
port budgets measured from the built tree.

1. Slice clock pins on the port net
===================================

A trial tree on the slice abstract from placement (ideal clocks) missed
hold by 153 ps on paths out of the slices, since that view left out the
slice's own insertion delay. With the views of the final slice, the tree
of commit ac6f53f hung each slice clock pin on a buffer fed straight from
the clock port's net, and that net then ran the length of the die::

    Clock network slew, worst of the loaded corners (ss, ff)
    worst slew (ps)               457.3
    worst pin                u_slice3_clkbuf/A

The slices now take a trunk of their own: a buffer under the port, one in
the spine for each row of slice pins, and one beside each pin, with delay
buffers ahead of the trunk if the slices arrive early (commit 6443100).

2. Shift paths across tree branches
===================================

After the tree, hold missed by 95 ps at SS and 74 ps at FF even with
13,358 hold buffers. The worst paths were shift paths between chain
neighbours on branches up to 190 ps apart::

    u_solver.u_bank5.addend[27] (clock 437.3 ps)
      -> u_coef.u_buffer.g_entry[14].value[7]/SI (clock 624.8 ps)   -95.0

Of the hold buffers, 8,109 drove SI pins directly and 2,467 more fed
other hold buffers. The chains were stitched by location at placement.
After the tree, each chain now keeps its flip-flops and its ends and takes
them in falling clock arrival, leaf net by leaf net (``flow/cts_scan.tcl``).

3. Global-route overflow in the channel arms
============================================

Global routing then ran 39 extra iterations without clearing its overflow
and was stopped. The placer had put 5,185 cells of the spine's logic into
the two arms of the 10.7 um channel between the north and south slices::

    channel cells west 2748 east 2437 spine-part 2611

The floorplan now keeps rows in that channel only inside the spine.
Global routing then converged after 11 extra iterations with no overflow.

4. Results
==========

The figures of the three tree runs and the routed run are given in the
following table (placement parasitics after the tree, global-route
parasitics at route).

============================  ============  ============  ============
Figure                        port net      chain order   channel rows
                              (ac6f53f)     (6443100)     (9492708)
============================  ============  ============  ============
setup WNS after the tree      -25.7 ps      -9.7 ps       +12.6 ps
hold SS / FF after the tree   -95.0 / -74.3 +23.7 / +9.4  +31.1 / +11.4
hold buffers                  13,358        8,170         7,728
register arrival, mean SS     521 ps        431 ps        377 ps
register arrival, spread SS   415 ps        339 ps        281 ps
slice pin arrival / target    --            195 / 177 ps  195 / 124 ps
utilization of the rows       58.9%         56.6%         62.6%
global-route overflow         --            not cleared   0
============================  ============  ============  ============

Global routing of the last run converged, and its repair took setup from
-163.5 ps to -53.3 ps at one endpoint, a clock-gate enable that is fed
from the ``m_axis_tready`` port, like the ingress gate before commit
4412629::

    After global route, before repair
    ss             -163.5     -21722.9        -60.7       -536.5
    ff               32.6          0.0       -105.2      -1369.3
    After global route and repair
    ss              -53.3        -53.3         18.3          0.0
    ff               98.1          0.0          1.7          0.0

Global routing used 31.5% of M2 to M7 (M3 47.3%, M2 34.6%) for
718,071 um. Detailed routing on 8 threads took 29.6 minutes for its first
pass and left 24,125 violations::

    [INFO DRT-0199]   Number of violations = 24125.
    [INFO DRT-0267] cpu time = 03:50:56, elapsed time = 00:29:39, peak = 23918.52 (MB)

The next passes converged slowly, at about 25 minutes each::

    [INFO DRT-0199]   Number of violations = 24125.    (pass 1)
    [INFO DRT-0199]   Number of violations = 4449.     (pass 2)
    [INFO DRT-0199]   Number of violations = 3213.     (pass 3)

The route was stopped in its fourth pass, so the top has no routed
database, GDS or sign-off run yet.

5. Open
=======

* Detailed routing of the top is to be finished. Where its violations
  lie has not been read; the router's report is written only at the end.
* The egress output gate takes ``m_axis_tready`` into its enable. Its
  enable is to be taken off the port, as was done for the ingress.
* The slice pins arrive 71 ps after the target of the balance, since the
  trunk alone takes 195 ps. The trunk can be shortened to the row
  buffers, or fed from the port without its first buffer.
* The tree's register spread at SS is still 281 ps, from the clock-gate
  branches, and costs 7,728 hold buffers.
