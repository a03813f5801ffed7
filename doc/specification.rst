..
   ==========================================================================
   specification.rst -- design, floorplan and clocking of Mealhada-RSE
   ==========================================================================

==================================
Mealhada-RSE Design Specification
==================================

Mealhada-RSE is the Reed-Solomon erasure engine of a storage DPU. It
encodes and rebuilds stripes of up to 512 strips, of which up to 8 are
parity, over GF(2^16) built as GF((2^8)^2) with a Cauchy parity-check
matrix. Strips arrive as 4 KB tiles of 64 words of 512 bits, one word per
cycle at 1.067 GHz, and every word is split into four 128-bit column
slices that are processed by four copies of one hardened partition. What
is seen at the ports and registers is defined in the Mealhada-RSE
Interface Specification, which this document cites by section.

1. Design
=========

1.1 Levels
----------

The design has two levels, which keep these names in every file, limits
file and report. The cell counts are planning estimates.

==========  =========  ====================  ==================  =======================
Level       Module     Instances             Planned cells       SRAMs
==========  =========  ====================  ==================  =======================
Top         rs_engine  1                     17,000 (own logic)  8 x fakeram7_128x64
Slice       rs_slice   4 (u_slice0 to 3)     24,000              4 x fakeram7_64x256
==========  =========  ====================  ==================  =======================

The placed design holds about 113,000 cells (4 x 24,000 + 17,000) and 24
SRAMs, of which 41,000 cells are unique logic.

1.2 Data flow
-------------

Normal operation is a pass. The sequencer takes a pass descriptor from the
queue and the ingress accepts the pass's data tiles. The strip index of
each tile selects one matrix column, and the coefficient broadcast sends
the ``ROWS`` coefficients of that column to all four slices before the
tile's first word reaches the multipliers. Each slice multiplies its 8
symbols by the ``ROWS`` coefficients and adds the products to the
accumulators of the same word address. After the last tile of the pass the
accumulators hold up to ``ROWS`` output tiles, which leave on the egress
one after the other (section 3.3).

The matrix is loaded in band on the input stream. For decoding, the
solver reduces the loaded parity-check matrix by Gauss-Jordan elimination
before the decode passes start. The units of the design are listed in the
following table.

==================  =====  ======================================================
Unit                Level  Function
==================  =====  ======================================================
rs_ingress          top    input registers at the pins, skid buffer, framing,
                           delay line, repeater stage toward the slices
rs_egress           top    repeater stage from the slices, output registers
rs_coef_broadcast   top    coefficient fetch, read-ahead buffer, row selection,
                           broadcast register to the slices
rs_sequencer        top    descriptor dispatch, passes, drains, solve control,
                           matrix state, MBIST start rules, events
rs_solver           top    eight matrix banks, bank arbiter, elimination, GF
                           inverter, pivot broadcast, MBIST of the matrix banks
rs_host_port        top    APB register file, descriptor FIFO, every crossing
                           between apb_pclk and core_clk
rs_slice            slice  8 lanes x ``ROWS`` rows of multiply-accumulate, four
                           accumulator banks, location map, MBIST of its banks
==================  =====  ======================================================

SRAMs, clock gates and synchronizers are instantiated through the wrappers
rs_sram_64x256, rs_sram_128x64, rs_clock_gate and rs_sync.

1.3 Sizing rule
---------------

``ROWS`` is the number of accumulator rows per pass, and so the number of
outputs per pass. It is planned at 4 and may be set to 3 once the first
synthesis gives the area. A value above 4 does not fit, because one
address of a bank pair holds 512 bits, which is exactly four 128-bit rows
of a slice. The requirement's range of 3 to 6 is cut to 3 and 4 by that
geometry. ``ROWS`` is a default parameter of rs_slice and rs_engine and is
never overridden at an instance.

The cell counts of the first synthesis (ASAP7 SS, LVT and RVT, before
scan swap and hold repair) are given in the following table. The placed
total counts four slices and the top after placement.

==============  =============  =================  ==============  ===========
Level           Planned cells  Synthesized cells  Cell area um2   Flip-flops
==============  =============  =================  ==============  ===========
rs_slice        24,000         23,557             3,251           2,486
rs_engine own   17,000         46,101             7,188           12,983
Placed total    113,000        142,742            --              22,593
==============  =============  =================  ==============  ===========

``ROWS = 4`` comes nearest the slice estimate (``ROWS = 3`` gave 18,042
cells), so ``ROWS`` is 4. The top's own logic is 2.7 times its estimate.
Most of the difference is flip-flops in the egress FIFO, the read-ahead
buffer and the ingress delay line, and the solver's 18 GF(2^16)
multipliers (about 7,500 cells).

2. Arithmetic
=============

2.1 Field
---------

The base field GF(2^8) uses the polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D), for which x is primitive. Symbols are elements ``a1 y + a0`` of
GF((2^8)^2), where ``y`` is a root of y^2 + y + 0x20. The constant 0x20 is
the smallest for which that polynomial has no root in GF(2^8). Field
layout and the product formula are given in the interface specification,
section 1.1.

