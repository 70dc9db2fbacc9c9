Belluno-FEC partition constraints
=================================

``lane_partition`` is hardened once and placed four times in
``belluno_fec``: ``u_part0`` (south-west) and ``u_part2`` (north-west)
in R0, ``u_part1`` (south-east) and ``u_part3`` (north-east) mirrored about
the spine (MY). Its outline is 66.906 by 134.46 um. One set of constraints
holds in all four placements. It stands in
``constraints/lane_partition_func.sdc`` and
``constraints/lane_partition_shift.sdc``, one file for each mode, in ps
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
section 15). A layout that meets it also meets the nominal 941 ps,
since every port budget below is either absolute or the top's share of a
longer cycle.

The clock latency budget follows the clock plan of the Belluno-FEC
specification, section 11: 170 ps from the clock root to the partition's
clock pin and 230 ps from the pin to the partition's registers, against the
specification's 600 ps of insertion delay. The partition's tree, with the
clock gates of the SRAM ports, the gearbox words and the delay line, is built
with seven or eight levels of buffers depending on the layout. In the layouts
that chose the budgets (runs tc0 and pc4, ``runs/c16.rst``) the boundary report
found the clock pins reached in 100.2 to 118.8 ps and 135.4 to 156.8 ps at
SS against 170 ps, and the registers 201.1 and 219.3 ps behind them against
230 ps, so the split stands. The constraints state the first value as a
source latency of ``clk`` and, before the partition's tree is built, the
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

Each budget is derived from what a named run of the 64-word part measured,
with a margin for the spread between runs. The top's layout holds its paths
to every copy to these budgets, aiming 20 ps inside each at SS and 5 ps at
FF, so that the top no longer fills whatever its real paths leave, and the
boundary report (section 5) measures what it takes. The runs are recorded in
``runs/c16.rst``. Before any change, a top timed by the views alone (run
tc0, release 1.3's budgets) took more than the budget on the receive inputs
(601.2 ps of 550), the transmit outputs (579.1 of 505), the spine inputs
(416.8 of 300) and ``u_part3``'s ring outputs (2256.4 of 2250), and
delivered less than the minimum on the receive inputs (36.8 ps against 60 at
FF) and the slot outputs (-19.3 ps against 0 at SS): 24 misses in the
functional mode over the four copies. Held to release 1.3's budgets (run
tc1), the top padded the receive lanes and missed setup by 61.6 ps after the
clock tree, and its routing ended with 1,352 violations.

The line and host budgets are absolute. The block's own 425 ps of input delay
and 380 ps of output delay are the SerDes figures, and the top adds the wire
that crosses the other row and, for the receive lanes, the delay that holds
them at FF. The north row's receive lanes cross the south row, and the south
row's transmit lanes the north row, on M7 above the partitions with their
repeaters in the row channel.

The receive group couples its two bounds. The partition's receive registers
are compared at FF on their clock's late edge with the reference register's
early edge, and the derates over the 200 ps of the partition's tree make them
need about 22 to 25 ps there in layouts with a 550 ps maximum and 35 to 37 ps
in layouts with 650 ps, whose tree has one more level. With the flow's 8 ps
hold margin the minimum is 45 ps. At SS the same minimum binds with about
8 ps more, and the partition pads 39 receive pins for it (run pc4). The top
delivers 53.1 ps or more at FF at that minimum without padding its lanes
further (45.2 ps at a 25 ps minimum, run tc2), so the minimum costs it no
setup. The top takes 554.8 to 593.2 ps at SS in the held runs tc2, pc3 and
pc4 (589.7 ps in pc4), and the maximum is 650 ps, 57 ps above the worst of
them. The partition's own receive paths take up to 138.8 ps of the cycle
(pc4, flat), so it keeps 37 ps of the 175.6 ps that 650 leaves it.

The transmit crossing takes 512.5 to 570.3 ps at SS in the held runs (542.6
ps in pc4, where the top's setup repair may trade area for slack; 570.3 ps
in pc3, where it could not), against release 1.3's 505 ps. The budget is 580
ps, which leaves the partition 245.6 ps for its own transmit paths; they take
up to 125.4 ps.

The spine's budgets are the top's shares of the cycle, unchanged from release
1.3, which the top now meets. The spine inputs give the spine 300 ps for a
flip-flop's clock to output and its wire; held to it, the top takes up to
209.4 ps (pc4, 416.8 ps in tc0), and ``node_id``, which the top ties and the
partition times into ``ring_clk`` under a one-cycle crossing bound, stays in
the group. The slot outputs leave the partition 250 ps for its flip-flop and
the path to the pin (the top takes up to 274.7 ps), and the syndrome outputs
185 ps, because the spine weighs, sums and tests the partial syndromes in the
same cycle (Belluno-FEC specification, section 14.5). The top takes up to
607.6 ps of 640 there in pc4. Without the top's trade of area for slack it
took 628.4 ps (pc3) and 647.0 ps (pc4a), so this group has the least margin
on both sides: the partition's own syndrome paths take up to 161.2 ps of
185.6.

Every minimum delay is 0 but the receive inputs', so that hold is met with no
delay outside the partition. The receive inputs take 45 ps: the top must
deliver every receive pin of every copy no earlier than 45 ps after the
copy's mean register clock arrival at FF. The north row's lanes cross the
south row and carry that delay in their wire, and the top pads the south
row's short lanes. The top also holds the slot outputs at the spine's
registers, whose clock arrives later than the copies' mean (15.5 ps or more
at FF in pc4, -19.3 ps at SS in tc0).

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
     - 650 in, 45 min
     - The top's 554.8 to 593.2 ps in runs tc2, pc3 and pc4 (the block's
       input delay of 425 ps, the crossing and the hold cells) and 57 ps of
       margin over the worst; the minimum is the partition's need of about
       37 ps at FF and its 8 ps hold margin
   * - ``transmit_outputs``
     - ``tx_data[99:0]``, ``tx_valid``
     - ``clk``
     - 580 out
     - The top's 542.6 ps in pc4 (570.3 ps in pc3) and 37 ps of margin; the
       partition's own paths take up to 125.4 ps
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
keep their minimum of 45 ps, which the top's wires and hold cells deliver in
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
copy, at SS and FF, in both modes. The closest figures at SS are the
receive inputs (617.2 ps of 650 on ``u_part1``), the partial syndromes
(605.5 ps of 640 on ``u_part0``) and the transmit outputs (533.4 ps of 580
on ``u_part0``); at FF the receive inputs are reached 54.8 ps after the
registers against the 45 ps minimum. With release 1.3's budgets and the top
timed by the views (run tc0) the top took more than four budgets and
delivered less than two minimums, 24 misses over the four copies. The
mirrored copies differ little. ``u_part3``'s ring groups show less setup
margin than the others, because its ``ring_out_*`` and ``ring_out_ready`` are
the block's own ring ports, with the top's budget of 2000 ps. The test
controls are constant in the functional mode and have no timed path. In the
shift mode every budget is 5500 ps and the top takes at most about
4,680 ps of the scan inputs' budget.
