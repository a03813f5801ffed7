..
   ==========================================================================
   interface.rst -- ports, registers and descriptors of Mealhada-RSE
   ==========================================================================

======================================
Mealhada-RSE Interface Specification
======================================

Mealhada-RSE (module ``rs_engine``) is a GF(2^16) Reed-Solomon erasure
engine. It takes 4 KB tiles of strips on an AXI4-Stream input, multiplies
each tile by one column of a coefficient matrix and accumulates up to
``ROWS`` output tiles, which it returns on an AXI4-Stream output. The
matrix is loaded in band on the same stream. For decoding, the engine
reduces the parity-check matrix by Gauss-Jordan elimination itself. Jobs
are described by descriptors written over APB4. This document gives what
is seen at the ports and registers, fully enough to verify the block from.
The arithmetic, the internal structure and the floorplan are in the
specification.

1. Arithmetic
=============

1.1 Field
---------

Symbols are 16-bit elements of GF((2^8)^2). The base field GF(2^8) uses
the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D). A symbol ``s`` holds
``s[15:8] = a1`` and ``s[7:0] = a0`` and stands for ``a1 * y + a0``, where
``y`` is a root of y^2 + y + 0x20. The value 0x20 is the smallest element
of GF(2^8) for which this polynomial is irreducible. Addition is bitwise
XOR. The product of ``a = a1 y + a0`` and ``b = b1 y + b0`` is::

    (a1 b1 + a1 b0 + a0 b1) y + (a0 b0 + 0x20 a1 b1)

1.2 Tile arithmetic
-------------------

A tile is 64 words of 512 bits. Word ``w`` of a tile holds 32 symbols, and
symbol ``i`` sits in bits ``[16 i + 15 : 16 i]``. A pass with ``q``
outputs over tiles ``T_1`` to ``T_k`` of strips ``j_1`` to ``j_k``
produces output tiles ``O_0`` to ``O_(q-1)``, where each symbol is::

    O_o[w][i] = sum over t of  M[row(o)][j_t] * T_t[w][i]

``M`` is the matrix held in the engine and ``row(o)`` is the matrix row
that output ``o`` uses (section 4.2).

1.3 Matrix and code
-------------------

The matrix has 8 rows and 512 columns. The host loads it; the engine does
not construct it. For a systematic code with ``k`` data strips (indices 0
to k-1) and ``m`` parity strips (indices k to k+m-1), the host loads the
parity-check matrix ``H = [C | I]`` with the Cauchy matrix
``C[i][j] = 1 / (x_i + y_j)``, ``x_i = i`` and ``y_j = 8 + j``, as 16-bit
symbols. Rows m to 7 and columns k+m to 511 are zero. An encode pass with
``row(o) = o`` then yields parity strip ``k + o``.

For decoding, the host loads ``H`` and issues a solve descriptor with the
list of erased strips ``E_0`` to ``E_(e-1)`` (1 to 8 entries). Step ``t``
of the elimination takes column ``E_t``. Its pivot is the lowest-numbered
row that has not been a pivot in an earlier step and has a nonzero symbol
in that column. The pivot row is multiplied by the inverse of that symbol,
and every other row ``r`` of the eight is replaced by
``row_r + H[r][E_t] * pivot_row``. The pivot row of step ``t`` is recorded
as ``pivot(t)``. If no row qualifies, the solve aborts. After ``e`` steps
the columns ``E`` hold unit vectors, and a decode pass over the surviving
strips with ``row(o) = pivot(first + o)`` yields erased strip
``E_(first + o)``.

2. Ports
========

The ports of ``rs_engine`` are listed in the following table. All inputs
are sampled on the rising edge of their clock.

