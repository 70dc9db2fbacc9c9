rel17: release 1.7
==================

Run rel17 is the release run of release 1.7, release 1.6 with its register
crossings mended. It cloned commit 7139568 into an empty folder, with
``build/`` a link to an empty folder and a copy of the lock folder beside the
clone, and ran ``make signoff SIGNOFF_OPTIONS=--record``, which rebuilt both
levels from the RTL to GDS and views, ran the sign-off command on the
partition and then the top, and the project's own checks. It started at
10:18 and ended at 10:59. Its final layouts are those of run x1
(``runs/x.rst``), byte for byte, and its views equal the committed ones
(``rebuilt`` passed at both levels).

One release attempt came before it, of commit e7fe581, whose committed views
were still release 1.6's: the partition's ``rebuilt`` check failed on its
three Liberty files, as it must. It was stopped during the top's sign-off,
the views of run x1 were committed (7139568), and rel17 ran from there.

1 Verdicts
----------

``lane_partition`` gave SIGNOFF PASS: 29 checks passed, with ``frozen``,
``antenna``, ``levels`` and ``faults`` not applicable and ``record`` written.
``belluno_fec`` gave SIGNOFF OPEN, open on ``ir`` alone, which the ``tool:``
row of ``signoff/pending`` lists (run again, section 4), with 29 checks
passed. The lock was compared and passed at both levels. Short excerpts are
``runs/excerpts/signoff_lane_partition_rel17.txt`` and
``signoff_belluno_fec_rel17.txt`` (the command's header and ``lock`` lines
left out).

