rel13: release 1.3
==================

Run rel13 is the release run of release 1.3, the 855.6 ps speed grade. It
cloned commit be68026 into an empty folder, with ``build/`` a link to an
empty folder, and ran ``make signoff SIGNOFF_OPTIONS=--record``, which
rebuilt both levels from the RTL to GDS and views, ran the sign-off command
on the partition and then the top, and the project's own checks. It started
at 03:06 and ended at 03:45, with drc draws running beside it.

One earlier release run (commit 7de1a13) was stopped after the partition's
sign-off failed its ``sdc`` check alone: the shift mode's catch-all port
entry, whose minimum is 0, bound the receive inputs, whose minimum is now
60 ps. An entry for them ahead of the catch-all mended it (commit be68026).
rel13's final DEFs are byte-identical to those of the working build on
which the nominal-rate and whole-run runs beside it ran.

1 Verdicts
----------

``lane_partition`` gave SIGNOFF PASS: 29 checks passed, with ``frozen``,
``antenna``, ``levels`` and ``faults`` not applicable and ``record``
written. ``belluno_fec`` gave SIGNOFF OPEN, open on ``ir`` alone, which the
``tool:`` row of ``signoff/pending`` lists (measured again below), with 29
checks passed. Short excerpts are ``runs/excerpts/signoff_lane_partition_rel13.txt``
and ``signoff_belluno_fec_rel13.txt``.

