Belluno-FEC partition constraints
=================================

``lane_partition_deep`` is hardened once and placed four times in
``belluno_fec_deep``: ``u_part0`` (south-west) and ``u_part2`` (north-west)
in R0, ``u_part1`` (south-east) and ``u_part3`` (north-east) mirrored about
the spine (MY). Its outline is 66.906 by 141.48 um. One set of constraints
holds in all four placements. It stands in
``constraints/lane_partition_deep_func.sdc`` and
``constraints/lane_partition_deep_shift.sdc``, one file for each mode, in ps
and fF. This note gives where each number comes from and how the four copies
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
     - main clock, at the speed grade
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - asynchronous to ``clk``

The functional period is the speed grade's (Belluno-FEC specification,
sections 15 and 16). A layout that meets it also meets the nominal 941 ps,
since every port budget below is either absolute or the top's share of a
longer cycle.

The clock latency budget follows the clock plan of the Belluno-FEC
specification, section 11: 170 ps from the clock root to the partition's
clock pin and 230 ps from the pin to the partition's registers, against the
specification's 600 ps of insertion delay. The partition's tree, with the
clock gates of the SRAM ports, the gearbox words and the delay line, has a
mean of 205 ps from the pin to the registers at SS on extracted wires, so
25 ps of its share are spare. The clock pin sits at half the partition's
height, and the 141.48 um outline puts it 4.3 um farther from the spine
centre than the 134.46 um outline of the 64-word part did. At the repeated
wire's delay of section 4 that adds about 3 ps to the top's path to each
pin, which reached it 25 ps within its budget, so the split stands. On
release 1.5's layouts the boundary report found the clock pins reached in
111.6 to 113.7 ps at SS against 170 ps, and the registers 204.7 to 206.3 ps
behind them against 230 ps, in both modes (run rel15), so the split was
checked again and stands. The
constraints state the first value as a source latency of ``clk`` and, before
the partition's tree is built, the second as its ideal latency. After the
tree the partition's own latency is propagated.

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
for on-chip variation. The SRAM (``fakeregfile_128x64``) has a typical view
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

Each budget is derived from what a named run measured, with a margin for the
spread between runs. The top's layout holds its paths to every copy to
these budgets, aiming 20 ps inside each at SS and 5 ps at FF, so that the
top no longer fills whatever its real paths leave; the boundary report
(section 5) measures what it takes. Before that hold, four runs of the same
top spread by up to 62 ps on one group (runs dt1 to dt4); held, the flat
figures of runs bb7 to bb11 lay within a few picoseconds of the flow's aim.

The line and host budgets are absolute. The block's own 425 ps of input delay
and 380 ps of output delay are the SerDes figures, and the top adds the wire
that crosses the other row and, for the receive lanes, the delay that holds
them at FF. The north row's receive lanes cross the south row, and the south
row's transmit lanes the north row, on M7 above the partitions with their
repeaters in the row channel.

The receive group couples its two bounds. The south row's lanes are a few um
long and meet the minimum at FF with delay cells, each picosecond of which
costs about two at SS. The partition's receive registers need about 31 ps at
FF (release 1.4's layout alone: worst receive hold slack 28.7 ps at a 60 ps
minimum), and its flow keeps 8 ps of hold margin, so the minimum is 40 ps.
At that minimum the top takes up to 624.1 ps at SS (run bb11, the south
row), and the maximum is 650 ps, 26 ps above it. The partition's own receive
paths, with its receive registers clocked 24 ps after the mean, take
148.4 ps with setup and uncertainty, so it closes any maximum up to about
677 ps and keeps 27 ps at 650. A 60 ps minimum was laid out too: the top then
took 654.8 ps (run bb7) and could be given at most 670, 15 ps of margin on
both sides, for about 1,100 more top cells (runs/bb.rst, section 4).

The transmit crossing takes 534 to 544 ps at SS with seven SLVT ``BUFx12f``
repeaters over the 150 um of M7 from the south row's pins to the die's north
edge (run bb5, held to 511 ps); the top cannot meet the 131 ps share of
release 1.4. The budget is 580 ps: the top takes up to 535.6 ps (bb11), and
the partition keeps 245.6 ps of the cycle for its own transmit paths, which
take 119 to 137 ps.