A product takes three GF(2^8) multipliers and a multiplication by the
constant 0x20 (rs_gf16_mul). The inverse goes through the norm
``N = a0 (a0 + a1) + 0x20 a1^2``, which lies in GF(2^8), so
``1 / (a1 y + a0) = (a1 y + a0 + a1) / N`` and one GF(2^8) inverter serves
(rs_gf16_inv).

2.2 Code and matrix
-------------------

The code is systematic. A stripe of ``k`` data strips (indices 0 to k-1)
and ``m`` parity strips (indices k to k+m-1) satisfies ``H c = 0`` for each
symbol position, with the parity-check matrix ``H = [C | I]`` of the
interface specification, section 1.3. The Cauchy part is
``C[i][j] = 1 / (x_i + y_j)`` with ``x_i = i`` and ``y_j = 8 + j``. The
sets {0 to 7} and {8 to 511} are disjoint, so every ``x_i + y_j`` is
nonzero and every square submatrix of ``C`` is nonsingular. Any ``e``
erasures with ``e <= m`` therefore leave a solvable system, and the code
is MDS for every ``k + m <= 512``.

An encode pass uses ``row(o) = first + o`` and yields parity strip
``k + first + o``, since row ``i`` of ``H`` gives
``c[k+i] = sum over j of C[i][j] c[j]``.

2.3 Elimination and pivot map
-----------------------------

Step ``t`` of a solve eliminates column ``E_t`` in the order of the
interface specification, section 1.3. Its pivot is the lowest-numbered row
that has not been a pivot and has a nonzero symbol in that column, and the
row is recorded as ``pivot(t)``. After the last step, row ``pivot(t)``
holds a unit in column ``E_t`` and zeros in the other erased columns, so
it expresses ``E_t`` as a sum over the surviving strips. Output ``o`` of a
decode pass therefore reads row ``pivot(first + o)``, and its strip index
is ``E_(first + o)``.

The pivot row is not in general ``t``. With ``H = [C | I]`` of a 10+8 code
and erased strips 3 and 16 (data strip 3 and the seventh parity strip),
step 0 pivots row 0 and step 1 finds column 16 still a unit in row 6, so
``pivot = (0, 6)``. Reading row 1 for output 1 would return a check
equation instead of strip 16. A repeated erased strip finds only used rows
in its column, so the solve aborts.

3. Slice
========

3.1 Pipeline
------------

The slice takes a word at its ports from the top's repeater registers and
writes the new sums three cycles later. The stages are listed in the
following table, where ``c`` is the cycle in which the word is at the
slice ports.

=====  =======  ============================================================
Stage  Cycle    Work
=====  =======  ============================================================
S0     c        bank read issued to the pair that the location map names
S1     c + 1    word and coefficients registered, 8 x ``ROWS`` products
S2     c + 2    products and read data registered, partial sums added
S3     c + 3    sums registered and written to the free pair
=====  =======  ============================================================

A drain read presented at the slice ports in cycle ``c`` gives its word at
``out_data`` in cycle ``c + 3``. If placed timing calls for a two-stage
multiplier, the slice gains one stage and the top's ingress delay line
grows by one. ``L`` (section 3.4) then grows by at most three cycles, one
in the delay line, one in the wait for the last write before the drain and
one on the drain word's way out of the slice.

3.2 Bank scheduling
-------------------

The four 64x256 single-port banks form pair A (banks 0 and 1) and pair B
(banks 2 and 3). Rows 0 and 1 sit in banks 0 and 2, rows 2 and 3 in banks
1 and 3, each row at bits ``[128 (r mod 2) + 127 : 128 (r mod 2)]`` of its
bank word. Every word address has a slot in both pairs.

In every cycle a tile reads the partial sums of one word from the pair
that holds them and writes the new sums of an earlier word to the other
pair, so every bank is accessed in every cycle. The write trails the read
by three cycles, and at a tile boundary the last three words of one tile
are written while the next tile reads its first three words, which may
sit in the same pair. The pair written is therefore chosen at the write
as the one not read in that cycle, and a 64-bit location map in each
slice records which pair holds each word. When nothing is read in that
cycle, the write goes to the pair that does not hold the word's old sums.
The first tile of a pass reads nothing and writes products only. The map
is cleared to pair A by the core reset. With this rule every bank takes
at most one access per cycle, and tiles take 64 cycles.

3.3 Drain
---------

The drain rule below is built in this first implementation. It is a
change of the planned architecture and was reviewed as the plan was
(Mealhada-RSE Design Review Findings, D1). It is kept for this release.

After the last tile of a pass, the pass drains. Outputs 0 to ``q - 1``
are read from the banks one after the other, one 64-word tile each in
ascending word order, while ``s_axis_tready`` is held low. A drain read
takes the word from the pair that the location map names. The first drain
read reaches the slices after the last word's sums have been written
(section 3.4), so it never meets a pending write. The next pass starts
after the last output word has been taken (interface specification,
section 4.2). Back-pressure on ``m_axis_tready`` stops the drain reads and
holds the ingress, so no output can be overwritten and no waiting rows
have to be tracked across passes.

