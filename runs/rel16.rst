rel16: release 1.6
==================

Run rel16 is the release run of release 1.6, the 64-word part under the
partition contract of release 1.5. It cloned commit 4e92985 into an empty
folder, with ``build/`` a link to an empty folder and a copy of the lock
folder beside the clone, and ran ``make signoff SIGNOFF_OPTIONS=--record``,
which rebuilt both levels from the RTL to GDS and views, ran the sign-off
command on the partition and then the top, and the project's own checks. It
started at 22:09 and ended at 22:50. Its final layouts are those of runs pc4
(partition) and tc3 (top) of ``runs/c16.rst``, rebuilt from the committed
flow, and its views equal the committed ones (``rebuilt`` passed at both
levels).

Two release attempts came before it. The first, of commit b1c7c96, filled
the disk during the top's sign-off (``no space left on device`` in the timing
checks) and was discarded. The second, rel16a, of the same commit, gave the
partition SIGNOFF PASS and the top SIGNOFF FAIL on one goal, the spine's own
cells at 12.275 mW against 12.1 mW; runs tc3 to tc5 and pc5 then chose the
top's setup margin (``runs/c16.rst``, section 4).

1 Verdicts
----------

``lane_partition`` gave SIGNOFF PASS: 29 checks passed, with ``frozen``,
``antenna``, ``levels`` and ``faults`` not applicable and ``record`` written.
``belluno_fec`` gave SIGNOFF OPEN, open on ``ir`` alone, which the ``tool:``
row of ``signoff/pending`` lists (measured again in section 4), with 29
checks passed. The lock was compared and passed at both levels. Short
excerpts are ``runs/excerpts/signoff_lane_partition_rel16.txt`` and
``signoff_belluno_fec_rel16.txt`` (the command's header and ``lock`` lines
left out).

::

    SIGNOFF PASS lane_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN belluno_fec (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
    fail drop/VDD: 8.4251 % (at most 2), 59 mV at u_part0 (48.989, 82.36) [open: tool row belluno_fec:ir]

``make signoff`` then ended with status 2, because one own check, the view
check, failed as ``signoff/pending`` lists. The own checks gave the results
below.

.. list-table:: Own checks of run rel16.
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - Flat timing
     - PASS
     - setup +44.5 ps at SS and hold +8.1 ps at FF in ``func``; ``shift``
       setup +1547.3 ps and hold +8.1 ps (``runs/excerpts/flat_timing_rel16.txt``,
       with the worst path at SS)
   * - Clock report
     - PASS
     - skew 22.3 ps SS and 25.8 ps FF mid-edge, 77.5 and 56.9 ps late
       against early, insertion 398.0 and 244.9 ps, spine -3.9 ps from the
       partitions at SS, hold buffers 1.86% (``doc/clock_report.rst``)
   * - Targets
     - PASS
     - SLVT 11.16% of 126,808 cells (partition 11.72%, top 8.65%), partition
       utilization 46.56%, channels 6.05 to 10.26 um
   * - Pin check, and its two faulty cases
     - PASS
     - 862 pins with release 1.3's names, edges, order, directions and
       layers; both LEFs byte for byte release 1.3's; a pin moved out of
       order and one moved to another edge each failed on its pin
   * - Scan shift
     - PASS
     - 2 chains a partition (2,785 and 105 flops), 5 at the top, no mismatch
   * - Four-state reset check
     - PASS
     - no control output unknown after reset
   * - View check
     - FAIL, listed
     - 14 differences over 3 ps, up to 18.35 ps pessimistic and 52.13 ps
       optimistic on the setup of ``rst_n`` (``runs/excerpts/view_check_rel16.txt``)
   * - Boundary report, and its two faulty cases
     - PASS
     - every group and clock pin of every copy within its budget and minimum,
       in both modes at SS and FF (``runs/excerpts/boundary_rel16.txt``); a
       receive budget of 450 ps failed on the four copies' receive pins, and
       an unreadable budget line failed the reading

2 Timing against release 1.3
----------------------------

The layouts were timed at the grade's 855.6 ps by the release run, and at
941 ps by the sign-off command's slack check with the nominal-rate
configurations (``--only slack``) and by the flat timing check with
``NOMINAL_RATE=1``, after the run. Slack in ps; release 1.3's figures are
those of run rel13.

.. list-table:: Setup and hold of release 1.3 (rel13) and release 1.6 (rel16).
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - rel13
     - rel16
     - rel13 at 941 ps
     - rel16 at 941 ps
   * - Partition setup, sign-off
     - +23.7
     - +10.9
     - +109.1
     - +96.3
   * - Partition hold, sign-off
     - +9.7
     - +5.9
     - +9.7
     - +5.9
   * - Top setup, sign-off
     - +45.6
     - +65.6
     - +131.0
     - +151.0
   * - Top hold, sign-off
     - +17.8
     - +14.4
     - +17.8
     - +14.4
   * - Flat setup, ``func`` at SS
     - +39.3
     - +44.5
     - +124.7
     - +129.9
   * - Flat hold at FF, both modes
     - +9.9
     - +8.1
     - not run
     - +8.1

The partition's worst setup path is ``node_id`` into the ring node under its
one-cycle crossing bound (+10.9 ps), a path that the top ties off, so flat
timing has no such path. Its hold (+5.9 ps) is a receive pin at FF, timed
against the 45 ps minimum. The worst flat path at SS is the marker lock's
product of ``AM_INTERVAL`` and 680 in ``u_part0`` (+44.5 ps), which changes
only on a ring write; it carries no multicycle exception. The top's worst
path is the partial syndromes of ``u_part1`` into the combine (+65.6 ps).

3 Power
-------

Power is the sign-off check's, at TT, in the steady window of the 64-word
workload (cycles 1,282 to 5,533) and over the whole run; the nominal-rate
configurations run the bench at 941 ps on the same layouts. The block counts
the partition's figure four times and adds the spine's own cells, by hand
where the command's block figure would mix rates or windows (at 941 ps and
over the whole run, where it counts each partition at its release run's
38.01 mW).

