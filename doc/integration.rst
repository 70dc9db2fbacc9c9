Belluno-FEC integration notes
=============================

Belluno-FEC is delivered as one hardened block, ``belluno_fec``, which holds
its four partitions (``lane_partition``) and the spine. The chip carries 16
instances, one for each direction of each port. These notes give what chip
integration needs beside the ports and registers of the Belluno-FEC
interface document. This is release 1.7, the 64-word part of releases 1.0 to
1.3, which covers 120 ns of skew between PCS lanes (section 7). Sizes and pin
positions are read from the committed abstracts in ``views/``, which release
run rel17 made. Both LEF files are byte for byte release 1.3's. Section 10
gives what differs from releases 1.0 to 1.6.

1 Hand-off views
----------------

``make handoff RUN=NAME`` builds every view from the repository and gathers
them in ``build/handoff/``, with a manifest (``MANIFEST.txt``) that gives each
file's size, its SHA-256 checksum, the run that made the layouts and the
commit of the checkout. The files of each level are listed below. Views of
``lane_partition`` are needed only to time or check the top in a
hierarchical flow.

.. list-table:: Files of each level in the hand-off folder.
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout, kit cells and partitions merged; the SRAMs are black boxes
   * - ``LEVEL.lef``
     - Abstract with pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, each written in a session with its corner alone and
       without port drivers
   * - ``LEVEL.v``
     - Netlist after routing, ECO and fill
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted parasitics, one extraction for each view's session. The kit
       has one rule set, so the three are the same extraction, apart from a
       few partition resistances that differ in the last digit
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as read on the final layout at SS, with
       each port budget counted from the register clock pin that stands for
       the mean arrival. The commented sources are
       ``constraints/LEVEL_MODE.sdc``

The LEF and Liberty files are also committed under ``views/``, and sign-off
holds them equal to the ones just built. ``scripts/view_check.tcl`` (``make
view-check``) holds each level's Liberty views against flat timing of its
layout at SS and FF. Its findings on the current views are given in the
scripts' README. In short, the views agree with the layout within 3 ps
everywhere except at a few ring inputs and ``ring_in_ready``, where they are
up to 23.2 ps pessimistic on hold and early clock to output.

2 Outline and pins
------------------

The block is an L of 281.124 x 291.870 um, less a notch above y = 175.230 um
and east of x = 189.918 um. The bounding box is 82,052 um2. The notch is left
free for the neighbouring port's link-training controller, and only filler,
decap and tap cells lie in the annex under it. The partitions stand at the
places below, in um from the block's origin.

.. list-table:: Partition placements.
   :header-rows: 1
   :widths: 16 30 20 34

   * - Instance
     - Origin (x, y)
     - Orientation
     - Position
   * - ``u_part0``
     - 6.048, 6.480
     - R0
     - south-west
   * - ``u_part1``
     - 116.964, 6.480
     - MY
     - south-east
   * - ``u_part2``
     - 6.048, 151.200
     - R0
     - north-west
   * - ``u_part3``
     - 116.964, 151.200
     - MY
     - north-east

Signal pins are on three edges, as listed below. Receive and transmit lanes
0 and 2 share the span of the west column of partitions (x 7.36 to 71.68 um,
their bits interleaved), and lanes 1 and 3 the span of the east column
(x 118.27 to 182.59 um).

.. list-table:: Signal pins by edge.
   :header-rows: 1
   :widths: 36 12 10 42

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``rx_data[399:0]``, ``rx_valid[3:0]``
     - south
     - M7
     - x 7.38 to 182.61
   * - ``tx_data[399:0]``, ``tx_valid[3:0]``
     - north
     - M7
     - x 7.38 to 182.61
   * - ``scan_in[4:0]``, ``scan_out[4:0]``, ``scan_en``, ``test_mode``
     - west
     - M6
     - y 107.73 to 138.00
   * - ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``
     - west
     - M6
     - y 140.75 to 148.18
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - M6
     - y 149.20 to 185.04