=====================  =====  =====  =========  ==============================================
Port                   Dir    Width  Clock      Function
=====================  =====  =====  =========  ==============================================
core_clk               in     1      --         core clock, 1.067 GHz (0.937 ns)
core_rst_n             in     1      async      core reset, active low
s_axis_tdata           in     512    core_clk   stream input data
s_axis_tuser           in     16     core_clk   stream input side band (section 3.1)
s_axis_tvalid          in     1      core_clk   stream input valid
s_axis_tready          out    1      core_clk   stream input ready, driven by a register
s_axis_tlast           in     1      core_clk   last word of a 64-word tile
m_axis_tdata           out    512    core_clk   stream output data
m_axis_tuser           out    16     core_clk   stream output side band (section 3.2)
m_axis_tvalid          out    1      core_clk   stream output valid
m_axis_tready          in     1      core_clk   stream output ready
m_axis_tlast           out    1      core_clk   last word of an output tile
apb_pclk               in     1      --         APB clock, 100 MHz, asynchronous to core_clk
apb_presetn            in     1      async      APB reset, active low
apb_psel               in     1      apb_pclk   APB select
apb_penable            in     1      apb_pclk   APB enable
apb_pwrite             in     1      apb_pclk   APB write
apb_paddr              in     12     apb_pclk   APB byte address
apb_pwdata             in     32     apb_pclk   APB write data
apb_pstrb              in     4      apb_pclk   APB write strobes
apb_pprot              in     3      apb_pclk   APB protection, ignored
apb_prdata             out    32     apb_pclk   APB read data
apb_pready             out    1      apb_pclk   APB ready
apb_pslverr            out    1      apb_pclk   APB error
apb_irq                out    1      apb_pclk   interrupt, active high, driven by a register
scan_en                in     1      --         scan shift enable, 0 in functional mode
scan_in                in     10     --         scan chain inputs
scan_out               out    10     --         scan chain outputs
=====================  =====  =====  =========  ==============================================

Both streams follow AXI4-Stream. A word is transferred in a cycle in
which TVALID and TREADY are both high. Once ``m_axis_tvalid`` is high, the
engine holds it and the other ``m_axis_*`` outputs until the word is
taken. The engine never waits for ``m_axis_tready`` before raising
``m_axis_tvalid``.

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored.
``scan_out`` carries the chain outputs in shift mode and has no function
otherwise.

3. Stream format
================

3.1 Input side band
-------------------

The fields of ``s_axis_tuser`` are listed below. Only the first word of a
tile (or of a matrix load) is decoded. On later words ``s_axis_tuser`` is
ignored except bit 9, which is compared (section 3.4).

======  ===========  =====================================================
Bits    Field        Meaning
======  ===========  =====================================================
8:0     strip        strip index of the tile, which selects matrix column
9       matrix       1: the word belongs to a matrix load
15:10   --           reserved, ignored
======  ===========  =====================================================

3.2 Output side band
--------------------

The fields of ``m_axis_tuser`` are listed below. They are constant over
the 64 words of an output tile.

======  ===========  =====================================================
Bits    Field        Meaning
======  ===========  =====================================================
8:0     strip        strip index of the output tile (section 4.2)
11:9    index        ``first + o``, the output's index in the descriptor
15:12   --           0
======  ===========  =====================================================

3.3 Tiles and matrix loads
--------------------------

A data tile is 64 consecutive words. A matrix load is 128 consecutive
words whose first word has ``s_axis_tuser[9] = 1``. Word ``a`` of a load
(``a`` = 0 to 127) carries, for each bank ``r`` = 0 to 7, bits
``[64 r + 63 : 64 r]`` = matrix row ``r``, columns ``4a`` to ``4a+3``, with
column ``4a + c`` in bits ``[64 r + 16 c + 15 : 64 r + 16 c]``.

An output tile is 64 words. Output word ``w`` of output ``o`` holds
``O_o[w]`` in the same symbol order as the input.

3.4 Framing
-----------

