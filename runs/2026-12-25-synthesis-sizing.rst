..
   ==========================================================================
   2026-12-25-synthesis-sizing.rst -- first synthesis and the choice of ROWS
   ==========================================================================

=====================================
Run record: first synthesis and ROWS
=====================================

The first synthesis of both levels was run at full size with ``make
rs_slice-synth rs_engine-synth`` (flow/synth.tcl, ASAP7 SS Liberty, LVT and
RVT) on the RTL of commit 6231c95. The top was synthesized with the slice as
a hardened block, so its count is the top's own logic. ROWS = 3 was tried
with ``chparam`` on the same RTL for comparison only.

The counts are given in the following table (``synth_cells.txt`` of each level).

======================  =========  ========  ============  ======  =======
Level                   Estimate   Cells     Logic cells   Flops   Gates
======================  =========  ========  ============  ======  =======
rs_slice, ROWS = 4      24,000     23,557    21,584        2,486   6
rs_slice, ROWS = 3      --         18,042    16,616        1,958   6
rs_engine own logic     17,000     46,101    42,197        12,983  115
======================  =========  ========  ============  ======  =======

ROWS = 4 comes nearest the 24,000-cell slice estimate (1.8% under, before the
hold buffers on the 1,056 SRAM inputs), so ROWS stays at 4.

The top's own logic is 2.7 times its estimate. Most of the difference is
flip-flops: the egress FIFO (about 3,100), the read-ahead buffer of 40
columns (about 3,000, of which 2,560 are coefficient bits) and the ingress
delay line and skid buffer (about 1,600). The solver alone is about 19,000
cells, of which the 18 GF(2^16) multipliers take about 7,500. None of this
is padding. The count is within the sign-off size bar (1.5 times the
limits' 34,000 cells), with about 17% to spare.

Not checked in this run: the SLVT share after repair (placement reports
it), and the count after scan and hold repair.
