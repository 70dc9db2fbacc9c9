pd2: first sign-off of the partition
====================================

The first whole sign-off run of ``lane_partition`` (pd1's layout) failed on
the layout checks, and a second one on pd2 narrowed it to three items.

.. list-table:: Sign-off items of the partition.
   :header-rows: 1

   * - Item
     - pd1
     - pd2
   * - lvs gds/cells
     - 65,742 cells off their place
     - pass
   * - drc
     - 112,173 markers
     - 0
   * - electrical port_buffers
     - 28 inputs drive gates directly
     - ``scan_out[1]`` only
   * - gatesim
     - not reached
     - 22 of 22 runs stopped by the SRAM model
   * - rtl registers
     - layout older than the RTL
     - pass

The GDS merge read the DEF with the technology LEF alone, so every flipped
row cell lost its offset. It now reads the cell and macro LEFs, and lvs and
drc passed. Input ports now get a buffer in detailed placement. The SRAM
model's assertion stopped gate simulation from an all-ones start before the
internal reset acted; the model now returns corrupt data on such a read
instead. Structure (``test_mode`` unread in the partition) and 51 unlisted
crossings were settled in the partition's sign-off configuration.

The flat clock report on pd2 gave 67.1 ps of skew at SS and 42.5 ps at FF,
with the spine's flip-flops 55 ps later than the partitions'.
