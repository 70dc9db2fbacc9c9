dt1 to dt4: the deep-deskew top
================================

Runs dt1 to dt4 laid out ``belluno_fec_deep`` from synthesis to final,
views and GDS around four copies of the deep partition (66.906 x 141.48 um),
whose database and views were taken over unchanged from the partition's
runs dp11 and dp13 (the same final DEF), at 8 threads. Each run then went
through the project's flat timing, clock report, targets, pin check with
its faulty inputs and boundary report, and dt1, dt3 and dt4 through the
sign-off command's ``slack``, ``electrical`` and ``clocks`` checks alone. The
top takes under two minutes from synthesis to GDS, and the checks about a
quarter of an hour.

1 Cause
-------

The deep partition is 7.02 um taller than release 1.3's, so the top's
outline, its channels and its pin reference had to follow. Release 1.3's pin
check held the top's LEF byte for byte to release 1.1's, which a taller die
can no longer meet. The chip's routing to the block depends on the pins'
names, edges and order, not on their coordinates.

2 Changes
---------

The floorplan keeps release 1.3's settings: a die margin of 6 um, a spine
of 44 um and a row channel of 10 um, each rounded up to the partition grid
(0.108 um across, 2.16 um upright), with the annex taking 48% of the main
width and the notch 40% of the height. On the deep partition the grid takes
the row channel to 11.88 um, the die to 281.124 x 307.530 um and the notch to
x 189.918 to 281.124 by y 184.680 to 307.530. The floorplan now fails when
the bounding box exceeds the 86,500 um2 goal or a channel is wider than
12 um, and prints both. The top's repair on extracted wires uses the flow's
hold repair, which frees the delay cells for hold alone.

The pin check now compares the name, direction, use, layer and edge of every
pin, and the order of the pins along each edge, with a reference written
from release 1.3's committed LEF (commit 950df01) by
``tests/cases/gen_pin_reference.sh``. ``make pin-check-bad`` runs it on two
altered copies of the built LEF, which must each fail on the altered pin.

The boundary report takes the clock budgets from the partition constraints
instead of its own figures, and gives a second table: the delay that the top
takes of each group's budget, counted as the partition constraints count it
(from the mean register arrival of the copy, the latest path at SS and FF
against the -max budget and the earliest against the -min budget). Flat
slack alone shows whether the two levels close together, not whether the
one set of partition constraints holds in all four placements. The top's
constraints keep their budgets, which are the line and host figures of the
specification.

3 Runs
------

The runs differ as follows.

.. list-table:: Runs dt1 to dt4.
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Sources and settings
   * - dt1
     - Commit c97a76b with dp11's changes to the shared flow, and the top's
       setup margin of 10 ps, as in release 1.3
   * - dt2
     - Commit a93550d (the deep RTL of the spine and the partition's
       layout), same settings
   * - dt3
     - dt2 with the top's setup margin at 40 ps
   * - dt4
     - dt2 with the top's setup margin at 80 ps, which the tree keeps

At a margin of 10 ps the syndrome crossing ended at +47.4 ps flat in dt1
and at +18.5 ps in dt2, whose only change at the top was the spine's RTL.
Its path runs from a partition's accumulator through two RVT wire buffers
and the combine's XNOR2xp5 gates of 40 to 73 ps each into
``u_poison_broadcast.poison[1]``, which the repair left alone once it had
10 ps. A margin of 80 ps makes the combine and the zero test take faster
cells, for 2% more of the top's cell area (SLVT 6.2% of its cells), and the
crossing keeps over 116 ps flat.

