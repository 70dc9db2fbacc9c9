Belluno-FEC partition constraints
=================================

``lane_partition`` is hardened once and placed four times in ``belluno_fec``:
``u_part0`` (south-west) and ``u_part2`` (north-west) in R0, ``u_part1``
(south-east) and ``u_part3`` (north-east) mirrored about the spine (MY). One
set of constraints holds in all four placements. It stands in
``constraints/lane_partition_func.sdc`` and
``constraints/lane_partition_shift.sdc``, one file for each mode, in ps and
fF. This note gives where each number comes from and how the four copies
meet them in the flat timing of the layout.

1 Clocks and latency budget
---------------------------

The partition has the two clocks of the block, each on a port of its own on
the spine edge.

.. list-table:: Clocks of the partition.
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 855.6 ps
     - 10 ns
     - main clock, the speed grade of release 1.3
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - asynchronous to ``clk``

The functional period is the speed grade's (Belluno-FEC specification,
section 15). A layout that meets it also meets the nominal 941 ps, since
every port budget below is either absolute or the top's share of a longer
cycle.

The clock latency budget follows the clock plan of the Belluno-FEC
specification, section 11: 170 ps from the clock root to the partition's
clock pin and 230 ps from the pin to the partition's registers, against the
specification's 600 ps of insertion delay. Release 1.2's tree, with its clock
gates, has a mean of about 210 ps from the pin to the registers at SS, where
release 1.1's had 158 ps, so the budget moved 20 ps from the partition to the
top (releases 1.0 and 1.1 had 150 and 250 ps). Release 1.3's tree has a mean
of 195 ps (section 5). The constraints state the first as
a source latency of ``clk`` and, before the partition's tree is built, the
second as its ideal latency. After the tree the partition's own latency is
propagated.

Every port budget counts from the mean arrival of the clock at the
partition's registers (the sign-off helper's ``at_mean_arrival``), and the
top's tree is to clock the spine's flip-flops with the partition's. Neither
latency value therefore moves a port slack. They state what the top's tree
must deliver, and the boundary report of section 5 measures both. How far the
spine's flip-flops lie from the partitions' is given by group in the clock
report.

2 Uncertainty and derates
-------------------------

Both modes carry the specification's uncertainty of 30 ps for setup and 10 ps
for hold on both clocks. Cell and wire delays are derated by 5% early and late
for on-chip variation. The SRAM (``fakeregfile_64x64``) has a typical view
only, so it takes twice that derate, 10%. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF, as at the block's own pins.
The timing views are written without the input driver, because the top's own
cells drive the partition's pins and the driver's delay would otherwise enter
every arc of the view.

3 Modes
-------

The two modes of the block apply to the partition unchanged.

.. list-table:: Modes.
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Case analysis
     - Port budgets
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - by port group, section 4
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - 5500 ps in and out on every port, against its clock

In the layout flow ``scan_en`` is left free in the functional mode, with its
setup check removed, so that hold repair also covers the shift paths at
the functional clock. Sign-off holds it at 0.

The crossings between ``ring_clk`` and ``clk`` are four-phase handshakes
through two-stage synchronizers. Each direction keeps a bound of one ``clk``
period without clock latency and has no hold check. In shift mode the bound is
one shift period.

4 Port budgets
--------------

A budget is the part of the cycle that lies outside the partition, given as
the input delay of an input or the output delay of an output and counted from
the mean register arrival. The partition keeps the rest, less the uncertainty.
The line and host budgets are absolute, so at 855.6 ps the partition keeps
85.4 ps less than at 941 ps on its receive inputs, transmit outputs and spine
inputs (275.6, 320.6 and 525.6 ps), and the top gives up those 85.4 ps on the slot and
syndrome outputs, whose partition shares stay 250 and 185 ps. Every minimum
delay is 0 but the receive inputs', so that hold is met with no delay
outside the partition. The receive inputs take 60 ps: the top must deliver
every receive pin of every copy no earlier than 60 ps after the copy's mean
register clock arrival at FF. The north row's lanes cross the south row and
carry that delay in their wire, and the top pads the south row's short lanes
for hold through the partition's fast view. With a minimum of 0 the
partition padded every receive bit itself, about 290 cells that cost the
north row's lanes about 180 ps of setup at SS, more than the 85.4 ps by
which the cycle shrank. The groups below are the variables of the
functional constraints.