A pass of ``k`` tiles and ``q`` outputs, streamed with no gaps and drained
with ``m_axis_tready`` high, therefore takes ``64 k + 64 q + L`` cycles
from its first input word to its last output word, both counted, and
``s_axis_tready`` is low for the last ``64 q + L`` of them. The planned
drain took ``64 k + 128`` cycles for four outputs, but never less than
``64 q``, since the egress carries one word per cycle. The cost is
compared in the following table for the measured ``L = 12``.

==================================  =======  ========  ===========  ===========
Pass                                Planned  As built  Planned      As built
                                    cycles   cycles    words/cycle  words/cycle
==================================  =======  ========  ===========  ===========
10 tiles, 4 outputs                 768      908       0.833        0.705
1 tile, 4 outputs                   256      332       0.250        0.193
504 tiles, 4 outputs                32,384   32,524    0.996        0.992
10 tiles, 3 outputs at ROWS = 3     640      844       1.000        0.758
==================================  =======  ========  ===========  ===========

The drain costs 140 cycles more than planned for a four-output pass of
two or more tiles, 76 cycles for a one-tile pass and 204 cycles for the
10-tile pass at ``ROWS = 3``. Tiles still take 64 cycles, which is the
target of ``tile_cycles`` (section 11). The requirement asks for one
512-bit word per cycle. The sustained decode stripe takes 0.992 words per
cycle and back-to-back 10+4 encodes 0.705, and whether these meet the
requirement is open with the customer (section 14). ``words_per_cycle``
is therefore recorded without a target.

The planned drain sent row 0 straight from the final tile, read row 1
during the first tile of the next pass, which reads no partial sums, and
carried the third row in the free quarter of the written pair at
``ROWS = 3``. For a one-tile pass the final tile is also the first, so
row 0 of a pass and row 1 of the pass before would have needed the same
64 cycles of the egress, and such a pass could not take less than 256
cycles. None of the planned drain is built, and it is a candidate for a
later release.

3.4 Pass latency
----------------

``L`` counts the cycles that a pass takes beyond its input and output
words, from its first input word to its last output word with both
counted. It equals the number of cycles between the last input word and
the first output word. The path that sets it is given in the following
table, where ``P`` is the cycle in which the last input word of a pass is
taken at the pins.

=======  ==================================================================
Cycle    Event
=======  ==================================================================
P        last input word taken at the pins
P + 1    word in the input register, the head of the skid buffer
P + 2    word in the first delay-line stage
P + 3    word in the second delay-line stage
P + 4    word in the repeater stage, at the slice ports (S0)
P + 7    its sums written (S3), first drain read issued
P + 8    drain read at the slice ports (S0)
P + 11   drain word at the slice's ``out_data``
P + 12   drain word in an egress entry
P + 13   first output word in the output register, at the pins
=======  ==================================================================

From the pins to a slice port a word therefore passes four registers: the
input register, two delay-line stages and the repeater. The input
register is the head of a two-entry skid buffer, whose second entry holds
a word only while the head waits. A tile's coefficients reach the slices
three cycles after its first word leaves the skid buffer, so the delay
line after it is three stages deep, the last being the repeater. The
sequencer issues the first drain read in the cycle in which the last
word's sums are written, so the read reaches the slices four cycles after
that word. A drain word is at the pins six cycles after its read is
issued, and the credit of a word taken there returns one cycle later. The
egress therefore issues drain reads against seven credits and holds their
words in six entries and the output register.

``L`` is 12 cycles. The testbench measures it as ``pass_latency`` on
encode passes of 10 tiles with 4 outputs, 3 tiles with 2 and 1 tile with
1, and finds 12 for all three (rs_engine sign-off run on the layout of
fb8101a). It must not exceed 24 cycles in any build. The next pass can
take its first word in the cycle after the last output word of a pass is
taken.

4. Top-level units
==================

4.1 Ingress and egress
----------------------

The input and output registers stand next to the south pins. The ingress
adds a skid buffer behind the registered ``s_axis_tready`` to absorb the
words in flight, frames the stream by counting words (interface
specification, section 3.4), delays the data as long as the coefficient
fetch takes, and adds one repeater stage toward each slice. Slice ``s``
takes bytes ``16 s`` to ``16 s + 15`` of the word. The egress gathers the
four 128-bit drain words through one repeater stage and drives
``m_axis_*`` from registers. Drain reads are issued only when the egress
has room for their words.

4.2 Coefficient broadcast and read-ahead window
-----------------------------------------------

At the first word of a tile the broadcast reads the tile's column from all
eight matrix banks in one access (``COEF_LATENCY`` = 2 cycles), selects the
``ROWS`` rows of the pass by ``row(o)``, and registers them toward the
slices for the 64 words of the tile.

A release pass reads the coefficients of its window into a buffer at its
start. The window is the 40 highest strip indices that the pass streams,
counted down from ``span`` and leaving out the erased strips of a decode
pass, and the buffer holds 40 x 4 x 16 = 2,560 bits. The window opens once
the buffer is full and at most 40 tiles remain, and from then on the banks
are free for the next matrix load and solve. The window's strips, its
opening and the first tile boundary at which the host may send the next
matrix are defined in the interface specification, section 4.6.