::

    SIGNOFF PASS lane_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN belluno_fec (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
    fail drop/VDD: 7.76 % (at most 2), 54.3 mV at u_part0 (48.989, 82.36) [open: tool row belluno_fec:ir]

The own checks gave the results below.

.. list-table:: Own checks of run rel13.
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - Flat timing
     - PASS
     - setup +39.3 ps at SS and hold +9.9 ps at FF in ``func``; ``shift``
       hold +9.9 ps at FF (``runs/excerpts/flat_timing_rel13.txt``, with
       the worst path at SS)
   * - Clock report
     - PASS
     - skew 31.6 ps SS and 29.4 ps FF mid-edge, 81.8 and 57.7 ps late
       against early, insertion 369.1 and 226.9 ps, spine -4.5 ps from the
       partitions at SS, hold buffers 2.78% (``doc/clock_report.rst``)
   * - Targets
     - PASS
     - SLVT 9.64% of 124,052 cells (partition 11.22%, top 2.74%), partition
       utilization 46.43%, channels 6.05 to 10.26 um
   * - Pin check
     - PASS
     - outline and 862 pins equal to release 1.1's; the copy with
       ``rx_data[0]`` moved by 0.1 um failed on that pin
   * - Scan shift
     - PASS
     - every chain shifted without a mismatch: partition 2785 and 105
       flops, top 3509, 3215, 2964, 3004 and 599
   * - Four-state reset check
     - PASS
     - no control output unknown after reset
   * - View check
     - FAIL (listed)
     - 19 differences beyond 3 ps, up to 15.35 ps pessimistic
       (``ring_in_data[6]`` hold at the top at SS) and 8.27 ps optimistic
       (``rst_n`` setup at the top at FF); 30.15 and 21.49 ps in release 1.2
       (``runs/excerpts/view_check_rel13.txt``)

2 Timing against release 1.2
----------------------------

Release 1.3's layouts were timed at the grade's 855.6 ps by the release run,
and at 941 ps by the sign-off command's slack check with the nominal-rate
configurations and by flat timing with the functional constraints at
941 ps, on the same build.

.. list-table:: Worst slack in ps at sign-off and flat.
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2, 941 ps
     - Release 1.3, 855.6 ps
     - Release 1.3, 941 ps
   * - Partition setup, SS
     - +30.9
     - +23.7
     - +109.1
   * - Partition hold, FF
     - +9.6
     - +9.7
     - +9.7
   * - Top setup, SS
     - +46.9
     - +45.6
     - +131.0
   * - Top hold, FF
     - +17.6
     - +17.8
     - +17.8
   * - Flat setup, SS
     - +23.2
     - +39.3
     - +124.7
   * - Flat hold, FF
     - +10.4
     - +9.9
     - +9.9

The worst flat path at SS runs from a partition's syndrome flip-flop through
the forcing gate and the spine's weights, sum and zero test into the error
flop of ``u_syndrome_combine``. The partition's worst setup is on its
``syndrome`` ports against their 185 ps share.

3 Power
-------

Power is the sign-off check's, at TT. The steady window holds the same
cycles at both rates (1,275 to 5,526); the whole-run configurations cover
the whole workload, and the nominal-rate configurations run the bench at
941 ps on the same layouts (runs beside rel13, on a build whose layouts are
byte-identical to rel13's in their final DEFs). The block counts the partition's figure four
times.

.. list-table:: Power of release 1.2 (run rel12) and release 1.3 (run rel13), mW.
   :header-rows: 1
   :widths: 32 14 14 14 13 13

   * - Figure
     - 1.2 steady, 941 ps
     - 1.3 steady, 855.6 ps
     - 1.3 steady, 941 ps
     - 1.2 whole
     - 1.3 whole
   * - Partition
     - 32.66
     - 35.01
     - 32.61
     - 22.16
     - 23.45
   * - Partition, standard cells
     - 15.47
     - 16.96
     - 15.43
     - 9.79
     - 10.70
   * - Spine, own cells
     - 10.45
     - 11.47
     - 10.44
     - 8.71
     - 9.47
   * - Block
     - 141.11
     - 151.51
     - 140.88
     - 97.35
     - 103.27

Every power goal was met: the partition 35.01 mW against 38.5 and its cells
16.96 mW against 17.5, the block 151.51 mW against 166.0 and the spine's
cells 11.47 mW against 12.1. At 941 ps the grade's layouts draw what release
1.2's did. The partition's leakage at TT rose from 0.525 to 0.565 mW with
its SLVT cells.

The partition by cell class, steady window (``scripts/power_breakdown.py``):

::

    Class          1.2 cells  1.2 mW  1.3 cells  1.3 mW
    SRAM           4          17.19   4          18.05
    flip-flop      2886       5.63    2890       6.45
    clock gate     49         0.10    49         0.12
    clock tree     306        1.83    223        1.83
    hold buffer    1612       0.22    1243       0.19
    repair buffer  2238       2.22    1812       2.09
    port buffer    816        0.29    815        0.32
    logic          17537      5.17    17933      5.96

The spine's own cells by class, steady window:

::

    Class          1.2 cells  1.2 mW  1.3 cells  1.3 mW
    flip-flop      1735       2.54    1735       2.84
    clock tree     179        1.11    142        1.20
    hold buffer    2530       0.37    2189       0.41
    repair buffer  8184       5.70    8263       6.24
    port buffer    222        0.05    222        0.06
    logic          10253      0.69    10256      0.72

The partition lost 369 hold buffers, most of them the receive bits' padding
(Belluno-FEC partition constraints, section 4), and 426 repair buffers.
The figures that switch with the clock rose with it: the flip-flops and
logic by about 15%, the SRAMs by 5%, since the 2 mW assumed for each does
not scale with the clock.

4 IR drop
---------

The top's drop reads 7.76% on VDD and 7.74% on VSS at the one node on which
the command puts each partition's whole current, against 7.24% in release
1.2, in step with the partition's power. The stand-in was measured again:
the partition's own run reads 0.43% (3.0 mV), and the top's worst node
outside the partitions, from the command's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, 0.90% (6.3 mV) on VDD and 0.80% on VSS: 1.33% in all,
against 3% per rail.

5 DRC windows
-------------

The release run's own drc drew 36 of the partition's 98 windows and 174 of the
top's 870, 3 of the partition's 21 windows of interest and 25 of the top's
136, with 12,952 and 101,569 stock markers and no violation. Further draws ran
on rel13's final layouts (``build/`` of the release run's clone), each in a
folder of its own, with plain seeds: partition seeds 1, 2, 3, 4, 5, 6, 7, 8,
9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28,
29, 30, 31, 32, 33, 34, 35, 36 and top seeds 1, 2, 3, 4, 5, 6, 41, 42, 43, 44,
45, 81, 82, 83, 84. The windows of interest are those of release 1.2's record
(``runs/rel12.rst``, section 5), since the floorplan is the same. Every draw
passed, with 12,384 to 13,941 stock markers a partition draw and 90,884 to
101,630 a top draw.

.. list-table:: Partition draws on rel13 (column, row).
   :header-rows: 1
   :widths: 16 20 36 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel13)
     - 12,952
     - 
     - 3 of 21
   * - 2
     - 13,214
     - (1,1), (1,2)
     - 5 of 21
   * - 3
     - 13,727
     - (1,0), (2,4)
     - 7 of 21
   * - 4
     - 13,516
     - (0,0)
     - 8 of 21
   * - 8
     - 13,496
     - (2,5)
     - 9 of 21
   * - 9
     - 12,691
     - (0,3)
     - 10 of 21
   * - 13
     - 13,700
     - (1,5)
     - 11 of 21
   * - 16
     - 13,414
     - (1,3)
     - 12 of 21
   * - 18
     - 12,396
     - (0,4)
     - 13 of 21
   * - 22
     - 13,122
     - (1,6)
     - 14 of 21
   * - 23
     - 13,679
     - (2,1)
     - 15 of 21
   * - 27
     - 12,887
     - (0,2)
     - 16 of 21
   * - 28
     - 13,411
     - (2,2)
     - 17 of 21
   * - 32
     - 12,384
     - (0,1), (1,4)
     - 19 of 21
   * - 33
     - 13,378
     - (2,3)
     - 20 of 21
   * - 22 others
     - 12,479 to 13,941
     - none
     - 20 of 21

