bb1 to bb11, pb1 to pb10: partition budgets that the top meets
===============================================================

These runs chose release 1.5's partition budgets. Runs bb laid out
``belluno_fec_deep`` from floorplan to final, views and GDS at 8 threads, with
its paths to every partition copy held to the budgets of a copy of the
partition constraints (``flow/lib/budgets.tcl``; ``make layout
PARTITION_BUDGETS=FILE``), and then ran the boundary report with that copy of
the constraints (``RUN=NAME PARTITION_SDC_FUNC=FILE``), in the functional
mode at SS and FF (bb5 and bb11 in the shift mode as well; bb2 at SS alone). Runs bb1 to bb8
used release 1.4's partition layout and views (rel14, byte-identical);
bb11 used pb8's. Runs pb laid out ``lane_partition_deep`` alone from
synthesis with the budgets named, and counted its buffers and delay cells by
port group (``make port-cells``, ``scripts/port_cells.tcl``). A top takes
about two minutes, a partition about three, and a boundary report about a
minute for each mode and corner. The runs laid out the working tree before
the flow's commit f47b56a, which holds its final form; the steps between
them are named below.

1 The top held to release 1.4's budgets
---------------------------------------

Run bb1 held the top to release 1.4's budgets unchanged (receive 556 ps
with a 60 ps minimum, transmit 511, spine inputs 300, slot outputs 575 with
a 0 ps minimum, partial syndromes 640). The spine inputs (403.2 ps in
rel14) and the slot outputs' minimum (-1.4 ps in rel14) were met: repair
took ``config_valid`` and the lane words through faster drivers, and padded
the slot outputs at the spine's registers. Three groups were not met, with
13 misses. The receive inputs cannot take 556 ps at SS and 60 ps at FF: at
60 ps the south row's padded lanes took 640.0 to 641.6 ps. The transmit
crossing took 537.4 to 545.3 ps against 511 through seven SLVT ``BUFx12f``
repeaters; the partition's share of 131 ps is less than the 150 um of M7
between the south row's pins and the die's north edge takes at SS with the
fastest repeaters. The partial syndromes took 665.2 to 704.0 ps against 640:
the ECO stage repaired setup to zero slack, which under the eased budget
arcs let the syndrome crossing 60 ps past the budget. From bb5 on, the ECO
stage sets the arcs for its own margin.

2 The receive split
-------------------

The receive group couples its two bounds. On the south row a lane is a few
um of wire and meets the minimum with delay cells, which cost about two
picoseconds at SS for each one at FF. The partition's receive registers
need about 31 ps at FF (rel14's layout alone: worst receive hold slack
28.7 ps at a 60 ps minimum, so 31.3 ps), and the partition's flow keeps
8 ps of hold margin. Its own receive paths, with the receive registers
clocked 24 ps after the mean, take 148.4 ps of the cycle with setup and
uncertainty (worst receive setup slack 121.2 ps at 556 ps), so the largest
budget that the partition closes without repair is about 677 ps.

.. list-table:: The top's receive use against the split (ps, worst copy, flat).
   :header-rows: 1
   :widths: 10 22 14 14 40

   * - Run
     - Budget, minimum
     - SS late
     - FF early
     - Flow
   * - bb2
     - 650, 25
     - 632.0
     - not timed
     - as bb1
   * - bb3
     - 700, 60
     - 727.2
     - not read
     - as bb1; receive setup -34.3 flat
   * - bb5
     - 700, 60
     - 706.5
     - 82.7
     - ECO stage at its own margin; receive setup -27.3 flat
   * - bb7
     - 670, 60
     - 654.8
     - 65.3
     - arcs from the views' late and early register means
   * - bb8
     - 650, 40
     - 619.8
     - 63.3
     - as bb7
   * - bb11
     - 650, 40
     - 624.1
     - 55.1
     - as bb7, and the clock pin's late and early arrival

Up to bb5 the arcs counted from the views' mid-edge latency of the
partition's tree and from the clock pin's arrival on the check's own side,
while the boundary report counts from the late mean at SS and the early mean
at FF. The flow then padded the receive lanes 20 to 30 ps more at FF than
the minimum asked (bb5: 82.7 to 91.5 ps at a 60 ps minimum), and that
padding cost the south row about 50 ps at SS. With the views' late and
early means (bb7) and the pin's spread (bb11) the flat figures came within
a few picoseconds of the flow's. At a 60 ps minimum the top then needs
about 655 ps (bb7), and the partition can give at most about 677; at 40 ps
it needs about 624 ps (bb11) and the partition gives 650 with 27 ps of its
own to spare.

