..
   ==========================================================================
   integration.rst -- integration notes for the chip team
   ==========================================================================

================================
Mealhada-RSE Integration Notes
================================

Mealhada-RSE (``rs_engine``) is a hardened GF(2^16) Reed-Solomon erasure
engine for ASAP7, 353.214 x 235.44 um, with four hardened column slices
(``rs_slice``) inside. It takes one 512-bit AXI4-Stream word per cycle at
1.067 GHz from the NoC router, which abuts its south edge, and is
controlled over APB4 from its north edge. Its behaviour at the ports and
registers is defined in the Mealhada-RSE Interface Specification, and its
structure in the Mealhada-RSE Design Specification. These notes give what
the chip must supply and what it receives.

Every figure names its source by a key of section 11. The figures that
change with a new layout stand in tables, so that a rebuild is entered
there and in section 11.

1. Outline and layers
=====================

The block is a rectangle with its long side south. The slices sit in the
four corners, and the spine between them holds the top's logic and the
eight matrix SRAMs. The outlines are given in the following table.

=================================  ======================  ======================  ======
Item                               rs_engine               rs_slice                Source
=================================  ======================  ======================  ======
outline (um)                       353.214 x 235.44        132.3 x 111.24          T, S
die area (um2)                     83,161                  14,717                  TS, SS
signal layers                      M1 to M7                M1 to M6                T, S
power-only layers                  M8, M9                  --                      T
supply pins                        M9                      M6                      T, S
standard cells placed              53,144                  26,807                  TS, SS
=================================  ======================  ======================  ======

The LEF of each level carries obstructions over every layer that it
uses, so the chip routes nothing over the top, which uses M1 to M9.

The slice copies are placed as given in the following table, with the
lower-left corner of each copy's box. The east copies are mirrored about
the vertical axis, so that the ports of all four face the spine. The
channel between the north and south copies is 10.744 um and the spine
86.454 um.

==========  ===========  ===================  ===========  ======
Instance    Corner       Origin (um)          DEF orient   Source
==========  ===========  ===================  ===========  ======
u_slice0    south-west   (1.080, 1.088)       N            T
u_slice1    north-west   (1.080, 123.072)     N            T
u_slice2    north-east   (219.834, 123.072)   FN           T
u_slice3    south-east   (219.834, 1.088)     FN           T
==========  ===========  ===================  ===========  ======

2. Clocks and resets
====================

The chip supplies the clocks and resets listed in the following table.
All five pins are on the north edge (section 4.2).

============  ==============================  ===========================  ============  ======
Pin           func                            shift                        x (um)        Source
                                                                           and layer
============  ==============================  ===========================  ============  ======
core_clk      1.067 GHz (937 ps)              100 MHz test clock           142.992, M7   T
apb_pclk      100 MHz, asynchronous           100 MHz test clock           144.012, M5   T
core_rst_n    active low, asynchronous        held high                    142.284, M5   T
apb_presetn   active low, asynchronous        held high                    144.848, M7   T
scan_en       0                               1                            141.420, M5   T
============  ==============================  ===========================  ============  ======

The block has no clock multiplexer, so the chip's test controller drives
both clock pins in shift. The two clocks are asynchronous to each other
in both modes, and the block makes every crossing itself. The constraints
give both clocks 28 ps of setup and 8 ps of hold uncertainty, and 5% of
on-chip variation on cells and wires (10% on the SRAMs).

The block's registers see each clock after an insertion delay, given in
the following table as the mean register arrival with its range. The
port budgets of section 3 are counted from the clock at these registers,
so the chip's tree must reach the router's registers at the same time.

=====================  ========================  ========  ========  ======
Clock at registers     SS (ps)                   TT (ps)   FF (ps)   Source
=====================  ========================  ========  ========  ======
rs_engine core_clk     502.2 (469.5 to 543.9)    373.7     299.9     TR
rs_engine apb_clk      170.6 (167.8 to 174.4)    123.2     97.1      TR
rs_slice alone         249.2 (224.5 to 280.1)    180.5     141.8     SR
=====================  ========================  ========  ========  ======

Each reset may be asserted and released at any time. Both edges pass
through a two-flop synchronizer on the domain's own clock and take effect
two to three cycles after the pin changes, so that clock must run while
the reset is low. Inside the block each reset pin reaches its
synchronizer within 937 ps, and no hold check applies to it. Each reset
must be held low for at least the minimum length of the design
specification, section 6.2, which is repeated in the following table.
Either reset may be applied while the other domain runs.

