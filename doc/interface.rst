Belluno-FEC interface
=====================

Belluno-FEC passes one direction of a 400GBASE-R link from four line-side
SerDes lanes to four host-side SerDes lanes, and inverts the parity of every
RS(544,514) codeword whose syndromes are not all zero. This document gives
what is seen at the ports and registers of both levels. The data format, the
pipeline and the reasons behind the numbers are in the Belluno-FEC
specification.

1 Top-level ports
-----------------

The ports of ``belluno_fec`` are listed below by interface. All data ports of
an interface are sampled or launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 941 ps, or 855.6 ps in the speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``rx_data``
     - in
     - 400
     - ``clk``
     - Line lane words; lane p is ``rx_data[100p+99:100p]``
   * - ``rx_valid``
     - in
     - 4
     - ``clk``
     - Lane p word is valid; low drops lock on the lane's four PCS lanes
   * - ``tx_data``
     - out
     - 400
     - ``clk``
     - Host lane words; lane p is ``tx_data[100p+99:100p]``
   * - ``tx_valid``
     - out
     - 4
     - ``clk``
     - Host lane p carries aligned data
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring word offered
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Ring word
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - The block takes the offered word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring word offered to the next block
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Ring word
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - The next block takes the word
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 5
     - see 5
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 5
     - see 5
     - Scan chain outputs

Each ``rx_valid`` and ``tx_valid`` bit belongs to the physical lane of the same
index. The port drivers assumed by the constraints are ``BUFx4_ASAP7_75t_R``
cells, and every output sees 5 fF.

2 Line and host lanes
---------------------

2.1 Receive
~~~~~~~~~~~

Each physical receive lane carries four PCS lanes, bit-interleaved. Bit
``100p + 4i + s`` of ``rx_data`` is bit i of the 25-bit word of interleave
slot s of lane p (s = 0 to 3, i = 0 to 24). Bit 0 of a slot's word is the
earliest in time. The PCS lane carried in each slot, and the bit position of
that PCS lane's stream within the slot words, are free. The block finds both
from the alignment markers.

The block takes a new word from every lane in every cycle. While ``rx_valid[p]``
is low, the four slots of lane p are not searched and lose lock in that cycle.
Their data is ignored.

2.2 Transmit
~~~~~~~~~~~~

Host lane p carries logical PCS lanes 4p to 4p+3 in slot order. Bit
``100p + 4i + s`` of ``tx_data`` is bit i of the current word of logical lane
4p+s. All 16 logical lanes are aligned to each other, and to the codeword-pair
grid. The word sent in cycle q of a superframe (see the specification, section
2.4) holds bits 25q to 25q+24 of the superframe on every logical lane.

``tx_valid`` rises on all four lanes together, on the first word of the first
superframe after alignment, and falls on all four lanes together when
alignment is lost. After a loss of alignment other than a main reset it falls
within 12 cycles of the ``rx_data`` word that ends alignment. Words that are
inside the block when alignment is lost are not sent. While ``tx_valid`` is
low, ``tx_data`` is all zeros (idle). Bits of a codeword that the block found
in error leave with the codeword's parity symbols inverted. No other bit is
changed.

Release 1.1 adds forced poison. While ``CONTROL.poison_all`` is set, every
codeword leaves with its parity symbols inverted, found in error or not. The
specification, section 13.2, gives the first codeword affected by a write.

Release 1.2 is a new implementation of release 1.1 that draws less power.
Everything that this document gives for the block's ports and registers is
the same in both releases. Of the partition's ports, only ``syndrome``
differs (section 6). Releases 1.3 and 1.6 are the same as release 1.2 at every
port and register.

2.3 Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes and sends 400 bits in every cycle and never stalls. The
latency of a symbol is counted from the cycle in which its first bit is on
``rx_data`` of the latest PCS lane to the cycle in which its last bit is on
``tx_data``. It is at most 17 cycles for every symbol, and the specification
gives the exact worst case.

