rel15: release 1.5
==================

Run rel15 is the release run of release 1.5, whose partition budgets the top
meets in all four placements. It cloned commit e54adea into an empty folder,
with ``build/`` a link to an empty folder, and ran ``make signoff
SIGNOFF_OPTIONS=--record``, which rebuilt both levels from the RTL to GDS and
views, ran the sign-off command on the partition and then the top, and the
project's own checks, the boundary report among them. It started at 14:52
and ended at 15:38. Its final layouts are those of runs pb8 and bb11
(``runs/bb.rst``), rebuilt from the committed flow, and its views equal the
committed ones (``rebuilt`` passed at both levels). The clone holds no lock
folder beside it, so the ``lock`` check had nothing to compare; CI and
working runs compared the lock and passed.

1 Verdicts
----------

``lane_partition_deep`` gave SIGNOFF PASS: 28 checks passed, with ``lock``,
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable and
``record`` written. ``belluno_fec_deep`` gave SIGNOFF OPEN, open on ``ir``
alone, which the ``tool:`` row of ``signoff/pending`` lists (measured again
in section 4), with 28 checks passed. Short excerpts are
``runs/excerpts/signoff_lane_partition_deep_rel15.txt`` and
``signoff_belluno_fec_deep_rel15.txt`` (the command's header and ``lock``
lines left out).