The engine frames the input stream by counting words: 64 for a tile and
128 for a matrix load. A core reset restarts the count, so the first word
taken after it is word 0 of a tile or a load. ``s_axis_tlast`` is expected
on words 63 (tile) and 63 and 127 (matrix load). A ``s_axis_tlast`` that
differs from this, or a ``s_axis_tuser[9]`` that differs from the first
word of its tile or load, sets ``EVENT.err_frame``. The word is processed
as the count says. ``m_axis_tlast`` is high on word 63 of every output
tile.

4. Jobs
=======

4.1 Descriptors
---------------

The host writes descriptors to ``DESC0``, ``DESC1`` and ``DESC2``. The
write to ``DESC2`` pushes the 96-bit value ``{DESC2, DESC1, DESC0}`` into
a four-entry queue. Descriptors leave the queue in order. Bits ``[1:0]``
give the type.

The pass descriptor (type 0) has these fields.

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
1:0      type         0
10:2     tiles        number of tiles in the pass, minus 1 (1 to 512 tiles)
13:11    outputs      number of outputs ``q``, minus 1 (1 to ROWS)
16:14    first        index of the first output (0 to 7)
17       decode       0: ``row(o) = first + o``; 1: ``row(o) = pivot(first + o)``
18       release      last pass of its matrix: opens the read-ahead window
27:19    base         encode only: output strip is ``base + first + o``,
                      modulo 512
31:28    --           0
40:32    span         highest strip index streamed in this pass (read-ahead window)
95:41    --           0
=======  ===========  ===========================================================

The solve descriptor (type 1) has these fields.

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
1:0      type         1
5:2      count        number of erased strips ``e``, 1 to 8, and erased fields
                      ``e`` to 7 are ignored
8:6      --           0
17:9     erased 0     strip index ``E_0``
...      ...          ...
80:72    erased 7     strip index ``E_7``, at bits ``[9 t + 17 : 9 t + 9]``
95:81    --           0
=======  ===========  ===========================================================

Fields marked 0 are written as 0 and ignored.

Types 2 and 3, a count of 0 or above 8, an output count above ``ROWS``,
``first + q`` above 8, and a decode pass with ``first + q`` above the last
solve's ``e`` are invalid. The descriptor checks come first, and the
check against the last solve's ``e`` applies only while the matrix is
solved (otherwise the pass is discarded with ``err_nomatrix``). An invalid pass runs as a discarded pass
(section 4.5) and sets ``EVENT.err_descriptor``. An invalid solve or type
is dropped and sets ``EVENT.err_descriptor``.

4.2 Passes
----------

A pass starts when it is at the head of the queue, no earlier pass is
running or draining, no solve is running or waiting, and no matrix load is
in progress. A pass does not start while the first word of a load waits at
the input. It then accepts exactly ``tiles`` data tiles. The strip index
of each tile selects the matrix column. The first tile of a pass
initializes the accumulators; it does not add to an earlier pass's
results. Data words that arrive while no pass runs wait at the input, and
``s_axis_tready`` falls once the input's two-word buffer is full.

After its last tile the pass drains. Outputs ``o = 0`` to ``q - 1`` leave
in that order, each as one 64-word tile in ascending word order. The
output strip index is ``base + first + o``, modulo 512, for an encode
pass and ``E_(first + o)`` of the last solve for a decode pass. While a
pass drains, ``s_axis_tready`` is low. ``PASS_COUNT`` increments and
``EVENT.pass_done`` is set when the last output word has been taken.

At the end of a drain or of MBIST the input is not ready, so a pass at the
head of the queue starts before a load that follows on the stream, and that
load is dropped. To run a pass on a new matrix, the host pushes it after
the first word of that load has been taken.

A pass with ``q`` outputs and ``k`` tiles, streamed with no gaps and
drained with ``m_axis_tready`` high, takes ``64 k + 64 q + L`` cycles from
its first input word to its last output word, where ``L`` is the pipeline
latency given in the specification. A tile takes 64 cycles.

4.3 Matrix loads
----------------