``clk`` (y = 145.62 um) and ``ring_clk`` (y = 143.50 um) enter at the row
channel (y 140.94 to 151.20 um), between the two rows of partitions. Every
pin has the name, edge, layer, position and order along its edge of releases
1.0 to 1.3, and ``make pin-check`` holds the names, edges and order to
release 1.3's.

2.1 Annex under the notch
~~~~~~~~~~~~~~~~~~~~~~~~~

The annex is kept free of logic by a soft placement blockage and is filled
at the end of the layout flow. It contains decap cells, which take almost all
of its area, their well taps and a few filler cells. The figures below are
read from the final layout by ``make annex-report`` and give the decoupling
that the block adds to the chip's supply at each corner. The capacitance of
each decap cell is simulated with ngspice on the kit's extracted netlist
(``make decap-capacitance``), with the cell's own wiring and device
capacitances but without the supply rails and the grid above them.

.. include:: generated/annex.rst

3 Supplies
----------

The supply pins are ``VDD`` and ``VSS``. They are carried on upright M9
straps, 1.6 um wide at a 20 um pitch (``VDD`` at x = 4.4 + 20k um, ``VSS``
at x = 1.2 + 20k um), over the full height west of the notch and up to
y = 174.23 um under it, and the chip's bumps or its top mesh connect to these
straps. The M8 straps of the block's mesh run across at the same pitch and
reach the east and west edges, where the abstract shows their ends. The partitions bring their
supplies out on M5 straps, which the top's grid joins. The block routes
signals on M1 to M7 and leaves M8 and M9 to the supplies. The static IR-drop
budget is 2.0% at the top and 1.0% in each partition, against the bump
pattern assumed by the sign-off configuration of the top.

4 Register ring
---------------

Inside an instance the ring runs through five nodes in a fixed order, each
with its node number tied in the netlist.

.. list-table:: Ring order inside an instance.
   :header-rows: 1
   :widths: 14 22 14 50

   * - Order
     - Node
     - Number
     - Connection
   * - 1
     - spine (``u_ring_node``)
     - 4
     - takes ``ring_in_*`` from the block's pins
   * - 2
     - ``u_part0``
     - 0
     - from the spine node
   * - 3
     - ``u_part1``
     - 1
     - from ``u_part0``
   * - 4
     - ``u_part2``
     - 2
     - from ``u_part1``
   * - 5
     - ``u_part3``
     - 3
     - drives ``ring_out_*`` on the block's pins

The node numbers are the same in every instance, and an addressed node
answers every message with its number. Two instances on one chain would
therefore both be reached by the first of them, so each instance must have a
ring segment of its own from the chip's ring controller: ``ring_in_*`` from
the controller, and ``ring_out_*`` back to it. A message passes an instance
in at most 12 ``ring_clk`` cycles, and responses leave in the order of their
requests. ``ring_in_ready`` is low while ``ring_rst_n`` is low.

5 Resets
--------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and may be released
at any time. Each is synchronized once in the spine and reaches every
partition as a registered synchronous reset, so the spine and the four
partitions leave reset in the same cycle. Each must stay low for its minimum
length: 16 ``clk`` cycles and 8 ``ring_clk`` cycles. Either may be applied
alone. When both are low, at power-up in particular, release ``ring_rst_n``
first and ``rst_n`` at least 8 ``ring_clk`` cycles later, so that the
crossings' shadows take the ring registers' values and never their undefined
power-up contents. Registers written at least 16 ``ring_clk`` cycles before
``rst_n`` rises are in place when marker search starts. A later write of a new
``AM_INTERVAL`` makes every slot search again, and a write of the value
already held changes nothing. The constraints bound each reset pin to
its synchronizer by one period of its clock and give it no hold check.

6 Test
------

Five scan chains run from ``scan_in[4:0]`` to ``scan_out[4:0]``. Chains 0 to
3 run on ``clk``, and chain c holds the flip-flops of ``u_partc`` and the
spine's flip-flops nearest to it. Chain 4 runs on ``ring_clk`` and holds
every ``ring_clk`` flip-flop, passing the partitions in ring order. In
shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns. In the functional mode both must be tied or driven low. ``test_mode``
also takes the reset synchronizers out of the reset paths, so that the pins
drive the resets directly. Chain lengths are printed by the scan shift
simulation (``tests/scan``) for the current layout. Scan flip-flops of the
library have an inverting output, so a chain's output may be the complement
of its input.

