rel14: release 1.4
==================

Run rel14 is the release run of release 1.4, the deep-deskew part. It cloned
commit 30c1186 into an empty folder, with ``build/`` a link to an empty
folder, and ran ``make signoff SIGNOFF_OPTIONS=--record``, which rebuilt both
levels from the RTL to GDS and views, ran the sign-off command on the
partition and then the top, and the project's own checks. It started at
09:47 and ended at 10:28. Its final DEF and GDS of both levels are byte for
byte those of runs dp11 and dt4, on which the drc draws of section 5 ran.
The clone holds no lock folder beside it, so the ``lock`` check had nothing
to compare; CI and working runs compared the lock and passed.

1 Verdicts
----------

``lane_partition_deep`` gave SIGNOFF PASS: 28 checks passed, with ``lock``,
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable and
``record`` written. ``belluno_fec_deep`` gave SIGNOFF OPEN, open on ``ir``
alone, which the ``tool:`` row of ``signoff/pending`` lists (measured again
in section 4), with 28 checks passed. Short excerpts are
``runs/excerpts/signoff_lane_partition_deep_rel14.txt`` and
``signoff_belluno_fec_deep_rel14.txt``.

::

    SIGNOFF PASS lane_partition_deep: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN belluno_fec_deep (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, faults, record
    fail drop/VSS: 8.4824 % (at most 2), 59.4 mV at u_part2 (50.802, 240.069) [open: tool row belluno_fec_deep:ir]

The own checks gave the results below.

.. list-table:: Own checks of run rel14.
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - Flat timing
     - PASS
     - setup +47.4 ps at SS and hold +9.9 ps at FF in ``func``; ``shift``
       setup +1588.8 ps and hold +9.9 ps (``runs/excerpts/flat_timing_rel14.txt``,
       with the worst path at SS)
   * - Clock report
     - PASS
     - skew 27.7 ps SS and 21.6 ps FF mid-edge, 75.1 and 47.9 ps late
       against early, insertion 347.2 and 209.1 ps, spine +0.4 ps from the
       partitions at SS, hold buffers 2.46% (``doc/clock_report.rst``)
   * - Targets
     - PASS
     - SLVT 10.73% of 129,082 cells (partition 11.79%, top 6.16%), partition
       utilization 46.60%, channels 6.05 to 11.88 um
   * - Pin check
     - PASS
     - 862 pins with release 1.3's names, directions, layers, edges and
       order; the copies with ``rx_data[0]`` moved past its neighbour and
       ``scan_en`` moved to the east edge each failed on that pin
   * - Scan shift
     - PASS
     - every chain shifted without a mismatch: partition 2793 and 105
       flops, top 3547, 3274, 2970, 2939 and 600
   * - Four-state reset check
     - PASS
     - no control output unknown after reset
   * - View check
     - FAIL (listed)
     - 9 differences beyond 3 ps, up to 10.08 ps pessimistic (``node_id``
       hold in the partition at SS) and 14.03 ps optimistic (``rst_n`` setup
       at the top at FF); 19 differences in release 1.3

The boundary report, which ``make signoff`` does not run, passed on slack
(every group of every copy positive at SS and FF, every clock pin within its
budget) and failed on budget use: the top took up to 623.6 ps of the
receive inputs' 556 ps at SS and delivered 37.4 ps of their 60 ps minimum at
FF, 552.6 ps of the transmit outputs' 511 ps and 403.2 ps of the spine
inputs' 300 ps, and one slot output of ``u_part2`` changed 1.4 ps before the
registers' mean arrival at FF, against a minimum of 0 (17 misses over the
four copies; ``boundary_budget`` in ``signoff/pending``; runs dp15 to dp17
in ``runs/dp.rst``).

2 Timing against release 1.3
----------------------------

The layouts were timed at the grade's 855.6 ps by the release run, and at
941 ps by the sign-off command's slack check with the nominal-rate
configurations. Slack in ps.

.. list-table:: Setup and hold of release 1.3 (rel13) and release 1.4 (rel14).
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - rel13
     - rel14
     - rel14 at 941 ps
   * - Partition setup, SS
     - +23.7
     - +24.2
     - +109.6
   * - Partition hold, FF
     - +9.7
     - +9.7
     - +9.7
   * - Top setup, SS
     - +45.6
     - +109.1
     - +194.5
   * - Top hold, FF
     - +17.8
     - +17.4
     - +17.4
   * - Flat setup, SS
     - +39.3
     - +47.4
     - not run
   * - Flat hold, FF
     - +9.9
     - +9.9
     - not run

The worst flat path at SS runs inside ``u_part1`` from the interval register
to ``marker_period_q[23]``, the 26-bit product of the interval and 680 bits
that the marker lock counts down from, built of plain gates since the full
adder is barred in synthesis. Release 1.3's worst path, the syndrome
crossing from a partition's accumulator through the spine's combine, keeps
+116.4 ps flat: it no longer carries delay cells or full adders, and the
top's repair aims 80 ps above zero (``runs/dp.rst``, ``runs/dt.rst``).

3 Power
-------