A matrix load writes all eight banks and clears the matrix state to
"loading". When its last word is written the matrix is valid and raw.
The outcome of a load is decided in the cycle in which its first word is
taken, by the conditions in the following table. Where the table makes a
load wait, the outcome is decided when the wait ends.

======================================================  ==================================================
Condition at the first matrix word                      Outcome
======================================================  ==================================================
no pass running, no solve running                       accepted
release pass running, read-ahead window open            accepted
solve running                                           the first two words are taken, then
                                                        ``s_axis_tready`` is low until it ends, then as
                                                        above
MBIST running                                           ``s_axis_tready`` low until it ends, then as above
APB bank write being made (section 5.4)                 held until it is made, at most 5 cycles, then
                                                        as above
any other pass running or draining                      all 128 words accepted and dropped, ``err_matrix``
======================================================  ==================================================

A dropped load leaves the matrix and its state as they were.

4.4 Solves
----------

A solve starts when it is at the head of the queue and no other solve
waits or runs. It then waits until the matrix is valid and raw, no load is
in progress, and the banks are free (no pass running, or a release pass
running with its window open). It then runs the ``e`` elimination steps.
While a solve waits or runs, passes behind it in the queue do not start.
Note that a solve that reaches the head while the banks still hold a raw
matrix starts on that matrix once the banks are free. To solve a new
matrix, the host pushes the solve descriptor after the first word of that
matrix's load has been sent. A load whose first word follows the last word
of the load that a waiting solve needs with fewer than two idle cycles
goes ahead of that solve, which then runs on the later matrix.

A solve of ``e`` steps takes at most ``262 e + 24`` cycles when nothing
else uses the banks. Each coefficient read or APB bank access made while
it runs adds 3 cycles. An 8-erasure solve finishes within 2,500 cycles of
the first word of its matrix load when the load is streamed with no gaps,
also with an APB bank read in every slot.

A solve that finds no pivot aborts, sets ``EVENT.err_solve`` and leaves
the matrix invalid. A write of 1 to ``CTRL.solve_abort`` aborts a solve
that waits or runs, with the same outcome. A solve that ends normally
sets the matrix valid and solved, records ``pivot(0)`` to ``pivot(e-1)``,
increments ``SOLVE_COUNT`` and sets ``EVENT.solve_done``.

4.5 Matrix state and discarded passes
-------------------------------------

The matrix state is one of invalid, loading, raw and solved. It is
invalid after a core reset, after MBIST, after an aborted solve and after
an APB write to a bank. An encode pass needs a raw matrix, and a decode
pass a solved one. A pass that starts without the state it needs, or with
an invalid descriptor, is a discarded pass. It accepts its ``tiles`` tiles
and drops them, produces no output, increments ``PASS_COUNT``, sets
``EVENT.pass_done`` and ``EVENT.err_nomatrix`` (or ``err_descriptor``).

4.6 Read-ahead window
---------------------

A pass with ``release = 1`` reads, at its start, the coefficients of the
40 highest strip indices that it will stream into a buffer. These are the
indices from ``span`` downwards, leaving out the erased strips of the
last solve for a decode pass. The window opens once the buffer is full
and at most 40 tiles of the pass remain. From then on a matrix load and a
solve may use the banks. A tile whose strip index is in the buffer takes
its coefficients from it, in any order. A tile in the window whose strip
index is not in the buffer, once a matrix load or a solve has started,
adds nothing to the outputs and sets ``EVENT.err_column``. The pass
continues. The engine opens the window when at most 40 tiles have not
begun, which is one tile ahead of the host rule below. A discarded release
pass fills no buffer and opens no window, so a matrix load sent during it
is dropped with ``err_matrix``.

The first tile boundary at which a host may send the next matrix is the
one after tile ``tiles - 40`` of the release pass (after tile 0 for a pass
of 40 tiles or fewer).

5. Registers
============