=============  ======================  ==========================
Reset          Minimum length          in cycles of
=============  ======================  ==========================
core_rst_n     8 Tc + 4 Ta = 47.5 ns   52 core_clk, 5 apb_pclk
apb_presetn    8 Ta + 4 Tc = 83.8 ns   9 apb_pclk, 97 core_clk
=============  ======================  ==========================

What each reset does at the ports is given in the interface
specification, section 6.

3. Port budgets
===============

The router abuts the stream ports, so the chip's side of each stream path
may take 330 ps of the 937 ps cycle. The APB fabric and the test
controller may take half of their 10 ns cycle. The budgets are listed in
the following table as the external delays that the block's constraints
assume, with the driver and load assumed at each pin. They stand in
constraints/rs_engine_func.sdc and rs_engine_shift.sdc, and as limits in
signoff/rs_engine.limits.toml.

===========================  =====  ========  ==========  ========  =================  ======
Ports                        Mode   Clock     Input       Output    Driver, load       Source
===========================  =====  ========  ==========  ========  =================  ======
s_axis_*, m_axis_*           func   core_clk  330 ps      330 ps    BUFx4_R, 4 fF      SDC
apb_*                        func   apb_clk   5 ns        5 ns      BUFx4_R, 8 fF      SDC
scan_in[8:0], scan_out[8:0]  func   core_clk  469 ps      469 ps    BUFx4_R, 8 fF      SDC
scan_in[9], scan_out[9]      func   apb_clk   5 ns        5 ns      BUFx4_R, 8 fF      SDC
every data and scan port     shift  test      5 ns        5 ns      BUFx4_R, 8 fF      SDC
core_rst_n, apb_presetn      both   none      see below   --        BUFx4_R            SDC
===========================  =====  ========  ==========  ========  =================  ======

BUFx4_R stands for BUFx4_ASAP7_75t_R. The reset pins have no budget of
their own. Each reaches its synchronizer within 937 ps inside the block,
with no hold check (section 2). A port that the limits do not name is held
to half of its clock's period. ``s_axis_tready`` and ``apb_irq``
are driven by registers.

The slice's ports meet the top's registers only, through repeaters. Its
budgets are given in the following table. They matter to the chip only
if a slice is used on its own.

=============================================  =====  ========  ========  =================  ======
Ports                                          Mode   Input     Output    Driver, load       Source
=============================================  =====  ========  ========  =================  ======
in_*, coef_*, bist_start, core_rst_n, scan_in  func   375 ps    --        BUFx4_R, 8 fF      SDC
out_*, bist_busy, bist_fail, scan_out          func   --        375 ps    BUFx4_R, 8 fF      SDC
every data and scan port                       shift  6 ns      6 ns      BUFx4_R, 8 fF      SDC
=============================================  =====  ========  ========  =================  ======

4. Pin placement
================

Every signal pin is 0.4 um deep at the die edge, on M5 (24 nm wide) or
M7 (32 nm wide) at the top and on M6 in the slice. Positions are the
pin centres.

4.1 South edge
--------------

The 1,062 stream pins are placed on the south edge over the spine, from
x = 134.412 to 218.748 um, 621 on M5 and 441 on M7, at a mean pitch of
79.5 nm. They run west to east in the router's port order, input and
output bytes interleaved, and bit 0 of every byte and side band is the
westmost. The order and positions are given in the following table.

==========  ================================  =====  ======================  ======
Position    Pins                              Count  x (um)                  Source
==========  ================================  =====  ======================  ======
1           ``s_axis_tdata[7:0]``             8      134.412 to 134.892      T
2           ``m_axis_tdata[7:0]``             8      134.988 to 135.468      T
3           ``s_axis_tdata[15:8]``            8      135.564 to 136.044      T
4           ``m_axis_tdata[15:8]``            8      136.140 to 136.848      T
...         input byte b, then output byte b  8      --                      --
127         ``s_axis_tdata[511:504]``         8      214.672 to 215.184      T
128         ``m_axis_tdata[511:504]``         8      215.292 to 215.772      T
129         ``s_axis_tuser[15:0]``            16     215.824 to 216.924      T
130         ``s_axis_tvalid``                 1      216.976                 T
131         ``s_axis_tready``                 1      217.104                 T
132         ``s_axis_tlast``                  1      217.116                 T
133         ``m_axis_tuser[15:0]``            16     217.212 to 218.512      T
134         ``m_axis_tvalid``                 1      218.556                 T
135         ``m_axis_tready``                 1      218.652                 T
136         ``m_axis_tlast``                  1      218.748                 T
==========  ================================  =====  ======================  ======