Power is the sign-off check's, at TT. The steady window holds cycles 2,225
to 6,476 of ``test=workload`` at both rates, after the deep workload's
alignment in cycle 2,037 and before its first loss of alignment (cycle 6,774
at 855.6 ps, 6,710 at 941 ps); the whole-run configurations cover the whole
workload, and the nominal-rate configurations run the bench at 941 ps on the
same layouts (runs beside rel14, on its build). The block counts the
partition's figure four times.

.. list-table:: Power of release 1.3 (run rel13) and release 1.4 (run rel14), mW.
   :header-rows: 1
   :widths: 32 14 14 14 13 13

   * - Figure
     - 1.3 steady, 855.6 ps
     - 1.4 steady, 855.6 ps
     - 1.4 steady, 941 ps
     - 1.3 whole
     - 1.4 whole
   * - Partition
     - 35.01
     - 38.16
     - 35.47
     - 23.45
     - 21.84
   * - Partition, standard cells
     - 16.96
     - 16.92
     - 15.39
     - 10.70
     - 10.03
   * - Spine, own cells
     - 11.47
     - 11.91
     - 10.83
     - 9.47
     - 9.63
   * - Block
     - 151.51
     - 164.53
     - 152.72
     - 103.27
     - 96.99

Every power goal was met, with little to spare: the partition 38.16 mW
against 38.5 and its cells 16.92 mW against 17.5, the block 164.53 mW
against 166.0 and the spine's cells 11.91 mW against 12.1. The partition's
leakage at TT is 0.562 mW (0.565 in release 1.3).

The partition by cell class, steady window (``scripts/power_breakdown.py``):

::

    Class          1.3 cells  1.3 mW  1.4 cells  1.4 mW
    SRAM           4          18.05   4          21.24
    flip-flop      2890       6.45    2898       6.27
    clock gate     49         0.12    49         0.13
    clock tree     223        1.83    262        1.89
    hold buffer    1243       0.19    1126       0.18
    repair buffer  1812       2.09    2187       2.23
    port buffer    815        0.32    871        0.39
    logic          17933      5.96    18525      5.82

The spine's own cells by class, steady window:

::

    Class          1.3 cells  1.3 mW  1.4 cells  1.4 mW
    flip-flop      1735       2.84    1742       2.81
    clock tree     142        1.20    117        1.15
    hold buffer    2189       0.41    1881       0.33
    repair buffer  8263       6.24    8879       6.88
    port buffer    222        0.06    203        0.05
    logic          10256      0.72    11167      0.69

The partition's SRAMs draw 3.19 mW more: the 128-word macros' Liberty gives
each clock edge more energy, while the 2 mW assumed for each SRAM stays.
Its standard cells draw as much as release 1.3's. The spine's repair
buffers rose with the top's higher repair margin, which the syndrome
crossing needs (``runs/dt.rst``). The whole-run figures fell, because the
deep workload's relocks at 20 pairs keep the block idle for longer.

4 IR drop
---------

The top's drop reads 8.37% on VDD and 8.48% on VSS at the one node on which
the command puts each partition's whole current, against 7.76% in release
1.3, in step with the partition's power. The stand-in was measured again:
the partition's own run reads 0.19% (1.3 mV), and the top's worst node
outside the partitions, from the command's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, 0.82% (5.8 mV) on VDD and 0.83% on VSS: 1.02% in all,
against 3% per rail.

5 DRC windows
-------------

The drc check of sign-off runs the kit's deck on a draw of the die's
windows, favouring windows with more signal wires, and ``--seed`` draws
others. The windows of interest of the deep floorplan are the partition's
27 windows (7 x 15 windows of 9.558 x 9.432 um) that overlap an SRAM
(columns 0 to 2, rows 0 to 8), and the top's 162 windows (29 x 31 windows of
9.694 x 9.920 um) over the SRAMs of the four placed partitions and over the
row channel. A cut's window is the grid square that its shapes lie in, read
from the draw's own cuts (``drc/windowN.gds``). The release run's own draws
(seed 0) passed: the partition's drew 36 of its 105 windows and reached none
of its windows of interest, and the top's drew 180 of its 899 windows and
reached 32 of its 162.

Further draws ran on copies of rel14's final layouts, whose GDS and DEF are
byte for byte rel14's, each in a folder of its own: partition seeds 1 to
16, 101 to 106 and 109 to 119 (33 draws), and top seeds 1 to 5 and 105
(6 draws), about 10 and 22 minutes a draw. The disk filled once while they
ran; the draws that it stopped were drawn again, but for partition seeds 107
and 108, which were left out, and the stored reading of top seed 4 lost 7
of its 180 cuts after they were deleted; the windows that seed added had
been read from its whole set first. Every draw passed, with no violation and every marker in a rule that stock
blocks break too: 11,708 to 13,241 stock markers a partition draw and
95,559 to 99,833 a top draw. Seed 0 of each level gave the release
run's own markers again.

