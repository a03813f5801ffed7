..
   ==========================================================================
   2026-12-25-slice-eco-final.rst -- slice ECO, GDS, views and sign-off
   ==========================================================================

=====================================================
Run record: slice ECO, final layout and first sign-off
=====================================================

The slice was taken from its routed database to GDS and hand-off views with
``make THREADS=4 rs_slice-views``, and ``signoff run signoff/rs_slice.toml
-j 4`` then ran every check on the result. The sources are those of commit
bd37106 with the flow changes of the next commit (``flow/eco.tcl``,
``flow/final.tcl``, the views in ``flow/abstract.tcl`` and a setup margin
of 35 ps at global route in ``flow/route.tcl``). The slice RTL is unchanged
since 5eeb82f. A change to ``flow/cts.tcl`` for the top made the slice's
tree and routing run again, with results equal to the earlier run.

Cause
=====

The first extraction after detailed routing read 37 ps less setup slack
than global routing had estimated for the same database::

    After global route, before repair      ss    +2.3 ps
    Routed, extracted parasitics           ss   -34.8 ps   TNS -470.5 ps

The worst paths run from the MBIST select ``u_mbist.running`` to the write
data of bank 3. Each ends in a hold buffer (BUFx2) that drives a long wire
to an SRAM pin on the bank's west edge: 29.6 fF and 235 ps of slew
extracted, against 24.1 fF and 140 ps estimated. The scan enable tree also
had 16 pins over the 320 ps slew limit.

Fixes
=====

Global route now repairs setup with a 35 ps margin whatever the slack. The
gain did not hold through the incremental route: the stage ended at
-10.7 ps on global-route parasitics and -10.5 ps once extracted.

A new stage, ``flow/eco.tcl``, repairs the routed database. Three forms
failed before the one that is kept:

=====================================  =========================================
Form                                   Result
=====================================  =========================================
repair on the SPEF, incremental route  detailed route stopped:
                                       ``checkConnectivity break, net out_data[85]``
repair on the SPEF, full reroute       the repair fell back to wire-load models
                                       (EST-0027) and saw +10 ps, not -10 ps
repair on global-route parasitics of   ``RSZ-0074 Failed to build tree from
the routed database                    global routes`` (routed nets are skipped)
=====================================  =========================================

The kept form takes every signal wire off, routes globally, repairs slew,
setup (20 ps margin) and hold (8 ps) on global-route parasitics with the
unchanged cells locked, and routes every signal net again.

Results
=======

The figures before and after the ECO are given in the following table,
from the flow's own extraction (``rcx_patterns.rules``) at SS and FF.

===========================  ==============  ==============
Figure                       before the ECO  after the ECO
===========================  ==============  ==============
setup WNS / TNS at SS (ps)   -10.5 / -42.0   -1.3 / -1.3
hold at SS / FF (ps)         +28.9 / +8.7    +24.1 / +7.6
global-route estimate (ps)   +3.0            +14.4 (repaired)
cells added                  --              10
detailed-route DRC           0               0
===========================  ==============  ==============

The ECO stage took 42 minutes on 4 threads, most of it in the full
detailed route. Sign-off's own extraction agrees with the flow's to the
picosecond. ``signoff run`` passed every check but ``slack`` and
``record``::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.001301 ns, u_mbist.running$_SDFFE_PN0P_/QN to
          u_bank3.u_macro/wd_in[110]; 1 of 6034 endpoints miss

Sign-off figures of that run are given in the following table.

==============================  ===============================
Figure                          Value
==============================  ===============================
setup at SS, func               -1.3 ps (one endpoint)
hold at SS / FF                 +21.4 / +6.8 ps
clock latency / skew at SS      247.6 / 55.8 ps
clock slew (worst)              46.8 ps
power (virus window, TT)        37.45 mW
static IR drop                  0.431% (limit 0.8%)
DRC violations / router marks   0 / 0
die                             132.3 x 111.24 um
placed cells                    26,794
==============================  ===============================

The project's own checks on the same layout passed: SLVT share 0.8%
(``scripts/final_report.tcl``, both modes), utilization 50.6%, clock-pin
slew 46.8 ps at TT against 60 ps, every floorplan and scan target on the
final database (``STAGE=7_final scripts/check_floorplan.tcl``), and the
scan shift through both chains of 1,243 flops (``scripts/scan_shift.sh``).

Open
====

The 1.3 ps setup miss is left for the next change. The MBIST select is one
SDFHx1 (QN output only) that fans out to 1,024 write-data multiplexers; a
copy of the select for each bank pair would take the load off the path.
The run was not recorded (``--record``) because it is not signed off.
