pc0 to pc4, tc0 to tc2, hd: the 64-word part under the partition contract
==========================================================================

These runs chose release 1.6's partition budgets and the hold repair of
its flow. Runs pc laid out ``lane_partition`` from synthesis to final, views
and GDS at 8 threads with the budgets named, and counted its buffers and
delay cells by port group (``make port-cells``). Runs tc laid out
``belluno_fec`` on run pc0's partition. Runs pc3 and pc4 laid out both
levels, the top held to the partition's own budgets. Every top run was
followed by the boundary report in both modes at SS and FF (``make
boundary-check RUN=NAME``; for tc2 with ``PARTITION_BUDGETS`` and
``PARTITION_SDC_FUNC`` set to a copy of the constraints). A partition takes
about three minutes, a top about four, and the boundary report about five.
Runs hd laid out the partition alone to trace the hold padding. The runs
laid out the working tree between commits 1e90c1d and 72c87be; the steps
between them are named below.

1 Before: release 1.3's budgets
-------------------------------

Run pc0 laid out the partition with release 1.3's budgets (receive 550 ps
with a 60 ps minimum, transmit 505, spine inputs 300, slot outputs 575,
partial syndromes 640) and the flow carried from release 1.5. Run tc0 laid
out the top on it with the top timed by the partition's views alone
(``budget_margins`` unset), as release 1.3's flow did. The boundary report
found every crossing with positive slack, and 24 misses of the contract in
the functional mode over the four copies:

::

    func: u_part1/rx_data[56] takes 601.2 ps of a 550 ps budget at SS
    func: u_part1/rx_data[22] is reached 36.8 ps after the registers, under the 60 ps minimum, at FF
    func: u_part0/tx_data[8] takes 579.1 ps of a 505 ps budget at SS
    func: u_part3/lane_pos[6] takes 416.8 ps of a 300 ps budget at SS
    func: u_part3/slot_offset[6] is reached -19.3 ps after the registers, under the 0 ps minimum, at SS
    func: u_part3/ring_out_data[15] takes 2256.4 ps of a 2250 ps budget at SS

Run tc1 held the top to the same budgets. It padded the receive lanes
towards 60 ps at FF, missed setup by 61.6 ps after the clock tree with
31,140 cells (30,706 in tc0), and stopped in detailed routing with 1,352
violations, so release 1.3's receive and transmit budgets cannot be met by
the 64-word top. Run tc2 held the top to 650 ps with a 25 ps minimum and
580 ps, on pc0's partition: every functional group was met; only the shift
mode's receive minimum, left at 60 ps in that copy, was missed.

2 Hold padding in the partition
-------------------------------

Run pc0 ended at 47.5% utilization, over the targets check's 47.0%, with
1,549 delay cells, of which 1,022 stood on scan-in pins. The layout tool's
hold repair also pads ends that already meet the hold margin, to keep slack
in hand: at the route and ECO stages of pc0 it found 17 and 5 ends under the
8 ps margin (the worst at +6.1 ps) and inserted 448 and 440 delay cells. The
padded set is whichever ends happen to lie near the margin, so any change of
budget moved a few hundred delay cells on groups that had not changed. Runs
hd repeated pc0 and its budget variants with repair of missed ends only
(``tools/layout_hooks.tcl``):

.. list-table:: Partition delay cells and utilization, default repair against repair of missed ends only (runs hd).
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Budgets (receive max / min, transmit)
     - Delay cells, default
     - Delay cells, missed only
     - Utilization, default (%)
     - Utilization, missed only (%)
   * - 550 / 60, 505 (pc0)
     - 1,549
     - 534
     - 47.5
     - 46.9
   * - 550 / 60, 580
     - 1,396
     - 446
     - 47.2
     - 46.7
   * - 650 / 60, 505
     - 1,206
     - 339
     - 46.7
     - 46.2
   * - 550 / 40, 505
     - 1,568
     - 534
     - 47.5
     - 46.9

