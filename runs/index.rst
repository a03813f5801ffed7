..
   ==========================================================================
   index.rst -- table of flow runs
   ==========================================================================

==============
Flow runs
==============

Each run of the flow that decided something is listed in the following
table, with its record. Timing is at the SS corner with 5% OCV and 28 ps
uncertainty, and before the clock tree the clocks are ideal. Hold is the
worst of SS and FF once the tree is built. The route row gives timing on
global-route parasitics and the detailed router's violation count. DRC is
not run before routing. The ECO and sign-off rows are on extracted
parasitics, and their DRC count is the router's and sign-off's. The top's
route rows count the detailed router's violations in routes that did not
finish: after the first pass at 9492708, after the ninth at 7543a77 and
after the fifth at 1c563f7.

==========  =========  ========  ======  ===========  =========  ==========  ======  =========  ===========================================
Level       Commit     Stage     WNS ps  TNS ps       Hold ps    Overflow    DRC     Area um2   Record
==========  =========  ========  ======  ===========  =========  ==========  ======  =========  ===========================================
rs_slice    6231c95    synth     --      --           --         --          --      3,251      2026-12-25-synthesis-sizing.rst
rs_engine   6231c95    synth     --      --           --         --          --      7,188      2026-12-25-synthesis-sizing.rst
rs_slice    6231c95    place     +7.2    0            -9.3       0           --      3,421      2026-12-25-placement-first.rst
rs_engine   working    place     -713.6  -11,308      -5.0       0           --      --         2026-12-25-placement-first.rst
rs_engine   c6e2b80    place     -2.0    -3.5         +1.0       0           --      8,437      2026-12-25-placement-top-pipelined.rst
rs_slice    42ac6b1    cts       +14.6   0            +12.2      --          --      --         2026-12-25-slice-cts-route.rst
rs_slice    42ac6b1    route     +2.3    0            +4.4       0           0       --         2026-12-25-slice-cts-route.rst
rs_slice    bd37106    route     -10.7   -37.4        +6.2       0           0       --         2026-12-25-slice-eco-final.rst
rs_slice    bd37106    eco       -1.3    -1.3         +7.6       0           0       3,698      2026-12-25-slice-eco-final.rst
rs_slice    bd37106    signoff   -1.3    -1.3         +6.8       --          0       3,698      2026-12-25-slice-eco-final.rst
rs_engine   ac6f53f    cts       -25.7   -25.7        -95.0      --          --      9,809      2026-12-25-top-tree-route.rst
rs_engine   6443100    cts       -9.7    -9.7         +9.4       --          --      9,427      2026-12-25-top-tree-route.rst
rs_engine   9492708    cts       +12.6   0            +11.4      --          --      9,344      2026-12-25-top-tree-route.rst
rs_engine   9492708    route     -53.3   -53.3        +1.7       0           24,125  --         2026-12-25-top-tree-route.rst
rs_slice    ccdd4ca    eco       +12.4   0            +8.1       0           0       --         2026-12-25-slice-eco-margins.rst
rs_slice    ccdd4ca    signoff   +12.4   0            +6.1       --          0       3,700      2026-12-25-slice-eco-margins.rst
rs_slice    1a184e3    eco       +16.1   0            +3.2       0           0       --         2026-12-25-slice-eco-margins.rst
rs_slice    1a184e3    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-25-slice-eco-margins.rst
rs_engine   7543a77    cts       +19.2   0            +11.9      --          --      9,364      2026-12-25-top-route-layers.rst
rs_engine   7543a77    route     -27.0   -233.9       +1.8       0           30      --         2026-12-25-top-route-layers.rst
rs_engine   1c563f7    cts       +19.1   0            +11.9      --          --      9,380      2026-12-25-top-route-layers.rst
rs_engine   1c563f7    route     -18.4   -33.3        +4.6       0           9       --         2026-12-25-top-route-layers.rst
rs_engine   2b034b5    route     -18.4   -33.3        +4.6       0           0       --         2026-12-25-top-route-eco.rst
rs_engine   62f8321    eco       -2.0    -2.0         +3.8       0           0       --         2026-12-25-top-route-eco.rst
rs_engine   62f8321    signoff   -2.0    -2.0         +3.8       --          0       9,431      2026-12-25-top-route-eco.rst
rs_slice    1a184e3    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-26-top-tree-grid.rst
rs_engine   8a68afc    cts       +19.2   0            +12.2      --          --      9,298      2026-12-26-top-tree-grid.rst
rs_engine   8a68afc    route     +26.7   0            +4.2       0           0       --         2026-12-26-top-tree-grid.rst
rs_engine   6a6a60d    eco       +19.7   0            -3.0       0           0       --         2026-12-26-top-tree-grid.rst
rs_engine   fb8101a    signoff   +18.6   0            +4.6       --          0       9,332      2026-12-26-top-tree-grid.rst
rs_engine   9663f25    cts       +22.0   0            +10.5      --          --      9,279      2026-12-26-top-clock-distribution.rst
rs_engine   9663f25    route     +4.3    0            -13.7      0           0       --         2026-12-26-top-clock-distribution.rst
rs_engine   9663f25    eco       -42.7   -1,152.3     -7.1       --          0       --         2026-12-26-top-eco-signoff.rst
rs_engine   b9a07d5    final     +12.9   0            +6.1       --          --      9,375      2026-12-26-top-eco-signoff.rst
rs_engine   b9a07d5    signoff   +12.9   0            +6.1       --          0       9,375      2026-12-26-top-eco-signoff.rst
rs_slice    1126c78    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-26-top-eco-signoff.rst
rs_slice    5abb0bd    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-27-top-port-balance.rst
rs_engine   5abb0bd    eco       -18.0   -131.3       -42.1      --          0       --         2026-12-27-top-port-balance.rst
rs_slice    3b685c9    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-27-top-final-repair.rst
rs_engine   3b685c9    final     +11.9   0            -21.8      --          --      9,352      2026-12-27-top-final-repair.rst
rs_engine   3b685c9    signoff   +11.2   0            -21.8      --          0       9,352      2026-12-27-top-final-repair.rst
rs_slice    cfed0cb    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-27-top-route-retry.rst
rs_engine   cfed0cb    final     +25.4   0            -21.8      --          --      9,352      2026-12-27-top-route-retry.rst
rs_engine   cfed0cb    signoff   +24.7   0            -21.8      --          0       9,352      2026-12-27-top-route-retry.rst
rs_slice    e23fc40    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-27-top-final-flow.rst
rs_engine   e23fc40    final     +24.6   0            +9.9       --          --      9,379      2026-12-27-top-final-flow.rst
rs_engine   e23fc40    signoff   +24.7   0            +9.9       --          0       9,379      2026-12-27-top-final-flow.rst
rs_slice    1e7563d    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-27-make-signoff.rst
rs_engine   1e7563d    signoff   +24.7   0            +9.9       --          0       9,379      2026-12-27-make-signoff.rst
rs_engine   1e9dd74    cts       +20.1   0            +2.5       --          --      9,191      2026-12-28-top-tree-balance.rst
rs_engine   1e9dd74    route     +15.8   0            +0.1       0           0       --         2026-12-28-top-tree-balance.rst
rs_engine   6dfc355    eco       +19.6   0            +6.7       --          0       --         2026-12-28-top-eco-one-route.rst
rs_engine   f6ba884    cts       +21.4   0            +2.0       --          --      9,054      2026-12-28-top-tree-levels.rst
rs_engine   f6ba884    route     +17.6   0            -3.7       0           0       9,072      2026-12-28-top-tree-levels.rst
rs_engine   f6ba884    eco       +20.6   0            +6.0       --          0       --         2026-12-28-top-tree-levels.rst
rs_engine   bcfb481    route     -24.8   -507.8       -14.0      --          0       --         2026-12-28-fill-rule-layout.rst
rs_engine   bcfb481    signoff   +21.1   0            +7.7       --          0       9,244      2026-12-28-fill-rule-layout.rst
rs_engine   9e28314    cts       +19.1   0            +0.8       --          --      9,109      2026-12-29-top-clock-eco.rst
rs_engine   9e28314    route     +15.8   0            -6.2       0           0       --         2026-12-29-top-clock-eco.rst
rs_engine   e2f1cd5    eco       -24.5   -338.1       -5.1       --          0       --         2026-12-29-top-clock-eco.rst
rs_engine   2830b6a    eco       -4.2    -6.5         +8.6       --          0       --         2026-12-29-top-clock-eco.rst
rs_engine   2830b6a    final     +21.3   0            +8.6       --          --      9,236      2026-12-29-top-clock-eco.rst
rs_slice    2830b6a    signoff   +16.1   0            +4.2       --          0       3,702      2026-12-29-top-clock-eco.rst
rs_engine   2830b6a    signoff   +21.3   0            +8.4       --          0       9,236      2026-12-29-top-clock-eco.rst
rs_engine   5249ede    cts       +19.6   0            +0.8       --          --      9,107      2026-12-29-top-tree-unloaded.rst
rs_engine   5249ede    route     +9.3    0            -4.8       0           0       --         2026-12-29-top-tree-unloaded.rst
rs_engine   5249ede    eco       -34.0   -1,952.1     +6.9       --          0       --         2026-12-29-top-tree-unloaded.rst
rs_engine   5249ede    final     +36.5   0            +7.1       --          --      --         2026-12-29-top-tree-unloaded.rst
==========  =========  ========  ======  ===========  =========  ==========  ======  =========  ===========================================

Area is standard-cell area without macros. The first top placement ran on
an uncommitted working copy of the RTL, before the inverter was pipelined
(6231c95) and while the control units were still being written, so it
names no commit. The slice runs used slice RTL that is unchanged from
5eeb82f to c6e2b80.