For a 504+8 encode that streams strips 0 to 503 with ``span = 503``, the
window holds strips 464 to 503 and the next matrix may follow tile 464.
From that boundary the load and the remaining 39 tiles stream for
128 + 2,496 = 2,624 cycles. The load and an 8-erasure solve take 2,214
cycles in the solver's own simulation (section 4.4), so the solve ends
410 cycles before the end of the last tile. The testbench bounds them at
2,272 cycles (section 11), which leaves at least 352.

4.3 Sequencer and jobs
----------------------

The descriptors, their fields and their validity rules are given in the
interface specification, section 4.1. A pass starts and drains as
section 4.2 there states, a matrix load is accepted or dropped as in
section 4.3, and a solve waits and runs as in section 4.4. The matrix
state and the discarded pass, which accepts and drops its tiles so that an
invalid matrix can never block the stream, are defined in section 4.5.
APB bank writes are refused while a load, a solve or a pass uses the banks
(section 5.4), so the solver makes every access that the arbiter grants.

Bank access priority is coefficient read, then matrix load, then solver,
then APB. While the solver runs, it leaves the banks to APB in one cycle
of every 64.

4.4 Solver
----------

Bank ``r`` (rs_matrix_bank, eight copies) holds matrix row ``r`` as 128
words of 64 bits, 4 symbols per word. A step reads the word of column
``E_t`` in every bank, picks the pivot row, and inverts the pivot symbol
in the one GF inverter. It then streams the pivot row through two
normalizing multipliers into the 32-bit pivot register in the centre of
the solver, 2 symbols per cycle. That register drives the broadcast
registers of all eight banks in one cycle, with repeaters only. Each bank
alternates reading and writing its words and runs 2 multiply-accumulates
per cycle (``row + factor x pivot``), so a word of 4 symbols takes 2
cycles. The path from the pivot-row read to the updated word written in
every bank takes at most 8 cycles.

The search for the next pivot and its inversion run while the current
step sweeps the banks. Each sweep starts at the word that holds the next
erased column, and the updated symbols of that column are taken from the
sweep's first write. A solve opens with a one-word sweep that picks up
column ``E_0``. The inverter has two pipeline registers, so its result is
taken in the third cycle after its input is loaded. A coefficient read or
APB access during a solve stops the sweep, and the sweep re-reads what that
access overwrote, which costs 3 cycles.

The solve time is given in the following table, as measured in the
solver's unit simulation.

================================================================  =========
Item                                                              Cycles
================================================================  =========
matrix load, 128 words with no gaps                               128
opening sweep and first step (e = 1)                              280
one further step                                                  258 to 262
8-erasure solve                                                   2,086
8-erasure solve from its first matrix word                        2,214
APB read in every slot during the solve, added                    about 100
target                                                            2,500
================================================================  =========

A solve of ``e`` steps therefore stays within ``262 e + 24`` cycles with
no other bank traffic (interface specification, section 4.4). The margin
of the 8-erasure solve to the target is 286 cycles (11%), or about 186
cycles with APB reads in every slot. The testbench bounds the same solve
at 2,272 cycles from its first matrix word, since it reads the end over
APB (section 11). The reference model times a solve at the plan's bound
of 270 cycles per step and 16 more, which with the load gives 2,304
cycles, so its solve figures are conservative.

5. Clocks and modes
===================

5.1 Clocks
----------

One 64-bit LPDDR5X-8533 interface feeds each engine with 68.3 GB/s. One
64-byte word per cycle takes 68.3 GB/s / 64 B = 1.067 GHz, so the core
period is 0.937 ns. The clocks are listed in the following table.

==========  ==========  ===========  =====  =======================================
Clock       Port        func         shift  Domain
==========  ==========  ===========  =====  =======================================
core_clk    core_clk    0.937 ns     10 ns  datapath, solver, sequencer, MBIST
apb_clk     apb_pclk    10 ns        10 ns  APB register file
==========  ==========  ===========  =====  =======================================

apb_clk is asynchronous to core_clk. In scan shift both clock pins carry
the 100 MHz test clock of the chip's test controller, so the block has no
clock multiplexer. The two clocks are asynchronous in both modes, since no
scan chain crosses between them. Uncertainty is 28 ps for setup and 8 ps
for hold in both modes.

5.2 Modes and corners
---------------------

The modes are func (``scan_en`` = 0) and shift (``scan_en`` = 1). Setup is
closed at SS (0.63 V, 100 C) with 5% OCV. Hold is closed at SS and at FF
(0.77 V, 0 C).

5.3 Clock structure
-------------------

The trees are built by the flow's clock-tree stage (flow/cts.tcl) on
LVT buffers (BUFx4, BUFx8 and BUFx12) in clusters of up to 16 sinks within
30 um, with clock wires estimated on M5. The structure is as follows.

* Each slice builds its own tree from its clock pin. The clock pins of
  the four accumulator banks are taken off the net before the tree is
  built, and each bank then gets a buffer of its own beside its pin, fed
  from the same net as the nearest leaf buffer of the ungated register
  tree, so that the banks are clocked with the flip-flops around them.
* In the top, core_clk enters on the north edge. A root buffer beside the
  port drives a trunk down the spine to a tap between the four slice
  clock pins. The tree builder builds the register tree of the top, with
  the clock gates (rs_clock_gate) on its macro tree, and its two trees
  hang on the root and the tap. The eight matrix banks are hung on the
  register tree in the same way as the slice banks.
