dp0 to dp14: the deep partition's layout
========================================

Runs dp0 to dp13 laid out ``lane_partition_deep`` in its 141.48 um outline,
and dp14 ran the same shared scripts on the top, at 8 threads, on the working
tree from commit c97a76b on with the changes named below.
Commits d1fc07b (RTL) and 105bfaf (these flow changes) landed while the runs
went on; dp13 ran on commit 105bfaf as it stands. A whole partition run from
floorplan to GDS took about 75 s of wall time: floorplan 1 s, scan 1 s, power
grid 1 s, global placement 5 to 7 s, detailed placement 5 to 6 s, clock tree
8 to 10 s, route 12 to 20 s, ECO 4 to 6 s, final 2 to 3 s, the three timing
views 10 to 11 s and GDS 1 to 5 s. Finished layouts were judged with
``signoff run --only slack,electrical,clocks``, about 3 minutes each.

1 Floorplan
-----------

The outline is 66.906 by 141.48 um (522 rows). The two SRAM columns stand
from 8.64 to 76.80 um, 6.06 um above half height, so 32 rows of receive logic
lie under them as in the 64-word part. The first global placement gave the
figures below, and ``make check-targets`` and ``make place-checks`` passed;
the damaged copy of ``flow/check/bad_floorplan.tcl`` failed on macro
orientation, pin sides and scan chains.

::

    outline: 66.906 x 141.480 um, 522 rows, cells 2832.4 um2, SRAMs 1123.6 um2, taps about 2464
    SRAM columns: 8.64 to 76.80 um, top +6.06 um from half height
    PASS utilization: 44.1% of 9430 um2 now, 47.0% projected at the end, target 46% (-1 to +1)
    PASS pin_sides: 1127 of 1127 signal ports on their planned edges

The check projects the placed standard cells to the routed block. Its old
rule, 60% of the floorplan's 15% growth (9.0%), read 47.1% on dp8's
placement and failed, while that layout ended at 46.6%. Measured from global
placement to the final layout, the cells grew by 8.1% in release 1.3's
partition and by 7.5% in dp11, so the partition's settings now give the check
a growth of 8% (``placed_cell_growth``), which reads 46.8% on dp12.

Pin access at the SRAMs was judged at route. Of dp1's 571 router violations,
19 lay between x 20 and 30 um, on the second column and its pin channel, and
none on the first; from dp8 on the 208 signal pins of each SRAM routed
without a violation.

2 Delay cells and full adders
-----------------------------

The worst flat path of release 1.3 carried two ``HB1xp67`` delay cells named
``rebuffer``, that is, put there by setup repair, and a chain of ``FAx1``
cells whose sum output served as a three-input XOR. Two causes were found.

The layout flow barred the delay cells in synthesis only. Its own dont-use
list (``DONT_USE_CELLS``) left ``HB*`` free for every repair, so setup repair
and electrical repair took them as buffers. Release 1.3's final netlists held
470 of them named ``rebuffer`` in the partition and 1,278 in the top (with
``load_slew`` and ``max_length`` cells of electrical repair), against 1,243
and 2,189 put in by hold repair. The layout now bars ``HB*`` with the other
cells, and a procedure ``repair_hold`` frees them around each hold repair
alone (clock tree, route and the partition's ECO stage).

Synthesis mapped XOR trees onto the full adder. Of the partition's 722
``FAx1`` cells, 635 had only their sum output connected; the top had 804, 787
of them so. The sum output takes 50 to 65 ps at SS on the path of release
1.3. ``FAx1`` and ``HAxp5`` are now barred in synthesis for both levels. The
synthesis figures below come from the same RTL built with and without the
two cells barred.

.. list-table:: Synthesis and layout before and after the two fixes.
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - ``FAx1`` cells (sum output only)
     - 722 (635)
     - 0
     - 804 (787)
     - 0
   * - XOR2 and XNOR2 cells
     - 5,353
     - 6,459
     - 2,808
     - 4,378
   * - Cells, area after synthesis (um2)
     - 20,666, 3,688.8
     - 21,519, 3,717.2
     - 12,061, 1,593.9
     - 12,881, 1,640.1
   * - Delay cells from setup or electrical repair
     - 470 (release 1.3)
     - 0 (dp11)
     - 1,278 (release 1.3)
     - 0 (dp14)

The partition's synthesis estimate moved from -39 to -45 ps, but the layout
gained: with ``FAx1`` kept (dp7) the clock tree stage read -3.5 ps, and
without it the same layout settings met timing there (dp1). At sign-off the
syndrome ports of dp11 have +43.7 ps, against +23.7 ps in release 1.3's
partition.

3 Routing the syndrome accumulators (dp1 to dp8)
------------------------------------------------

dp1 stopped at route with 571 router violations, mostly end-of-line rules on
M2 (255) and M4, in two places at x 40 to 50 um, y 80 to 90 and 110 to
125 um. The router named the cells under them and gave up after four rounds:

::

    17 at ( 41.84 82.15 ) - ( 43.10 83.36 ): more nets than tracks
    Cells under those on the low layers: 22 AOI22xp33_ASAP7_75t_R, 13 OAI22xp33_ASAP7_75t_R, ...
    [WARNING DRT-9910] 571 violations are left after 4 rounds; this call does not close the route.

These are the window selects of the syndrome accumulators: AOI22 and OAI22
gates on select nets of 9 to 22 loads, at 0.66 local density over 14 by
16 um and up to about 9 cells a square um in a 3 by 4 um window, on top of
the M5 strap pair at x 44.1 to 44.7 um with its via stacks. The global
router's check rated the tightest gcell at 117% (release 1.3's placement,
which routed clean, at 116%), and
the placer's own routing estimate put the top 1% at 0.91 of its target, so
routability-driven placement did nothing (dp3) and, with a lower target,
little (dp4). A density of 0.55 alone did not lower the check's figure
(dp2). One free site right of every AOI22, OAI22, AOI221 and OAI221 cut the
violations to 215 (dp5), a site on both sides to 297 (dp6), and dp5 with a
density of 0.50 routed clean (dp8), at 46.7% utilization after route. dp7
showed that the full adders are not the cause: release 1.3's netlist, with
``FAx1``, left 594 violations in the new outline.

