rel12: release 1.2
==================

Run rel12 is the release run of release 1.2. It cloned commit 70d2c47 into
an empty folder, with ``build/`` a link to an empty folder, and ran ``make
signoff SIGNOFF_OPTIONS=--record``, which rebuilt both levels from the RTL
to GDS and views, ran the sign-off command on the partition and then the
top, and the project's own checks. It started at 21:26 and ended at 22:02,
with drc draws running beside it.

Two earlier release runs stopped short. Run rel12a (commit d9a0e78) failed
the partition's ``rebuilt`` check, because the committed views were still
release 1.1's; it was stopped, and the views of the same layouts were
committed. Run rel12b (commit 44fb73f) passed the partition and left the top
open on ``ir`` alone, with every figure as in rel12, but its scan shift
simulation could not build, since the SRAM gates' ``ICGx4`` cell had no
model; the model was added. All three runs built byte-identical GDS at both
levels.

1 Verdicts
----------

``lane_partition`` gave SIGNOFF PASS: 29 checks passed, with ``frozen``,
``antenna``, ``levels`` and ``faults`` not applicable and ``record``
written. ``belluno_fec`` gave SIGNOFF OPEN, open on ``ir`` alone, which the
``tool:`` row of ``signoff/pending`` lists (measured again below), with 29
checks passed. Short excerpts are ``runs/excerpts/signoff_lane_partition_rel12.txt``
and ``signoff_belluno_fec_rel12.txt``.