* A gated tree whose last H-tree nets span more than 60 um (the ingress
  stages' r2 and r3 trees, 512 registers each in two columns the height
  of the die) gets one level more: each last net is cut in two, with a
  buffer at each half's centre.
* The tree is then balanced on the timer's arrivals at SS. Wires over
  75 um get repeaters, slow nets are split once and then sized up (clock
  gates from ICGx1 to ICGx3 among them) until no clock pin is over 45 ps
  at SS on placement parasitics, and delay stages bring every register
  into a 36 ps window below the latest. Each matrix bank's clock buffer
  is fed from the ungated net within 30 um that clocks the bank about
  30 ps ahead of the registers' mean, since the banks' write inputs hold
  50 ps.
* Hold is repaired at the top with the kit's HB delay cells as well as
  buffers (the platform bars them with its other *xp* cells; the flow
  frees them for hold repair alone).
* The slices take their clock from the tap through an H of equal
  branches: one buffer for each side of the spine and one beside each
  slice clock pin. Delay buffers go ahead of the branches, or of the tree
  builder's trees, until the slice registers see the top registers' mean
  arrival at SS, counting the slice's own insertion delay.
* apb_pclk has its own tree over the host port at the north end of the
  spine.
* Once the tree is built, each scan chain keeps its flip-flops and its
  ends, and takes the flip-flops in order of falling clock arrival, leaf
  net by leaf net, so that shift paths launch no earlier than they
  capture (section 7.1).

The built trees are given in the following table, at SS with placement
parasitics after the tree stage (commit 6443100 for the slice, and the
tree of 1e9dd74's flow on release 1.0's placement for the top,
runs/2026-12-28-top-tree-balance.rst).

=============================  ================  ================
Item                           rs_slice          rs_engine
=============================  ================  ================
register arrival, mean         256 ps            473 ps
register arrival, spread       52 ps             57 ps
slice pin arrival              --                264 ps
=============================  ================  ================

If the constraints limit the slew on clock paths, the slew is measured on
the final layout at every clock-tree pin in each corner and mode, and the
tree is built to meet the limit at the slow corner.

6. Resets
=========

Each domain has its own reset. Every flip-flop is a scan flip-flop with a
synchronous reset, because the kit has no scan flip-flop with an
asynchronous one. The reset pin may change at any time and is sampled by
a two-flop synchronizer (rs_reset_sync) in its own domain, so assertion
and release both reach the logic two or three rising edges of that clock
after the pin changes. The domain's clock must therefore run while its
reset is low. No port accepts a transfer while the logic behind it is in
reset. The outcome of each reset at the ports is given in the interface
specification, section 6.

6.1 Queue flush
---------------

A reset of either domain empties the descriptor FIFO on both sides and
leaves the other domain running. The side that enters reset sends a flush
request through a synchronizer, which forces the other side's flags empty
(core side) or full (APB side). The other side clears its pointer and
acknowledges through a synchronizer, and neither pointer moves before the
acknowledge. ``STATUS.core_reset`` is high until the handshake has
completed.

6.2 Minimum reset lengths
-------------------------

A reset is long enough when the flush of its own side has completed by the
time its synchronizer releases the domain, so that every port works in the
first cycle after the domain leaves reset. With ``Tx`` the period of the
domain in reset and ``Tp`` that of the other domain, the worst case of each
step is counted from the pin falling, with one cycle of metastability in
every synchronizer: 4 ``Tx`` until the flush state machine raises its
request, 4 ``Tp`` until the other side has cleared its sources and echoed
it, 4 ``Tx`` until the echo is seen and the own sources are cleared, and
1 ``Tx`` to the done state. Because the release of the pin reaches the
logic no sooner than one period after the pin rises, the pin must stay low
for at least ``8 Tx + 4 Tp``.

The minimum lengths are listed in the following table. The core pipelines
clear in the first cycle of the synchronized reset, so the crossing logic
sets both figures.

=============  =====================  ==========================  ================
Reset          Bound                  Minimum length              Other clock
=============  =====================  ==========================  ================
core_rst_n     8 Tc + 4 Ta = 47.5 ns  52 core_clk cycles          5 apb_pclk cycles
apb_presetn    8 Ta + 4 Tc = 83.8 ns  9 apb_pclk cycles           97 core_clk cycles
both           each as above          each as above               --
=============  =====================  ==========================  ================

Both resets together need no more than each alone, because each side
answers the other's request while it is in reset itself. A reset that
arrives while an earlier flush is still under way, or one from a random
power-up state, needs no extra time, because the request toggles once per
reset and an illegal handshake state restarts the flush.

While ``apb_presetn`` is released, ``apb_pready`` stays low until the
synchronizer has released the APB logic, so a transfer that starts in the
first cycle after the pin rises completes with at most two wait states.
``STATUS.core_reset`` rises within 4 Tc + 3 Ta (33.8 ns) of the core pin
falling and falls within 4 Tc + 4 Ta (43.8 ns) of it rising.

7. Test
=======

7.1 Scan
--------

Full scan is used, with scan flip-flops throughout and clock gates opened
by ``scan_en`` on their test enable. Each domain has its own chains, and
no chain crosses domains. The top has 10 chains, which are listed in the
following table, with their lengths in flip-flops from the placement of
commit 6443100 (a slice chain holds 1,243).

