..
   ==========================================================================
   2026-12-28-top-eco-one-route.rst -- a trial of the top's ECO routing only its changes
   ==========================================================================

======================================================================
Run record: the top's ECO on the balanced tree, and DRT-1231 once more
======================================================================

Release 1.0's top routed three more times after its route: the ECO routed
every signal net again (mode 3), and the final stage routed its clock
repeaters and its hold repair. With the tree balanced at the tree stage
(runs/2026-12-28-top-tree-balance.rst), the ECO ran on trial P's route
in a scratch folder with the scripts that this record's commit brings to
main: the top's ECO repairs on the route's extraction and routes only
the nets that it changes (mode 2), with its repair and route in a session
of its own that final_step (flow/final_route.tcl) starts again with the
nets taken off where the route stops at pins without access; the port
balance, the clock splits and the final stage's port and clock steps are
taken out. The ECO ran at 12 threads with a setup margin of 20 ps, a slew
margin of 20% and a hold margin of 8 ps.

1. The repair
=============

.. code-block:: text

   Routed, extracted, before the ECO
   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss               13.2          0.0          3.8          0.0
   ff              195.3          0.0         -1.5         -1.5
   [INFO RSZ-0034] Found 113 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 93 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 470 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 450 hold buffers.
   ECO: 550 cells added, 1181 nets touched
   After the repair, before routing
   ss               24.2          0.0         17.1          0.0
   ff              175.7          0.0          8.0          0.0

Release 1.0's ECO started from its route at setup +4.3 ps and hold
-13.7 ps (global-route parasitics), balanced its port registers and split
clock nets on placement estimates, and routed every signal net again.

2. DRT-1231 on untouched pins
=============================

Each route attempt of the 1,181 touched nets stopped in the router's third
pass, each time at another pin:

.. code-block:: text

   attempt 1: [INFO DRT-0199]   Number of violations = 4993.
              [INFO DRT-0199]   Number of violations = 956.
              [ERROR DRT-1231] Pin u_host.u_bank.bank_select\[2\]$_DFF_P_/D does not have access point
   attempt 2: [INFO DRT-0199]   Number of violations = 4993.
              [INFO DRT-0199]   Number of violations = 956.
              [ERROR DRT-1231] Pin u_solver.u_bank6.sum_low\[6\]$_DFF_P_/SI does not have access point

A probe session ran the repair again up to the legalization, without the
route (same count of cells and nets), and compared both pins with the
routed database:

* Each pin's net (u_host.apb_bank_select[2] and _03201_) has the same
  pins, the same masters and the same cell places before and after the
  repair, so neither net was touched and both kept their wires.
* The cells within 1 um across and one row up and down of either
  register are the same, at the same places, before and after: no new or
  moved cell stands beside either pin.

So the ECO's edits did not block these pins. Release 1.0's record found
that the router's pin access run alone gives such a pin an access point
(runs/2026-12-27-top-final-flow.rst, section 2); the loss comes in the
route's workers, on a net whose kept wire they rip up in the third pass.
The cause lies inside the router and was not traced further. The
workaround stays: the session stops, and a new one takes the wires of
the named nets off. It costs a full attempt each time (33 and 41 minutes
here, repair included), and the pin differs from attempt to attempt.

3. Result
=========

The third attempt, with both nets' wires taken off, routed clean:

.. code-block:: text

   attempt 3: [INFO DRT-0199]   Number of violations = 4989.
              [INFO DRT-0199]   Number of violations = 960.
              [INFO DRT-0199]   Number of violations = 886.
              [INFO DRT-0199]   Number of violations = 11.
              [INFO DRT-0199]   Number of violations = 0.

   Routed, extracted, after the ECO
   corner       WNS (ps)     TNS (ps)    hold (ps)     hold TNS
   ss               19.6          0.0         17.2          0.0
   ff              195.2          0.0          6.7          0.0
   cells added                     550
   nets touched                   1181
   DRC violations                    0
   corner    mean (ps)    ports worst (ps)   over  worst register
   ss            475.0     1609       29.4      0  u_egress.read_slot[3]$_SDFFE_PN0P_
   ff            284.1     1609       30.0      0  u_egress.read_slot[3]$_SDFFE_PN0P_

The stage took 7,033 s and peaked at 30.2 GB (GNU time), three route
attempts included; release 1.0's ECO took 10,205 s and its final stage
another 8,634 to 12,942 s. A probe on the ECO's database and extraction
read the clock at SS, TT and FF:

.. code-block:: text

   registers ss n=12273 min 447.0 mean 475.0 max 518.5 spread 71.5
   registers tt n=12273 min 331.2 mean 353.8 max 385.9 spread 54.6
   registers ff n=12273 min 264.5 mean 284.1 max 314.1 spread 49.6
   tree pins ss: 14403 pins, worst 108.7 at clock_split_3/A, 10 over 60
   tree pins tt: 14403 pins, worst 103.5 at clock_split_3/A, 7 over 60
   tree pins ff: 14403 pins, worst 102.6 at clock_split_3/A, 6 over 60

Hold buffers of this layout, by stage: 4,438 at the tree stage, 398 at
the route and 450 in the ECO, 5,286 in all against 6,915 in release 1.0.
Hold at FF, +6.7 ps, is 0.3 ps short of the final stage's aim of +7 ps,
so the final stage's repair (flow/final_repair.tcl) would add hold
buffers and route again. The final stage, the GDS and sign-off did not
run on this layout in this session.
4. Open
=======

* Each route attempt that keeps the untouched nets' wires can stop at a
  new pin; this run needed all three attempts that final_step allows, and
  a fourth stop would pass the routed database on unrepaired. Taking
  every net's wires off (1.0's mode 3) costs a full route.
* The tree pins and the registers' spread are over the 60 ps bars
  (section 5 of the tree record), and hold at FF ends 0.3 ps short of the
  final stage's aim.
