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
27 windows (7 x 15 windows of 9.558 x 9.432 um) that overlap an SRAM, and the
top's 162 windows (29 x 31 windows of 9.694 x 9.920 um) over the SRAMs of the
four placed partitions and over the row channel. A cut's window is the grid
square that most of its shapes touch. The release run's own draws (seed 0)
passed with no violation: the partition's drew 36 of its 105 windows with
12,609 stock markers and reached none of its 27 windows of interest, and the
top's drew 180 of its 899 windows with 99,833 stock markers and reached 32 of
its 162. Further draws run on byte-identical copies of rel14's final layouts,
each in a folder of its own.

6 Not run or not met
--------------------

Flat timing at 941 ps was not run; the sign-off slack of both levels at
941 ps was. The view check fails as listed, and the boundary report's
budget use as listed. The top's ``ir`` stays open on the command's node.
The drc evidence covers the windows of section 5 and no others.
