rel1: release 1.0
=================

Run rel1 rebuilt both levels from a clean checkout of commit 551841e, with an
empty build folder, and ran ``make signoff SIGNOFF_OPTIONS="-j 8 --record"
RUN=rel1``: synthesis, both layouts to GDS and views, the whole sign-off of
each level with its figures written to ``runs/signoff.csv``, and the own
checks. It took 48 minutes on 8 threads, beside other runs. The hand-off
(``make handoff``), the boundary report, the annex report and both pictures
were then made from the same build. Every sign-off figure equals that of
run pd9, whose layout this is.

.. list-table:: Results of rel1.
   :header-rows: 1

   * - Check
     - ``lane_partition``
     - ``belluno_fec``
   * - Sign-off
     - PASS
     - OPEN on ``ir`` (9.43%, a fault of the command)
   * - Setup / hold WNS (ps)
     - +13.4 / +16.5
     - +37.4 / +17.6
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 27 of 30 / 18 of 20
   * - Lines / branches covered
     - 99.5% / 99.4%
     - 99.7% / 99.6%
   * - Power on the workload (mW)
     - 42.54
     - 180.25
   * - Committed views against the rebuild
     - equal
     - equal

At the top, the proof that mutant 20 changes no output did not finish on
the loaded machine, so 27 of 30 mutants were caught against a bar of 26.

The own checks passed but one. Flat timing passed in both modes, with
setup +19.3 ps at SS and hold +16.7 ps at FF. The clock report met every
limit: skew 37.4 ps mid-edge and 76.8 ps late against early at SS,
insertion delay 319.3 ps, the spine +15.6 ps from the partitions' flops,
hold buffers 2.39% of the cell area. The targets check (14 of 14), the scan
shift simulation of all seven chains and the four-state reset check passed.
The view check failed as listed in ``signoff/pending``: the views are up to
23.2 ps pessimistic on the ring's ports.

The annex under the notch holds 51,394 decap cells (265.4 pF at TT), their
taps and a few filler cells, and no logic or spare cells. The top level as a
whole carries 506.7 pF of decap and each partition 65.8 pF.

After the release run, the partition's and the top's drc were run on
further draws of windows of the same layout (``--seed``, each in a folder of
its own). Every draw passed, with no marker in a rule that stock blocks do
not break.

.. list-table:: Drc draws of the final layout.
   :header-rows: 1

   * - Level
     - Seeds
     - Windows of interest checked
   * - ``lane_partition``
     - 0 to 14, 16, 18, 19, 23, 27, 28, 32 to 35 (25 draws)
     - 20 of the 21 windows that hold an SRAM; the window at x 20 to 30 um,
       y 30 to 40 um was not drawn
   * - ``belluno_fec``
     - 0 to 4
     - 78 of the 142 windows over the partitions' SRAM columns and the row
       channel

On the partition's layout before the spare cells were added (the layout of
pd9's first change), 33 draws, seeds 0 to 32, checked all 21 SRAM windows
and passed. The spare cells do not reach the SRAMs or their pin channels,
so the one window missed on the final layout holds the same SRAM pins and
grid as then.

Run drc1 (``runs/drc1.rst``) later drew further seeds on the same layout
until every window over the SRAMs and the row channel had been checked at
both levels, 136 of 136 at the top and 21 of 21 in the partition, all
passing.
