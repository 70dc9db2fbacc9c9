drc4: further drc draws on release 1.2's final layouts
=======================================================

Run drc4 continued the drc draws of release 1.2 (``runs/rel12.rst``, section
5) on its final layouts, which build/ of a clean clone of commit 70d2c47 held
from release run rel12. Each draw is ``signoff run signoff/LEVEL.toml --only
drc --seed N`` in a folder of its own, with plain seeds from where release
1.2's draws stopped: partition seeds 29, 31, 33, 35, 37, 39, 41, 43, 45, 47,
49, 51, 53, 55, 57, 59, 61, 63, 65, 67, 69, 71, 73, 75, 77, 79, 81 and top
seeds 13, 14, 15, 16, 17, 18. The windows of interest and the way a cut is
placed in its window are those of release 1.2's record: the 21 partition
windows (9.558 x 9.604 um) that overlap an SRAM, and the 136 top windows
(9.694 x 9.730 um) over the SRAMs of the four partitions and over the row
channel.

Every draw passed: no violation, and every marker in a rule that stock blocks
break too, 12,341 to 13,784 a partition draw and 93,432 to 98,395 a top draw.

.. list-table:: Partition draws (column, row).
   :header-rows: 1
   :widths: 16 20 36 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 1.2 (seeds 0 to 28)
     - 
     - 
     - 17 of 21
   * - 39
     - 12,341
     - (1,4)
     - 18 of 21
   * - 55
     - 12,458
     - (0,1)
     - 19 of 21
   * - 65
     - 13,296
     - (2,3)
     - 20 of 21
   * - 24 others
     - 12,349 to 13,784
     - none
     - 20 of 21

.. list-table:: Top-level draws (column, row).
   :header-rows: 1
   :widths: 16 20 36 16

   * - Seed
     - Stock markers
     - Windows of interest added
     - Covered
   * - 1.2 (seeds 0 to 12)
     - 
     - 
     - 107 of 136
   * - 13
     - 96,396
     - (3,19), (17,21)
     - 109 of 136
   * - 14
     - 98,395
     - (1,2), (17,19)
     - 111 of 136
   * - 15
     - 93,432
     - (0,14), (2,3), (2,4), (2,18)
     - 115 of 136
   * - 16
     - 95,891
     - (16,5), (18,15)
     - 117 of 136
   * - 17
     - 95,600
     - (1,7)
     - 118 of 136
   * - 18
     - 97,256
     - (2,1), (3,5)
     - 120 of 136

The draws reached 20 of the partition's 21 windows and 120 of the top's 136.
Not drawn are partition windows (column, row) (0,6) and top windows (1,3),
(1,16), (1,18), (2,7), (2,15), (3,6), (3,7), (3,22), (16,15), (17,6), (17,7),
(17,16), (17,22), (18,2), (18,5), (18,17), all over SRAMs or the row channel.
Release 1.2's drc evidence therefore stays open for those windows.