3 The partition's side
----------------------

.. list-table:: The partition laid out with each split: delay cells on each
   group's chains, cells and utilization.
   :header-rows: 1
   :widths: 10 26 10 10 10 10 12 12

   * - Run
     - Receive, transmit
     - Receive delay cells
     - Transmit delay cells
     - Spine delay cells
     - Delay cells
     - Cells
     - Utilization (%)
   * - rel14
     - 556 / 60, 511
     - 0
     - 1
     - 94
     - 1,135
     - 28,178
     - 46.60
   * - pb1
     - 650 / 25, 511
     - 114
     - 0
     - 102
     - 1,446
     - 28,674
     - 47.0
   * - pb7
     - 670 / 60, 580
     - 80
     - 0
     - 121
     - 1,529
     - 28,326
     - 46.8
   * - pb8
     - 650 / 40, 580
     - 93
     - 32
     - 133
     - 1,480
     - 28,401
     - 46.8
   * - pb9
     - 650 / 40, 511
     - 104
     - 0
     - 107
     - 1,459
     - 28,723
     - 47.0
   * - pb10
     - 556 / 60, 580
     - 25
     - 0
     - 119
     - 1,349
     - 28,353
     - 46.8

Any change of the budgets moves the partition's layout, and with it 200 to
400 delay cells, on groups that did not change as well: pb10 changed the
transmit budget alone and gained 25 delay cells on receive chains and 214
delay cells in all. The receive minimum itself shows at 25 ps (pb1: 114 delay
cells on receive chains, 47.0%), where the registers' need of 31 ps and the
flow's margin of 8 ps are not met. At 40 ps and at 60 ps the receive chains
gained 80 to 93 delay cells from the perturbed layout alone. pb8 and pb7
both reach 46.8%, within the targets check's tolerance of 47.0%.

4 The choice
------------

.. list-table:: Both sides' cost of the two receive splits (transmit 580 ps).
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - 670 ps, 60 ps minimum (bb7, pb7)
     - 650 ps, 40 ps minimum (bb8, pb8)
   * - Top: cells, cell area
     - 34,598, 3,275.6 um2
     - 33,503, 3,232.3 um2
   * - Top: delay cells
     - 3,460
     - 3,309
   * - Receive margin at SS
     - 15.2 ps
     - 30.2 ps
   * - Partition: cells, utilization
     - 28,326, 46.8%
     - 28,401, 46.8%
   * - Partition's receive setup slack at the budget
     - about 7 ps
     - about 27 ps

The 40 ps minimum costs the four copies about 300 cells more, and saves the
top about 1,100 cells, 43 um2 of cell area and 15 ps of receive margin; the
partition keeps 27 ps on its receive paths rather than 7. The budgets are
650 ps with a 40 ps minimum for the receive inputs, and 580 ps for the
transmit outputs, which the partition gives at no cost (its own transmit
paths take 119 to 137 ps of the 245.6 ps left) and which the top cannot
meet at 511 (bb1, bb5). The other groups keep release 1.4's budgets.

5 The power of the held top
---------------------------

Held to the budgets, bb8's spine drew 12.494 mW in the steady window
(sign-off power check alone), against the goal of 12.1 mW and rel14's
11.91: more repair power on the lanes (``(ports)`` 3.66 mW against 3.41),
in the reorder crossbar (5.72 against 5.61) and in the clock tree (1.26
against 1.15). In bb11, whose flow no longer pads the receive lanes beyond
the minimum, the spine drew 11.946 mW and pb8's partition 38.169 mW, so the
block reads about 164.6 mW against 166.0.

6 What was not checked
----------------------

The bb runs went through the boundary report alone, in the functional mode
(bb5 and bb11 in both modes, bb2 at SS alone), and bb8 and bb11 through the sign-off
command's power check. No bb or pb run went through the whole sign-off;
release run rel15 did that on bb11's and pb8's flow and budgets.