3 Register ring
---------------

3.1 Transfers
~~~~~~~~~~~~~

A ring word moves when ``valid`` and ``ready`` are both high on a rising edge of
``ring_clk``. The sender holds ``valid`` and the word until it moves. The block
takes no word while ``ring_rst_n`` is low and until every node of the ring has
left reset. ``ring_in_ready`` is low over that time, and it is high at most 8
``ring_clk`` cycles after ``ring_rst_n`` rises. A main reset alone leaves the
ring running.

3.2 Messages
~~~~~~~~~~~~

A message is two words: a header and a data word. The header's fields are
given below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - op
     - 01 write, 10 read, 11 response, 00 no operation
   * - 13:11
     - node
     - 0 to 3 partition ``u_part0`` to ``u_part3``, 4 spine
   * - 10:8
     - reserved
     - sent as 0, passed on unchanged
   * - 7:0
     - address
     - register address within the node

The message enters the spine node first, then passes partitions 0, 1, 2 and 3
in that order and leaves on ``ring_out``. Each node passes on every message
that is not addressed to it unchanged. A node that is addressed performs the
operation and passes on the message with op set to 11 (response). A write's
data word is passed on unchanged. A read's data word is replaced by the
register's value. A response, a no-operation and a message with a node number
of 5 to 7 pass every node unchanged. A write to an address that is not in the
map, or to a read-only register, changes nothing, and a read of an unmapped
address returns 0. Both still get a response.

A node forwards words in the order taken, so responses leave in the order of
their requests. A message takes at most 12 ``ring_clk`` cycles from its last
word on ``ring_in`` to its last word on ``ring_out`` when ``ring_out_ready`` is
held high.