=======  ==============================================  ==============
Chain    Content                                         Length
=======  ==============================================  ==============
0 to 7   chain ``2 s + c`` runs through chain ``c`` of   2,468 to 2,469
         u_slice\ ``s``
8        core_clk flip-flops of the top                  2,468
9        apb_pclk flip-flops                             723
=======  ==============================================  ==============

Each slice has two chains on its ``scan_in`` and ``scan_out`` ports.
Chains are stitched by location after placement, which sets each chain's
flip-flops. After the clock tree is built, the top's flip-flops of each
chain are taken in order of falling clock arrival, leaf net by leaf net,
because neighbours by location can sit on tree branches up to 190 ps
apart. A chain never ends on the first stage of a synchronizer.

7.2 MBIST
---------

Memory BIST covers all 24 SRAMs with March C- (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0), which takes 10 cycles per address. Each
slice tests its four banks in parallel in 640 cycles, and the solver's
engine tests the eight matrix banks in parallel in 1,280 cycles, at the
same time as the slices. The start write reaches the engines within 6
core_clk cycles of its end, the last read is compared 2 cycles after the
test, and the end reaches ``STATUS`` within 2 core_clk and 3 apb_pclk
cycles, which makes at most 1,290 core_clk and 3 apb_pclk cycles, or 1,323
core_clk cycles. A test therefore ends within 1,400 core_clk cycles of the
start write, counted to ``STATUS`` showing the end. The start rules, the
result layout and the state left behind are those of the interface
specification, section 5.6. The MBIST logic is kept in the final netlist
and is simulated there.

8. Floorplan
============

The sizes in sections 8.1 and 8.2 are derived from the plan's cell
estimates and the SRAM abstracts, with a 2 um halo around every SRAM. The
floorplan scripts set the built sizes from the first synthesis. The slice
outline is sized for 48% utilization counting a hold buffer on each of
the 1,056 SRAM inputs, and the top outline follows from the slice, the
channels and the spine. The built sizes are given in the following table,
from the placement at commit c6e2b80.

=======================================  ==============  ===============
Item                                     Planned         Built
=======================================  ==============  ===============
slice outline (um)                       140 x 116       132.3 x 111.2
slice utilization at placement           48%             46.9%
top outline (um)                         375 x 250       353.2 x 235.4
channel between north and south slices   at most 12 um   10.74 um
spine between the slice columns          89 um           86.45 um
top utilization at placement             --              50.7%
=======================================  ==============  ===============

8.1 Top
-------

The top is a rectangle of about 375 x 250 um (3:2, long side south). The
slices sit at the corners, u_slice0 south-west, u_slice1 north-west,
u_slice2 north-east and u_slice3 south-east, so that the byte order of the
south pins runs through them. The east slices are mirrored (FN), so the
wide ports of all four face the spine. The outline is derived in the
following table.

=====================================  ===============================  ========
Item                                   Derivation                       Size um
=====================================  ===============================  ========
width                                  3 + 140 + 89 + 140 + 3           375
height                                 3 + 116 + 12 + 116 + 3           250
spine between the slice columns        south pins, below                89
channel between north and south slice  limit 12 um                      12
core margin at each edge                                                3
=====================================  ===============================  ========

The spine width is set by the 1,062 stream pins on the south edge, which
are centred on the spine on two vertical layers, M5 and M7. At one pin on
every third track (144 nm on M5, 192 nm on M7) the two layers take 12.2
pins per um, so the pins need 87.4 um. Slices 0 and 3 connect sideways
near the south edge, and slices 1 and 2 through the spine.

The spine holds, from south to north, the stream registers and skid
buffer, the eight matrix banks in two columns of four facing the solver in
the centre, the sequencer and coefficient broadcast, and the APB register
file and MBIST controller. A bank column is 20.7 um wide and 102.4 um tall
with halos, and the columns stand 30 um apart, which leaves 17.6 um of the
spine beside them. The spine's 21,700 um2 less 4,240 um2 of banks and
halos give about 17,500 um2 for about 2,100 um2 of top cells, so the top is
limited by pins and wires, not by cell area.

The pivot broadcast runs from the pivot register in the centre to the
broadcast registers at the banks' pins. The farthest bank is 1.5 bank
pitches (38.4 um) from the centre vertically and 15 um horizontally, so
the span is about 54 um, within the 60 um planned for a one-cycle
broadcast with repeaters only. The span will be measured at placement.

8.2 Slice
---------

A slice is about 140 x 116 um, near-square at 48% standard-cell
utilization (standard cells over the core less SRAM footprints and halos),
because the GF arrays are XOR-dense. Its cell area is derived in the
following table.

===============================================  ===========
Item                                             Area um2
===============================================  ===========
outline 140 x 116                                16,240
four 64x256 SRAMs with 2 um halos (37.3 x 50.8)  7,570
area for standard cells                          8,670
cells at 48%                                     4,160
synthesis estimate                               2,950
hold buffers on about 1,050 SRAM inputs          about 150
margin for location logic, repair and growth     about 1,060
===============================================  ===========

