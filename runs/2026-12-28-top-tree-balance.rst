..
   ==========================================================================
   2026-12-28-top-tree-balance.rst -- the top's clock tree balanced at the tree stage
   ==========================================================================

=========================================================================
Run record: the top's register tree, gated trees and capture registers
=========================================================================

Release 1.0 built the top's clock tree with the tree builder and mended it
after routing. This record gives why its registers spread over 108 ps,
the balance that the tree stage now does (flow/cts_balance.tcl, 1e9dd74),
the trials that decided its settings, and the stage's figures. Every trial
ran the tree stage on release 1.0's placement of the top
(build/rs_engine/4_place.odb of the kept build, e23fc40's flow up to
placement) with the slice's abstract of 1.0, in a scratch folder, at 8
threads; figures are on placement parasitics unless named otherwise.

1. Where the spread came from
=============================

A probe timed the kept 1.0 tree stage's database and traced the clock path
of the latest and earliest register groups at SS:

.. code-block:: text

   clknet_leaf_48_core_clk_regs   register at 498.2 ps   16 stages: root, 2 trunk delays,
                                  6 delaybuf_*, 3 tree levels, 2 repeaters, leaf
   clknet_leaf_38_core_clk_regs   register at 418.5 ps   the same path without the repeaters
   g_entry[26] (read-ahead entry) register at 480.2 ps   tap, 3 delaybuf_*, leaf, gate, 3 levels
   u_bank5.read_clk               register at 484.8 ps   tap, 5 delaybuf_*, leaf, gate, 2 levels

Within a leaf the registers lie within 1 to 2 ps; the spread is between
leaves and gated trees. The tree builder balances its register tree
against its gate tree with chains of BUFx12 (``delaybuf_*``, 26 ps each)
on its own delay model, so the gated trees came out from 406 to 490 ps,
and the repeaters on long wires added two stages to some leaves. On the
routed placement, placement estimates and extraction agreed within -11 to
+9 ps (5th to 95th percentile) at the registers, so the spread is made at
the tree stage, not by routing.

Before the hold repair of the 1.0 tree stage, the 3,736 endpoints under
the hold margin were mostly the stream inputs' capture registers (1,024
endpoints, both ingress word registers of each data bit) and the ingress
and read-ahead pipelines. A stream input's hold path has 12 ps of data
path (input buffer) against 8 ps of uncertainty and 6 ps of hold time at
FF, and as a port path it gets no credit for the clock path that it
shares with the register that carries the mean arrival, so the 5% derate
on a 280 ps latency costs it about 28 ps more at FF:

.. code-block:: text

   s_axis_tdata[5] -> u_ingress.b_word[5]$_DFF_P_/D  (FF, trial P below)
   input external delay at         267.1 ps  (reference register, early clock)
   data arrival                    280.1 ps
   capture clock (late)            285.2 ps
   uncertainty, hold time         +13.5 ps
   slack                          -18.5 ps

2. The balance
==============

After the tree builder, the gate places, the banks and the level's
distribution (unchanged, now flow/cts_tree.tcl), the tree stage of the top
does the following (flow/cts.tcl):

* Repeaters on wires over 75 um, as in 1.0, and one round of slew splits
  at 45 ps.
* Slow clock nets are then sized up (BUFx8, BUFx12, BUFx24) in new
  sessions, one round a session, until a round finds none over 45 ps at
  SS. In the session that made the splits, the timer read the ingress
  trees' middle nets (clknet_1_0_0_u_ingress.r3_clk and its siblings) at
  under 45 ps, where a new session on the database written right after
  read 87.7 and 88.6 ps; the cause in the timer was not traced. Later
  rounds only size drivers up: in a trial that split in every round
  (trial O) the splits went on up the ingress trees and made their
  registers 100 ps later than the rest.
* The balance: from the root down, each subtree or register group below a
  net takes as many delay stages (BUFx4 RVT, with a BUFx8 last stage
  before a register group or a large buffer) at its input as bring its
  earliest register towards a 36 ps window below the latest register,
  without taking its latest past the window. A stage whose subtree then
  reaches past the window is taken out again.