.. list-table:: Top-level draws on rel13 (column, row).
   :header-rows: 1
   :widths: 16 20 36 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel13)
     - 101,569
     - 
     - 25 of 136
   * - 1
     - 96,115
     - (0,4), (0,22), (1,4), (1,17), (2,15), (3,20), (3,21), (5,14), (7,14), (12,14), (16,2), (16,16), (17,5)
     - 38 of 136
   * - 2
     - 90,884
     - (0,5), (0,7), (1,14), (3,4), (5,15), (14,14), (15,15), (16,4), (16,7), (16,18), (16,22), (17,4), (18,3), (18,4), (18,6), (18,16), (18,20), (18,21)
     - 56 of 136
   * - 3
     - 93,449
     - (1,1), (2,17), (3,14), (3,15), (4,14), (14,15), (16,6), (16,15), (16,19), (17,15), (18,14)
     - 67 of 136
   * - 4
     - 93,053
     - (0,3), (0,18), (1,6), (2,22), (3,2), (3,17), (18,1)
     - 74 of 136
   * - 5
     - 93,675
     - (0,21), (1,19), (1,20), (1,22), (16,17), (16,21), (17,2), (18,7), (18,15)
     - 83 of 136
   * - 6
     - 97,912
     - (0,16), (3,1), (3,18), (13,14), (17,1)
     - 88 of 136
   * - 41
     - 94,365
     - (0,14), (1,21), (2,19), (6,15), (15,14), (18,22)
     - 94 of 136
   * - 42
     - 97,085
     - (2,14), (12,15)
     - 96 of 136
   * - 43
     - 95,269
     - (0,1), (0,17), (1,7), (1,16), (2,2), (2,6), (2,7), (3,22), (16,5), (17,19), (18,17)
     - 107 of 136
   * - 44
     - 97,646
     - (1,2), (3,5), (17,6), (17,7), (18,18)
     - 112 of 136
   * - 45
     - 93,405
     - (2,3), (3,6), (17,17)
     - 115 of 136
   * - 81
     - 97,186
     - (1,3), (2,16), (3,3)
     - 118 of 136
   * - 82
     - 93,853
     - (0,15), (2,1), (17,3)
     - 121 of 136
   * - 83
     - 101,630
     - (2,4), (17,21)
     - 123 of 136
   * - 84
     - 95,509
     - (2,18)
     - 124 of 136

The coverage is not complete, and it is open: the draws reached 20 of the
partition's 21 windows and 124 of the top's 136. Not drawn are partition
windows (column, row) (0,6) and top windows (1,18), (2,20), (2,21), (3,7),
(3,19), (16,3), (16,14), (17,16), (17,22), (18,2), (18,5), (18,19). The draw
favours windows with wires, so windows over the SRAMs come rarely, and further
plain seeds are the way on.

6 What failed or went unchecked
-------------------------------

The view check failed, as listed in ``signoff/pending``. The nominal-rate,
whole-run and breakdown figures come from runs beside rel13 on the same
layouts. Capture patterns are not run. At 855.6 ps the locked bench no
longer reaches one branch of the marker lock, a candidate whose first check
fails (``rtl/am_lock.sv``), which a coverage run of the same RTL at 941 ps
(nominal-rate configuration) reaches. The ring keeps its 4 ns clock, so its
writes fall in other cycles of ``clk``, which is the likely cause; it was not
traced further. Lines are 99.1% and branches 98.8% covered, against 90%
(99.5% and 99.4% in release 1.2). The top's mutants read 27 of 30, one fewer
than release 1.2's draw: the new survivor holds the write enable of
``u_part0``'s slot 0 SRAM at 1, the fault that the partition's listed
survivor puts in its own logic, which no port shows.