5.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses. Accesses
complete with no wait state, except a write to ``BANK_CMD`` (section 5.4)
and the first access after an APB reset (section 6). A read returns the
register as it stood at the end of its setup cycle. A read of an unmapped
address returns 0 with ``apb_pslverr`` high, and a write there is ignored
with ``apb_pslverr`` high. Write-only registers read as 0, and writes to
read-only registers are ignored, both without an error. A read of
``BANK_CMD`` returns 0 with no wait state. Bits that the tables do not
name read as 0 and ignore writes. ``apb_paddr[1:0]`` and ``apb_pprot`` are
ignored. ``apb_pstrb`` selects the bytes written in RW and RW1C registers.
Action registers act on any write, and ``DESC2`` keeps the written value
also when its push is refused.

An APB reset sets every register to 0 except ``ID``, and ``STATUS`` shows
the live state. ``MBIST_RESULT`` is cleared by an APB reset and kept by a
core reset.

The registers are listed in the following table.

=======  ================  ======  ==========================================================
Offset   Name              Access  Function
=======  ================  ======  ==========================================================
0x000    ID                RO      0x5253_0100 + ROWS
0x004    CTRL              WO      bit 0: solve_abort (action)
0x008    STATUS            RO      state (section 5.2)
0x00C    EVENT             RW1C    sticky events and errors (section 5.3)
0x010    IRQ_ENABLE        RW      enables for EVENT bits, same positions
0x014    PASS_COUNT        RO      [15:0] passes completed since the last core or APB reset
0x018    SOLVE_COUNT       RO      [15:0] solves completed since the last core or APB reset
0x020    DESC0             RW      descriptor bits 31:0
0x024    DESC1             RW      descriptor bits 63:32
0x028    DESC2             RW      descriptor bits 95:64; a write pushes (action)
0x030    MBIST_CTRL        WO      bit 0: start (action)
0x034    MBIST_RESULT      RO      [23:0] fail per SRAM, [31] result valid
0x040    BANK_ADDR         RW      [6:0] word, [10:8] bank
0x044    BANK_WDATA_LO     RW      bank write data 31:0
0x048    BANK_WDATA_HI     RW      bank write data 63:32
0x04C    BANK_CMD          WO      bit 0: 0 read, 1 write (action, with wait states)
0x050    BANK_RDATA_LO     RO      bank read data 31:0
0x054    BANK_RDATA_HI     RO      bank read data 63:32
=======  ================  ======  ==========================================================

``apb_irq`` is high while any bit of ``EVENT & IRQ_ENABLE`` is set.

5.2 STATUS
----------

The STATUS fields are listed below. Fields from the core domain pass
through synchronizers and lag the core by up to four ``apb_pclk`` cycles.

====  ================  ==============================================
Bit   Field             Meaning
====  ================  ==============================================
0     queue_empty       descriptor queue empty (APB side)
1     queue_full        descriptor queue full (APB side)
2     pass_active       a pass runs or drains
3     solve_active      a solve waits or runs
4     matrix_valid      matrix state raw or solved
5     matrix_solved     matrix state solved
6     mbist_busy        MBIST runs
7     core_reset        the core domain is in reset or flushing the queue
====  ================  ==============================================

5.3 EVENT
---------

EVENT bits are set by the events below and cleared by writing 1. A core
event sets its EVENT bit, and a completed pass or solve is counted in
``PASS_COUNT`` or ``SOLVE_COUNT``, within 8 ``apb_pclk`` cycles of the
core cycle in which it occurs. An event whose bit is set in the cycle of
the clearing write stays set.

====  ==================  ===============================================
Bit   Field               Set when
====  ==================  ===============================================
0     pass_done           a pass, discarded or not, has completed
1     solve_done          a solve has completed normally
2     mbist_done          MBIST has completed
8     err_nomatrix        a pass started without the matrix state it needs
9     err_solve           a solve aborted
10    err_matrix          a matrix load was dropped
11    err_frame           TLAST or the matrix flag did not match the count
12    err_queue           a push found the queue full (descriptor dropped)
13    err_mbist           an MBIST start was refused
14    err_column          a window tile missed the buffer after a load began
15    err_descriptor      an invalid descriptor was taken
====  ==================  ===============================================

