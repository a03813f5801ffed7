..
   ==========================================================================
   2026-12-25-placement-top-pipelined.rst -- top placement after the fixes
   ==========================================================================

=========================================
Run record: top placement after the fixes
=========================================

The top was synthesized and placed again with ``make THREADS=6
rs_engine-check`` on the RTL of commit c6e2b80, which has the pipelined
inverter, the complete core control units and registered STATUS levels.
The slice abstract came from the slice placement of the first run, whose
RTL has not changed since.

The inverter no longer limits the clock. The worst paths now run from the
solver's pivot search (``snooped_nonzero`` of bank 0) into
``pivot_symbol``, about 2 ps short::

    -2.0 Startpoint: u_solver.u_bank0.snooped_nonzero$_DFF_P_
         Endpoint: u_solver.pivot_symbol[15]$_DFFE_PP_

The figures before and after are given in the following table.

=====================  ===================  ===================
Figure                 first placement      this run
=====================  ===================  ===================
WNS / TNS (ps)         -713.6 / -11,308     -2.0 / -3.5
worst input path (ps)  -46.7                +10.6
hold, ideal clock      -5.0 ps              +1.0 ps
standard cells         48,986               47,487
scan flops             12,649               12,996
utilization            51.3%                50.7%
SLVT share             3.0%                 0.0%
global-route overflow  0                    0
floorplan check        PASS                 PASS
=====================  ===================  ===================

The remaining -2 ps lies within the 5% bar for placement (-47 ps) and is
left for the repair after the clock tree. Not checked: clock tree, hold
repair, routing and IR drop.
