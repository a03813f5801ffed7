..
   ==========================================================================
   integration.rst -- integration notes for the chip team
   ==========================================================================

================================
Mealhada-RSE Integration Notes
================================

Mealhada-RSE (``rs_engine``) is a hardened GF(2^16) Reed-Solomon erasure
engine for ASAP7, about 375 x 250 um, with four hardened column slices
(``rs_slice``) inside. It takes one 512-bit AXI4-Stream word per cycle at
1.067 GHz from the NoC router, which abuts its south edge, and is
controlled over APB4 from its north edge. Its behaviour at the ports and
registers is defined in the Mealhada-RSE Interface Specification, and its
structure in the Mealhada-RSE Design Specification. These notes give what
the chip must supply and what it receives.

1. Clocks and resets
====================

The chip supplies the clocks and resets listed in the following table.

============  =========================  ================================  =====================
Pin           func                       shift                             Notes
============  =========================  ================================  =====================
core_clk      1.067 GHz (0.937 ns)       100 MHz test clock                north edge
apb_pclk      100 MHz, asynchronous      100 MHz test clock                north edge
core_rst_n    active low, asynchronous   held high                         north edge
apb_presetn   active low, asynchronous   held high                         north edge
scan_en       0                          1                                 north edge
============  =========================  ================================  =====================

The block has no clock multiplexer, so the chip's test controller drives
both clock pins in shift. The two clocks are asynchronous to each other,
and the block makes every crossing itself. Each reset may be asserted at
any time. Its assertion and its release both pass through a synchronizer
on the domain's own clock, so that clock must run while the reset is low.
Each reset must be held low for at least the minimum length given in the
design specification, section 6.2, in cycles of both clocks, and either
reset may be applied while the other domain runs.

2. Port timing
==============

The router abuts the stream ports, so the chip's side of each stream path
may take 330 ps of the 0.937 ns cycle. The APB fabric and the test
controller may take half of their 10 ns cycle. The budgets are listed in
the following table as the external delays that the block's constraints
assume.

==============================  ========  ===============  ================  =======
Ports                           Clock     External input   External output   Mode
==============================  ========  ===============  ================  =======
s_axis_*                        core_clk  330 ps           330 ps            func
m_axis_*                        core_clk  330 ps           330 ps            func
apb_*                           apb_pclk  5 ns             5 ns              func
scan_in, scan_out, scan_en      test      5 ns             5 ns              shift
core_rst_n, apb_presetn         own       half the period  --                func
==============================  ========  ===============  ================  =======

The stream budgets assume a BUFx4_ASAP7_75t_R driver and 4 fF of load at
each pin, and the APB and test budgets a BUFx4_ASAP7_75t_R driver and
8 fF. ``s_axis_tready`` and ``apb_irq`` are driven by registers.

3. Pin placement
================

3.1 South edge
--------------

The stream pins are placed on the south edge, centred on the block's
spine (about x = 143 to 232 um), on M5 and M7 at every third track. They
run west to east in the router's port order, byte-interleaved, as listed
in the following table. Bit 0 of each byte is the westmost.

==========  ==================================================
Position    Pins
==========  ==================================================
1           ``s_axis_tdata[7:0]`` (input byte 0)
2           ``m_axis_tdata[7:0]`` (output byte 0)
3           ``s_axis_tdata[15:8]`` (input byte 1)
4           ``m_axis_tdata[15:8]`` (output byte 1)
...         input byte ``b``, then output byte ``b``
127         ``s_axis_tdata[511:504]`` (input byte 63)
128         ``m_axis_tdata[511:504]`` (output byte 63)
129         ``s_axis_tuser[15:0]``, ``s_axis_tvalid``,
            ``s_axis_tlast``, ``s_axis_tready``
130         ``m_axis_tuser[15:0]``, ``m_axis_tvalid``,
            ``m_axis_tlast``, ``m_axis_tready``
==========  ==================================================

The south edge holds 1,062 pins. Bytes 16 ``s`` to 16 ``s`` + 15 of both
buses belong to slice ``s``.