5.4 Bank access
---------------

``BANK_CMD`` reads or writes the 64-bit word ``BANK_ADDR`` of the matrix
bank it names. The transfer holds ``apb_pready`` low until the core has
made the access. A read completes within 16 ``apb_pclk`` cycles, counted
from its setup cycle, plus one cycle and the time of the matrix load words
that the core takes while it waits, because a load has priority at the
banks. The bound holds while a solve runs, because the solver leaves the
banks to APB in one cycle of every 64. A read while a solve runs returns
the word as stored at that moment, which may hold some steps of the
elimination and not others.

A write is made or refused within the same bound. It is refused with
``apb_pslverr`` high, and the bank is left unchanged, while a matrix load
or a solve waits or runs, or a pass runs or drains. A write that is made
sets the matrix state to invalid. No pass, matrix load or elimination
starts while the core makes it. A matrix load held by the write waits at
most 5 core_clk cycles, so with its words sent without gaps its third word
is taken at most 7 cycles after its first. A load whose first word is
already waiting when the write reaches the core refuses the write and
waits at most 1 cycle, so its third word is taken at most 3 cycles after
its first.

A bank read or write requested while the core is in reset completes with
``apb_pslverr`` high, and one requested during MBIST waits until MBIST
ends.

5.5 Descriptor push
-------------------

A write to ``DESC2`` pushes when the queue has room and the core is out of
reset. A push to a full queue is dropped with ``apb_pslverr`` high and
``EVENT.err_queue`` set. A push while ``STATUS.core_reset`` is set is
dropped with ``apb_pslverr`` high and does not set ``err_queue``.

5.6 MBIST
---------

A write of 1 to ``MBIST_CTRL.start`` requests a memory test of all 24
SRAMs. The core starts it only if the queue is empty and no pass, drain,
matrix load, solve or MBIST is active. Otherwise it sets
``EVENT.err_mbist`` and nothing else changes. While MBIST runs,
``s_axis_tready`` is low and the queue does not advance. A test ends
within 1,400 ``core_clk`` cycles of the start write, counted to ``STATUS``
showing the end. At the end the matrix state is invalid, the
accumulators hold no results, ``MBIST_RESULT`` shows one fail bit per SRAM
with bit 31 set, and ``EVENT.mbist_done`` is set. Bit ``4 s + b`` is bank
``b`` of slice ``s`` (``b`` = 0 to 3), and bit ``16 + r`` is matrix bank
``r``.

6. Resets
=========

Each domain has its own reset, which is sampled through a synchronizer in
its domain, so its clock must run while the reset is asserted. Assertion
and release both take effect two to three cycles after the pin changes.
The minimum length of each reset, in cycles of both clocks, is given in
the specification. The outcome of each reset is given in the following
table.

======================  ================================================================
Reset                   Outcome
======================  ================================================================
core_rst_n alone        Every job, load, drain and MBIST is abandoned, and the matrix
                        is invalid. Both sides of the queue are emptied, and
                        ``PASS_COUNT`` and ``SOLVE_COUNT`` are 0. ``s_axis_tready``
                        and ``m_axis_tvalid`` are low. The other APB registers keep
                        their values, and ``STATUS.core_reset`` is set.
apb_presetn alone       The APB registers, ``PASS_COUNT`` and ``SOLVE_COUNT``
                        included, take their reset values. Queued descriptors that
                        the core has not taken are dropped. Jobs already taken run
                        on, and their events until the APB logic leaves reset are
                        lost. ``apb_pready`` is low.
both                    As both rows above.
======================  ================================================================

After a reset ends, the first transfer on each port behaves as in any
other cycle, except that an APB transfer that starts within two
``apb_pclk`` cycles after ``apb_presetn`` rises is held with ``apb_pready``
low until the APB logic leaves reset, which adds at most two wait states.