.. list-table:: Power of release 1.3 and release 1.6 (mW).
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - 1.3 steady
     - 1.6 steady
     - 1.6 steady, 941 ps
     - 1.3 whole
     - 1.6 whole
   * - Partition
     - 35.01
     - 38.01
     - 35.34
     - 23.45
     - 23.91
   * - Partition, standard cells
     - 16.96
     - 16.77
     - 15.26
     - 10.70
     - 10.66
   * - Spine, own cells
     - 11.47
     - 11.93
     - 10.85
     - 9.47
     - 9.75
   * - Block
     - 151.51
     - 163.97
     - 152.21
     - 103.27
     - 105.37

Every goal is met: 38.01 mW against 38.5 for the partition, 16.77 against
17.5 for its cells, 163.97 against 166.0 for the block and 11.93 against
12.1 for the spine's cells. The partition's standard cells draw a little
less than in release 1.3, but its four SRAMs draw 21.24 mW against 18.05.
Release 1.6's bench runs the workload at full skew, where release 1.3's did
not, so more slots read their SRAM rather than their write register, and
each SRAM counts with its Liberty's energy on every edge of its gated clock
pins (``scripts/power_breakdown.py`` on the partition's power run). The
spine's own cells draw 0.46 mW more than in release 1.3, most of it in repair
and hold buffers on the lanes that the top now holds to the budgets.

4 IR drop
---------

The top's drop reads 8.43% on VDD and 8.41% on VSS at the one node on which
the command puts each partition's whole current, as in every earlier
release. The stand-in was measured again on rel16's layouts: the partition's
own run reads 0.43% (3.04 mV, at an SRAM), and the top's worst node outside
the partitions, from the command's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, 0.86% (6.05 mV) on VDD and 0.85% (5.95 mV) on VSS:
1.29% in all, against 3% per rail.

5 DRC windows
-------------

The drc check of sign-off runs the kit's deck on a draw of the die's
windows, favouring windows with more signal wires, and ``--seed`` draws
others. The windows of interest are the partition's 21 windows (7 x 14
windows of 9.558 x 9.604 um) that overlap an SRAM, and the top's 136 windows
(29 x 30 windows of 9.694 x 9.729 um) over the SRAMs of the four placed
partitions and over the row channel. ``scripts/drc_windows.py`` reads which
window each cut of a draw holds and which windows of interest the draws
reach. The release run's own draws (seed 0) passed: the partition's drew 36
of its 98 windows and reached 3 of its windows of interest, and the top's
drew 174 of its 870 windows and reached 24 of its 136.

Further draws ran on rel16's final layouts in its own build folder, each in a
folder of its own: partition seeds 1 to 26 and 31 to 36 with ``-j 2``, two and
later three at a time (about 10 minutes a draw), and top seeds 1 to 7 with ``-j 3``, two at
a time (26 to 29 minutes a draw), beside the runs after the release. Draws
still running when the time set aside for them ended (top seed 8 and
others) were stopped and are not counted. Every counted draw passed, with no
violation and every marker in a rule that stock blocks break too: 11,939 to
13,453 stock markers a partition draw and 91,916 to 98,588 a top draw.