The hold buffers are needed at FF because of the SRAMs' 50 ps hold time,
and they count in the cell budget. A 128 x 108 um slice would leave only
3,000 um2 for cells, which is too little.

The slice is split into two halves of 58 um. In each half the pair-A bank
and the pair-B bank of the same rows face each other across the
multiply-accumulate array of those rows, pins inward. The register column
for the ports stands on the spine side, and the port wires cross the
spine-side banks on M6. The banks block M1 to M4 and M5 is vertical, so
M6 carries about 300 port wires of a half over the bank's 46.8 um, on
about 690 free tracks. M6 grid reinforcement stays out of that band.

8.3 Layers and power grid
-------------------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. Each slice has M1 and M2 rails and M5 and M6 straps, and its M6
straps are its supply pins. The top adds M7 straps over the slices, M8 and
M9 straps, and bumps on a 50 um pitch with VDD and VSS alternating.

9. Power
========

9.1 IR-drop budget
------------------

Static IR drop is limited to 3% per rail at 1.25 times power-virus power,
for each slice alone and for the top with the slices in place. The drops
of the two levels add, so the limit is shared as 1.0% inside a slice and
2.0% in the top. Static drop scales with current, and the limits read at
1.0 times power are given in the following table.

======  ================  ================  ========================
Level   Share at 1.25 x   Limit at 1.0 x    At 0.7 V nominal
======  ================  ================  ========================
slice   1.0%              0.8%              5.6 mV
top     2.0%              1.6%              11.2 mV
======  ================  ================  ========================

9.2 SRAM power
--------------

Each 64x256 bank counts 1.8 mW and each 128x64 bank 0.7 mW, which gives
28.8 mW for the 16 accumulator banks and 5.6 mW for the 8 matrix banks.
The kit's SRAM Liberty carries about 3.0 mW of internal and leakage power
of its own, which sign-off would count on top of these figures. Sign-off
therefore reads a view of that Liberty built without power groups
(``make sram-views``, from scripts/sram_power_view.tcl), with every timing
arc kept. Each SRAM then counts its estimate and the switching of its pin
nets, about 0.04 mW: the IR step's instance powers are 1.84 mW for each
64x256 and 0.71 to 0.74 mW for each 128x64. Sign-off's power run on the
top's signed-off layout of 2830b6a, at TT over the virus interval, gave
133.4 mW for the whole engine, the slices counted by their own run
(25.46 mW each, layout of 1a184e3; runs/2026-12-29-top-clock-eco.rst).
At 1.25 times that power the engine draws 238 mA from 0.7 V. An estimate
of about 92 mW made before the layout is superseded by these figures.

9.3 Power virus
---------------

The sustained workload of the testbench is also the power virus. It
streams random symbols and coefficients through every lane and row, with
every SRAM accessed in every cycle, and runs an 8-erasure elimination
inside the read-ahead window of a release pass. Elimination runs only
about 2,150 cycles of a 504-tile pass (6.6%), so an average over the run
would leave out most of the solver's power. The bench therefore prints
``virus_start_ns`` and ``virus_end_ns`` around an interval in which
elimination runs continuously while tiles stream with all lanes, rows and
SRAMs active. Within the interval the accumulator banks are accessed in
every cycle, and each matrix bank, which reads and writes each of its 128
words once in an elimination step of 258 to 262 cycles (section 4.4), in
at least 256 of every 262 cycles (97.7%). Power activity is taken over
that interval only, and the throughput figures of section 11 over the
whole run.

10. Port budgets
================

10.1 Top
--------

The router abuts the stream ports, so each stream port gets 330 ps of the
cycle outside the block. The top's budgets are listed in the following
table.

==============  ========  ============  ============  ==================
Ports           Clock     Input delay   Output delay  Left in the block
==============  ========  ============  ============  ==================
s_axis_*        core_clk  330 ps        330 ps        579 ps
m_axis_*        core_clk  330 ps        330 ps        579 ps
apb_*           apb_clk   5 ns          5 ns          4.97 ns
scan_*          shift     5 ns          5 ns          4.97 ns
==============  ========  ============  ============  ==================

The time left in the block is the period less the external delay and the
28 ps setup uncertainty. It covers the clock latency of the port register,
its clock-to-output or setup time, and the wire to the pin. core_rst_n
and apb_presetn change at any time and are sampled only by their reset
synchronizers, so each is given 937 ps from the pin to its synchronizer,
with no hold check.

The minimum input and output delays are 0 ps, from the clock's mean
arrival at the registers. A stream input reaches its two capture
registers through its input buffer, about 12 ps at FF, and as a port path
gets no credit for the clock path that it shares with the reference
register, so the 5% derate on the clock latency counts in full. Those
paths take their hold delay on the data side; the capture registers are
clocked in the window with the others (section 5.3), within sign-off's
46.85 ps (5% of the period) of the mean.

10.2 Slice
----------

The slice ports are registered on both sides of the boundary, in the
top's repeater stage and in the slice. The 909 ps of a core cycle less
uncertainty is shared between the top's register and wire and the path
inside the slice. The path from ``coef_addr`` and ``in_valid`` goes through
the location-map lookup to the bank address pins within S0, so the slice
needs the larger share. The constraints derivation gives the split in the
following table, which is still to be confirmed against the top's placed
timing.