.. list-table:: Partition draws on rel14 (column, row).
   :header-rows: 1
   :widths: 14 18 52 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel14)
     - 12,609
     - none
     - 0 of 27
   * - 1
     - 12,036
     - (0, 2), (0, 4), (1, 8), (2, 8)
     - 4 of 27
   * - 2
     - 12,181
     - (2, 3)
     - 5 of 27
   * - 3
     - 13,241
     - (1, 0)
     - 6 of 27
   * - 4
     - 11,930
     - (0, 8), (1, 6), (2, 0), (2, 6), (2, 7)
     - 11 of 27
   * - 5
     - 12,097
     - (2, 4)
     - 12 of 27
   * - 8
     - 12,238
     - (0, 3)
     - 13 of 27
   * - 9
     - 11,952
     - (0, 6), (1, 7)
     - 15 of 27
   * - 10
     - 12,543
     - (0, 1)
     - 16 of 27
   * - 14
     - 12,740
     - (1, 2)
     - 17 of 27
   * - 15
     - 11,837
     - (0, 7)
     - 18 of 27
   * - 16
     - 12,360
     - (1, 1)
     - 19 of 27
   * - 102
     - 12,001
     - (0, 0), (1, 5)
     - 21 of 27
   * - 104
     - 12,707
     - (2, 5)
     - 22 of 27
   * - 106
     - 11,889
     - (2, 2)
     - 23 of 27
   * - 114
     - 12,059
     - (2, 1)
     - 24 of 27
   * - 118
     - 12,262
     - (1, 4)
     - 25 of 27
   * - 17 others
     - 11,708 to 13,099
     - none
     - 25 of 27

.. list-table:: Top-level draws on rel14 (column, row).
   :header-rows: 1
   :widths: 14 18 52 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel14)
     - 99,833
     - (0, 3), (0, 19), (0, 23), (1, 8), (2, 19), (3, 15), (4, 15), (6, 15), (6, 16), (7, 14), (7, 15), (7, 16), (8, 14), (8, 15), (8, 16), (9, 14), (9, 15), (9, 16), (10, 14), (10, 15), (10, 16), (11, 14), (11, 15), (11, 16), (12, 15), (14, 15), (14, 16), (16, 7), (16, 15), (17, 2), (17, 19), (18, 22)
     - 32 of 162
   * - 1
     - 99,592
     - (0, 2), (0, 4), (0, 5), (0, 16), (0, 20), (1, 15), (2, 2), (2, 7), (3, 8), (14, 14), (16, 3), (17, 8), (18, 8), (18, 15)
     - 46 of 162
   * - 2
     - 95,559
     - (1, 2), (1, 6), (2, 15), (3, 6), (12, 14), (13, 16), (15, 16), (17, 4), (17, 6), (17, 22), (18, 3), (18, 23)
     - 58 of 162
   * - 3
     - 98,595
     - (0, 8), (1, 18), (1, 21), (2, 1), (2, 3), (2, 5), (2, 23), (4, 16), (5, 15), (13, 15), (15, 15), (16, 21), (17, 15), (18, 5), (18, 19)
     - 73 of 162
   * - 4
     - 97,388
     - (0, 14), (0, 18), (1, 16), (1, 23), (12, 16), (13, 14), (16, 14), (16, 20), (17, 1), (17, 23)
     - 83 of 162
   * - 5
     - 99,729
     - (1, 4), (2, 16), (3, 3), (17, 14), (18, 4), (18, 17)
     - 89 of 162
   * - 105
     - 99,217
     - (1, 19), (1, 20), (3, 2), (3, 20), (4, 14), (16, 6), (16, 18), (18, 2), (18, 16)
     - 98 of 162

The seeds tried reached 25 of the partition's 27 windows of interest and 98 of
the top's 162. Not reached: in the partition (0, 5), (1, 3); at the top (0,
1), (0, 6), (0, 7), (0, 15), (0, 17), (0, 21), (0, 22), (1, 1), (1, 3), (1,
5), (1, 7), (1, 14), (1, 17), (1, 22), (2, 4), (2, 6), (2, 8), (2, 14), (2,
17), (2, 18), (2, 20), (2, 21), (2, 22), (3, 1), (3, 4), (3, 5), (3, 7), (3,
14), (3, 16), (3, 17), (3, 18), (3, 19), (3, 21), (3, 22), (3, 23), (5, 14),
(5, 16), (6, 14), (15, 14), (16, 1), (16, 2), (16, 4), (16, 5), (16, 8), (16,
16), (16, 17), (16, 19), (16, 22), (16, 23), (17, 3), (17, 5), (17, 7), (17,
16), (17, 17), (17, 18), (17, 20), (17, 21), (18, 1), (18, 6), (18, 7), (18,
14), (18, 18), (18, 20), (18, 21). Most of the top's unreached windows lie
over the SRAM columns of the four copies, which hold few wires of the top's
own, so the draw seldom picks them. The partition's own wiring around its
SRAMs is the same in every copy, and its draws reached 25 of its 27 windows
there.

6 Not run or not met
--------------------

Flat timing at 941 ps was not run; the sign-off slack of both levels at
941 ps was. The view check fails as listed, and the boundary report's
budget use as listed. The top's ``ir`` stays open on the command's node.
The drc evidence covers the windows of section 5 and no others: 2 of the
partition's 27 windows of interest and 64 of the top's 162 were not reached
by the seeds tried.