3.3 Spine registers (node 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's registers are listed below. RW registers are held in the
``ring_clk`` domain and reach ``clk`` through the handshake of section 4. RO
registers read a snapshot of ``clk``-domain state.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Addr
     - Name
     - Type
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0xFEC4
     - Constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - Bit 0 ``poison_enable``: parity is inverted for codewords in error. Bit 1 ``poison_all`` (release 1.1, reset 0): parity is inverted for every codeword. Other bits read 0.
   * - 0x02
     - ``AM_INTERVAL``
     - RW
     - 0x1000
     - Alignment-marker interval in codeword pairs. A write below 10 is refused and leaves the value unchanged.
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0000
     - Bit 0 ``all_locked``, bit 1 ``lanes_unique``, bit 2 ``aligned``, bit 3 ``skew_refused``, bit 4 ``config_valid``. Other bits read 0.
   * - 0x04
     - ``SKEW``
     - RO
     - 0x0000
     - Bits 11:0: spread of arrivals in bits in the last window in which all 16 slots arrived. Other bits read 0.
   * - 0x05
     - ``POISON_COUNT``
     - RW1C
     - 0x0000
     - Codewords found in error, whether or not poisoned, saturating at 0xFFFF. A write of any value clears it.
   * - 0x06
     - ``CODEWORD_COUNT``
     - RW1C
     - 0x0000
     - Codewords checked, wrapping. A write of any value clears it.
   * - 0x07
     - ``ALIGN_LOSS_COUNT``
     - RW1C
     - 0x0000
     - Times alignment was lost, saturating. A write of any value clears it.

A write to ``CONTROL`` sets both bits from write data bits 0 and 1. In release
1.0, bit 1 reads 0 and a write to it has no effect.

The reset value of ``AM_INTERVAL`` is 4096 pairs, the interval of IEEE 802.3
Clause 119 (one marker group every 8192 codewords). The deep-deskew part of
releases 1.4 and 1.5, a separate release line, reads ``ID`` 0xFEC8 and has
bounds of its own.

``STATUS.aligned`` is set when an alignment attempt succeeds and cleared when
alignment ends. ``STATUS.skew_refused`` is set when an attempt is refused for
its skew, which includes a slot missing from any window but the first after
arming (specification, section 5.1). It is cleared when an attempt succeeds,
not when the slots are armed.

Only codeword pairs sent with ``tx_valid`` high are checked and counted, so
``POISON_COUNT`` and ``CODEWORD_COUNT`` leave out the five pairs of the
superframe at which the block aligns and a pair cut short by a loss of
alignment.

3.4 Partition registers (nodes 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition holds the registers below. Slot s is interleave slot s of the
partition's receive lane.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Addr
     - Name
     - Type
     - Reset
     - Function
   * - 0x00
     - ``LOCK``
     - RO
     - 0x0000
     - Bit s: slot s is locked. Other bits read 0.
   * - 0x01
     - ``LANE_NUMBERS``
     - RO
     - 0x0000
     - Bits 4s+3:4s: PCS lane number found in slot s (valid while locked)
   * - 0x02
     - ``LOCK_LOSS_COUNT``
     - RW1C
     - 0x0000
     - Times a slot lost lock, saturating. A write of any value clears it.

3.5 Meeting requests
~~~~~~~~~~~~~~~~~~~~

The timing of register requests, and the outcome where two of them meet, are
as follows.

- A counter clear reaches the ``clk`` domain within 16 ``ring_clk`` cycles
  after its node performs the write.
- A clear of a counter and an increment that reach the counter in the same
  ``clk`` cycle leave it at the events of that cycle, which are counted after
  the clear.
- A write of the value that ``AM_INTERVAL`` already holds is no change.
- A change of ``AM_INTERVAL`` reaches the ``clk`` domain within 16
  ``ring_clk`` cycles. Every slot then returns to search at once, and each
  slot that was locked counts one loss of lock.
- A counter clear and a change of ``AM_INTERVAL`` performed by different
  nodes reach ``clk`` in either order, so a partition's ``LOCK_LOSS_COUNT``
  may or may not keep the losses of lock that the change causes.
- Two writes to ``AM_INTERVAL`` or ``CONTROL`` less than one handshake apart
  both take effect in the ``ring_clk`` domain. The ``clk`` domain may see only
  the last, and never sees a value that was not written.
- A read returns the last snapshot of the ``clk`` domain, taken at most 24
  ``ring_clk`` cycles before the read.
- Release 1.1: a change of ``CONTROL`` reaches the ``clk`` domain within 16
  ``ring_clk`` cycles after the spine performs the write, and both bits of
  one write arrive together. A ``CONTROL`` write and an ``AM_INTERVAL`` write
  or a clear of a spine counter carried by one handshake reach ``clk`` at the
  same edge.
- Release 1.1: a change of ``poison_all`` that meets a codeword pair's
  decision applies to the whole pair or not at all. A pair decided in the
  cycle that starts at the load edge or later uses the new value
  (specification, section 13.2).

4 Resets and clock crossings
----------------------------

The block has two resets. Each is asynchronous at its pin, synchronized once
in the spine, and held by the logic for the minimum length below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Effect when applied alone
   * - ``rst_n``
     - 16 ``clk`` cycles, and when both resets are low, until 8 ``ring_clk``
       cycles after ``ring_rst_n`` rises
     - Lock and alignment are dropped, ``tx_valid`` falls within 4 cycles and
       idle words are sent. Counters clear. Ring registers keep their values,
       and the handshakes go on, so a read during the reset returns a
       snapshot taken during it. In the first cycle after the reset, every
       node's shadows take the configuration of its last handshake, which
       holds each write performed at least 16 ``ring_clk`` cycles before
       ``rst_n`` rose, and the marker search starts. Release 1.1: the
       ``clk`` copy of ``poison_all`` is 0 during the reset, and no codeword
       is decided before the copy, so forced poison resumes with the first
       codeword after realignment.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Ring registers return to their reset values, which reach the ``clk``
       domain through the normal handshake. Words held in the ring are lost.
       Data flow on ``clk`` goes on, and the counters keep counting. Until
       the first snapshot after the reset, at most 8 ``ring_clk`` cycles,
       counters and status read 0. When the interval returns to its reset
       value, the slots search again as after any change of interval.
       Release 1.1: ``poison_all`` returns to 0, and pairs decided before its
       ``clk`` copy loads, at most 16 ``ring_clk`` cycles after the reset
       ends, are still force-poisoned.

Configuration crosses from ``ring_clk`` to ``clk`` by a four-phase request and
acknowledge handshake into shadow registers. Counter and status snapshots
cross back under a handshake of the same kind. Data held for a handshake is
not reset while its request is pending.

5 Test
------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Chain c (c = 0 to 3) holds the ``clk`` flip-flops of ``u_partc`` and the
spine's flip-flops nearest to it, so that the spine's share of each chain
follows the floorplan. Chain 4 holds every ``ring_clk`` flip-flop. No chain
mixes clocks, and the stages of the reset synchronizers are on no chain.
``test_mode`` takes the reset synchronizers out of the reset paths, so that
the pins drive the resets directly.

6 Partition ports
-----------------

``lane_partition`` is hardened once and placed four times. Its ports are
listed below by edge. N is ``NUM_SYNDROMES``, and every output is driven by a
flip-flop and every input goes to a flip-flop, clocks, resets and scan aside.

.. list-table::
   :header-rows: 1
   :widths: 26 7 9 9 49

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``rx_data``
     - in
     - 100
     - south
     - Receive lane word
   * - ``rx_valid``
     - in
     - 1
     - south
     - Receive lane word valid
   * - ``tx_data``
     - out
     - 100
     - north
     - Transmit lane word
   * - ``tx_valid``
     - out
     - 1
     - north
     - Transmit lane valid
   * - ``slot_data``
     - out
     - 100
     - east
     - Deskewed 25-bit words of the four slots
   * - ``slot_locked``
     - out
     - 4
     - east
     - Slot locked
   * - ``slot_lane``
     - out
     - 16
     - east
     - PCS lane number of each slot
   * - ``slot_marker``
     - out
     - 4
     - east
     - Pulse: the slot's marker word is complete
   * - ``slot_offset``
     - out
     - 20
     - east
     - Bit offset of each slot's marker, 0 to 24
   * - ``deskew_arm``
     - in
     - 1
     - east
     - Pulse: write from the next marker word on
   * - ``read_start``
     - in
     - 1
     - east
     - Pulse: start reading, timed by the spine
   * - ``lane_data``
     - in
     - 100
     - east
     - Logical lanes 4p to 4p+3, 25 bits each
   * - ``lane_valid``
     - in
     - 1
     - east
     - Logical lane words are valid
   * - ``lane_pos``
     - in
     - 8
     - east
     - Cycle of the superframe, 0 to 135
   * - ``syndrome``
     - out
     - 20N
     - east
     - Partial syndromes, codeword A in the low 10N bits. From release 1.2
       on, all zero in every cycle that ``syndrome_valid`` does not mark
   * - ``syndrome_valid``
     - out
     - 1
     - east
     - Pulse: a codeword pair ended
   * - ``poison``
     - in
     - 2
     - east
     - Bit 0 codeword A, bit 1 codeword B
   * - ``poison_valid``
     - in
     - 1
     - east
     - Pulse: poison decision for the last pair
   * - ``am_interval``
     - in
     - 16
     - east
     - Marker interval from the spine's shadow
   * - ``config_valid``
     - in
     - 1
     - east
     - The shadows hold the ring's values
   * - ``node_id``
     - in
     - 3
     - east
     - Partition number, tied at the top
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - in, in, out
     - 1, 16, 1
     - east
     - Ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - out, out, in
     - 1, 16, 1
     - east
     - Ring words to the next node
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - east
     - Clocks
   * - ``reset_n``, ``ring_reset_n``
     - in
     - 1, 1
     - east
     - Registered synchronous resets from the spine
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - east
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - east
     - Bit 0 the ``clk`` chain, bit 1 the ``ring_clk`` chain