7 Clocks and timing
-------------------

``clk`` must come from the same source as the SerDes lane words. Release 1.7
is closed at 855.6 ps (1.16875 GHz), the speed grade of release 1.3
(Belluno-FEC specification, section 15), and its layout also serves the
nominal 941 ps (1.0625 GHz), at which every target of the specification
holds. Its deskew buffer covers 3188 bits a PCS lane, 120 ns of skew between
PCS lanes at the nominal rate and 109 ns at the grade's, so the grade is for
links with at most 109 ns of skew (Belluno-FEC specification, sections 15.1
and 16.1). A larger skew is refused up to a bound that depends on
``AM_INTERVAL`` and lies far above any link's skew at the reset value
(Belluno-FEC specification, section 5.1). The marker interval must be at
least 10 pairs, and the block refuses a shorter ``AM_INTERVAL`` (section 16.1
of the specification). Its ``ID`` reads 0xFEC4.
Latency is 15 cycles at either rate, 14.1 ns at 941 ps and 12.8 ns at
855.6 ps. The line input and host output budgets, 425 ps and 380 ps, are the
same at both rates.
The port budgets are counted from the mean arrival of ``clk`` at the block's
registers, as the constraints state with the sign-off helper's
``at_mean_arrival``, so the chip's tree must deliver ``clk`` to the pin with
the latency that the timing views assume. ``ring_clk`` is asynchronous to
``clk`` and runs at 250 MHz or slower. In shift mode both clocks run at
10 ns, with ``scan_en`` and ``test_mode`` high.

Inside the block the clock budget gives the top 170 ps from the ``clk`` pin
to each partition's clock pin and the partition 230 ps from there to its
registers. In release run rel17 the partitions' clock pins were reached in
118.5 to 138.1 ps at SS, against 170 ps, and their registers 181.1 ps after
that on average, against 230 ps. The block's insertion delay was 345.9 ps at
SS and 213.0 ps at FF (Belluno-FEC partition constraints, section 5, and the
clock report).

8 Power
-------

The block draws 163.94 mW at TT on the bench's sustained workload at
855.6 ps, over its steady traffic (152.19 mW at 941 ps), of which each
partition takes 38.07 mW and the spine's own cells 11.67 mW (release run
rel17; the README gives the whole-run figures). Each of the 16 SRAMs, one
``fakeregfile_64x64`` (64 words of 64 bits,
8.36 x 28.0 um) for each PCS lane, counts in the block's power with its
Liberty's typical-only figure, an energy on every edge of each clock pin,
plus the 2 mW that the specification assumes for it, so the block's power
figures are estimates. The static IR-drop budget is 2.0% at the top and
1.0% in each partition, against the bump pattern assumed by the sign-off
configuration of the top.

9 Spare cells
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
groups avoid the SRAMs and their pin channels. At the top, the groups lie in the
spine, the row channel and the margins, and none lie in the annex, which is
blocked for placement. The table gives the population of release run rel17,
as the final stage's report (``build/LEVEL/reports/spares.txt``) counts it.
The count follows the placement's blockages, so it moves a little from
layout to layout (release 1.3 had 31 groups in the partition and 29 at the
top).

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
     - 32
     - 256
     - 32
     - 1.01%
     - 13.9 um
     - 40.6 um2
   * - ``belluno_fec``
     - 28
     - 224
     - 28
     - 0.98%
     - 23.1 um
     - 35.5 um2

The share is that of the spare cells among the final cells, with taps, fill
and decap left out, and each partition instance holds its own population.
The spare flip-flops have their clock, data, scan input and scan enable tied
low. They are on no scan chain and no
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
input untied): the report read 278 of 279 cells with two faults, and the
run stopped. The whole sign-off of release runs rel1, rel12, rel13, rel14,
rel15, rel16 and rel17, structure, LVS, electrical limits and equivalence among its
checks, passed at both levels with no entry for the spare cells, but for the
top's drop.