Bytes 16 s to 16 s + 15 of both buses are processed by slice ``u_slice``
s, so the data pins fall into four runs, as given in the following
table.

==========  ========  ===================  ======
Slice       Bytes     x (um)               Source
==========  ========  ===================  ======
u_slice0    0 to 15   134.412 to 154.428   T
u_slice1    16 to 31  154.620 to 174.800   T
u_slice2    32 to 47  174.928 to 195.216   T
u_slice3    48 to 63  195.228 to 215.772   T
==========  ========  ===================  ======

4.2 North edge
--------------

The 114 host and test pins are placed on the north edge over the spine,
from x = 134.412 to 218.748 um, 59 on M5 and 55 on M7. Scan inputs lie to
the west, clocks and resets next, then the APB bus in name order, and
scan outputs to the east, as given in the following table. The
specification sets no order for them.

==========================  =====  ======================  ======
Pins                        Count  x (um)                  Source
==========================  =====  ======================  ======
``scan_in[9:0]``            10     134.412 to 140.748      T
``scan_en``                 1      141.420                 T
``core_rst_n``              1      142.284                 T
``core_clk``                1      142.992                 T
``apb_pclk``                1      144.012                 T
``apb_presetn``             1      144.848                 T
``apb_irq``                 1      145.548                 T
``apb_paddr[11:0]``         12     146.220 to 154.332      T
``apb_penable``             1      155.388                 T
``apb_pprot[2:0]``          3      156.048 to 157.404      T
``apb_prdata[31:0]``        32     158.316 to 181.520      T
``apb_pready``              1      182.160                 T
``apb_psel``                1      182.800                 T
``apb_pslverr``             1      183.564                 T
``apb_pstrb[3:0]``          4      184.208 to 186.540      T
``apb_pwdata[31:0]``        32     187.692 to 210.828      T
``apb_pwrite``              1      211.472                 T
``scan_out[9:0]``           10     212.368 to 218.748      T
==========================  =====  ======================  ======

4.3 Slice
---------

All 345 signal pins of the slice are on its east edge on M6, from
y = 1.104 to 109.328 um, as drawn in the south-west copy. From south to
north they hold data bytes 0 to 7, input and output interleaved as at the
top, then ``coef_value[31:0]``, the control, clock and test pins, then
``coef_value[63:32]``, then data bytes 8 to 15. The clock pin
``core_clk`` is at y = 56.976 um (source S).

5. Power
========

5.1 Supply pins and bumps
-------------------------

The block has one supply, VDD, at 0.7 V nominal (0.63 V at SS, 0.77 V at
FF), and one ground, VSS. It expects bumps on a 50 um pitch with VDD and
VSS alternating like a chessboard, at every grid position whose whole
16 um pad lies inside the die. The top's supply pins are the pieces of
its 2 um M9 straps under each pad, 16 um long. The bump sites are given
in the following table, by rows of equal y and columns of equal x.

==========  =====  =====  =====  =====  =====  =====  =====
y, x (um)   26.6   76.6   126.6  176.6  226.6  276.6  326.6
==========  =====  =====  =====  =====  =====  =====  =====
217.72      VDD    VSS    VDD    VSS    VDD    VSS    VDD
167.72      VSS    VDD    VSS    VDD    VSS    VDD    VSS
117.72      VDD    VSS    VDD    VSS    VDD    VSS    VDD
67.72       VSS    VDD    VSS    VDD    VSS    VDD    VSS
17.72       VDD    VSS    VDD    VSS    VDD    VSS    VDD
==========  =====  =====  =====  =====  =====  =====  =====

The exact x positions are 26.607 um plus multiples of 50 um. The supply
pins are counted in the following table. The grid stage writes the bump
list to build/rs_engine/reports/3_pdn_bumps.rpt and the feed points to
build/rs_engine/bumps.toml.

==========================  ====  ====  ======
Item                        VDD   VSS   Source
==========================  ====  ====  ======
bump sites                  18    17    T
M9 pin shapes (2 x 16 um)   49    39    T
feed points for IR drop     147   117   T
slice M6 pin straps         21    21    S
==========================  ====  ====  ======

5.2 Power and IR drop
---------------------

The power at the power-virus load is given in the following table. It is
an estimate, since each SRAM counts at the specification's figure
(section 10).

==================================  ===========  ======
Item                                Value        Source
==================================  ===========  ======
top with slices, virus load at TT   133.42 mW    TS
the same at 1.25 times              166.77 mW    TS
supply current at 1.25 times        238.2 mA     TS
one slice alone, virus load at TT   25.46 mW     SS
==================================  ===========  ======