.. list-table:: Port budgets in the functional mode.
   :header-rows: 1
   :widths: 18 30 8 8 36

   * - Group
     - Ports
     - Clock
     - Budget
     - Derivation
   * - ``receive_inputs``
     - ``rx_data[99:0]``, ``rx_valid``
     - ``clk``
     - 550 in, 60 min
     - The block's input delay of 425 ps, and 125 ps for the north row's
       receive lanes, which cross the south row on M7 and are buffered in
       the row channel. The minimum is the top's, as above
   * - ``transmit_outputs``
     - ``tx_data[99:0]``, ``tx_valid``
     - ``clk``
     - 505 out
     - The block's output delay of 380 ps, and 125 ps for the south row's
       transmit lanes across the north row
   * - ``spine_inputs``
     - ``deskew_arm``, ``read_start``, ``lane_data``, ``lane_valid``,
       ``lane_pos``, ``poison``, ``poison_valid``, ``am_interval``,
       ``config_valid``, ``node_id``, ``reset_n``
     - ``clk``
     - 300 in
     - A spine flip-flop's clock to output and 230 ps of spine wire
   * - ``slot_outputs``
     - ``slot_data``, ``slot_locked``, ``slot_lane``, ``slot_marker``,
       ``slot_offset``
     - ``clk``
     - 575 out
     - 250 ps left to the partition for its flip-flop and the path to the
       pin (855.6 - 30 - 250, rounded down)
   * - ``syndrome_outputs``
     - ``syndrome``, ``syndrome_valid``
     - ``clk``
     - 640 out
     - 185 ps left to the partition (855.6 - 30 - 185, rounded down),
       because the spine weighs, sums and tests the partial syndromes in the
       same cycle. The scan flip-flop has an inverted output only, so one
       inverter and the gate that forces the syndromes to zero outside their
       valid cycle stand between it and the pin. Release 1.2 gave 726 out at
       941 ps, and release 1.1 771 out, 140 ps, without the gate
   * - ``test_inputs``, ``test_outputs``
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 600 in, 600 out
     - The top's scan ports and the spine flip-flops of the chain fit on
       either side
   * - ``test_controls``
     - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 in
     - Constant in this mode, and timed in ``shift``
   * - ``ring_inputs``
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``,
       ``ring_reset_n``, ``scan_in[1]``
     - ``ring_clk``
     - 2250 in
     - Ring words pass from node to node, so an input and an output budget
       together cover a cycle and 500 ps of wire (4000 + 500), leaving each
       partition 1720 ps
   * - ``ring_outputs``
     - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``,
       ``scan_out[1]``
     - ``ring_clk``
     - 2250 out
     - As for the ring inputs

In the shift mode every port has 5500 ps in and out, and the receive inputs
keep their minimum of 60 ps, which the top's wires and hold cells deliver in
every mode. The ring's chain runs
from partition to partition, so an input and an output budget together cover
the 10 ns shift period and 1 ns of wire, leaving each partition 4470 ps. The
scan enable reaches flip-flops of both clocks and takes the budget against
each.

5 Boundary timing of the four copies
------------------------------------

The constraints hold where the four copies meet them with the top's real
paths on the other side. ``scripts/boundary_report.tcl`` (``make
boundary-report RUN=NAME``) times both levels flat at SS and FF, in the
functional mode and with the top's constraints, and takes for every port
group of every copy the worst slack of the paths that cross its pins. It also
reads the clock arrival at each copy's clock pin and the mean arrival of the
copy's registers behind it, and fails if a slack is negative or a latency is
over its budget. The tables below are its output for the layouts of release run
rel13, which the generated text names.

.. include:: generated/boundary_report.rst

Every group of every copy has positive slack at both corners, and every
clock pin is reached within its budget. The mirrored copies differ little.
The least setup margin is on the partial syndromes, which the partition must
launch within 185 ps and the spine must weigh, sum and test within the rest
of the 855.6 ps cycle. The receive inputs of the north row now have more
setup margin than those of the south row, since neither carries the
partition's hold cells any more, and all four copies meet their hold at FF
by the same 32.5 ps, the south row's through the top's own hold cells.
``u_part3``'s ring groups show less setup margin than the others, because
its ``ring_out_*`` and ``ring_out_ready`` are the block's own ring ports,
with the top's budget of 2000 ps. The test controls are constant in the
functional mode and have no timed path.
