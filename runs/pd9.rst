pd9: closure of both levels
===========================

Run pd9 takes the layout of pd8 through the open items of its sign-off and
of a reading of its records. Its whole sign-off runs gave SIGNOFF PASS for
``lane_partition``. For ``belluno_fec`` every check passed but ``ir``,
which stays open as a fault of the command. The release run rel1 rebuilt the
same layout from a clean checkout (``runs/rel1.rst``).

SRAM supply pins
----------------

The partition's macro grid joined each SRAM's M4 supply pins (0.096 um tall)
to the M5 straps with two-row vias, whose M4 pads were as tall as the pin,
four minimum widths. M4's width table forbids that, and the top's drc found
275 M4.W.3 markers. The grid stage now replaces each of these 296 vias by
two single-row vias, one for each cut row, whose pads are one minimum width
tall. Every SRAM keeps 36 crossings on ``VDD`` and 38 on ``VSS``, with two
cuts each (72 and 76 cuts). The partition's ir reads 0.64% at an SRAM, as
before, against 1.0%.

The top's whole run drew the same 174 windows as pd8's, in which pd8 had
275 markers, and found none. The partition's drc was run on 33 draws of
windows (seeds 0 to 32) on the layout before the spare cells were added,
until every one of the 21 windows that hold an SRAM had been checked. Every
draw passed. Further draws on the final layout are given in ``runs/rel1.rst``. Of the
top's 142 windows over the partitions' SRAM columns and the row channel,
its whole run checked 29.

Clock balance
-------------

The top's tree balances its registers against the latest clock path in the
partition's view. In pd8 that path ended at the SRAM clock pins, 40 ps after
the partition's registers, so the spine was clocked 57 ps after the
partitions. Three changes follow. Each SRAM clock buffer moves up the
partition's tree while the SRAM pins come nearer the registers' mean
arrival (two levels in every case). The partition's tree is built to 12 ps
of skew instead of 25, so that its latest register is nearer its mean. The
top then compares its registers' mean arrival with the partitions' (clock
pin arrival plus the partition's tree latency, measured in each view's
session) and adds a delay buffer in front of the four partition clock pins
while that helps and the pin stays within its 150 ps budget. In pd9 the
spine came out +12.9 ps ahead of that estimate, and a buffer would have
taken the pins to 153 ps, so none was added.

.. list-table:: Clock figures, flat, of pd8 and pd9 (clock report).
   :header-rows: 1

   * - Figure
     - pd8
     - pd9
   * - Skew, mid-edge, SS / FF (ps)
     - 74.5 / 39.5
     - 37.4 / 21.9
   * - Skew, late against early, SS / FF (ps)
     - 116.8 / 64.4
     - 76.8 / 45.3
   * - Insertion delay, SS / FF (ps)
     - 341.0 / 201.8
     - 319.3 / 194.0
   * - Spine against partitions, SS / FF (ps)
     - +57.9 / +22.6
     - +15.6 / -0.8
   * - Hold buffers, top / partition / total
     - 5.69% / 2.90% / 3.39%
     - 3.39% / 2.19% / 2.39%

The clock tree stage now reports the worst setup slack of the syndrome and
poison paths on both sides of hold repair. Hold repair moved neither, at
either level, in the flow's own timing at SS.

.. list-table:: Setup slack around hold repair, flow timing at SS (ps).
   :header-rows: 1

   * - Group
     - Partition, before / after
     - Top, before / after
   * - Syndrome
     - -1.9 / -1.9
     - 32.2 / 32.2
   * - Poison
     - 393.8 / 393.8
     - 311.1 / 311.1

The partition's syndrome outputs read -1.9 ps at the clock tree stage in
the flow's estimate, against port budgets counted from the mean clock
arrival. Sign-off, on the routed layout, gives the partition +13.4 ps of
setup.

Drop at the top
---------------

The top's M5 straps met its M8 mesh through one row of three V5 and three
V6 cuts at each crossing, where the V7 via above had up to 63. The grid stage
now repeats the single-row vias of each stack at every other cut row of the
via above, which the 72 nm spacing of their 54 nm M6 pads allows (13,730
vias added). A run of the ir check alone, which left the partitions' power
out, read 0.83%. The whole run reads 9.43% on ``VDD`` and 9.41% on ``VSS``
(9.32% in pd8), at the one M1 node of ``u_part0``'s abstract that carries
the partition's whole 61 mA. In the command's current file no link touches
that node, and the M5 to M6 cuts within 10 um of it carry 7.1 mA. The item
stays open as a fault of the command. The partition's own run (0.64%) and
the worst node of the top outside the partitions (0.84% on ``VDD``, 0.79% on
``VSS``) stand in for it: 1.48% against the requirements' 3% per rail.

Spare cells and views
---------------------

Spare cells stand in groups of eight on one tie-low cell, 31 groups in each
partition and 28 at the top (0.96% and 0.95% of each level's cells). The
final stage counts them, 279 and 252 cells with their ties.

The view check holds each level's Liberty views to flat timing within 3 ps.
It misses on the ring's ports, where the views are up to 23.2 ps
pessimistic. Views written by the flat timer's own model writer were tried
on this layout and missed by up to 107 ps, optimistic for hold, with one arc
per output and no slew tables, so the router's views stand and the miss is
listed in ``signoff/pending``.

.. list-table:: Sign-off figures of pd9.
   :header-rows: 1

   * - Figure
     - ``lane_partition``
     - ``belluno_fec``
   * - Verdict
     - PASS
     - FAIL on ``ir`` alone (open with its row)
   * - Setup / hold WNS (ps)
     - +13.4 / +16.5
     - +37.4 / +17.6
   * - Cell area (um2)
     - 3187.1
     - 2625.8
   * - Power on the workload (mW)
     - 42.54
     - 180.25
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 18 of 20

Flat timing passed in both modes: setup +19.3 ps at SS and hold +16.7 ps
at FF in ``func``, hold +43.5 ps at SS in ``shift``.