The table below sets the runs beside release 1.3's release run rel13. Top
slack is the sign-off command's, timed by the partition's views (dt2's
setup is the flow's final figure), and flat slack is the project's flat timing,
whose worst setup path from dt3 on lies inside a partition
(``marker_period_q``). Skew and insertion delay are the clock report's, at
SS and FF. rel13's cell area is the sign-off command's figure, the others
the clock report's.

.. list-table:: Release 1.3 (rel13) and the deep top (dt1 to dt4).
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - rel13
     - dt1
     - dt2
     - dt3
     - dt4
   * - Top setup SS, hold FF (ps)
     - +45.6, +17.8
     - +51.4, +17.5
     - +18.1, not run
     - +54.2, +17.5
     - +109.1, +17.4
   * - Flat setup SS, hold FF (ps)
     - +39.3, +9.9
     - +47.4, +9.9
     - +18.5, +9.9
     - +47.4, +9.9
     - +47.4, +9.9
   * - Partial syndromes, flat SS (ps)
     - +39.3
     - +53.8
     - +18.5
     - +57.9
     - +116.4
   * - Skew mid-edge (ps)
     - 31.6, 29.4
     - 26.9, 19.3
     - 29.6, 22.6
     - 35.4, 23.2
     - 27.7, 21.6
   * - Skew late against early (ps)
     - 81.8, 57.7
     - 76.4, 47.3
     - 81.1, 50.5
     - 84.9, 51.9
     - 75.1, 47.9
   * - Insertion delay (ps)
     - 369.1, 226.9
     - 369.2, 220.2
     - 374.7, 225.3
     - 374.5, 225.2
     - 347.2, 209.1
   * - Spine against partitions, SS (ps)
     - -4.5
     - -8.0
     - -12.8
     - -16.6
     - +0.4
   * - Hold-buffer area (%)
     - 2.78
     - 2.36
     - 2.58
     - 2.48
     - 2.46
   * - SLVT, both levels and top (%)
     - 9.64, 2.74
     - 9.92, 1.53
     - 9.96, 1.89
     - 10.05, 2.45
     - 10.73, 6.16
   * - Top cells, cell area (um2)
     - 23,076, 2,728
     - 23,391, 2,876
     - 23,767, 2,830
     - 24,075, 2,845
     - 24,258, 2,898

Every run met the targets that the checks measure. The die is 281.124 x
307.530 um (86,454 um2) in each, with channels of 6.05 to 11.88 um against
12 um, and the partition's utilization is 46.60%. Flat timing passed in both
modes at SS and FF; dt4 reads:

::

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing  result
    func   slow         47.4          0.0        0       27.4          0.0        0  PASS
    shift  slow       1588.8          0.0        0       27.4          0.0        0  PASS
    func   fast        250.2          0.0        0        9.9          0.0        0  PASS
    shift  fast       1785.8          0.0        0        9.9          0.0        0  PASS

The sign-off command's three checks passed in dt1, dt3 and dt4:

::

    PASS  electrical   13 of 13 items passed, 55 s
    PASS  slack        45 of 45 items passed, 55 s
    PASS  clocks       16 of 16 items passed, 132 s
    figures: period_ns=0.8556 setup_slack_ns=0.10913 hold_slack_ns=0.017422

The pin check found 862 pins (404 south, 52 west, 404 north and the two
supplies) in release 1.3's names, edges and order, and both faulty copies
failed on their pin:

::

    PASS pin check: 862 pins of belluno_fec_deep (404 south, 52 west, 404 north, 0 east, 2 supply) ...
    pin rx_data[0]: out of order on the south edge, after rx_data[200], expected after the edge's start
    pin scan_en: on the east edge, expected on the west edge

The boundary report's flat slacks are positive on every group of every
copy, and the clock reaches the partition pins at 111.8 to 114.8 ps (SS,
late) in dt4, against the budget of 170 ps, although the pins stand 4.3 um
farther from the spine centre than in release 1.3 (138.6 to 145.3 ps in
rel13). The worst flat slack of the crossings that the deep outline
lengthens is given below in ps at SS.

.. list-table:: Worst boundary slack at SS by row (ps).
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group and row
     - rel13
     - dt1
     - dt4
   * - Receive inputs, south row
     - +72.1
     - +76.4
     - +110.7
   * - Receive inputs, north row
     - +105.6
     - +87.3
     - +131.7
   * - Transmit outputs, south row
     - +107.3
     - +126.5
     - +143.0
   * - Transmit outputs, north row
     - +178.1
     - +194.0
     - +180.5

4 Budgets of the partition constraints
--------------------------------------

The boundary report's second table finds that the top takes more than the
partition constraints allow on four groups in dt4, although every path
closes flat with the margins above. The worst copy of each group is given
below in ps, over dt1 to dt4 and in dt4, with a proposed budget that dt4
meets with about 25 ps to spare on the late side, for the spread between
runs, and 7 ps on the early side, where the partition's own hold needs
about 11 ps (the receive inputs' flat hold slack at FF is +26.5 ps with
37.4 ps delivered).

.. list-table:: The top's use of the partition budgets (ps).
   :header-rows: 1
   :widths: 28 12 18 14 14 14

   * - Group
     - Budget
     - dt1 to dt4
     - dt4
     - Proposed
     - Partition keeps
   * - Receive inputs, max at SS
     - 556
     - 623.6 to 652.7
     - 623.6
     - 650
     - 175.6
   * - Receive inputs, min at FF
     - 60
     - 37.4 to 45.1
     - 37.4
     - 30
     -
   * - Transmit outputs, max at SS
     - 511
     - 552.6 to 614.5
     - 552.6
     - 580
     - 245.6
   * - Spine inputs, max at SS
     - 300
     - 399.6 to 412.9
     - 403.2
     - 430
     - 395.6
   * - Syndrome outputs, max at SS
     - 640
     - 586.0 to 686.6
     - 586.0
     - 640
     - 185.6
   * - Slot outputs, min at FF and SS
     - 0
     - -30.8 to +5.0
     - -1.4
     - -40
     -

The causes are these, with dt1's paths. The south row's receive lanes carry
the top's hold cells (four delay cells, 225 ps at SS on ``rx_data[68]``),
which deliver 37 to 45 ps at FF, not the 60 ps minimum, and cannot also meet
556 ps at SS: at the ratio of about two between SS and FF, 60 ps at FF costs
about 680 ps at SS. The north row's receive lanes cross the south row
through ten SLVT buffers (199 ps on ``rx_data[245]``), against the 131 ps
share. The south row's transmit lanes cross the north row through four RVT
buffers (176 ps), against the same share. ``config_valid`` runs from the
spine's registers through four RVT buffers of about 60 ps each, since its
path has 214 ps of flat slack and repair leaves it alone. The slot outputs'
capture flops in the spine are clocked later than the copies' mean, so the
top needs their data held up to 31 ps beyond the 0 ps minimum. The top's
flow times each copy by its view, not by its budget, so it repairs these
paths only as far as the real paths need. The same flow built release 1.3,
whose boundary report did not measure the budgets, so the condition is likely
older than the deep outline. A copy of the partition constraints with dt1's
proposals passed the report on dt1. The budgets are the partition's, and the
choice between moving them and holding the top to them is open.

5 Own checks beside
-------------------

On dt4's layout the scan shift simulation passed on all five top chains
(3547, 3274, 2970, 2939 and 600 flops, no mismatch). The view check failed
as it does in release 1.3, where ``signoff/pending`` lists it: 9 differences
beyond 3 ps (11 on dt1, 19 in release 1.3), pessimistic by up to 10.1 ps on
the hold of ``node_id`` in the partition's views, a port that the top ties,
and optimistic by 14.0 ps on the setup of ``rst_n`` in the top's fast view,
a port that reaches only the reset synchronizers and has about 680 ps of
flat slack (8.3 ps in release 1.3, 23.4 ps on dt1).

6 What was not checked
----------------------

The partition is dp11's layout, which has passed the sign-off command's
``slack``, ``electrical`` and ``clocks`` checks only. No whole sign-off ran
on either level, so the top's drc, lvs, ir, power, equivalence and bench
are not checked on these layouts. The spare cells stay in the spine and
the row channel: the annex holds fill, decap and tap cells only, as in
release 1.3, because no top logic lies within reach of it.