::

    SIGNOFF PASS lane_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN belluno_fec (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
    fail drop/VDD: 8.4374 % (at most 2), 59.1 mV at u_part0 (48.989, 82.36) [open: tool row belluno_fec:ir]

``make signoff`` then ended with status 2, because one own check, the view
check, failed as ``signoff/pending`` lists. The own checks gave the results
below.

.. list-table:: Own checks of run rel17.
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - Flat timing
     - PASS
     - setup +31.1 ps at SS and hold +8.1 ps at FF in ``func``; ``shift``
       setup +1517.3 ps and hold +8.1 ps (``runs/excerpts/flat_timing_rel17.txt``,
       with the worst path at SS)
   * - Clock report
     - PASS
     - skew 29.5 ps SS and 23.8 ps FF mid-edge, 76.2 and 50.7 ps late
       against early, insertion 345.9 and 213.0 ps, spine -14.3 ps from the
       partitions at SS, hold buffers 1.49% (``doc/clock_report.rst``)
   * - Targets
     - PASS
     - SLVT 10.95% of 124,371 cells, partition utilization 46.42%, channels
       6.05 to 10.26 um
   * - Pin check, and its two faulty cases
     - PASS
     - 862 pins with release 1.3's names, edges, order, directions and
       layers; both LEFs byte for byte release 1.3's; a pin moved out of
       order and one moved to another edge each failed on its pin
   * - Scan shift
     - PASS
     - 2 chains a partition (2,788 and 105 flops), 5 at the top, no mismatch
   * - Four-state reset check
     - PASS
     - no control output unknown after reset
   * - View check
     - FAIL, listed
     - 9 differences over 3 ps, all pessimistic, up to 8.87 ps on the hold of
       ``node_id`` (``runs/excerpts/view_check_rel17.txt``)
   * - Boundary report, and its two faulty cases
     - PASS
     - every group and clock pin of every copy within its budget and minimum,
       in both modes at SS and FF (``runs/excerpts/boundary_rel17.txt``); a
       receive budget of 450 ps failed on the four copies' receive pins, and
       an unreadable budget line failed the reading

2 Timing against release 1.6
----------------------------

The layouts were timed at the grade's 855.6 ps by the release run, and at
941 ps after it by the sign-off command's slack check with the nominal-rate
configurations (``--only slack``) and by the flat timing check with
``NOMINAL_RATE=1``. Slack in ps; release 1.6's figures are those of run
rel16.

.. list-table:: Setup and hold of release 1.6 (rel16) and release 1.7 (rel17).
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - rel16
     - rel17
     - rel16 at 941 ps
     - rel17 at 941 ps
   * - Partition setup, sign-off
     - +10.9
     - +28.8
     - +96.3
     - +114.2
   * - Partition hold, sign-off
     - +5.9
     - +6.9
     - +5.9
     - +6.9
   * - Top setup, sign-off
     - +65.6
     - +103.0
     - +151.0
     - +188.4
   * - Top hold, sign-off
     - +14.4
     - +14.0
     - +14.4
     - +14.0
   * - Flat setup, ``func`` at SS
     - +44.5
     - +31.1
     - +129.9
     - +116.5
   * - Flat hold at FF, both modes
     - +8.1
     - +8.1
     - +8.1
     - +8.1

The worst flat path at SS is again the marker lock's product of
``AM_INTERVAL`` and 680 in ``u_part0`` (+31.1 ps), which changes only on a
ring write and carries no multicycle exception. The partition's own worst
setup path is now ``scan_in[0]`` into the first flip-flop of its chain
(+28.8 ps), where release 1.6's was ``node_id`` (+10.9 ps); the top's rose
from +65.6 to +103.0 ps, and flat timing lost 13.4 ps on the marker
product.

3 Power
-------

Power is the sign-off check's, at TT, in the steady window of the workload
(cycles 1,282 to 5,533) and over the whole run; the nominal-rate
configurations run the bench at 941 ps on the same layouts. The block
counts the partition's figure four times and adds the spine's own cells.

.. list-table:: Power of release 1.6 and release 1.7 (mW).
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - 1.6 steady
     - 1.7 steady
     - 1.7 steady, 941 ps
     - 1.6 whole
     - 1.7 whole
   * - Partition
     - 38.01
     - 38.07
     - 35.39
     - 23.91
     - 23.90
   * - Partition, standard cells
     - 16.77
     - 16.83
     - 15.31
     - 10.66
     - 10.66
   * - Spine, own cells
     - 11.93
     - 11.67
     - 10.63
     - 9.75
     - 9.48
   * - Block
     - 163.97
     - 163.94
     - 152.19
     - 105.37
     - 105.09

Every goal is met: 38.07 mW against 38.5 for the partition, 16.83 against
17.5 for its cells, 163.94 against 166.0 for the block and 11.67 against
12.1 for the spine's cells. The partition's cells draw 0.06 mW more than in
release 1.6, and the spine's own cells 0.26 mW less.

4 IR drop
---------

The top's drop reads 8.44% on VDD and 8.42% on VSS at the one node on which
the command puts each partition's whole current, as in every earlier
release; the row was run again in rel17 and still reads the abstract's node
alone. The stand-in was measured on rel17's layouts: the partition's own
run reads 0.43% (3.04 mV, at an SRAM), and the top's worst node outside the
partitions, from the command's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, 0.76% (5.30 mV) on VDD and 0.76% (5.35 mV) on VSS:
1.19% in all, against 3% per rail.

5 DRC windows
-------------

The drc check of sign-off runs the kit's deck on a draw of the die's
windows, favouring windows with more signal wires, and ``--seed`` draws
others. The windows of interest are the partition's 21 windows (7 x 14
windows of 9.558 x 9.604 um) that overlap an SRAM, and the top's 136 windows
(29 x 30 windows of 9.694 x 9.729 um) over the SRAMs of the four placed
partitions and over the row channel; ``scripts/drc_windows.py`` reads which
window each cut of a draw holds. The release run's own draws (seed 0)
passed: the partition's drew 36 of its 98 windows and reached 3 of its
windows of interest, and the top's drew 174 of its 870 windows and reached
25 of its 136.

Further draws ran on rel17's final layouts in its own build folder, each in
a folder of its own: partition seeds 1 to 26 with ``-j 2``, two at a time
(8 to 10 minutes a draw), and top seeds 1 to 8 with ``-j 3``, two at a time
(22 to 26 minutes a draw). Every draw passed, with no violation and every
marker in a rule that stock blocks break too: 11,741 to 13,498 stock markers
a partition draw and 94,488 to 103,191 a top draw.

.. list-table:: Draws on rel17 that reached a window of interest (column, row); the other seeds added none.
   :header-rows: 1
   :widths: 14 14 56 16

   * - Level, seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - partition 0 (rel17)
     - 11,830
     - (0, 5), (2, 0), (2, 6)
     - 3 of 21
   * - partition 2
     - 12,673
     - (1, 2)
     - 4 of 21
   * - partition 3
     - 13,050
     - (1, 0), (2, 4)
     - 6 of 21
   * - partition 4
     - 13,316
     - (0, 0)
     - 7 of 21
   * - partition 7
     - 12,430
     - (1, 1)
     - 8 of 21
   * - partition 8
     - 12,632
     - (2, 5)
     - 9 of 21
   * - partition 9
     - 12,481
     - (0, 3)
     - 10 of 21
   * - partition 13
     - 12,554
     - (1, 6)
     - 11 of 21
   * - partition 15
     - 12,439
     - (0, 1)
     - 12 of 21
   * - partition 16
     - 12,728
     - (1, 3)
     - 13 of 21
   * - partition 18
     - 11,741
     - (0, 4), (1, 5)
     - 15 of 21
   * - partition 23
     - 13,026
     - (2, 1)
     - 16 of 21
   * - top 0 (rel17)
     - 103,191
     - 25 windows
     - 25 of 136
   * - top 1
     - 98,124
     - 14 windows
     - 39 of 136
   * - top 2
     - 94,908
     - 17 windows
     - 56 of 136
   * - top 3
     - 95,418
     - 10 windows
     - 66 of 136
   * - top 4
     - 94,488
     - 8 windows
     - 74 of 136
   * - top 5
     - 95,723
     - 10 windows
     - 84 of 136
   * - top 6
     - 100,876
     - 5 windows
     - 89 of 136
   * - top 7
     - 96,504
     - 6 windows
     - 95 of 136
   * - top 8
     - 98,388
     - 2 windows
     - 97 of 136