4 Port buffers (dp9 to dp11)
----------------------------

dp9 met timing at sign-off (+17.5 ps setup, +9.8 ps hold) but failed the
electrical check:

::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: syndrome[325], syndrome[347], syndrome[491]

At global placement these ports were driven by an inverter pair of the
placer's repair, so the flow gave them no output buffer, and the setup repair
of detailed placement rebuilt pair and forcing gate into one ``NOR2x1`` on the
pin. Keeping the wire from each output buffer to its pin (dp10) changed
nothing, since these ports had no buffer, and was dropped again. The flow now
gives output buffers again after the setup repair of detailed placement and
after the repairs of the clock tree stage (dp11), which put them on exactly
these three ports.

5 Result
--------

The table compares release 1.3's partition with dp11. dp12, with the target
check's new setting, and dp13, without dp10's change, gave final DEFs
identical to dp11's, so dp13's tree is the one that the figures describe.

.. list-table:: Release 1.3's partition and dp11 at sign-off (slack, electrical, clocks).
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (64-word SRAMs)
     - dp11 (128-word SRAMs)
   * - Setup, ``func`` SS (ps)
     - +23.7 (syndrome ports)
     - +24.2 (``scan_in[0]`` to ``receive_q[98]``); syndrome ports +43.7
   * - Hold, FF (ps)
     - +9.7
     - +9.65
   * - Utilization
     - 46.4%
     - 46.6%
   * - Cells (SLVT)
     - 25,244 (11.22%)
     - 26,206 (11.79%)
   * - Hold cells
     - 1,243
     - 1,108
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Clock latency at SS
     - 376.9 ps (flow's estimate)
     - 375.3 ps (205 ps inside); flow's estimate 377.8 ps

The shared scripts were also run on the top (dp14), with dp13's views and
the top's settings and scripts as committed, in the deep build folder. It
reached final with no router violation and met timing in the flow (setup
+18.1 ps, hold +18.0 ps), with 1,783 delay cells from hold repair and one
setup repair buffer that route's hold repair turned into ``HB2xp67``, against
1,278 delay cells of setup and electrical repair in release 1.3's top. Its
ECO stage, which calls hold repair directly, put in 439 plain buffers for
hold.

6 What failed or went unchecked
-------------------------------

dp1 and dp5 to dp7 failed at route, and dp9 at the electrical check, as
above. dp2 to dp4 were placement trials that stopped after the clock tree.
The sign-off command ran only its slack, electrical and clocks checks, on
dp9 and dp11. No whole sign-off, power, IR drop, DRC, LVS or ``signoff
--early`` was run. The equivalence of dp13's global placement netlist with
the RTL was proved (``make equivalence-lane_partition_deep-place``). The top
of dp14 was neither timed flat with the partition nor signed off, and its
ECO script, which calls hold repair directly, gets no delay cells there
until it calls ``repair_hold``. The port budgets were derived with a
repeated-wire delay of 0.65 ps a um taken from the 64-word layouts, not
measured on the deep top.

6 Budgets at the top's use (dp15 to dp17)
-----------------------------------------

The boundary report of the top's run dt4 measures how much of each partition
budget the top takes, and the top took more than the partition constraints
give it on three groups: up to 623.6 ps on the receive inputs against 556
(the south row's hold cells, which deliver 37.4 ps of the 60 ps minimum at
FF), 552.6 ps on the transmit outputs against 511 and 403.2 ps on the spine
inputs against 300. Every crossing still closed in flat timing, by 110.7 ps or
more. Runs dp15 to dp17 laid the partition out with budgets at the top's use.

.. list-table:: Partition with budgets at the top's use.
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Change
     - Result
   * - dp15
     - receive 650 ps with a 30 ps minimum, transmit 580 ps, spine inputs
       430 ps
     - route stopped with 123 violations, mostly in the 0.96 um gap
       between the two SRAMs of the second column, where the router led
       more wires than the gap has tracks; ``node_id`` missed its crossing
       bound into ``ring_clk`` by 90.6 ps
   * - dp16
     - an M1 to M4 obstruction over each column's gap
     - 2 M4 spacing violations where the obstruction met the SRAM pins
   * - dp17
     - the obstruction 0.2 um short of the pin side, receive 640 ps,
       ``node_id`` apart at 300 ps
     - routed clean and met the flow's timing (+8.5 ps), but with 28,688
       cells against 26,206 (513 more hold buffers and repair of the
       receive paths) and 47.1% utilization, over the 47% that the
       target's tolerance allows

The budgets of dp11 therefore stand, and the top's use beyond them is an open
item of the boundary report (``signoff/pending``). The gap obstruction was not
kept, since dp11 routes clean without it; it stands ready in this record's
description should a later placement lead wires into the gap again.
