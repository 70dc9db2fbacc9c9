pd1: first layout through make, and the partition's size
=========================================================

The first layout of both levels through make (commit f81a3f7 and its working
tree, 8 threads) reached GDS and timing views. Both levels routed with no
router violations, and setup and hold were met at SS and FF on extracted
wires, the partition with -0.6 ps on one syndrome output.

The partition's core had been sized for 46% from the synthesized area, but
scan flip-flops, the clock tree, hold buffers and repair added about 15% of
cell area, and the final utilization was 50.4% to 50.6%.

.. list-table:: Partition before and after the resize.
   :header-rows: 1

   * - Run
     - Partition (um)
     - Final utilization
     - Top die (um)
   * - first scratch run
     - 63.342 x 127.440
     - 50.6%
     - 270.540 x 277.830
   * - pd1
     - 66.798 x 133.920
     - 45.4%
     - 280.800 x 291.330

The floorplan script now sizes the core for the synthesized area times 1.15,
and the target check after global placement projects the final figure. The
top die follows the partitions: the notch takes 32.4% of the width and 39.9%
of the height, and the row channel is 10.8 um.

The top's clock now starts from one trunk buffer at the centre of the spine
in the row channel, as planned. The four partition clock pins are reached
within 1.2 ps of each other at SS (121.1 to 122.3 ps). Hold buffers took 3.8%
of the partition's standard-cell area and 6.2% of the top's.
