Belluno-FEC integration notes
=============================

Belluno-FEC is delivered as one hardened block, ``belluno_fec``, which holds
its four partitions and the spine. The chip carries 16 instances, one for
each direction of each port. These notes give what chip integration needs
beside the ports and registers of the Belluno-FEC interface document.

1 Hand-off views
----------------

``make all`` builds every view from the repository. The views of each level
are listed below. Views of ``lane_partition`` are needed only to time or
check the top in a hierarchical flow.

.. list-table:: Views built by make.
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``build/LEVEL/9_final.gds``
     - Layout, kit cells and partitions merged; the SRAMs are black boxes
   * - ``build/LEVEL/9_final.lef``
     - Abstract with pins and obstructions
   * - ``build/LEVEL/9_final_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, each written in a session with its corner alone
   * - ``build/LEVEL/9_final.v``
     - Netlist after routing and ECO
   * - ``build/LEVEL/9_final.spef``
     - Extracted parasitics
   * - ``build/LEVEL/9_final.sdc``
     - Constraints as the layout was timed
   * - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``
     - Constraints by mode, as sign-off reads them

2 Outline and pins
------------------

The block is an L. Its northeast corner is left free for the neighbouring
port's link-training controller, and only filler, decap and tap cells lie in
the annex under it. Receive pins are on the south edge, transmit pins on the
north edge, and ring, clock, reset and test pins on the west edge. Signals
use M1 to M7. Supplies are carried on M8 and M9, and the chip's bumps connect
to the M9 straps.

3 Clocks and timing
-------------------

``clk`` must be a 941 ps clock from the same source as the SerDes lane words.
The port budgets are counted from the mean arrival of ``clk`` at the block's
registers, as the constraints state with the sign-off helper's
``at_mean_arrival``, so the chip's tree must deliver ``clk`` to the pin with
the latency that the timing views assume. ``ring_clk`` is asynchronous to
``clk`` and runs at 250 MHz or slower. In shift mode both clocks run at
10 ns, with ``scan_en`` and ``test_mode`` high.

4 Register ring
---------------

The node numbers 0 to 4 are fixed inside an instance, and an addressed node
answers every message with its number. Two instances on one chain would
therefore both be reached by the first of them, so each instance must have a
ring segment of its own from the chip's ring controller: ``ring_in_*`` from
the controller, and ``ring_out_*`` back to it. A message passes an instance
in at most 12 ``ring_clk`` cycles, and responses leave in the order of their
requests.

5 Resets
--------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and may be released
at any time. Each must stay low for its minimum length: 16 ``clk`` cycles and
8 ``ring_clk`` cycles. Either may be applied alone. Release ``ring_rst_n``
first at power-up, so that the configuration is in place before marker search
starts, or program ``AM_INTERVAL`` afterwards, which makes every slot search
again.

6 Test
------

Five scan chains run from ``scan_in[4:0]`` to ``scan_out[4:0]``. Chains 0 to
3 run on ``clk`` and chain 4 on ``ring_clk``. Chain lengths are printed by the
scan shift simulation (``tests/scan``) for the current layout. Scan flip-flops
of the library have an inverting output, so a chain's output may be the
complement of its input.

7 Power
-------

The block's power on the bench's sustained workload is given with the
sign-off run in the README. The SRAMs are modelled with 2 mW each, because
their views carry no power. The static IR-drop budget is 2.0% at the top and
1.0% in each partition, against the bump pattern assumed by the sign-off
configuration of the top.

8 Spare cells
-------------

Both levels carry spare cells for a metal-only change after release. They
stand in groups of eight cells beside one tie-low cell, which holds every
input of its group low. Their outputs are open. The table gives one group,
with the instance names of group NNN.

.. list-table:: Cells of one spare group.
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Instances
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - ``spare_gNNN_inv_1``, ``spare_gNNN_inv_2``
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - ``spare_gNNN_nand2_1``
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - ``spare_gNNN_nor2_1``
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``spare_gNNN_buf_1``
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - ``spare_gNNN_xor2_1``
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``spare_gNNN_sdfh_1``, ``spare_gNNN_sdfh_2``
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ``spare_gNNN_tie``, driving net ``spare_gNNN_low``

The groups are made after the timing-driven global placement, with 1.1% of
the placed cells (taps aside) as spare cells, and set on a square grid over
the core. A grid point is dropped where its group would touch a macro or its
halo, a placement blockage or the notch, and surplus points are thinned
evenly. The groups stay fixed through an incremental placement of the logic
around them, and detailed placement then legalizes them. In a partition the
groups avoid the SRAMs and their pin channels. At the top, 19 of the 28
groups lie in the spine, 5 in the row channel and 4 in the margin along the
north edge, and none lie in the annex, which is blocked for placement. The
table gives the population of the layout built from commit a53c19c, as the
final stage's report (``build/LEVEL/reports/spares.txt``) counts it.

.. list-table:: Spare cells of each level.
   :header-rows: 1
   :widths: 22 10 14 10 16 14 14

   * - Level
     - Groups
     - Spare cells
     - Ties
     - Share of cells
     - Grid pitch
     - Area
   * - ``lane_partition``
     - 31
     - 248
     - 31
     - 0.96%
     - 14.2 um
     - 39.3 um2
   * - ``belluno_fec``
     - 28
     - 224
     - 28
     - 0.95%
     - 23.1 um
     - 35.5 um2

The share is that of the spare cells among the final cells, with taps, fill
and decap left out, and each partition instance holds its own population. The spare flip-flops have their clock,
data, scan input and scan enable tied low. They are on no scan chain and no
clock tree, and the flow's constraint check leaves their clock pins out of
its count of unclocked pins. A flip-flop that is put to use takes its clock
from the nearest leaf net of the ``clk`` tree. The combinational spares, the
tie cells and the tie nets are marked dont_touch, so repair neither sizes nor
removes them. The flip-flops are not marked, because the tree builder stops
on any dont_touch flip-flop. To use a spare cell, its inputs are taken off
the tie net and wired on the routing layers. ``doc/layout.png`` and
``doc/layout_partition.png`` show the spare cells in green.

The final stage fails when a spare cell is missing, unplaced or has an input
that no tie drives, or when an output is on a net. This was seen to fail once
on a damaged copy of the partition's final database of commit a53c19c
(``flow/check/bad_spares.tcl``, one spare flip-flop removed and one NAND2
input untied): the report read 278
of 279 cells with two faults, and the run stopped. The sign-off checks of
structure, LVS, electrical limits and equivalence passed at both levels on
the layout of commit a53c19c, with no entry for the spare cells.