Static IR drop is limited to 3% per rail at 1.25 times the virus power,
measured from the bumps, so the drop in the package and the bumps is
outside that budget. The drops of the two levels add, so the budget is
shared between them as given in the following table. Sign-off judges the
drop at the virus power itself, so its limits (``ir_drop_pct``) are the
shares divided by 1.25.

======  ================  ===============  ==============================
Level   Share at 1.25 x   Limit at 1.0 x   Held in
======  ================  ===============  ==============================
slice   1.0%              0.8%             signoff/rs_slice.limits.toml
top     2.0%              1.6%             signoff/rs_engine.limits.toml
sum     3.0%              2.4%             --
======  ================  ===============  ==============================

The measured drops, their maps and the fixes are kept in the Mealhada-RSE
Power Integrity Record.

6. MBIST
========

Memory BIST tests all 24 SRAMs with a March C- algorithm and ends within
1,400 core_clk cycles of the start write, counted to ``STATUS`` showing
the end. It is run from APB as follows.

1. Wait until ``STATUS.queue_empty`` is 1 and ``STATUS.pass_active`` and
   ``STATUS.solve_active`` are 0.
2. Write 1 to ``MBIST_CTRL``. A refused start sets ``EVENT.err_mbist``.
3. Wait for ``EVENT.mbist_done``, or for ``apb_irq`` with bit 2 of
   ``IRQ_ENABLE`` set.
4. Read ``MBIST_RESULT``. Bit 31 marks a valid result, and bits 0 to 23
   flag a failing SRAM (interface specification, section 5.6).
5. Load a matrix again before the next pass, because MBIST leaves the
   matrix invalid.

7. Scan
=======

The block is fully scanned with 10 chains, on ``scan_in[9:0]`` and
``scan_out[9:0]``, shifted with ``scan_en`` high and the 100 MHz test
clock on both clock pins. Chains 0 to 7 run through the slices, chain 8
holds the top's core_clk flip-flops and chain 9 the apb_pclk flip-flops,
so no chain crosses clock domains. Clock gates are opened by ``scan_en``.
The chain lengths are listed in the design specification, section 7.1,
and the stitched order is in the final netlist.

8. Hand-off views
=================

``make <level>-views`` builds the hand-off folder ``build/<level>/views``
of each level (``rs_slice`` and ``rs_engine``) from the final layout. The
LEF and the Liberty views are those of the level's abstract stage
(flow/abstract.tcl), which the top itself reads for the slice, and
scripts/views.tcl copies them with the rest. The files are listed in the
following table.

=========  =================================  ============================================
View       File                               Content
=========  =================================  ============================================
GDS        ``<level>.gds``                    layout with the kit's standard cells, and at
                                              the top the slice's own GDS merged in
LEF        ``<level>.lef``                    abstract with pins, supply pins and
                                              obstructions over every layer in use
Liberty    ``<level>_ss.lib``, ``_tt.lib``,   timing model in func mode at each corner
           ``_ff.lib``
Netlist    ``<level>.v``                      final Verilog netlist with scan chains and
                                              MBIST, without taps and fill
SPEF       ``<level>.spef``                   extracted parasitics, one file for every
                                              corner, since ASAP7 has one set of
                                              extraction rules
SDC        ``<level>_func.sdc``,              constraints of each mode
           ``<level>_shift.sdc``
=========  =================================  ============================================

Each Liberty view is written in a session that holds its corner alone, so
that no view takes the slow corner's clock-to-output. Every driving cell
of the constraints is left out of those sessions, the clock port's among
them, so the views are timed from ideal input edges and the chip counts
its own drivers. The top's netlist instantiates ``rs_slice`` as a cell,
whose netlist is in the slice's folder. The GDS references the kit's SRAM
cells (``fakeram7_64x256``, and at the top ``fakeram7_128x64``) without
a layout, because the kit ships none.

The mode SDCs count their port delays from the register nearest the mean
clock arrival, which a procedure of the sign-off tool finds when the SDC
is read. A chip flow without that tool should time the block through its
Liberty views.

``make <level>-views-check`` reads the folder back in a session of its
own (scripts/read_views.tcl) and writes
build/<level>/reports/views_check.rpt. It checks the LEF's and each
Liberty view's pins against the netlist's ports by name, direction and
bus width, that the SPEF names only nets of the netlist and annotates
every driver that has a load, that both mode SDCs read without a message,
and that the GDS has the level as its only top cell and defines every
cell that it references other than the kit's SRAMs. It fails on any
mismatch and on any view that it cannot read. Given a LEF with
``bist_fail[2]`` taken out, it failed with ``width bist_fail 3 bits for
4, without bit 2``.