::

    SIGNOFF PASS lane_partition_deep: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN belluno_fec_deep (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, faults, record
    fail drop/VSS: 8.4854 % (at most 2), 59.4 mV at u_part2 (50.802, 240.069) [open: tool row belluno_fec_deep:ir]

``make signoff`` then ended with status 2, because one own check, the view
check, failed as ``signoff/pending`` lists. The own checks gave the results
below.

.. list-table:: Own checks of run rel15.
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - Flat timing
     - PASS
     - setup +36.3 ps at SS and hold +10.0 ps at FF in ``func``; ``shift``
       setup +1665.5 ps and hold +10.0 ps (``runs/excerpts/flat_timing_rel15.txt``,
       with the worst path at SS). In shift mode the check now holds the scan
       enable at the scan flops, so the registers behind clock gates are timed
       there too (``doc/design_review.rst``, row 86)
   * - Clock report
     - PASS
     - skew 26.9 ps SS and 26.7 ps FF mid-edge, 74.5 and 54.4 ps late
       against early, insertion 347.0 and 216.8 ps, spine -0.1 ps from the
       partitions at SS, hold buffers 3.57% (``doc/clock_report.rst``)
   * - Targets
     - PASS
     - SLVT 10.64% of 130,752 cells (partition 11.59%, top 6.61%), partition
       utilization 46.83%, channels 6.05 to 11.88 um
   * - Pin check
     - PASS
     - 862 pins with release 1.3's names, directions, layers, edges and
       order; the copies with ``rx_data[0]`` moved past its neighbour and
       ``scan_en`` moved to the east edge each failed on that pin. Both LEFs
       are byte for byte release 1.4's
   * - Scan shift
     - PASS
     - every chain shifted without a mismatch: partition 2793 and 105
       flops, top 3547, 3274, 2970, 2939 and 600
   * - Four-state reset check
     - PASS
     - no control output unknown after reset
   * - View check
     - FAIL (listed)
     - 13 differences beyond 3 ps, up to 14.68 ps pessimistic (hold of
       ``ring_in_data[3]`` in the partition at SS) and 8.07 ps optimistic
       (``rst_n`` setup at the top at FF); 9 differences in release 1.4
       (``runs/excerpts/view_check_rel15.txt``)
   * - Boundary report
     - PASS
     - every group and clock pin of every copy within its budget, in both
       modes at SS and FF (section 6)
   * - Boundary report, faulty constraints
     - PASS
     - a receive budget of 450 ps failed on the four copies' receive pins
       (624.1 ps taken at most), and an unreadable budget line failed the
       reading

2 Timing against release 1.4
----------------------------

The layouts were timed at the grade's 855.6 ps by the release run, and at
941 ps by the sign-off command's slack check with the nominal-rate
configurations (``--only slack``) and by the flat timing check with
``NOMINAL_RATE=1`` on rel15's layouts, after the run. Slack in ps.

.. list-table:: Setup and hold of release 1.4 (rel14) and release 1.5 (rel15).
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - rel14
     - rel15
     - rel14 at 941 ps
     - rel15 at 941 ps
   * - Partition setup, sign-off
     - +24.2
     - +19.9
     - +109.6
     - +105.3
   * - Partition hold, sign-off
     - +9.7
     - +9.9
     - +9.7
     - +9.9
   * - Top setup, sign-off
     - +109.1
     - +36.6
     - +194.5
     - +122.0
   * - Top hold, sign-off
     - +17.4
     - +16.7
     - +17.4
     - +16.7
   * - Flat setup, ``func`` at SS
     - +47.4
     - +36.3
     - not run
     - +121.7
   * - Flat hold at FF, both modes
     - +9.9
     - +10.0
     - not run
     - +10.0

The top's sign-off setup slack fell from +109.1 to +36.6 ps, since its
repair now aims 20 ps inside each partition budget rather than 80 ps beyond
the views' real arcs; the worst flat path at SS is now a south-row receive
lane (``rx_data[66]`` into ``u_part0``), whose FF minimum the top pads with
delay cells that cost it at SS, and which the partition pads again inside
(two delay cells of its own on that lane, from pb8's layout). Release 1.4's
worst flat path, the marker lock's interval product, keeps its slack.

3 Power
-------

Power is the sign-off check's, at TT, in the steady window of the deep
workload (cycles 2,225 to 6,476 at 855.6 ps) and over the whole run; the
nominal-rate configurations run the bench at 941 ps on the same layouts.
The block counts the partition's figure four times and adds the spine's own
cells, by hand where the command's block figure would mix rates or windows.

.. list-table:: Power of release 1.4 and release 1.5 (mW).
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - 1.4 steady
     - 1.5 steady
     - 1.5 steady, 941 ps
     - 1.4 whole
     - 1.5 whole
   * - Partition
     - 38.16
     - 38.17
     - 35.49
     - 21.84
     - 21.86
   * - Partition, standard cells
     - 16.92
     - 16.93
     - 15.40
     - 10.03
     - 10.05
   * - Spine, own cells
     - 11.91
     - 11.95
     - 10.87
     - 9.63
     - 9.78
   * - Block
     - 164.53
     - 164.62
     - 152.81
     - 96.99
     - 97.20

Every goal is met: 38.17 mW against 38.5 for the partition, 16.93 against
17.5 for its cells, 164.62 against 166.0 for the block and 11.95 against
12.1 for the spine's cells. A top held to the budgets but still padding the
receive lanes 20 to 30 ps beyond the minimum drew 12.49 mW in its spine
(run bb8, ``runs/bb.rst``, section 5), over the goal; the flow's count of the
clock pin's early and late arrival removed that padding.

4 IR drop
---------

The top's drop reads 8.37% on VDD and 8.49% on VSS at the one node on which
the command puts each partition's whole current, as in release 1.4. The
stand-in was measured again on rel15's layouts: the partition's own run
reads 0.18% (1.27 mV), and the top's worst node outside the partitions,
from the command's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, 0.84%
(5.9 mV) on VDD and 0.86% (6.0 mV) on VSS: 1.04% in all, against 3% per
rail.

5 DRC windows
-------------

The drc check of sign-off runs the kit's deck on a draw of the die's
windows, favouring windows with more signal wires, and ``--seed`` draws
others. The windows of interest are the partition's 27 windows (7 x 15
windows of 9.558 x 9.432 um) that overlap an SRAM, and the top's 162 windows
(29 x 31 windows of 9.694 x 9.920 um) over the SRAMs of the four placed
partitions and over the row channel. ``scripts/drc_windows.py`` reads which
window each cut of a draw holds (the grid square with most of the cut's
small shapes; on rel14's own top draw it gives the 32 windows that release
1.4's record lists) and which windows of interest the draws reach. The
release run's own draws (seed 0) passed: the partition's drew 36 of its 105
windows and reached none of its windows of interest, and the top's drew 180
of its 899 windows and reached 32 of its 162.

Further draws ran on rel15's final layouts in its own build folder, each in a
folder of its own, with ``-j 3``: top seeds 1 to 16 (three at a time, about
27 minutes a draw) and partition seeds 1 to 44 (two at a time, about 6
minutes a draw). Every draw passed, with no violation and every marker in a
rule that stock blocks break too: 94,380 to 102,508 stock markers a top draw
and 11,277 to 13,100 a partition draw. A first start of four top draws with
the command's default core count took the machine to a load of 60 and was
stopped and begun again; its draws are not counted.

.. list-table:: Top-level draws on rel15 (column, row).
   :header-rows: 1
   :widths: 12 16 56 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel15)
     - 101,357
     - (0, 3), (0, 19), (0, 22), (0, 23), (1, 8), (2, 19), (3, 15), (4, 15), (6, 15), (6, 16), (7, 14), (7, 15), (7, 16), (8, 14), (8, 15), (8, 16), (9, 14), (9, 15), (9, 16), (10, 14), (10, 15), (10, 16), (11, 14), (11, 15), (11, 16), (12, 15), (14, 15), (14, 16), (16, 7), (16, 15), (17, 2), (17, 19)
     - 32 of 162
   * - 1
     - 99,711
     - (0, 2), (0, 4), (0, 5), (0, 16), (0, 20), (1, 15), (2, 7), (14, 14), (16, 3), (17, 8), (18, 8), (18, 15)
     - 44 of 162
   * - 2
     - 94,380
     - (1, 2), (1, 6), (2, 2), (2, 15), (3, 6), (12, 14), (13, 16), (15, 16), (17, 4), (17, 6), (17, 22), (18, 3), (18, 23)
     - 57 of 162
   * - 3
     - 98,938
     - (0, 6), (0, 8), (1, 18), (1, 21), (2, 1), (2, 3), (2, 5), (2, 23), (4, 16), (5, 15), (13, 15), (15, 15), (16, 21), (17, 15), (18, 5), (18, 19)
     - 73 of 162
   * - 4
     - 97,713
     - (0, 1), (0, 14), (1, 16), (1, 23), (12, 16), (13, 14), (16, 14), (16, 20), (17, 1), (17, 23)
     - 83 of 162
   * - 5
     - 99,417
     - (0, 18), (0, 21), (1, 4), (2, 16), (3, 3), (17, 14), (18, 4), (18, 17)
     - 91 of 162
   * - 6
     - 97,235
     - (1, 14), (1, 19), (3, 4), (3, 21), (3, 23), (15, 14), (16, 1), (16, 2), (16, 5), (17, 17), (17, 20)
     - 102 of 162
   * - 7
     - 102,508
     - (1, 17), (1, 22), (2, 4), (2, 8), (2, 14), (16, 4)
     - 108 of 162
   * - 8
     - 98,497
     - (1, 3), (2, 20), (16, 8), (17, 5), (18, 16)
     - 113 of 162
   * - 9
     - 98,539
     - (3, 18), (5, 16), (17, 3), (17, 7), (18, 6)
     - 118 of 162
   * - 10
     - 96,250
     - (3, 7), (16, 19), (16, 23), (18, 20), (18, 22)
     - 123 of 162
   * - 11
     - 98,369
     - (0, 7), (3, 17), (3, 20), (17, 16), (18, 1)
     - 128 of 162
   * - 12
     - 96,409
     - (2, 22), (3, 8), (4, 14), (16, 16), (16, 22), (17, 18), (18, 18)
     - 135 of 162
   * - 13
     - 100,249
     - (0, 17), (16, 17)
     - 137 of 162
   * - 14
     - 99,565
     - (1, 20), (3, 16), (5, 14), (16, 18), (17, 21)
     - 142 of 162
   * - 15
     - 99,504
     - (2, 17), (3, 1), (3, 5), (3, 19), (16, 6), (18, 2)
     - 148 of 162
   * - 16
     - 98,518
     - none
     - 148 of 162

Partition seeds 0, 6, 7, 11, 13, 17, 21 to 26, 29 to 33 and 35 to 44 added no
window of interest.

.. list-table:: Partition draws on rel15 that added windows (column, row).
   :header-rows: 1
   :widths: 14 60 16

   * - Seed
     - Windows of interest added
     - Covered
   * - 1
     - (0, 2), (0, 4), (1, 8), (2, 8)
     - 4 of 27
   * - 2
     - (2, 3)
     - 5 of 27
   * - 3
     - (1, 0)
     - 6 of 27
   * - 4
     - (0, 8), (1, 6), (2, 0), (2, 6), (2, 7)
     - 11 of 27
   * - 5
     - (2, 4)
     - 12 of 27
   * - 8
     - (0, 3)
     - 13 of 27
   * - 9
     - (1, 7)
     - 14 of 27
   * - 10
     - (0, 1)
     - 15 of 27
   * - 12
     - (1, 4)
     - 16 of 27
   * - 14
     - (1, 2)
     - 17 of 27
   * - 15
     - (0, 7)
     - 18 of 27
   * - 16
     - (1, 1)
     - 19 of 27
   * - 18
     - (2, 2)
     - 20 of 27
   * - 19
     - (0, 5)
     - 21 of 27
   * - 20
     - (0, 0), (2, 5)
     - 23 of 27
   * - 27
     - (1, 5)
     - 24 of 27
   * - 28
     - (0, 6)
     - 25 of 27
   * - 34
     - (2, 1)
     - 26 of 27

The seeds tried reached 26 of the partition's 27 windows of interest and 148
of the top's 162. Not reached: in the partition (1, 3); at the top
(0, 15), (1, 1), (1, 5), (1, 7), (2, 6), (2, 18), (2, 21), (3, 2), (3, 14), (3, 22), (6, 14), (18, 7), (18, 14), (18, 21). The top's unreached windows lie over the SRAM columns of the
four copies (columns 0 to 3 and 16 to 18), which hold few wires of the
top's own, and over the row channel's west end; the partition's own wiring
around its SRAMs is the same in every copy, and its draws reached 26 of its
27 windows there.

6 Partition budgets before and after
------------------------------------

The boundary report (``doc/generated/boundary_report.rst``, made by ``make
boundary-report RUN=rel15`` on rel15's layouts; excerpt
``runs/excerpts/boundary_rel15.txt``) gives the top's use of each budget on
the worst copy, against release 1.4's. Late use at SS, early use at FF, in
ps; the slack is the worst flat slack through the group's pins.

.. list-table:: Budgets, the top's use and the slack, release 1.4 (rel14) and 1.5 (rel15).
   :header-rows: 1
   :widths: 18 14 14 14 14 13 13

   * - Group
     - Budget 1.4
     - Use 1.4
     - Budget 1.5
     - Use 1.5
     - Slack 1.4
     - Slack 1.5
   * - Receive, late
     - 556
     - 623.6
     - 650
     - 624.1
     - +110.7
     - +36.3
   * - Receive, early
     - 60 min
     - 37.4
     - 40 min
     - 55.1
     - +26.5
     - +28.9
   * - Transmit, late
     - 511
     - 552.6
     - 580
     - 535.6
     - +143.0
     - +156.5
   * - Spine inputs, late
     - 300
     - 403.2
     - 300
     - 251.1
     - +201.7
     - +218.6
   * - Slot outputs, early
     - 0 min
     - -1.4
     - 0 min
     - 46.8
     - +57.5
     - +86.5
   * - Partial syndromes, late
     - 640
     - 586.0
     - 640
     - 624.8
     - +116.4
     - +88.7

Clock pins: 111.6 to 113.7 ps at SS against 170 ps, and the registers 204.7
to 206.3 ps behind them against 230 ps (rel14: 111.8 to 114.8 and 202.0 to
202.2). The shift mode, measured for the first time, has every group within
its 5500 ps budgets and the receive minimum of 40 ps (the scan inputs' use
is the largest, up to 4708.8 ps).

7 Not run or not met
--------------------

Flat timing at 941 ps ran after the release run, on its layouts, with the
check's nominal-rate setting that a later commit added. The view check fails as listed. The top's ``ir`` stays open on
the command's node. The drc evidence covers the windows of section 5 and no
others: 1 of the partition's 27 windows of interest and 14 of the top's 162
were not reached by the seeds tried. On the south row's receive lanes both the top and the partition pad
for hold: the partition's layout at the new budgets took 93 delay cells on
its receive chains (pb8), which the budgets alone do not call for, and they
cost setup on the worst flat path.