With repair of missed ends only every end still met the 8 ps margin at FF
and SS in both modes, and the minimum of 40 or 35 ps gave a layout equal to
that of 60 ps byte for byte. The receive registers are not clocked late in
the tree: nominally they lie within -4.8 to +7.6 ps of the mean at FF.
The hold check compares their clock's late edge with the reference
register's early edge, and the 5% derates over the partition's tree then
count twice, without common-path credit, which makes them look 17 to 27 ps
late at FF and about twice that at SS. A 650 ps receive maximum brought a
tree with one more level (246 to 253 ps against 214 to 227), and the
receive need at FF rose from 22 to 25 ps to 35 to 37 ps.

3 The split
-----------

.. list-table:: The partition at each split, with repair of missed ends only from pc2 on.
   :header-rows: 1
   :widths: 10 24 12 12 12 12 18

   * - Run
     - Receive, transmit
     - Receive delay cells
     - Spine delay cells
     - Delay cells
     - Cells
     - Utilization (%)
   * - pc0
     - 550 / 60, 505
     - 0
     - 119
     - 1,549
     - 28,636
     - 47.5
   * - pc1
     - 650 / 25, 580
     - 144
     - 133
     - 1,602
     - 28,739
     - 47.2
   * - pc2
     - 650 / 25, 580
     - 83
     - 34
     - 622
     - 27,818
     - 46.6
   * - pc3
     - 650 / 40, 580
     - 59
     - 33
     - 543
     - 27,652
     - 46.8
   * - pc4
     - 650 / 45, 580
     - 39
     - 45
     - 558
     - 27,693
     - 46.6

.. list-table:: The top's use of each budget, worst copy (ps; FF early for the minimums).
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - tc0 (views)
     - tc2 (held)
     - pc3 (held)
     - pc4a (held)
     - pc4 (held)
     - Budget of pc4
   * - Receive, SS late
     - 601.2
     - 574.2
     - 593.2
     - 585.7
     - 589.7
     - 650
   * - Receive, FF early
     - 36.8
     - 44.7
     - 45.8
     - 51.1
     - 53.1
     - 45
   * - Transmit
     - 579.1
     - 533.0
     - 570.3
     - 540.0
     - 542.6
     - 580
   * - Spine inputs
     - 416.8
     - 220.5
     - 222.8
     - 232.2
     - 209.4
     - 300
   * - Slot outputs, SS early
     - -19.3
     - 109.4
     - 21.2
     - 29.2
     - 20.6
     - 0
   * - Partial syndromes
     - 614.3
     - 613.7
     - 628.4
     - 647.0
     - 607.6
     - 640
   * - Misses (func)
     - 24
     - 0
     - 0
     - 1
     - 0
     -

Run pc4a held the top to 650 / 45, 580 and took 647.0 ps of the partial
syndromes' 640 on ``u_part0``, though the crossing kept 62.4 ps of flat
slack. The top's ECO stage, aiming 20 ps inside the budget, stopped with
the crossing's three LVT ``BUFx2`` repeaters across the spine in place,
since the layout tool's setup repair weighed a further step as costing more
area than its slack was worth. Run pc4 let the top give up to 10% of area
for 1% of the period (``repair_area_per_period``): the syndromes took 607.6
ps and the top 30,939 cells (32,146 in pc4a). The boundary report passed on
every group of every copy at SS and FF in both modes; clock pins were reached
in 135.4 to 156.8 ps at SS against 170 ps and the registers 219.3 ps behind
them against 230 ps. Budgets 650 / 45, 580 were adopted (commit 72c87be);
the partition constraints note derives each figure.

4 Not run
---------

The sign-off command was not run on these layouts; flat timing, the clock
report and the targets check ran only in the release run. A minimum above
45 ps, which would also clear the partition's SS check without its 39
receive delay cells, was laid out in the partition alone (runs hd at 50 ps:
37 receive delay cells) and not at the top.