3.2 North edge
--------------

The APB pins, ``apb_pclk``, ``core_clk``, both resets and the test pins
(``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``) are placed on the north
edge over the spine, 114 pins in all. Their order is free.

4. Power
========

The block has one supply, VDD, and one ground, VSS. M8 and M9 carry power
only, and the block expects bumps on a 50 um pitch above it with VDD and
VSS alternating, which gives about 7 x 5 bump sites over the outline. The
block draws about 92 mW at its power-virus load (estimate), or about
164 mA at 1.25 times that load from 0.7 V. Its static IR drop is limited
to 3% per rail at 1.25 times virus power, measured from the bumps, so the
drop in the package and the bumps is outside that budget.

5. MBIST
========

Memory BIST tests all 24 SRAMs with a March C- algorithm in about 1,300
core cycles. It is run from APB as follows.

1. Wait until ``STATUS.queue_empty`` is 1 and ``STATUS.pass_active`` and
   ``STATUS.solve_active`` are 0.
2. Write 1 to ``MBIST_CTRL``. A refused start sets ``EVENT.err_mbist``.
3. Wait for ``EVENT.mbist_done``, or for ``apb_irq`` with bit 2 of
   ``IRQ_ENABLE`` set.
4. Read ``MBIST_RESULT``. Bit 31 marks a valid result, and bits 0 to 23
   flag a failing SRAM (interface specification, section 5.6).
5. Load a matrix again before the next pass, because MBIST leaves the
   matrix invalid.

6. Scan
=======

The block is fully scanned with 10 chains, on ``scan_in[9:0]`` and
``scan_out[9:0]``, shifted with ``scan_en`` high and the 100 MHz test
clock on both clock pins. Chains 0 to 7 run through the slices, chain 8
holds the top's core_clk flip-flops and chain 9 the apb_pclk flip-flops,
so no chain crosses clock domains. Clock gates are opened by ``scan_en``.
The chain lengths are listed in the design specification, section 7.1,
and the stitched order is in the final netlist.

7. Hand-off views
=================

The hand-off views are listed in the following table. ``make
<level>-views`` builds them for each level (``rs_slice`` and
``rs_engine``) from the final routed database, under ``build/<level>/``.

===============  ================================  ===================================
View             File                              Content
===============  ================================  ===================================
GDS              ``7_final.gds``                   layout, with the kit's cells; the
                                                   SRAM cells are empty
LEF              ``abstract/<level>.lef``          abstract with pins, supply pins and
                                                   obstructions over every layer in use
Liberty          ``abstract/<level>_<c>.lib``      timing model in func mode at SS,
                                                   TT and FF (``c`` = ss, tt, ff)
Netlist          ``7_final.v``                     final Verilog netlist with scan
                                                   chains and MBIST, without taps and
                                                   fill
SPEF             ``7_final.spef``                  extracted parasitics; ASAP7 has one
                                                   set of extraction rules, so one file
                                                   serves every corner
SDC              ``7_final.sdc``, constraints/     constraints as the flow read them
                                                   (func), and the mode SDCs
===============  ================================  ===================================

Each Liberty view is written in a session with its corner alone, from
constraints without a driving cell on the clock port, so that the
clock-to-output times are those of the layout.

8. Known limitations
====================

The following limitations are known. This list will be completed as
sign-off proceeds.

* A pass drains its outputs after its last tile with the input held not
  ready, so it takes ``64 k + 64 q + L`` cycles and short passes with
  several outputs take well below one word per cycle.
* A tile in the read-ahead window whose strip is not in the window, sent
  after the next matrix load has begun, adds nothing to the outputs and
  sets ``EVENT.err_column``.
* The matrix must be loaded again after MBIST, a core reset, an aborted
  solve or an APB bank write.
* The SRAMs have abstract models with one typical timing view used at
  every corner and fixed power figures, so timing and power figures that
  rest on them are estimates.
* ``apb_pprot`` is ignored.