10 Releases
-----------

Releases 1.0 to 1.3, 1.6 and 1.7 share one outline and abstract
(281.124 x 291.870 um, block ``belluno_fec``) and the register map, so each
drops into the chip's floorplan in the same place. Releases 1.4 and 1.5 are
the deep-deskew part ``belluno_fec_deep``, 15.66 um taller, with the same
pins in the same order on the same edges, so they take the same place in the
chip's floorplan with more height.

.. list-table:: Releases of the block.
   :header-rows: 1
   :widths: 12 18 70

   * - Release
     - Commit
     - Content
   * - 1.0
     - 551841e
     - First release. Built by ``make signoff`` from that commit.
   * - 1.1
     - 424be26
     - Forced poison (``CONTROL.poison_all``), as a metal-only change of
       release 1.0's top level with 34 of its spare cells. Built by
       ``make signoff`` from that commit, which builds release 1.0 first and
       then the change, and ``make handoff RUN=NAME`` writes the release 1.1
       top into ``build/handoff/release_1.1``.
   * - 1.2
     - 70d2c47
     - Release 1.1's function in a new layout of both levels that draws less
       power (Belluno-FEC specification, section 14). The top's LEF equals
       release 1.1's in outline, pins and their shapes and order, which
       ``make pin-check`` verifies. Its spare cells are all free. Built by
       ``make signoff`` from that commit.
   * - 1.3
     - be68026
     - A speed grade of release 1.2, signed off at 855.6 ps and serving 941 ps
       too (Belluno-FEC specification, section 15). The top's LEF is byte for
       byte release 1.2's. Its spare cells are all free. Built by ``make
       signoff`` from that commit.
   * - 1.4
     - 30c1186
     - The deep-deskew part, with 128-word SRAMs and a shortest marker
       interval of 20 pairs, covering 240 ns of skew at 1.0625 GHz and
       218 ns at 855.6 ps, signed off at 855.6 ps and serving 941 ps
       (section 16 of the Belluno-FEC specification at that commit). Its
       spare cells are all free. Built by ``make signoff`` from that commit.
   * - 1.5
     - 47d4d0d
     - Release 1.4's RTL, pins and outline, with partition constraints that
       the top meets in all four placements (receive inputs 650 ps with a
       40 ps minimum, transmit outputs 580 ps). Its spare cells are all
       free. Built by ``make signoff`` from that commit.
   * - 1.6
     - 4e92985
     - The 64-word part again, with release 1.3's RTL, pins and outline, and
       with partition constraints that the top meets in all four placements,
       as in release 1.5 (Belluno-FEC specification, section 16). Its spare
       cells are all free. Built by ``make signoff`` from that commit.
   * - 1.7
     - this checkout
     - Release 1.6 with the register crossings mended, so that a main reset
       no longer stops their handshake (Belluno-FEC specification, sections
       10 and 13.3), laid out again. Its RTL is release 1.3's but for the
       crossing (``make eq-release13``). Its spare cells are all free.

Release 1.2 changes two things that the chip team sees. The clock budget
gives the top 170 ps to each partition's clock pin and the partition 230 ps
inside (releases 1.0 and 1.1 had 150 and 250 ps), which moves nothing at the
block's pins. The partition's ``syndrome`` outputs are zero outside the
cycle that ``syndrome_valid`` marks, which only the spine reads.

Release 1.3 changes what the chip team sees in three figures: ``clk`` may run
at up to 1.16875 GHz, the skew between PCS lanes that the block covers is
109 ns at that rate (120 ns at the nominal rate), and the timing views give
the slacks of the faster clock. Everything else at the pins is release
1.2's.