.. list-table:: Partition draws on rel16 that reached a window of interest (column, row); the other seeds added none.
   :header-rows: 1
   :widths: 12 16 56 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel16)
     - 12,119
     - (0, 5), (2, 0), (2, 6)
     - 3 of 21
   * - 2
     - 12,304
     - (1, 1), (1, 2)
     - 5 of 21
   * - 3
     - 13,071
     - (1, 0), (2, 4)
     - 7 of 21
   * - 4
     - 13,453
     - (0, 0)
     - 8 of 21
   * - 8
     - 12,740
     - (2, 5)
     - 9 of 21
   * - 9
     - 12,403
     - (0, 3)
     - 10 of 21
   * - 13
     - 12,686
     - (1, 6)
     - 11 of 21
   * - 16
     - 12,694
     - (1, 3)
     - 12 of 21
   * - 18
     - 11,939
     - (0, 4), (1, 5)
     - 14 of 21
   * - 23
     - 12,903
     - (2, 1)
     - 15 of 21
   * - 32
     - 12,106
     - (0, 1), (1, 4)
     - 17 of 21
   * - 33
     - 12,492
     - (2, 3)
     - 18 of 21

The partition's draws reached 18 of its 21 windows of interest; (0, 2), (0, 6), (2, 2) were
not reached.

.. list-table:: Top-level draws on rel16 (column, row).
   :header-rows: 1
   :widths: 12 16 56 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0 (rel16)
     - 100,480
     - (0, 6), (0, 19), (0, 20), (1, 5), (1, 15), (2, 5), (3, 16), (4, 15), (6, 14), (7, 15), (8, 14), (8, 15), (9, 14), (9, 15), (10, 14), (10, 15), (11, 14), (11, 15), (13, 15), (16, 1), (16, 20), (17, 14), (17, 18), (17, 20)
     - 24 of 136
   * - 1
     - 95,489
     - (0, 4), (0, 7), (0, 18), (0, 22), (1, 4), (1, 17), (3, 20), (3, 21), (5, 14), (7, 14), (12, 14), (16, 16), (17, 5), (17, 15), (18, 18)
     - 39 of 136
   * - 2
     - 92,332
     - (0, 5), (1, 2), (1, 14), (1, 22), (3, 4), (5, 15), (14, 14), (16, 4), (16, 7), (16, 18), (16, 22), (17, 4), (18, 3), (18, 4), (18, 6), (18, 14), (18, 16), (18, 20), (18, 21)
     - 58 of 136
   * - 3
     - 93,291
     - (1, 1), (2, 17), (3, 14), (3, 15), (4, 14), (15, 15), (16, 6), (16, 14), (16, 19)
     - 67 of 136
   * - 4
     - 91,916
     - (0, 3), (0, 15), (1, 6), (2, 20), (2, 22), (3, 2), (3, 17), (18, 1), (18, 19)
     - 76 of 136
   * - 5
     - 93,920
     - (0, 2), (0, 21), (1, 19), (1, 20), (16, 2), (16, 17), (16, 21), (17, 2), (18, 7), (18, 15)
     - 86 of 136
   * - 6
     - 98,588
     - (0, 16), (2, 14), (3, 1), (3, 18), (12, 15), (13, 14), (17, 1)
     - 93 of 136
   * - 7
     - 93,850
     - (3, 3), (14, 15), (17, 17)
     - 96 of 136

The top's draws reached 96 of its 136 windows of interest. Not reached: (0, 1), (0, 14), (0, 17), (1, 3), (1, 7), (1, 16), (1, 18), (1, 21), (2, 1), (2, 2), (2, 3), (2, 4), (2, 6), (2, 7), (2, 15), (2, 16), (2, 18), (2, 19), (2, 21), (3, 5), (3, 6), (3, 7), (3, 19), (3, 22), (6, 15), (15, 14), (16, 3), (16, 5), (16, 15), (17, 3), (17, 6), (17, 7), (17, 16), (17, 19), (17, 21), (17, 22), (18, 2), (18, 5), (18, 17), (18, 22).

6 Budgets before and after
--------------------------