::

    SIGNOFF PASS lane_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN belluno_fec (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
    fail drop/VDD: 7.24 % (at most 2), 50.7 mV at u_part0 (48.989, 82.36) [open: tool row belluno_fec:ir]

The own checks gave the results below.

.. list-table:: Own checks of run rel12.
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - Flat timing
     - PASS
     - setup +23.2 ps at SS and hold +10.4 ps at FF in ``func``; ``shift``
       hold +10.4 ps at FF (``runs/excerpts/flat_timing_rel12.txt``)
   * - Clock report
     - PASS
     - skew 27.1 ps SS and 23.8 ps FF mid-edge, 82.3 and 54.8 ps late against
       early, insertion 395.7 and 242.6 ps, spine +2.7 ps from the
       partitions at SS, hold buffers 3.57% (``doc/clock_report.rst``)
   * - Targets
     - PASS
     - SLVT 0%, partition utilization 46.95%, channels 6.05 to 10.26 um
   * - Pin check
     - PASS
     - outline and 862 pins equal to release 1.1's; the copy with
       ``rx_data[0]`` moved by 0.1 um failed on that pin
   * - Scan shift
     - PASS
     - every chain shifted without a mismatch: partition 2781 and 105
       flops, top 3511, 3209, 2966, 2990 and 599
   * - Four-state reset check
     - PASS
     - no control output unknown after reset
   * - View check
     - FAIL (listed)
     - up to 30.15 ps pessimistic (``node_id`` hold in the partition at
       SS) and 21.49 ps optimistic (``rst_n`` setup at the top at FF), within
       3 ps on every other port (``runs/excerpts/view_check_rel12.txt``)

2 Power
-------

Power is the sign-off check's, at TT, over 1,200 to 5,200 ns of the
workload (the steady window) and, in the whole-run configurations, over the
whole workload (runs of the same layouts beside rel12). The block counts the
partition's figure four times.

.. list-table:: Power of release 1.1 (run pw0) and release 1.2 (run rel12), mW.
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.1 steady
     - 1.2 steady
     - 1.1 whole
     - 1.2 whole
   * - Partition
     - 49.11
     - 32.66
     - 42.54
     - 22.16
   * - Partition, standard cells
     - 17.62
     - 15.47
     - 11.11
     - 9.79
   * - Spine, own cells
     - 16.13
     - 10.45
     - 10.09
     - 8.71
   * - Block
     - 212.58
     - 141.11
     - 180.25
     - 97.35

Every power goal was met: the partition 32.66 mW against 35.0 and its
cells 15.47 mW against 15.9, the block 141.11 mW against 151.0 and the
spine's cells 10.45 mW against 11.0. The whole-run top configuration counts
the partitions at their steady figure, so the whole-run block figure is the
spine's whole-run cells plus four times the partition's whole-run figure.

The partition by cell class, steady window:

::

    Class          1.1 cells  1.1 mW  1.2 cells  1.2 mW
    SRAM           4          31.49   4          17.19
    flip-flop      2822       6.16    2886       5.63
    clock gate     9          0.00    49         0.10
    clock tree     195        2.22    306        1.83
    hold buffer    1151       0.20    1612       0.22
    repair buffer  2890       2.45    2238       2.22
    port buffer    890        0.98    816        0.29
    logic          17582      5.61    17537      5.17

The partition by RTL unit, steady window (mW):

::

    Unit                                  1.1    1.2
    u_receive...u_deskew_buffer.u_sram    31.51  17.20
    u_syndrome                            8.61   8.37
    (clock tree)                          2.22   1.83
    u_receive.u_rx_gearbox.g_slot[*]      1.35   1.00
    u_transmit.u_delay_line               1.29   0.69
    u_receive.g_slot[*].u_am_lock         1.12   1.11
    (ports)                               1.08   0.35
    u_receive.g_slot[*].u_deskew_buffer   0.64   0.65

The spine's own cells by class and unit, steady window:

::

    Class          1.1 cells  1.1 mW  1.2 cells  1.2 mW
    flip-flop      1732       2.54    1735       2.54
    clock tree     143        0.98    179        1.11
    hold buffer    1510       0.27    2530       0.37
    repair buffer  8068       10.04   8184       5.70
    port buffer    222        0.05    222        0.05
    logic          10238      2.25    10253      0.69

    Unit                  1.1    1.2
    u_reorder_crossbar    5.13   5.19
    u_poison_broadcast    3.36   0.55
    u_syndrome_combine    2.98   below 0.01
    (ports)               2.76   2.68
    (clock tree)          0.98   1.11
    u_deskew_control      0.83   0.83

The SRAMs of ``u_part0`` draw 3.02 mW each from their Liberty (plus 2 mW),
but for slot 2, whose slot reads its write register on the bench's skew,
0.13 mW (its leakage, plus 2 mW). The syndrome engine's own logic still
switches with the data (8.37 mW), and is now the partition's largest group
after the SRAMs. The spine's repair buffers that remain carry the crossbar's
and the transmit lanes' traffic.

3 Timing against release 1.1
----------------------------

.. list-table:: Worst slack in ps at sign-off and flat.
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Partition setup, SS
     - +13.4
     - +30.9
     - +17.5
   * - Partition hold, FF
     - +16.5
     - +9.6
     - -6.9
   * - Top setup, SS
     - +37.4
     - +46.9
     - +9.5
   * - Top hold, FF
     - +17.5
     - +17.6
     - +0.1
   * - Flat setup, SS
     - +19.3
     - +23.2
     - +3.9
   * - Flat hold, FF
     - +16.7
     - +10.4
     - -6.3

No path lost more than 10 ps. The partition's hold fell because its layout
now repairs hold to 8 ps instead of 15 ps (design review, row 57).

4 IR drop
---------

The top's drop reads 7.24% on VDD and 7.22% on VSS at the one node on which
the command puts each partition's whole current, against 9.43% in releases
1.0 and 1.1, in step with the partition's lower power. The stand-in was
measured again: the partition's own run reads 0.41% (2.9 mV), and the top's
worst node outside the partitions, from the command's ``ir/VDD.voltage.csv``
and ``VSS.voltage.csv``, 0.79% (5.5 mV) on VDD and 0.77% on VSS: 1.20% in
all, against 3% per rail.

5 DRC windows
-------------

The drc check of sign-off runs the kit's deck on a draw of the die's
windows (174 of the top's 870, 36 of the partition's 98), favouring windows
with more signal wires, and ``--seed`` draws others. As for release 1.0
(``runs/drc1.rst``), further draws ran on release 1.2's final layouts, each
in a folder of its own, with plain seeds 1 upwards, on ``build/`` of the
working tree, whose GDS are byte-identical to rel12's. The windows of
interest are the same as release 1.0's, since the floorplan is: the 21
partition windows (9.558 x 9.604 um, 7 x 14) that overlap an SRAM, and the
136 top windows (9.694 x 9.730 um, 29 x 30) over the SRAMs of the four
placed partitions and over the row channel. Each draw's windows were read
from its own cuts (``drc/windowN.gds``): a cut's window is the square that
most of its shapes touch. Seed 0 is rel12's own draw.

Every draw passed, with no violation and no marker in a rule beyond those
that stock blocks break.

.. list-table:: Partition draws (stock markers are not judged).
   :header-rows: 1

   * - Seeds
     - Stock markers a draw
     - Windows of interest added
     - Covered
   * - 0 (rel12)
     - 12,603
     - 3
     - 3 of 21
   * - 1 to 28
     - 11,751 to 13,621
     - 2 each by seeds 2 and 3; 1 each by seeds 4, 8, 9, 13, 16, 18, 22,
       23, 27 and 28; none by the others
     - 17 of 21

.. list-table:: Top-level draws (stock markers are not judged).
   :header-rows: 1

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel12)
     - 101,418
     - 25
     - 25 of 136
   * - 1
     - 95,980
     - 14
     - 39
   * - 2
     - 91,722
     - 16
     - 55
   * - 3
     - 94,286
     - 11
     - 66
   * - 4
     - 93,698
     - 6
     - 72
   * - 5
     - 93,922
     - 9
     - 81
   * - 6
     - 96,903
     - 5
     - 86
   * - 7
     - 93,642
     - 5
     - 91
   * - 8
     - 97,805
     - 2
     - 93
   * - 9
     - 96,474
     - 6
     - 99
   * - 10
     - 101,720
     - 4
     - 103
   * - 11
     - 97,819
     - 2
     - 105
   * - 12
     - 93,162
     - 2
     - 107 of 136

The coverage is not complete, and it is open. The draw favours windows with
wires, so windows over the SRAMs came more and more rarely: the partition's
seeds 13 to 28 added seven windows, and the top's seeds 9 to 12 two to six
each.
Not drawn are partition windows (column, row) 0,1, 0,6, 1,4 and 2,3, and top
windows 0,14, 1,2, 1,3, 1,7, 1,16, 1,18, 2,1, 2,3, 2,4, 2,7, 2,15, 2,18,
3,5, 3,6, 3,7, 3,19, 3,22, 16,5, 16,15, 17,6, 17,7, 17,16, 17,19, 17,21,
17,22, 18,2, 18,5, 18,15 and 18,17, all over SRAMs. Release 1.0 reached all
of them with seeds that a scratch estimate of the draw had picked; this run
did not repeat that, and draws with further plain seeds are the way on.

6 What failed or went unchecked
-------------------------------

The view check failed, as listed in ``signoff/pending``. The whole-run
figures come from runs beside rel12 on the same layouts, which are
byte-identical to the layouts that the runs of section 5 drew. Capture
patterns are not run. Mutant 110 of the partition survives in the new logic
(README, section 6).