====================================  =====  ==========  ===========  ==============
Ports                                 Mode   Input       Output       Left in slice
                                             delay       delay
====================================  =====  ==========  ===========  ==============
in_*, coef_*, bist_start, core_rst_n  func   375 ps      --           534 ps
out_*, bist_busy, bist_fail           func   --          375 ps       534 ps
every data and scan port              shift  6,000 ps    6,000 ps     3,972 ps
====================================  =====  ==========  ===========  ==============

The top's 375 ps covers its register's clock-to-output (about 60 ps), the
repeated wire to the slice pin (up to 150 ps), the clock latency
difference between the levels (up to 30 ps) and 135 ps for derating and
placement. In shift the top's 5 ns outside its pins and up to 1 ns of
route to the slice are given to the slice ports.

11. Figures
===========

The testbench prints the following figures as ``FIGURE`` lines from the
sustained workload, which streams 504+8 decode stripes with a new 8-erasure pattern each. A
stripe is a matrix load in the window of the previous stripe, a solve of
8 erased strips and two decode passes of 504 tiles with 4 outputs each,
the second with ``release`` set.

================  =====================================================  ===========================
Figure            Meaning                                                Target
================  =====================================================  ===========================
tile_cycles       for each pass, the cycles from its first to its last   at most 64
                  input data word, both counted, less the cycles that
                  take matrix words, summed over the passes and
                  divided by their tiles (drain cycles not counted)
solve_cycles      cycles from the first matrix word of an 8-erasure      at most 2,500
                  solve over 512 columns to the APB read of ``EVENT``
                  that first shows ``solve_done``, the largest over
                  the stripes (an upper bound on the solve)
words_per_cycle   words taken in the run, data and matrix, over the      recorded, no target
                  cycles from the first input word of the first pass     (section 3.3)
                  to the last output word of the last pass
================  =====================================================  ===========================

The encode run prints ``pass_latency``, which is ``L`` (section 3.4) and
must not exceed 24, and ``r7_pass_cycles``, the period of back-to-back
encode passes of 10 tiles with 4 outputs, which is recorded.

With ``L = 12`` and no gaps, a stripe takes 128 + 2 x 32,524 = 65,176
cycles for 64,640 words, so ``words_per_cycle`` is 0.992 after the first
stripe. The run also counts the first stripe's matrix load, which comes
before the first pass, so its three stripes give 0.9924 rather than
0.9918. The reference model (model/rs_model.py) gives the figures for any
sequence of loads, solves and passes. Its pipeline latency
(``PIPELINE_LATENCY``) is 12 cycles, equal to the measured ``L``, and
the model's test ``test_model_latency_matches_bench`` fails when the two
differ.

12. Sizes and margins
=====================

The main sizes and their margins are summarized in the following table.
The solve figures come from the solver's own simulation and the other
values are planned.

====================================  ===================  ===========  ===========
Quantity                              Basis                Value        Margin
====================================  ===================  ===========  ===========
core period                           68.3 GB/s / 64 B     0.937 ns     --
8-erasure solve                       section 4.4          2,214        286 cycles
load and solve within the window      section 4.2          2,214        410 cycles
read-ahead buffer                     40 x 4 x 16 bits     2,560 bits   --
slice cell area at 48%                section 8.2          4,160 um2    1,060 um2
spine width                           section 8.1          89 um        1.6 um
pivot broadcast span                  section 8.1          54 um        6 um
stream port budget in the block       section 10.1         579 ps       --
IR drop, slice and top at 1.0 x       section 9.1          0.8%, 1.6%   --
====================================  ===================  ===========  ===========

13. RTL freeze
==============

The RTL is frozen at commit 4412629, which took the input valid off the
ingress clock gates after the first clock tree of the top. From the freeze
on, the RTL changes only for a reason from a report, a review or a failing
test, which the commit names. Coverage is measured in every CI run from
the freeze on.

The changes made after the freeze are listed in the following table.

==============  ==========================================  =====================================
Module          Change                                      Reason
==============  ==========================================  =====================================
rs_egress       output gate opens on a stored word, and     global route of the top: -53.3 ps at
                ``m_axis_tready`` selects the load          ``u_egress.u_out_gate.u_icg/ENA``
rs_sequencer    the read-ahead fill takes its erased-strip  a release pass filled its buffer by
                rule from the release pass as taken, not    the rule of the descriptor queued
                from the head of the queue                  behind it, so window tiles after the
                                                            next load added nothing (bench run
                                                            window, release pass cases)
==============  ==========================================  =====================================


The floorplan gives the top an outline of 353.214 x 235.44 um, a die area
of 83,161 um2, with the slices at 132.3 x 111.24 um (14,717 um2). The top
outline is to be added to the targets as a goal.

14. Open items
==============

The following items are open.

* Whether the engine meets the requirement of one 512-bit word per cycle
  is open with the customer. Tiles take 64 cycles, the sustained decode
  stripe takes 0.992 words per cycle and back-to-back 10+4 encodes 0.705
  (section 3.3).
* The planned drain overlap (section 3.3) is not built. It is a candidate
  for a later release.
* The pivot broadcast span is to be measured on the routed top.
