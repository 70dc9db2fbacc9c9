drc1: drc draws over the SRAMs and the row channel of release 1.0
===================================================================

The drc check of sign-off runs the kit's deck on a draw of the die's
windows (174 of the top's 870, 36 of the partition's 98), favouring windows
with more signal wires, and ``--seed`` draws others. Windows over the SRAMs
hold few wires of their own level, so the release run's draw left most of
them out. Run drc1 drew further seeds on release 1.0's final layout, as make
rebuilds it (the GDS and DEF of run rel1), each in a folder of its own, until
every window of interest had been checked once.

Windows of interest
-------------------

The windows are the GDS outline cut into equal squares, as the check cuts
it: 9.694 x 9.730 um at the top (29 x 30) and 9.558 x 9.604 um in the
partition (7 x 14). In the partition, the windows of interest are the 21
that overlap one of its four SRAMs (columns 0 to 2, rows 0 to 6). At the
top, they are the windows over the SRAMs of the four placed partitions (28
for each west partition, 21 for each mirrored east one) and the 38 over the
row channel (x 0 to 183.870 um, y 140.940 to 151.200 um), 136 in all. The
earlier figure of 142 counted 10 um squares from the origin, on which the
mirrored partitions' SRAMs span four columns.

Each run's windows were identified from its own cuts, which keep every
shape near the window: the cut's window is the square that all its shapes
but the added tap touch. For seeds 1 to 4 at the top and the partition's
seeds below 36, whose cuts were no longer on disk, the window of each
marker report was taken as the one that holds most of its markers (at
least 93% of them). Seed 0 is the draw of the whole run of the same GDS.

Results
-------

Every draw passed, with no violation and no marker in a rule beyond those
that stock blocks break.

.. list-table:: Top-level draws (stock markers are not judged).
   :header-rows: 1

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 0
     - 101,357
     - 24
     - 24 of 136
   * - 1
     - 95,576
     - 16
     - 40
   * - 2
     - 92,266
     - 17
     - 57
   * - 3
     - 93,535
     - 10
     - 67
   * - 4
     - 92,862
     - 7
     - 74
   * - 5
     - 93,682
     - 9
     - 83
   * - 6
     - 97,736
     - 5
     - 88
   * - 8497
     - 97,911
     - 17
     - 105
   * - 11810
     - 96,872
     - 12
     - 117
   * - 1179
     - 95,862
     - 9
     - 126
   * - 5569
     - 95,321
     - 6
     - 132
   * - 3273
     - 97,407
     - 4
     - 136 of 136

In the partition, seeds 0 to 14, 16, 18, 19, 23, 27, 28 and 32 to 35 checked
20 of the 21 SRAM windows, seed 37 none more, and seed 2831 the last one
(column 2, row 3: x 19.116 to 28.674 um, y 28.813 to 38.417 um). These runs
found 11,895 to 13,600 stock markers each. The SRAMs are black boxes drawn
as their pins, so some windows over them hold no marker at all; those were
identified from their cuts (partition windows 0,2 and 0,3 in seed 2831, top
window 2,5 in seed 0).

Nothing failed. What stays unchecked is the rest of the die: each level's
drc is still judged on draws, and the windows outside these sets were
checked only where some draw reached them.
