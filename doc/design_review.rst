..
   ==========================================================================
   design_review.rst -- review findings of Mealhada-RSE and their cover
   ==========================================================================

====================================
Mealhada-RSE Design Review Findings
====================================

The plan of Mealhada-RSE was reviewed before design work by reviewers who
had only the requirements and the plan, and who worked concrete cases
through it. Their findings are R1 to R11. A second review of the fixed
plan worked the cases S1 to S5. D1 is an architecture change of the first
implementation, which awaits the same review. Each finding names the test
or run that covers it, as a run of the testbench (rs_engine_tb with its
plusargs as the design description lists them), a test of the reference
model, or a report of the flow or of sign-off.

1. Findings
===========

The findings are listed in the following table. Sections cited are those
of the Mealhada-RSE Design Specification (spec) and the Mealhada-RSE
Interface Specification (interface).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With the read in S0 and the write in S3, tile t writes words 61 to
       63 into pair B in the first three cycles of tile t+1, which reads
       words 0 to 2 from pair B. A single-port bank would need 67 accesses
       in 64 cycles, so tiles grow to 67 cycles or sums are lost.
     - Every word has a slot in both pairs. A write goes to the pair that
       is not read in that cycle, and a 64-bit location map in each slice
       records where each word is (spec 3.2).
     - rs_engine_tb +test=workload and +test=encode, back-to-back tiles
       and passes compared with the model, tile_cycles = 64. A second
       access to a single-port bank in one cycle loses data, which the
       comparison shows. Passed at c6e2b80 (64.000 cycles per tile).
   * - R2
     - high
     - One normalizing multiplier gives 1 pivot symbol per cycle while
       each bank uses 2, so a 512-column step takes 524 cycles and eight
       steps 4,192, against 2,500.
     - Two normalizing multipliers feed a 32-bit pivot register and
       broadcast (spec 4.4).
     - solve_cycles at most 2,500 from rs_engine_tb +test=workload. Passed at c6e2b80: 2,273 cycles, an upper bound read over APB.
   * - R3
     - high
     - A 504+8 stripe reads both halves of every bank until its last
       tile, so the next stripe's load and 8-erasure solve (about 2,270
       cycles) stall the ingress at every new erasure pattern.
     - A read-ahead buffer of 40 columns' coefficients (2,560 bits) frees
       the banks for the load and the solve (spec 4.2). A window tile
       whose strip is not in the buffer after a load has begun adds
       nothing and sets ``err_column``, instead of stalling as first
       planned (interface 4.6).
     - rs_engine_tb +test=workload, 504+8 decode stripes with a new
       8-erasure pattern each and no stall beyond the matrix words.
       rs_engine_tb +test=window, a tile outside the buffer. Passed at c6e2b80.
   * - R4
     - high
     - Egress back-pressure of 100 cycles from the final tile of a
       2-output pass leaves row 0 unsent while the next pass's second
       tile overwrites both waiting rows. A one-tile 4-output pass needs
       256 output words in 64 cycles. The last pass before an idle stream
       leaves rows unsent.
     - The planned fix tracked waiting rows for each pair. As built, the
       drain of D1 holds the ingress until every output of the pass has
       been taken, which covers all three cases (spec 3.3).
     - rs_engine_tb +test=backpressure, random and long
       ``m_axis_tready`` stalls in every phase of a pass. rs_engine_tb
       +test=encode,
       one-tile passes with 1 to 4 outputs and a last pass followed by an
       idle stream. Passed at c6e2b80.
   * - R5
     - high
     - An APB reset alone with write pointer 5 and read pointer 3 moves
       the write pointer to 0 in one edge, three Gray bits change at once,
       and the core pops invented or zeroed descriptors. A short core
       reset replays descriptors.
     - Flush handshake. The side entering reset forces the other side's
       flags through a synchronizer, pointers move only after the
       acknowledge, and the minimum reset lengths cover the round trip
       (spec 6).
     - rs_engine_tb +test=reset_core, +test=reset_apb and
       +test=reset_both, each reset alone and both in mid-traffic and in
       each cycle of a crossing transfer, at its minimum length, from a
       random start, with an access in the first cycle after each reset.
       Passed at 206d67e. The first APB access after apb_presetn may wait up to two cycles while the APB logic leaves reset (interface 6).
   * - R6
     - medium
     - MBIST started while a stripe streams overwrites partial sums and
       the solved matrix, and the matrix still reads as valid, so later
       stripes with the same erasure pattern are decoded from March data.
     - MBIST starts only with the queue empty and nothing active, and
       holds the ingress. Otherwise it is refused with ``err_mbist``.
       MBIST, a core reset, an aborted solve and an APB bank write leave
       the matrix invalid (interface 4.5 and 5.6).
     - rs_engine_tb +test=mbist, a start during a pass refused and a
       decode after MBIST discarded with ``err_nomatrix``. The same run on
       the final netlist covers all 24 SRAMs. Passed on RTL at c6e2b80; the netlist run is open.
   * - R7
     - medium
     - Back-to-back 10+4 encodes with 4 outputs take 640 + 128 cycles for
       640 words (0.83 words per cycle), because four banks hold no third
       copy of rows 2 and 3.
     - None within four 64x256 banks at ``ROWS`` = 4. Tiles keep 64
       cycles and the cost is stated. The drain of D1 raises it to 907
       cycles (0.70), and ``ROWS`` = 3 no longer avoids it.
     - ``words_per_cycle`` recorded by rs_engine_tb +test=workload. A
       directed 4-output pass measured at ``64 k + 64 q + L`` by
       rs_engine_tb +test=encode. Passed at c6e2b80: 908 cycles for a 10-tile 4-output pass (bench count, L = 11 at the ports plus one end cycle).
   * - R8
     - medium
     - A 128 x 108 um slice leaves 3,000 um2 for cells at 48%, while
       synthesis needs about 2,950 um2 before about 1,050 SRAM-input hold
       buffers, the location logic and routing growth.
     - Slice about 140 x 116 um and top about 375 x 250 um, set from the
       first synthesis. Hold buffers count in the cell budget (spec 8).
     - Utilization of every level measured by the floorplan check in CI
       at each placement. Cell counts from the first synthesis (spec
       1.3). Measured at c6e2b80: slice 46.9%, top 50.7%; slice 23,557 and top 46,101 cells at synthesis.
   * - R9
     - medium
     - The kit's SRAM Liberty carries about 4.8 mW (64x256) and 3.5 mW
       (128x64) of its own, so adding 1.8 and 0.7 mW would judge IR at
       about 163 mW instead of about 92 mW.
     - If the power report counts the Liberty's SRAM power on top, power
       and IR use a build-time view without power groups (spec 9.2).
     - Sign-off reads SRAM views without power groups (7c2c4de). Its IR
       step gives each 64x256 1.84 mW (slice run on the layout of
       1a184e3) and each 128x64 0.71 to 0.74 mW (top, routed database of
       8a68afc): the estimate and the switching of the pins.
       power/instances.tsv lists only the pins' switching for an SRAM,
       since the estimate is added as power.macro_mw.
   * - R10
     - low
     - APB has the lowest bank priority and the solver uses every cycle,
       so ``apb_pready`` can stay low for about 2,150 core cycles.
     - The solver leaves the banks to APB in one cycle of every 64, and a
       read completes within 16 ``apb_pclk`` cycles (interface 5.4).
     - rs_engine_tb +test=errors, a bank read during a solve within 16
       ``apb_pclk`` cycles. Passed at c6e2b80 (bank reads answered within the bound).
   * - R11
     - low
     - M5 is vertical, so port wires crossing the spine-side banks of a
       slice have only M6, about 300 wires on about 690 free tracks per
       half.
     - Port wires cross on M6, and M6 grid reinforcement stays out of
       that band (spec 8.2).
     - Global-route congestion on M6 over the spine-side banks, read at
       each slice placement. Measured at the first slice placement: about 42 nets cross each spine-side bank on M6 against about 620 free tracks (4_place_port_band.rpt).
   * - S1
     - high
     - Decode outputs read the rows by output number, but a step's pivot
       need not be its own number. For ``H = [C | I]`` of a 10+8 code
       with data strip 3 and parity strip 16 erased, the second step
       pivots row 6, so reading row 1 returns a check equation instead
       of strip 16.
     - The solver records ``pivot(t)``. A decode pass reads row
       ``pivot(first + o)`` and labels the output with strip
       ``E_(first + o)`` (interface 1.3 and 4.2, spec 2.3).
     - model/test_model.py, pivot map (0, 6) for that case.
       rs_engine_tb +test=decode, mixed data and parity erasures compared
       with the model. Passed at c6e2b80.
   * - S2
     - high
     - A window of the last 40 matrix columns holds strips that are never
       streamed. A 504+8 encode streams strips 0 to 503, so 8 of the
       columns 472 to 511 never come and the window is 32 tiles (2,048
       cycles), less than the 2,270 cycles of the load and solve. Host
       and block can also disagree on when matrix words are allowed.
     - The window is the 40 highest strip indices streamed, counted down
       from ``span`` and skipping erased strips, and the first tile
       boundary for the next matrix is stated (interface 4.6, spec 4.2).
     - model/test_model.py, window strips of that case. rs_engine_tb
       +test=window, a 504+8 encode with ``span`` = 503 and the next
       matrix at the first allowed boundary, and a decode with erased
       strips in the window's range. Passed at c6e2b80.
   * - S3
     - high
     - A pass whose matrix is not in the state it needs, or whose
       descriptor is invalid, waits for a matrix that never comes and
       blocks the stream for good.
     - Such a pass is discarded. It accepts and drops its tiles, gives no
       output, and sets ``pass_done`` with ``err_nomatrix`` or
       ``err_descriptor``, which can raise ``apb_irq`` (interface 4.5).
     - rs_engine_tb +test=errors, encode and decode passes without a
       matrix and invalid descriptors, with the stream moving on. Passed at c6e2b80.
   * - S4
     - high
     - Power activity averaged over the sustained run hardly counts the
       solver, since elimination runs about 6.6% of a 504-tile pass, so
       IR is judged at too low a load.
     - Power activity is taken only between ``virus_start_ns`` and
       ``virus_end_ns``, while elimination runs continuously with all
       lanes, rows and SRAMs active. Throughput figures come from the
       whole run (spec 9.3).
     - rs_engine_tb +test=workload prints both times, and the sign-off
       power window uses them. The bench prints both times (61,156 ns and 62,655 ns at c6e2b80); the power run is open.
   * - S5
     - high
     - An APB bank write during a solve changes a row that the
       elimination has already used, and the solve still ends with the
       matrix marked valid and solved.
     - Bank writes are refused with ``apb_pslverr`` and leave the bank
       unchanged from the first matrix word until the solve ends, and
       while a pass uses the banks (interface 5.4).
     - rs_engine_tb +test=errors, bank writes during a load, a solve and a
       pass refused, and the following decode correct. Passed at c6e2b80.
   * - D1
     - medium
     - Drain as built. A pass drains its outputs one tile each after its
       last tile with the ingress held, so it takes ``64 k + 64 q + L``
       cycles. Back-to-back 10+4 encodes take 907 cycles for 640 words
       (0.71 words per cycle against 0.83 planned), and a one-tile
       4-output pass takes 331 cycles.
     - None in this implementation. A 4-output pass costs 139 cycles more
       than planned at ``L`` = 11. Tiles keep 64 cycles, and
       ``words_per_cycle`` is recorded without a target. The planned
       overlap of row 0 with the final tile and of row 1 with the next
       pass's first tile is an open item (spec 3.3). This is an
       architecture change and awaits the same review.
     - rs_engine_tb +test=encode, passes measured against
       ``64 k + 64 q + L`` with ``L`` at most 24. ``words_per_cycle``
       from rs_engine_tb +test=workload. Passed at c6e2b80.

2. Test status
==============

The results above come from ``signoff run --only lock,design,bench`` at
both levels on commit c6e2b80, from the flow's placement reports and
from the solver's own unit simulation, which is not committed. The
reference model's self-test (model/test_model.py) passes. The power run,
the netlist runs and the mutation check have not run, so the rows that
rest on them are open.
