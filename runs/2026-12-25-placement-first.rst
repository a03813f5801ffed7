..
   ==========================================================================
   2026-12-25-placement-first.rst -- first placement of both levels
   ==========================================================================

=================================
Run record: first placement
=================================

Both levels were taken through floorplan, power grid and placement at
0.937 ns (``make rs_slice-check``, then the top with the slice abstract from
that placement, marked as an estimate). Timing is at the SS corner with 5%
OCV, 28 ps uncertainty and ideal clocks.

The slice met timing at placement. Its worst path runs from the
``coef_addr`` port (375 ps of outside budget) through the location map and
the address multiplexer to the SRAM address pins, about 12 logic levels::

    375.0  v input external delay
    ...
    854.1  ^ u_bank0.u_macro/addr_in[0] (fakeram7_64x256)
      4.9    slack (MET)

The top missed by 713.6 ps. Every failing endpoint but 19 was one of the 16
bits of ``u_solver.inverse_next``, fed from ``u_solver.pivot_symbol``
through the GF(2^16) inverter in one cycle (about 54 cell levels)::

    Startpoint: u_solver.pivot_symbol[5]$_DFFE_PP_
    Endpoint: u_solver.inverse_next[5]$_DFFE_PP_
    -694.3   slack (VIOLATED)

The solver held the inverter's input for five cycles, which would have
needed a multicycle exception and a proof. The inverter was pipelined
instead (two registers, an explicit linear squarer for the seven squarings
of the ``x^254`` chain), and the solver now takes its result in the third
cycle. The solver's unit simulation still passes (14,547 checks), and all
65,535 inverses were checked in Icarus. The remaining top misses were
``s_axis_tvalid`` to ``u_ingress.tile_credit`` (-46.7 ps, about 20 levels)
and ``bank_next_factor`` to ``pivot_symbol`` (-3 ps).

The figures are given in the following table.

=====================  ==============  ===================
Figure                 rs_slice        rs_engine
=====================  ==============  ===================
outline (um)           132.3 x 111.2   353.2 x 235.4
standard cells         23,439          48,986
scan flops             2,486           12,649
utilization            46.9%           51.3%
SLVT share             0.4%            3.0%
WNS / TNS (ps)         +7.2 / 0        -713.6 / -11,308
hold, ideal clock      -9.3 ps         -5.0 ps
global-route overflow  0               0
=====================  ==============  ===================

Not checked: clock tree, hold repair, routing and IR drop. The top's paths
into the slices rest on the slice's estimated abstract.