No seed reached the partition's windows (0, 2), (0, 6), (1, 4), (2, 2) and
(2, 3), nor 39 of the top's: (0, 1), (0, 14), (0, 17), (1, 2), (1, 3), (1,
7), (1, 16), (1, 18), (1, 21), (2, 1), (2, 2), (2, 3), (2, 4), (2, 6), (2,
7), (2, 14), (2, 15), (2, 16), (2, 18), (2, 21), (3, 5), (3, 6), (3, 7), (3,
19), (3, 22), (6, 15), (16, 3), (16, 5), (16, 15), (17, 6), (17, 7), (17,
16), (17, 19), (17, 21), (17, 22), (18, 2), (18, 5), (18, 17), (18, 22).

6 Function and equivalence
--------------------------

``make eq-release13`` took release 1.3's ``rtl/`` from its release commit
(be68026), put this tree's ``rtl/register_crossing.sv`` in place of its own,
and proved each level's synthesized netlist equal to it with the
equivalence checker, under CI's settings; ``eq-release13-bad`` found the
difference in a copy whose ``ID`` reads 0xFEC5. The placed and routed
netlists were proved against this tree's RTL by the sign-off command's
``equiv`` check.

The bench adds to release 1.6's runs, inside ``reset_release`` and
``resets``: ``AM_INTERVAL`` written 60 cycles into a main reset of 601
cycles with the alignment instance checked (pair 746, as section 10 of the
specification gives), the power-up order of the integration notes, main
resets of 1 to 2 ``ring_clk`` cycles and of 16 ``clk`` cycles at
``ring_clk`` 40, 50 and 60 ns, and reads of ``STATUS``, every counter and
every ``LOCK`` 24 to 228 ``ring_clk`` cycles into a main reset. On release
1.6's crossing these fail (pair 766 for 746, 813 for 803, 923 for 913;
``STATUS`` 0x0017, ``POISON_COUNT`` 0x0038, ``LOCK`` 0x000F in the reset).
All twelve runs pass at 855.6 ps in the sign-off command's bench, and at
855.6 and 941 ps in the event-driven simulator after the run, with 400 bits
a cycle and a latency of 15 cycles. Mutants: partition 30 of 30 and 19 of 20 (survivor
111), top 27 of 30 and 18 of 20 (survivors 5, 11, 19, 92 and 95: the reset
term of a deskew buffer's ``reading`` flag, the request term of the
crossing's snapshot, ``pair_last_word`` held at 0 in the poison mux, a
constant of the marker lock's miss count, and the codeword counter's gate
held open). Mutant 19, which the command set aside in rel16 as a change of
scan mode alone, is counted as a survivor here; the argument that no input
within the specification shows it stands (README, section 6). Coverage:
lines 99.5% and branches 99.4% in the partition; at the top one point is
uncovered, the counter saturation branch.

The crossing testbench (``make crossing-tests``) ran 15 configurations of 5
seeds each in 7 s and passed, the broken reset order failing as it must.
Its measured handshake took at most 7 ``ring_clk`` cycles, and a write
missed the copy at a release only when made less than 6.6 ``ring_clk``
cycles before it, against the 16 that the interface states.

7 Hand-off
----------

``make handoff RUN=rel17`` wrote both levels' GDS, LEF, Liberty at three
corners, netlists, SPEF and constraints of both modes into
``build/handoff`` with a manifest citing run rel17 and commit 7139568d3f6e.

8 Not run or not met
--------------------

- ``ir`` stays open on the command's fault (section 4).
- The view check stays open (9 differences, all pessimistic).
- Drc windows of interest: 16 of the partition's 21 and 97 of the top's 136
  reached by the draws that ran (section 5).
- Coverage at the top is given by its uncovered point alone; the command
  printed no percentage for it.