Release 1.4 changes what the chip team sees in five things: the block's name
and height (307.530 um, with the notch above y = 184.680 um), the positions of
the west pins, the skew range (240 ns at the nominal rate, 218 ns at the
grade's), the shortest marker interval (20 pairs, against 10) and the ``ID``
value (0xFEC8) with the 13-bit ``SKEW`` field. Clocks, budgets at the block's
pins, resets, test and the ring are release 1.3's.

Release 1.5 changes one thing that the chip team sees, the partition
constraints handed off with the hardened partition. Their receive inputs
take 650 ps with a 40 ps minimum (556 ps and 60 ps in release 1.4) and their
transmit outputs 580 ps (511 ps). The other groups, the clock latency budget
and every pin, view format and figure at the block's pins are release 1.4's.
In release run rel15 the top met every budget of every copy at SS and FF in
both modes, so the constraints describe all four placements as the
requirements ask.

Release 1.6 returns to the 64-word part, and the deep part remains buildable
from the commit of release 1.5. The table gives what the chip team sees of
release 1.6 beside releases 1.3 and 1.5.

.. list-table:: Release 1.6 against releases 1.3 and 1.5.
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.3
     - Release 1.5
     - Release 1.6
   * - Block and partition
     - ``belluno_fec``, ``lane_partition``
     - ``belluno_fec_deep``, ``lane_partition_deep``
     - ``belluno_fec``, ``lane_partition``
   * - Outline
     - 281.124 x 291.870 um, notch above y = 175.230 um
     - 281.124 x 307.530 um, notch above y = 184.680 um
     - 281.124 x 291.870 um, notch above y = 175.230 um
   * - SRAMs
     - 16 x ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 16 x ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 16 x ``fakeregfile_64x64``, 8.36 x 28.0 um
   * - Skew covered at 1.0625 GHz and at 855.6 ps
     - 120 ns and 109 ns (3188 bits)
     - 240 ns and 218 ns (6375 bits)
     - 120 ns and 109 ns (3188 bits)
   * - Shortest marker interval
     - 10 pairs
     - 20 pairs
     - 10 pairs
   * - ``ID`` and ``SKEW`` field
     - 0xFEC4, bits 11:0
     - 0xFEC8, bits 12:0
     - 0xFEC4, bits 11:0
   * - Partition's receive inputs
     - 550 ps, minimum 60 ps
     - 650 ps, minimum 40 ps
     - 650 ps, minimum 45 ps
   * - Partition's transmit outputs
     - 505 ps
     - 580 ps
     - 580 ps
   * - Top held to the partition budgets
     - no
     - yes
     - yes

Against release 1.3, release 1.6 changes only the budgets of two groups in
the partition constraints, the receive inputs and the transmit outputs. The
receive minimum also holds in the shift mode. The spine inputs (300 ps), slot
outputs (575 ps with a minimum of 0), partial syndromes (640 ps), test ports
(600 ps) and ring ports (2250 ps) keep their budgets, and so does the clock
latency budget of 170 ps to the partition's clock pin and 230 ps inside it.
Nothing changes at the block's pins. The layout is new, so the timing views
give its own slacks. A top timed by the partition's views alone, as release
1.3's was, took more than release 1.3's budgets or delivered less than its
minimums 24 times over the four copies in the functional mode (run tc0). The
top's layout is now held to the budgets at every copy's pins, and in release
run rel16 it met every budget and minimum of every copy at SS and FF in both
modes (Belluno-FEC partition constraints, section 5).

Against release 1.5, release 1.6 changes the block's name and height
(291.870 um, 15.66 um less, which lowers the notch and returns the west pins
to release 1.3's positions), the SRAMs, the skew range, the shortest marker
interval, the ``ID`` value and the width of ``SKEW``. The receive minimum of
the partition constraints is 45 ps, against 40 ps. Clocks, the other
partition budgets, budgets at the block's pins, resets, test and the ring
are release 1.5's.

Against release 1.6, release 1.7 changes how the block behaves across a main
reset. Reads during the reset return snapshots taken during it, writes made
at least 16 ``ring_clk`` cycles before ``rst_n`` rises are in place when the
marker search starts, and the alignment instance of the specification's
section 10 holds after every main reset of the minimum length at every
``ring_clk`` period allowed. When both resets are low, ``rst_n`` must rise
at least 8 ``ring_clk`` cycles after ``ring_rst_n`` (section 5). Pins,
outline, budgets and view formats are release 1.6's, and the timing views
are those of the new layout.