* The registers that capture the stream inputs count 33 ps late in the
  balance, so that the window's middle comes about 15 ps after them.
* The SDC with its port budgets is read after the balance, so that the
  budgets refer to the balanced tree's mean arrival.

The hold margin of the tree stage's repair went from 15 to 5 ps at the
top, and that of the route stage from 10 to 5 ps (the slice keeps its
margins, with which it was signed off).

3. Trials
=========

The trials that decided the settings, at the tree stage (register spread
over the top's own registers, capture registers included; tree pins over
60 ps at SS, placement parasitics):

.. code-block:: text

   trial  change                                     spread SS   hold buffers   pins > 60 ps (worst)
   1.0    kept tree stage of release 1.0            107.3           5,919         17 (73.1 ps)
   B      window at the latest 1%, stages only         58.4 (1)     4,029         17 (99.4 ps, 45 ps bar)
   J      window at the latest, capture 30 ps early,   73.8         3,116         27 (88.3 ps)
          budgets read before the balance
   O      splits in every new-session round            max 621 ps before the balance (stopped)
   P      sizing rounds, capture 15 ps early,          57.1         4,438         12 (74.2 ps)
          budgets read after the balance (kept)
   Q      as P, capture 30 ps early                    71.4         4,173         12 (74.2 ps)

   (1) without the capture registers, which B did not place apart.

A trial R clocked the matrix banks, which arrive 14 to 33 ps after the
registers' mean at SS, one stage earlier by moving each bank's clock
buffer to the net above its leaf, within 25 um and 45 ps of slew. No
bank moved: six bank buffers hang on repeater nets whose upper driver is
46 to 66 um away, and the two within reach stayed; why they stayed was
not traced. The hold buffers of the stage were 4,438, as in P.

Trial S then let each bank's clock buffer take its input from any
ungated clock net whose driver lies within 30 um, the one whose arrival
comes nearest below the registers' mean less 30 ps and two stages
(flow/cts_balance.tcl, ``hang_banks``). Its first run also took nets
below clock gates, which would have gated a bank's clock with a
read-ahead entry, and was discarded; the kept version walks the tree from
the port through buffers only. The banks then arrive 12 ps early to 14 ps
late against the aim of 30 ps before the mean, and the stage's hold
buffers fell from 4,438 to 3,034:

.. code-block:: text

   [INFO FLW-0358] u_solver.u_bank0.u_sram.u_macro_clkbuf from delaynet_26_core_clk, bank at 439.7 ps against 446.4 ps, 0 delay stages.
   [INFO FLW-0358] u_solver.u_bank2.u_sram.u_macro_clkbuf from delaynet_9_core_clk, bank at 458.1 ps against 446.4 ps, 0 delay stages.
   [INFO FLW-0358] u_solver.u_bank4.u_sram.u_macro_clkbuf from delaynet_18_core_clk, bank at 434.6 ps against 446.4 ps, 1 delay stages.
   [INFO RSZ-0032] Inserted 3034 hold buffers.

                                            P            S
   register spread, SS / FF (ps)            57.1 / 41.3  59.9 / 41.3
   hold buffers of the stage                4,438        3,034
   standard cells                           54,060       52,657
   cell area (um2)                          9,191.1      9,088.9
   setup at SS after repair (ps)            +20.1        +20.1

Trial S is the tree stage of 1e9dd74's successor in main. The route below
ran on trial P's tree, which was already routing when S was made.

Moving subtrees one stage up the tree to make late registers earlier was
also tried (trials A, H and I). Most moves were refused by the arrival or
slew checks, and in two runs the session failed right after kept moves of
clock-gate inputs (an invalid command NULL, then a Tcl variable that
vanished), so the moves were taken out and the balance only adds stages.

Trial P's tree stage, against release 1.0's:

.. code-block:: text

                                            1.0 (e23fc40)            P (1e9dd74's flow)
   registers, SS min / mean / max (ps)       406.5 / 444.2 / 513.8    444.8 / 473.0 / 502.0
   registers, FF min / mean / max (ps)       242.7 / 264.9 / 314.1    261.2 / 280.6 / 302.6
   register spread, SS / FF (ps)            107.3 / 71.4             57.1 / 41.3
   slices' register mean to the top's, SS   +6.1 to +7.3             +1.6 to +2.8
   hold buffers of the stage                5,919                    4,438
   standard cells                           55,477                   54,060
   cell area (um2)                          9,278.8                  9,191.1
   setup at SS after repair (ps)            +22.0                    +20.1
   hold at SS / FF after repair (ps)        +29.7 / +10.5            +6.9 / +2.5
   port registers' worst offset, SS (ps)    --                       28.1 (limit 46.85)

Trial P's database went on to the route stage (section 4). The figures of
a build from an empty folder will be those of the flow as committed; the
commit tidied the session code of P's scripts without a change of steps,
and P was not run again on it.

4. Route of trial P
===================

The route stage (flow/route.tcl at 1e9dd74, 12 threads) on trial P's
tree:

.. code-block:: text

   Total          3029026       1055194           34.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 718650 um
   After global route, before repair
   ss              -23.8       -236.1        -21.4        -32.9
   ff              189.4          0.0        -27.6      -2871.3
   [INFO RSZ-0032] Inserted 398 hold buffers.
   After global route and repair
   ss               15.8          0.0          1.8          0.0
   ff              225.5          0.0          0.1          0.0

The detailed route, at 12 threads, ended clean after seven passes
(17,260, 2,085, 1,460, 32, 9, 9 and 0 violations) in 1:01:51 of router
time; the stage took 4,097 s and peaked at 28.0 GB (GNU time), against
8,610 s and 26.4 GB (router) at 8 threads for release 1.0's route. On
the route's extraction (the ECO's first session), timed by a probe at
SS, TT and FF:

.. code-block:: text

   Routed, extracted, before the ECO
   ss               13.2          0.0          3.8          0.0
   ff              195.3          0.0         -1.5         -1.5

   registers ss n=12273 min 447.6 mean 475.6 max 519.9 spread 72.3
   registers tt n=12273 min 331.7 mean 354.2 max 387.1 spread 55.4
   registers ff n=12273 min 264.9 mean 284.4 max 313.6 spread 48.7
   tree pins ss: 14403 pins, worst 109.1 at clock_split_3/A, 10 over 60
   tree pins tt: 14403 pins, worst 103.9 at clock_split_3/A, 7 over 60
   tree pins ff: 14403 pins, worst 103.0 at clock_split_3/A, 6 over 60

Against release 1.0's route (setup +4.3 ps at SS and hold -13.7 ps at FF
on global-route parasitics, register spread 108.5 ps at SS after the
final stage), setup and hold come out of routing nearly closed, and the
port registers lie within 29.2 ps of the mean. The spread at SS, 72.3 ps,
and the tree pins are still over the 60 ps bars: the worst pins are the
inputs of the ingress stage-3 and stage-2 trees' middle buffers and their
split copies, whose nets run across the spine near the south edge. They
read 68 to 74 ps at the tree stage on placement parasitics and 90 to 109
ps routed at SS.

5. Open
=======

* The hold buffers of trial P's tree and route stages (4,438 and 398) are
  over half of 1.0's count (3,457); trial S's tree stage has 3,034. Most
  of the rest are on the stream inputs, whose capture registers can be
  moved earlier only at the cost of the registers' spread (trial Q).
* Trial S's spread at SS, 59.9 ps on placement parasitics, leaves no
  margin to the 60 ps bar for routing.
* 12 tree pins are over 60 ps at SS on placement parasitics after the tree
  stage (the ingress trees' middle nets at 68 to 74 ps, whose drivers are
  at BUFx24, and one net driven by a clock gate at 72.9 ps), and 10 on
  the routed layout (worst 109.1 ps at SS, 103.9 ps at TT). These nets
  need a tree that does not run across the spine at that level, or
  repeaters judged with the routed slew; neither was tried.
* The stale slew reading in the splitting session was worked around, not
  traced.