The table gives each port budget of the functional mode against release
1.3's, with the top's use of it before (run tc0, the top timed by the views,
release 1.3's budgets) and in rel16, worst copy at SS for the maximums and
at FF for the minimums.

.. list-table:: Partition budgets and the top's use (ps).
   :header-rows: 1
   :widths: 24 16 16 22 22

   * - Group
     - Release 1.3
     - Release 1.6
     - Top's use, tc0
     - Top's use, rel16
   * - Receive inputs
     - 550, minimum 60
     - 650, minimum 45
     - 601.2; 36.8 at FF
     - 613.8; 53.1 at FF
   * - Transmit outputs
     - 505
     - 580
     - 579.1
     - 572.0
   * - Spine inputs
     - 300
     - 300
     - 416.8
     - 228.6
   * - Slot outputs
     - 575, minimum 0
     - 575, minimum 0
     - 284.3; -19.3 at SS
     - 281.6; 19.6 at FF
   * - Partial syndromes
     - 640
     - 640
     - 614.3
     - 621.5
   * - Test inputs and outputs
     - 600
     - 600
     - 567.0
     - 568.8
   * - Ring inputs and outputs
     - 2250
     - 2250
     - 2256.4
     - 2134.0
   * - Clock latency to the pin and inside
     - 170, 230
     - 170, 230
     - 118.8; 201.2
     - 149.8; 219.2

Run tc0 missed the contract 24 times in the functional mode; rel16 met every
budget and minimum of every copy at SS and FF in both modes. Counted from the
flat slack, the partition's own receive paths take up to about 142 ps of the
175.6 ps that 650 ps leaves them, and its own sign-off leaves its partial
syndromes 22.4 ps at SS against the 640 ps budget.

7 Function and equivalence
--------------------------

The RTL is release 1.3's, file for file. ``make eq-release13`` took release
1.3's ``rtl/`` from its release commit (be68026) and proved each level's
synthesized netlist of this tree equal to it with the equivalence checker,
under CI's settings (both clocks listed, ``scan_en`` held at 0, the scan
outputs left out, registers matched freely, the SRAMs and the partition
copies compared at their pins): ``lane_partition`` on 864 outputs and 576
SRAM pins, ``belluno_fec`` on 422 outputs and 1,044 partition pins, each in
under 10 s; ``eq-release13-bad`` found the difference in a copy whose
``ID`` reads 0xFEC5. The placed and routed netlists were proved against
this tree's RTL by the sign-off command's ``equiv`` check, not against
release 1.3's.

The testbench states the part's bounds (3,188 bits, 3,189 and 3,215 bits
refused, a 136-cycle window, 10 pairs, ``ID`` 0xFEC4) instead of deriving
them from the depth as release 1.5's did, reads the locked 1.0 vector sets
again, and moves the latest slot onto its chosen bit phase for a limit that
is not a whole number of lane words. Against release 1.3's bench it adds
skew at 3,188 bits on all 25 bit phases with the marker-bit check, two
groups a full skew apart at 10 pairs with main resets between their markers,
a 9-pair stream that never locks, and the workload, resets and relock at full
skew. All twelve runs pass at 855.6 and 941 ps, with 400 bits a cycle and a
latency of 15 cycles. Mutants: partition 30 of 30 and 19 of 20 (survivor
111), top 28 of 30 and 18 of 20 (survivors 6, 31, 92 and 95, with mutant 19
set aside by the command as a change of scan mode alone); release 1.3 had
30/30, 19/20 and 27/30, 18/20. Coverage: lines 99.54% and branches 99.41% in
the partition, 99.69% and 99.59% at the top; the counter saturation is the
one branch not reached.

8 Hand-off
----------

After the run, ``make handoff RUN=rel16`` in the same clone wrote both
levels' GDS, LEF, Liberty at three corners, netlists, SPEF at three corners
and the constraints of both modes into ``build/handoff`` with its manifest.
The manifest names commit 4e92985 as modified, because ``--record`` had
written ``runs/signoff.csv`` in the clone; no input of the layouts differs.
The committed views are rel16's (``rebuilt`` passed at both levels), and
``make boundary-report``, ``make clock-report``, ``make annex-report`` and
``make picture`` wrote the generated documents and pictures from its
layouts.

9 Not run or not met
--------------------

The view check fails as listed. The top's ``ir`` stays open on the
command's fault, with the stand-in of section 4. DRC is judged on drawn
windows: 18 of the partition's 21 and 96 of the top's 136 windows of
interest were drawn (section 5). The deep part's files left the tree; release 1.5 is
built from its own commit, and was not built again here.