The spine's budgets are the top's shares of the cycle, unchanged from release
1.4, which the top now meets. The spine inputs give the spine 300 ps for a
flip-flop's clock to output and its wire; held to it, the top takes up to
251.1 ps (bb11, 403.2 ps in rel14), and ``node_id``, which the top ties and
the partition times into ``ring_clk`` under a one-cycle crossing bound that
allows about 339 ps, stays in the group. The slot outputs leave the partition
250 ps for its flip-flop and the path to the pin (the top takes up to 292.2
ps), and the syndrome outputs 185 ps, because the spine weighs, sums and tests
the partial syndromes in the same cycle (Belluno-FEC specification, section
14.5; the top takes up to 624.8 ps of 640). The spine's wires from the
partition's edge to its centre grow by 4.3 um with the taller outline, about
3 ps, which the spine's shares hold.

Every minimum delay is 0 but the receive inputs', so that hold is met with no
delay outside the partition. The receive inputs take 40 ps: the top must
deliver every receive pin of every copy no earlier than 40 ps after the
copy's mean register clock arrival at FF (55.1 ps or later in bb11). The north
row's lanes cross the south row and carry that delay in their wire, and the
top pads the south row's short lanes. The top also holds the slot outputs at
the spine's registers, whose clock arrives later than the copies' mean
(46.8 ps or more in bb11, -1.4 ps in rel14).

The groups below are the variables of the functional constraints.

.. list-table:: Port budgets in the functional mode (ps).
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
     - 650 in, 40 min
     - The top's 624.1 ps in run bb11 (the block's input delay of 425 ps,
       the crossing and the hold cells) and 26 ps of margin; the minimum is
       the partition's need of about 31 ps and its 8 ps hold margin
   * - ``transmit_outputs``
     - ``tx_data[99:0]``, ``tx_valid``
     - ``clk``
     - 580 out
     - The top's 535.6 ps in bb11 (544 ps at most when held to 511, bb5) and
       about 40 ps of margin; the partition's own paths take up to 137 ps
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
     - 185 ps left to the partition (855.6 - 30 - 185, rounded down). The
       scan flip-flop has an inverted output only, so one inverter and the
       gate that forces the syndromes to zero outside their valid cycle
       stand between it and the pin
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
keep their minimum of 40 ps, which the top's wires and hold cells deliver in
every mode. The ring's chain runs from partition to partition, so an input and
an output budget together cover the 10 ns shift period and 1 ns of wire,
leaving each partition 4470 ps. The scan enable reaches flip-flops of both
clocks and takes the budget against each.

5 Boundary timing of the four copies
------------------------------------

The constraints hold where the four copies meet them with the top's real
paths on the other side. ``scripts/boundary_report.tcl`` (``make
boundary-report RUN=NAME``) times both levels flat at SS and FF, in the
functional mode and with the top's constraints, and takes for every port
group of every copy the worst slack of the paths that cross its pins. It
also gives the delay that the top takes of each group's budget, counted as
these constraints count it, and reads the clock arrival at each copy's clock
pin and the mean arrival of the copy's registers behind it. It fails if a
slack is negative, a latency is over its budget, or the top takes more than
a budget or delivers less than a minimum. The tables below are its output
for the release run that the generated text names.

.. include:: generated/boundary_report.rst

In that run every group of every copy had positive slack at both corners in
both modes, and every clock pin was reached within its budget. The top took
no more than any budget and delivered no less than any minimum, on every
copy, at SS and FF, in both modes. The closest figures at SS are the partial
syndromes (624.8 ps of 640 on ``u_part1``), the receive inputs (624.1 ps of
650 on ``u_part0``) and the transmit outputs (535.6 ps of 580 on
``u_part3``); at FF the receive inputs are reached 55.1 ps after the
registers against the 40 ps minimum. In release 1.4 (run rel14) the top took
more than four budgets, 17 misses over the four copies, because its layout
timed each copy by its views; it is now held to the budgets (section 4).
The mirrored copies differ little. ``u_part3``'s ring groups show less setup
margin than the others, because its ``ring_out_*`` and ``ring_out_ready`` are
the block's own ring ports, with the top's budget of 2000 ps. The test
controls are constant in the functional mode and have no timed path. In the
shift mode every budget is 5500 ps and the top takes at most about
4,700 ps of the scan inputs' budget.