The results on the current layouts are given in the following table.

=========  ==================================================  ==================================================  ======
Check      rs_engine                                           rs_slice                                            Source
=========  ==================================================  ==================================================  ======
netlist    28 ports, 1,176 bits, 53,156 instances              17 ports, 345 bits, 26,811 instances                V
LEF        353.214 x 235.44 um, pins equal the netlist's       132.3 x 111.24 um, pins equal the netlist's         V
Liberty    pins equal the netlist's at ss, tt and ff           pins equal the netlist's at ss, tt and ff           V
SPEF       every loaded driver annotated, 483 drivers          every loaded driver annotated, 43 drivers           V
           without load                                        without load
SDC        func and shift read, clocks apb_clk, core_clk       func and shift read, clock core_clk                 V
GDS        top rs_engine, 176 structures, rs_slice with        top rs_slice, 114 structures                        V
           744,952 elements
verdict    VIEWS CHECK PASS                                    VIEWS CHECK PASS                                    V
=========  ==================================================  ==================================================  ======

The drivers without load are the tree's dummy clock loads, the inputs
that the block ignores (``apb_pprot``, ``apb_paddr[1:0]`` and the
reserved ``s_axis_tuser[15:10]``), the ``out_valid`` pins of three
slices and one repeater of the core_clk tree (``clkbuf_repeater_6``),
whose output net has no load.

9. Known limitations
====================

The following limitations are known.

* A pass drains its outputs after its last tile with the input held not
  ready, so it takes ``64 k + 64 q + L`` cycles and short passes with
  several outputs take well below one word per cycle.
* A tile in the read-ahead window whose strip is not in the window, sent
  after the next matrix load has begun, adds nothing to the outputs and
  sets ``EVENT.err_column``.
* The matrix must be loaded again after MBIST, a core reset, an aborted
  solve or an APB bank write.
* The top's root clock buffer (``clock_root``) stands beside the
  ``core_clk`` pin, and with the assumed BUFx4_R driver no pin of the
  tree, the root buffer's input included, reads over 52.2 ps at TT
  (source TR). The chip should drive ``core_clk`` at least as strongly as
  that.
* ``apb_pprot`` is ignored.

10. Estimates
=============

The kit's SRAMs have abstract models with one typical timing view, used
at every corner, and no power of their own that sign-off counts. The
figures that rest on them are estimates, as listed in the following
table. The outline, pins, bumps, netlist, SPEF and LEF do not depend on
them.

=========================================  ==============================================
Figure                                     Why it is an estimate
=========================================  ==============================================
Liberty views at SS, TT and FF             arcs through an SRAM use the one typical view
                                           of its abstract model at every corner, and the
                                           top's arcs through a slice use the slice's
                                           views, which do the same
setup and hold slack at SS and FF          the same SRAM views, with 10% of derating in
                                           the constraints in their place
power and supply current (section 5.2)     each 64x256 SRAM counts 1.8 mW and each
                                           128x64 SRAM 0.7 mW, the specification's figures
IR drop                                    from that power
=========================================  ==============================================

11. Sources of the figures
==========================

The figures of these notes come from the runs listed in the following
table. The top's layout is that of 2830b6a, the signed-off layout. Its
placement is that of the build of bcfb481, and its tree and route were
made by the scripts of 9e28314. Its ECO was made by the scripts of
2830b6a, which include the clock repeaters of e2f1cd5, and its final
stage by the flow at 2830b6a (runs/2026-12-29-top-clock-eco.rst).

=====  ==================================================================  ========================
Key    Run                                                                 Layout, commit
=====  ==================================================================  ========================
T      top's final database, DEF and grid reports (flow stages)            top, 2830b6a
S      slice's final database and DEF (flow stages)                        slice, 1a184e3
TS     ``signoff run signoff/rs_engine.toml --record``, SIGNOFF PASS       top, 2830b6a
SS     ``signoff run signoff/rs_slice.toml``, SIGNOFF PASS (configuration   slice, 1a184e3
       of 7c2c4de)
TR     ``make report-rs_engine`` on the parasitics of TS                   top, 2830b6a
SR     ``make report-rs_slice`` on the parasitics of SS                    slice, 1a184e3
V      ``make <level>-views`` and ``make views-check`` on T and S          top 2830b6a, slice
                                                                           1a184e3
SDC    constraints/ and signoff/\*.limits.toml                             2830b6a
=====  ==================================================================  ========================
