Belluno-FEC specification
=========================

Belluno-FEC checks the RS(544,514) syndromes of a 400GBASE-R stream on its way
from the line-side SerDes to the host-side SerDes of a low-latency retimer, and
poisons every codeword that is not clean. It corrects nothing. Every cycle of a
941 ps clock (855.6 ps in the speed grade of section 15) it takes four 100-bit
lane words and sends four, and a symbol
leaves at most 17 cycles after it arrived on the latest lane. The block is
built in ASAP7 as four identical hardened partitions (``lane_partition``)
around the spine of the top level (``belluno_fec``). This specification is
that of release 1.7 (section 16). The ports and registers are given in the
Belluno-FEC interface document.

1 Function
----------

The stream carries codeword pairs spread over 16 PCS lanes, which arrive bit
interleaved four to a physical lane, in unknown order and with up to 120 ns of
skew between PCS lanes (109 ns at the speed grade's rate, section 15.1). The
block finds each PCS lane by its alignment marker, removes the skew, puts the
lanes in logical order and sends them on. On the way it computes N = 30
syndromes of each codeword (``NUM_SYNDROMES``). A codeword with any
nonzero syndrome leaves with all its parity symbols inverted, so that the host
decoder rejects it. Release 1.1 adds a forced poison, which inverts the parity
of every codeword while it is set (section 13).

2 Data format
-------------

2.1 Code
~~~~~~~~

The code is RS(544,514) over GF(2^10) as IEEE 802.3 Clause 91 defines it,
which Clause 119 uses.

.. list-table:: The code's parameters are the following.
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Field polynomial
     - p(x) = x^10 + x^3 + 1, alpha is a root (the element 0x002)
   * - Symbol bits
     - bit i is the coefficient of alpha^i; bit 0 is sent first
   * - Generator
     - g(x) = product of (x - alpha^j) for j = 0 to 29
   * - Codeword
     - c(x) = m(x) x^30 + (m(x) x^30 mod g(x)), 514 message and 30 parity symbols
   * - Symbol order
     - symbol i (i = 0 to 543) is the coefficient of x^(543-i); symbol 0 is sent first
   * - Syndromes checked
     - S_j = c(alpha^j) for j = 0 to N-1, where N = 30

Any nonzero error pattern of at most N symbols gives a nonzero syndrome,
because the N checked roots are consecutive.

2.2 Codeword pairs and PCS lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two codewords, A and B, form a pair. The encoder sends A(0), B(0), A(1), B(1)
and so on, and symbol n of that stream goes to PCS lane n mod 16. Lane 2h
therefore carries A(8k+h), and lane 2h+1 carries B(8k+h), for k = 0 to 67 and
h = 0 to 7. Every PCS lane carries 68 symbols (680 bits) of each pair, symbol k
in lane bits 10k to 10k+9, and both codewords of a pair end at lane bit 679.

.. list-table:: Parity lies in the following lane bits of a pair.
   :header-rows: 1
   :widths: 30 30 40

   * - PCS lanes
     - Lane bits
     - Parity symbols
   * - 0 to 3
     - 650 to 679
     - k = 65 to 67
   * - 4 to 15
     - 640 to 679
     - k = 64 to 67

2.3 Alignment markers
~~~~~~~~~~~~~~~~~~~~~

Every ``AM_INTERVAL`` pairs, each PCS lane begins its pair with a 40-bit
marker, as message symbols k = 0 to 3 that the encoder protects like any other
data. The marker of this specification stands in for the standard's 120-bit
alignment marker groups, whose bit patterns are not used.

.. list-table:: The marker's lane bits are the following.
   :header-rows: 1
   :widths: 25 75

   * - Lane bits
     - Content
   * - 0 to 31
     - common pattern 0xB52E_6C1D, bit b of the constant in lane bit b
   * - 32 to 35
     - PCS lane number, least significant bit first
   * - 36 to 39
     - complement of the PCS lane number

``AM_INTERVAL`` is at least 10 pairs (6800 bits). For the lanes of a link
within the skew limit to align on one marker instance, one marker period must
exceed the skew limit plus the alignment window of section 5.1,
3188 + 25 x 136 = 6588 bits. Otherwise a window that a late group of lanes
opens can also hold the early group's next instance. Section 5.1 gives which
larger skews are refused.

2.4 Superframe
~~~~~~~~~~~~~~

Five pairs take 3400 lane bits, or 136 cycles of 25 bits, and form a
superframe. Pair n (n = 0 to 4) of a superframe occupies superframe bits 680n
to 680n+679, so its last bit lies at bit 4, 9, 14, 19 or 24 of a 25-bit lane
word (cycles 27, 54, 81, 108 and 135). The superframe grid is set when the
block aligns: superframe bit 0 is lane bit 0 of the marker pair at which
alignment was reached. Later markers need not fall on a superframe boundary,
because ``AM_INTERVAL`` need not be a multiple of five. In the deskew buffer
the 3400 bits form 68 words of 50 bits (five symbols).

2.5 Physical lanes
~~~~~~~~~~~~~~~~~~

Each physical lane carries four PCS lanes bit-interleaved, 25 bits of each per
cycle (interface, section 2). The block sends logical lanes 4p to 4p+3 on host
lane p, deskewed and aligned to the superframe grid.

3 Levels and units
------------------

The table below lists the units of the partition in data-flow order.

.. list-table:: Units of ``lane_partition``.
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Count
     - Function
   * - ``rx_gearbox``
     - 1
     - Receive flop, de-interleave into four slot streams, bit alignment to the marker, 50-bit word assembly
   * - ``am_lock``
     - 4
     - Marker search at all 25 bit offsets, lock, loss of lock, lane number
   * - ``deskew_buffer``
     - 4
     - Write register, SRAM write and read control, read-source choice, 25-bit slot words out
   * - ``syndrome_engine``
     - 1
     - Partial syndromes U_j(p) of A and B over the four logical lanes
   * - ``delay_line``
     - 1
     - Logical lanes held six cycles for the poison decision
   * - ``poison_mux``
     - 1
     - Parity inversion by per-bit masks
   * - ``tx_gearbox``
     - 1
     - Interleave of the four logical lanes into the host lane word
   * - ``ring_node``
     - 1
     - Ring transport and the partition registers, with crossings to ``clk``

The spine holds ``deskew_control`` (lock collection, the permutation check,
skew measurement, read start, superframe count), ``reorder_crossbar`` (16 x 16
of 25-bit words), ``syndrome_combine`` (weights, sum of four, zero test),
``poison_broadcast``, its own ``ring_node`` with the global registers, and the
reset synchronizers. The wrappers ``sram_64x64_2p``, ``clock_gate``,
``sync_2ff`` and ``reset_sync`` hold every macro, clock gate and synchronizer.

4 Receive path
--------------

4.1 Gearbox
~~~~~~~~~~~

The receive flop takes ``rx_data`` in every cycle. Slot s of the lane word is
bits 4i+s. Each slot stream is shifted by its marker's bit offset o (0 to 24),
so that its aligned 25-bit words begin on a marker bit. Two aligned words make
a 50-bit word of five symbols. The word grid of a slot starts at the first bit
of its marker.

4.2 Marker lock
~~~~~~~~~~~~~~~

Each slot has its own lock state machine. While searching, it tests all 25 bit
offsets of every cycle for the common pattern followed by a lane number and its
complement. A find fixes o and the lane number, and the slot then counts lane
bits. The slot locks when the marker is found again at the expected place,
``AM_INTERVAL`` x 680 bits later, with the same lane number. A locked slot
loses lock when the marker is missing, or carries another lane number, at
three expected places in a row. A find that fails at its first expected place
returns the slot to search. A marker that begins less than three lane words
after a failed expected place may or may not be found. Lock is also lost while
``rx_valid`` is low, in main reset and while ``config_valid`` is low. The
search registers are clock gated while the slot is locked.

5 Deskew
--------

5.1 Alignment
~~~~~~~~~~~~~

``deskew_control`` aligns when all 16 slots are locked and their lane numbers
form a permutation of 0 to 15. It then arms every slot, and each slot writes
from the next marker word on, word 0 at SRAM address 0. A locked slot's
marker word is the word at its expected place, whether or not the marker is
found there. The first marker word seen on any slot opens a window of 136
cycles. A slot's arrival is taken in bits, as 25 times its marker cycle plus
its offset. At the window's end the attempt is refused when a slot is missing
or when the latest and earliest arrivals differ by more than 3188 bits
(120.0 ns is 3187.5 bits), and the next marker word opens a new window. A
missing slot in the first window after arming means that the attempt started
inside a marker instance, and the next instance succeeds. A slot missing from
a later window lies more than a window behind, and that attempt is refused
for its skew, as a spread above 3188 bits is. Until reading starts, each slot
sets its word grid again at every expected marker, because later markers are
off the 50-bit grid when ``AM_INTERVAL`` is not a multiple of five.

Markers carry no instance number and repeat every ``AM_INTERVAL`` x 680 bits,
so arrivals are known only modulo that period, and a skew S cannot be told
from the period less S. A skew above 3188 bits is refused at every attempt
when it is less than ``AM_INTERVAL`` x 680 - 3188 bits. That bound is
3612 bits (136.0 ns at 941 ps) at 10 pairs, and at the reset value it lies far
beyond any real link. A larger skew can align lanes of different marker
instances. At 10 pairs, for example, six lanes that arrive 4681 to 4781 bits
after the other ten are aligned 2019 to 2119 bits ahead of the ten's next
marker instance, and every codeword that spans both groups leaves poisoned.

Once an attempt succeeds, all 16 slots read word w in the same cycle, the
cycle in which the latest slot's word w is complete in its write register.
Reading starts with word 4, because the decision and the read start take six
cycles to reach the partitions. The latest slot reads its write register. A
slot one cycle ahead sends the first half of the word from its write register
and the second half from its SRAM, one edge after that half was written. Every
other slot reads its SRAM. The superframe count starts with word 0, and
``lane_valid`` rises with word 68, the first word of the superframe that
begins 3400 bits after the alignment marker.

Any loss of lock, a lane number that changes, a main reset or
``config_valid`` low ends alignment for all 16 slots. The block then sends
idle words and aligns again from the start. No slot relocks alone, so a slot
that comes back with other skew cannot leave the reads timed to an old latest
slot.

5.2 Deskew margin
~~~~~~~~~~~~~~~~~

A slot writes one word every two cycles. With skew D bits, a slot's word w is
complete at most ceil(D/25) cycles before the latest slot's, or 128 cycles at
3188 bits over all 25 bit phases. It is written to the SRAM on the edge after
it is complete, and word w+64 overwrites it 128 cycles later, one edge after
the read of word w at the largest skew. A slot with a read offset of 0 takes
the word from its write register, and a slot with an offset of 1 takes the
first half from it. The SRAM is therefore never read at an address that is
written on the same edge, and a skew of 3188 bits fits on every bit phase.

5.3 Memory word
~~~~~~~~~~~~~~~

Each slot has one ``fakeregfile_64x64`` behind ``sram_64x64_2p``, read and
written on ``clk``, each port through a clock gate of its own from release 1.2
on (section 14.1). Bits 49:0 of a word hold five symbols, symbol 0 in bits
9:0. Bits 63:50 are masked off on write and never read.

6 Reorder
---------

The crossbar sends the deskewed word of the slot whose lane number is q to
logical lane q, for all 16 logical lanes in every cycle, with the superframe
cycle (``lane_pos``) alongside. The crossbar's select is fixed while aligned.

7 Syndrome check
----------------

Partition p receives logical lanes 4p to 4p+3. Lanes 4p and 4p+2 carry A
(h' = 0, 1) and lanes 4p+1 and 4p+3 carry B. For each codeword and each j it
forms

    U_j(p) = alpha^(j e_n) x sum over k and h' of X(8k+2p+h') alpha^(j(8(67-k)+1-h'))

where X is A or B, by Horner's rule with constant multipliers only. The factor
alpha^(j e_n) may depend on the pair's place n in the superframe and on j, but
not on p, so the engine may weight each symbol by its distance to the end of
the 50-bit word that holds it. The spine forms

    T_j = sum over p of alpha^(2j(3-p)) U_j(p),

which is alpha^(j e_n) S_j, and poisons a codeword when any T_j is nonzero and
``CONTROL.poison_enable`` is set. Partition p's weight follows from the degree
of its symbols, 8(67-k) + 2(3-p) + (1-h').

Release 1.1 also poisons every codeword, in error or not, while
``CONTROL.poison_all`` is set (section 13). The zero test and the counters are
the same in both releases.

8 Poison and transmit
---------------------

Every logical lane word waits six cycles in the delay line. The poison mux
inverts the bits that lie in a poisoned codeword's parity (section 2.2) as they
enter the transmit flop, by per-bit masks over the last three lane words of
each pair. Partition 0 uses the three-symbol parity of lanes 0 to 3, the others
the four-symbol parity. The transmit gearbox interleaves the four logical
lanes into the host lane word.

The spine registers one decision per pair, with one flag for each codeword.
The poison mux takes it with the pair's first parity word and holds it until
the pair's last word has passed, so every parity symbol of a codeword is
inverted or none is. Release 1.1 uses the same path for the forced poison.

When alignment is lost, the pair that is arriving never gets a decision, and
its first parity words may already be in the delay line. Every word held in
the delay line is therefore dropped when ``lane_valid`` falls, and
``tx_valid`` falls two cycles after the logical lane flop sees it fall.

9 Pipeline and latency
----------------------

Every partition port is driven by a flip-flop, and every partition input goes
to one, so that each crossing of the partition edge takes a full cycle. From
release 1.2 on the partial syndromes pass one gate after their flip-flop
(section 14.5). The
data path is given below, with edges counted from the one that samples the
symbol's first bit at ``rx_data``, for the first symbol of a five-symbol word
on the latest slot at the worst bit phase.

.. list-table:: Data path stages.
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Stage
     - Level
   * - 1
     - receive flop
     - partition
   * - 2 to 4
     - bit alignment and word assembly (worst bit phase)
     - partition
   * - 5
     - slot word flop, first half of the word from the write register
     - partition
   * - 6
     - crossbar input flop
     - spine
   * - 7
     - crossbar output flop
     - spine
   * - 8
     - logical lane flop
     - partition
   * - 14
     - transmit flop, after six cycles in the delay line
     - partition

Let E be the edge at which the logical lane flop takes the word that holds a
pair's last bit. The decision for that pair follows the table below.

.. list-table:: Syndrome-to-poison loop.
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Stage
     - Level
   * - E+1
     - partial syndrome flop, ``syndrome_valid``
     - partition
   * - E+2
     - weights, sum of four, zero test, poison flop
     - spine
   * - E+3
     - poison input flop
     - partition
   * - E+4
     - transmit flop of the first parity word
     - partition

A pair's parity begins at most two lane words before its last word, so the
first parity word reaches the transmit flop at edge E+4, exactly when the
decision is there. The spine's ``codeword_error_valid`` is high in the cycle
from edge E+1 to E+2, which is the pair's decision cycle.

The first symbol of a word leaves with edge 14, a latency of 14 cycles.
The worst symbol is symbol 2 of a five-symbol word (word bits 20 to 29) at
bit phases 1 to 4 of the latest slot. Its first bit is sampled with the
word's first bit, but its last bit travels in the second half of the word,
which reaches the logical lane flop one edge after the first half, so it
leaves at edge 15. The worst-case latency is therefore 15 cycles, against
the limit of 17. At bit phase 0 every stage from edge 3 on is one edge
earlier. The testbench measures 15 cycles over all 25 bit phases.

10 Clocks, resets and modes
---------------------------

.. list-table:: The block has two clocks.
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 941 ps, or 855.6 ps in the speed grade (section 15)
     - main, the PCS lane rate over 25
   * - ``ring_clk``
     - 4.0 ns
     - asynchronous to ``clk``

.. list-table:: The block has two modes.
   :header-rows: 1
   :widths: 18 42 40

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - as above
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Each reset is synchronized once in the spine, by ``reset_sync`` (asynchronous
assertion, two stages), and then registered once in the spine for every place
that uses it (the spine and each partition). All five places therefore leave
reset in the same cycle. Functional flip-flops use synchronous reset, because
the scan flip-flops of the library have no asynchronous reset. The minimum
reset lengths are given in the interface document, section 4, and follow from
the two synchronizer stages, the registered copy, one clock-gate latch cycle
and, for ``ring_rst_n``, one handshake (about 6 ``ring_clk`` cycles). When
both resets are low, ``rst_n`` must also outlast the ring side's reset and its
first handshake, so it rises at least 8 ``ring_clk`` cycles after
``ring_rst_n``.

With ``test_mode`` at 0, the release of ``rst_n`` takes a fixed number of
``clk`` edges, counted in the table below from edge 1, the first rising edge
of ``clk`` that samples ``rst_n`` high.

.. list-table:: Main reset release.
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1, 2
     - the first and second synchronizer stages rise
   * - 3
     - the registered copies rise, and the block leaves reset
   * - 4
     - the first ``rx_data`` word after the reset is taken

A marker that begins in a word sampled before edge 4 is not found. The slots
therefore find the first marker instance that begins in the word of edge 4
or later and lock on the next one, and the block aligns on the instance
after that and sends from the superframe that begins five pairs later. This
needs the shadows loaded at edge 4. The register crossings run their
handshakes through a main reset, and in the cycle after edge 3 every node's
shadows take the configuration that its last handshake brought. The condition
therefore holds after every main reset of the minimum length, at every
``ring_clk`` period allowed, when ``ring_rst_n`` has been high for at least
8 ``ring_clk`` cycles as ``rst_n`` rises. The shadows then hold every write
that a node performed at least 16 ``ring_clk`` cycles before ``rst_n`` rose.

Each node's register crossing has synchronizers of its own in both clock
domains, so one node's handshake can fall a ``ring_clk`` cycle or more behind
another's (interface, section 3.5). While the ring does not stall, a node
passes each word on two ``ring_clk`` cycles after it takes it, and performs a
write two cycles after it takes the message's data word. The spine therefore
performs a write two cycles after the data word is taken on ``ring_in``, and
partition p 2p + 4 cycles after.

Clock gates are ``ICGx*_ASAP7_75t_R`` behind ``clock_gate``, with their test
enable on ``scan_en``. They gate the marker search registers while locked, the
ring register banks and the counters, and from release 1.2 on each SRAM port
and the gearbox word registers (section 14). Where the gated flip-flops
have a reset, the gate's enable includes it, so that each of them sees its
synchronous reset. The gated registers of section 14 have none.

11 Floorplan
------------

The block is an L, because its northeast corner belongs to the neighbouring
port's link-training controller. Receive pins are on the south edge, transmit
pins on the north edge, and ring, clock, reset and test pins on the west edge.
The partitions stand in two mirrored rows around the spine.

.. list-table:: Floorplan as first planned and as built (um).
   :header-rows: 1
   :widths: 24 30 36 10

   * - Object
     - First plan
     - As built (runs pd8 and pd9)
     - Orientation
   * - Die
     - 0 to 296 by 0 to 310, less the notch 200 to 296 by 186 to 310
     - 0 to 281.124 by 0 to 291.870, less the notch 189.918 to 281.124 by
       175.230 to 291.870
     -
   * - Partition
     - 72 by 144
     - 66.906 by 134.460
     -
   * - ``u_part0`` (south-west), ``u_part2`` (north-west)
     - x 6 to 78, y 6 to 150 and 160 to 304
     - x 6.048 to 72.954, y 6.480 to 140.940 and 151.200 to 285.660
     - R0
   * - Spine
     - x 78 to 122, full height
     - x 72.954 to 116.964, full height
     -
   * - ``u_part1`` (south-east), ``u_part3`` (north-east)
     - x 122 to 194, y 6 to 150 and 160 to 304
     - x 116.964 to 183.870, y as the west partitions
     - MY
   * - Row channel
     - y 150 to 160
     - y 140.940 to 151.200
     -
   * - Annex under the notch
     - x 200 to 296, y 0 to 186
     - x 189.918 to 281.124, y 0 to 174.960
     -

The built outline follows from the partition's synthesized area at 46%
utilization, which gave a smaller partition than the first plan. The
partition is 8,996 um2, the L's bounding box is 281.124 by 291.870 um
(82,050 um2), and the row channel is 10.26 um wide. The outline goals of the
levels' limits are 9,000 um2 for the partition and 82,100 um2 for the top's
bounding box.

Each partition holds its four SRAMs as two columns of two against its west
edge, pins facing east, with an 8 um channel on the pin side.

The clock enters on the west edge at the row channel, runs to the centre of
the spine and branches to the four partition clock pins and to the spine's
sinks. The budget is 170 ps to a partition clock pin and 230 ps inside a
partition, against 600 ps of insertion delay, and all flip-flops and SRAM clock
pins lie within 100 ps of each other, measured flat. Releases 1.0 and 1.1 split
the 400 ps as 150 and 250 ps; the clock gates of release 1.2 add a level to
the partition's tree (section 14.4).

12 Power and layers
-------------------

Partitions route on M1 to M5 and bring their supplies out as M5 straps. The
top routes signals on M1 to M7 and carries its mesh on M8 and M9. Static IR
drop is shared out as 1.0% inside a partition and 2.0% at the top, with 2 mW
for each SRAM.

13 Forced poison (release 1.1)
------------------------------

Release 1.1 adds ``CONTROL.poison_all`` (bit 1 of spine register 0x01, reset
0), which poisons every codeword whatever its syndromes. Release 1.0 has no
such bit, and with the bit at 0 release 1.1 behaves exactly as release 1.0.
The register is listed in the Belluno-FEC interface, section 3.3.

13.1 Poison decision
~~~~~~~~~~~~~~~~~~~~

For every pair decided, ``poison_broadcast`` poisons codeword A or B when
``poison_enable`` is set and the codeword is in error, or when ``poison_all``
is set. Both bits are the values of the ``clk`` shadow in the pair's decision
cycle (section 9). A poisoned codeword leaves with its parity inverted exactly
as a codeword in error does, and its decision is held as in section 8, so a
codeword is never half poisoned.

.. list-table:: The two bits of ``CONTROL`` decide as follows.
   :header-rows: 1
   :widths: 18 18 34 30

   * - ``poison_enable``
     - ``poison_all``
     - Codeword poisoned
     - Release
   * - 0
     - 0
     - never
     - 1.0 and 1.1
   * - 1
     - 0
     - when found in error
     - 1.0 and 1.1, reset state
   * - 0
     - 1
     - always
     - 1.1
   * - 1
     - 1
     - always
     - 1.1

The counters see only the zero test. ``POISON_COUNT`` counts the codewords
found in error, poisoned or not, and a clean codeword that ``poison_all``
poisons is not counted. ``CODEWORD_COUNT`` counts every codeword checked, as in
release 1.0.

13.2 Effect of a write
~~~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL`` sets ``poison_enable`` and ``poison_all`` from write
data bits 0 and 1. The ``ring_clk`` bank holds ``poison_all`` beside
``poison_enable``, and it crosses to ``clk`` as bit 20 of the spine's
configuration word, above the three counter clears. It therefore reaches the
shadow in the same handshake and at the same edge as ``poison_enable`` and
``AM_INTERVAL``.

Let L be the ``clk`` edge at which the configuration shadow takes the
handshake's data, so that ``config_update`` is high in the cycle after L. The
rule is the same for a set and for a clear. A pair whose decision cycle starts
at edge L or later uses the new value, and the pair whose decision cycle ends
at edge L uses the old one. The decision is taken once per pair, so no pair
sees both values.

The earliest pair that can use the new value has its decision cycle from L to
L+1, which is E = L-1 in section 9. Its path is given below, in edges counted
from L.

.. list-table:: Path of the first decision after a load.
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Section 9
     - Event
   * - L
     - E+1
     - the shadow takes the new ``poison_enable`` and ``poison_all``
   * - L+1
     - E+2
     - spine poison flop, first decision made with the new value
   * - L+2
     - E+3
     - partition poison input flop
   * - L+3
     - E+4
     - transmit flop of the pair's first parity word, on ``tx_data``

The pair decided in the cycle that ends at L is the last one with the old
value, and its first parity word leaves at edge L+2. Every word that the
transmit flop takes at edge L+2 or earlier therefore carries an old decision.
The first affected pair is the first whose first parity word leaves at edge
L+3 or later. Pairs are decided every 27 or 28 cycles, so while the block is
aligned that word leaves between edges L+3 and L+30. Where a pair's parity
begins one word before its last word (every pair on lanes 0 to 3, and pairs 2
to 4 of a superframe on lanes 4 to 15), its first parity bits leave one edge
after the word of the table.

The spine performs a write two ``ring_clk`` cycles after it takes the data
word (section 10), and L follows at most 10 ``ring_clk`` cycles after the
write. A write that just misses one handshake waits for the next, which starts
6 to 9 ``ring_clk`` cycles after the previous one, depending on where the
synchronizers sample. The shadow loads 2 to 4 ``clk`` cycles after the request rises.
The bound of 16 ``ring_clk`` cycles that the interface gives for
configuration therefore holds for ``CONTROL``.

13.3 Resets and loss of alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset returns ``poison_all`` to 0 in the ``ring_clk`` bank. The
``clk`` shadow keeps its value, and pairs are still decided with it, until the
first handshake after the reset ends carries the reset value. Its edge L falls
at most 16 ``ring_clk`` cycles after ``ring_rst_n`` rises (about 5: three for
the synchronizer and the registered copy, one to raise the request, and the
load within one more). Pairs decided before L are still force-poisoned, and
pairs decided from L on are not. A handshake that was in flight when the reset
began can still complete during the reset, and it loads the values that the
bank held before the reset.

A main reset returns the ``clk`` shadow of ``poison_all`` to 0 and leaves the
ring register as it is. The handshakes go on during the reset, and in the
first cycle after it every node's shadows take the values that its last
handshake brought and ``config_valid`` is set. Marker search starts only then,
and no codeword is decided before the block has realigned. No codeword is therefore
decided with the reset value, and forced poisoning resumes with the first
codeword decided after realignment.

A write while alignment is lost is stored and crosses as usual. No codeword is
decided while alignment is lost (``tx_valid`` low, idle words), so the new
value applies from the first codeword decided after alignment returns, when
the shadow has loaded by then. The rule of section 13.2 decides that pair like
any other.

14 Power (release 1.2)
----------------------

Release 1.2 is a new implementation of both levels with release 1.1's
function, outline and top-level pins. Its changes stop clocks and nets that
carry nothing in a cycle, and nothing that is seen at the block's ports or
registers changes. The figures that led to each change are in the runs
records, measured over the bench's steady traffic.

14.1 SRAM port clocks
~~~~~~~~~~~~~~~~~~~~~

The SRAM's energy is charged on each edge of each clock pin, whatever its
enables. ``sram_64x64_2p`` therefore gives each port a clock gate of its own,
``rclk`` opened by the read enable and ``wclk`` by the write enable, so that a
port's clock pin pulses only in a cycle in which the port reads or writes.
Both enables are flip-flop outputs of ``deskew_buffer``. The gate latches its
enable while ``clk`` is low, so a port that is enabled in a cycle gets the
edge that ends it, exactly the edge on which release 1.1's SRAM acted on the
enable. The read data stay at their last value while ``rclk`` is stopped, as
they did when the read enable was low.

A slot whose read source is its write register (the latest slot, section 5.1)
never reads its SRAM. Its write enable is therefore held low while it reads,
and the SRAM is written again from the next alignment on, which starts at
address 0 as before. A slot with the split source still writes every word.

The gates take ``scan_en`` as their test enable, as every other gate of the
block does. In shift both SRAM clocks run and the SRAMs take whatever the
shifted enables, addresses and data say, which nothing reads afterwards. In
capture the gates follow the functional enables. ``test_mode`` acts only on
the reset synchronizers and has no effect on the gates.

14.2 Partial syndromes at the partition edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The syndrome engine's accumulators change in every cycle, but the spine
reads them only in a pair's decision cycle, about once in 27 cycles. Each
partition therefore forces its ``syndrome`` outputs to zero in every cycle in
which ``syndrome_valid`` is low, and drives the accumulators in the cycle in
which it is high. The forcing is an AND of each accumulator bit with a copy of
``syndrome_valid``, registered on the same edge, one copy for each 10-bit
symbol, so that no enable has a large fanout on the path to the port. There is
no extra register on the path and no extra cycle of latency, and the
syndrome-to-poison loop of section 9 is unchanged. The spine reads the
syndromes only when all four ``syndrome_valid`` are high, so its decisions and
counters are those of release 1.1.

14.3 Gearbox word registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot's 50-bit word register loads every other cycle, when its half-word
phase is 1, and its half-word register needs only the value taken on the edge
on which that phase becomes 1. Each slot therefore clocks its word register
through two gates opened by the phase, one for each half, and its half-word
register through a gate
opened by the value that the phase takes at the next edge outside reset (1
after a grid load at a nonzero offset, 0 after one at offset 0, else the
phase inverted). In main reset that gate stays open, which costs a few
clock pulses and nothing else, because the half-word register is loaded again
before it is used. Every word that the write register takes is the same as
in release 1.1.

14.4 Clock tree
~~~~~~~~~~~~~~~

The SRAM gates stand beside their SRAM's clock pins and take ``clk`` from the
register tree, as the SRAM clock buffers of release 1.1 did. Each drives one
SRAM clock pin of 25 fF, which the wrapper's smallest gate would do with an
edge of about 400 ps at SS, so the layout gives the SRAM gates the four-fold
size (``ICGx4``), whose edge is about 100 ps. The gate's enable is timed to
the gate's clock pin, which sees the edge earlier than the SRAM pin, with most
of a cycle to spare. Every SRAM clock pin stays within the skew window of
section 11.

The tree builder balances each gated branch against the free ones by adding
levels to the free ones. Gates that each clock about one leaf's worth of
flip-flops (25 to 27) keep that to one level, where a gate for each 108-bit
delay line entry took the partition's tree from six levels to ten (about
70 ps more). Even so the partition's tree is about 40 ps longer than release
1.1's, so the 400 ps from the clock root to the partition's registers is split
as 170 ps to the partition's clock pin and 230 ps inside (section 11).

14.5 Partition port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The forcing gate of section 14.2 stands between the accumulator flip-flop
and the ``syndrome`` pin, the one exception to section 9's rule that a
flip-flop drives every partition port. (Release 1.3 adds one on the input
side, section 15.2.) The partition therefore keeps a larger share of the
cycle for those ports than for its other outputs, and the spine's weighting,
sum and zero test meet the rest. The shares are given in the Belluno-FEC
partition constraints, section 4.

14.6 Delay line
~~~~~~~~~~~~~~~

Each logical lane word waits six cycles between the logical lane flop and the
transmit flop (section 8). Release 1.1 shifts it through five stages, so 540
flip-flops take every edge. Release 1.2 keeps the first stage, which the
syndrome engine reads as the previous word, and replaces the other four by
four entries that are written in turn, one in each cycle, each through five
clock gates (one for each 25-bit lane word and one for the position). A one-hot select, reset to entry 0 and rotated on every edge, names the
entry that the next edge writes. The rotation sets entry 0's bit whenever the
other three are clear, so a select that scan leaves with no bit or several
bits set is one-hot again within four edges. That entry holds the oldest word, which is
the one that the poison mux takes, so the select also drives the read
multiplexer. Each entry then takes one edge in four, and every word reaches
the poison mux in the same cycle as in release 1.1. The valid bits stay a
shift register with reset, so a fall of ``lane_valid`` still drops every
word held (section 8).

15 Speed grade (release 1.3)
----------------------------

Release 1.3 is a faster grade of the same block, for links that run the
same 400GBASE-R coding up to 10% above its rate. ``clk`` runs at up to
1.16875 GHz, a period of 855.6 ps. Function, outline and top-level pins are
those of release 1.2, and one layout serves both rates. Latency stays 15
cycles (12.8 ns at the grade's clock) and throughput 400 bits a cycle.

15.1 Skew coverage
~~~~~~~~~~~~~~~~~~

The deskew buffer covers 3188 bits a PCS lane (section 5.2), which is
120.0 ns at 941 ps and 109.1 ns at 855.6 ps. The grade is therefore for links
with at most 109 ns of skew between PCS lanes. A larger skew is refused up to
the bound of section 5.1, which at 10 pairs is 3612 bits, or 123.6 ns at
855.6 ps. Covering 120 ns at the grade needs a deeper memory and a taller
partition than this outline holds.

15.2 Changes for the shorter cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two registers of the partition decide a cycle earlier what they used to
decode from other registers. Nothing seen at a port or register changes.

- The syndrome engine's schedule register (section 7) takes the next lane
  word's valid from the logical lane flop's input, ``lane_valid``, instead of
  being cleared by the flop's output after the register. The gate that
  clears it thus stands between the ``lane_valid`` pin and a register, a
  second exception to section 9's rule besides section 14.5's.
- Each marker lock decides ``countdown < 25`` a cycle early, as a register
  that is set after a count from below 50 and cleared by a find or a reload,
  both of which leave the counter far above 25 because ``AM_INTERVAL`` is
  at least 10.

The line input and host output budgets are absolute figures of the SerDes,
425 ps and 380 ps, at both rates. The partition's receive inputs take a
minimum input delay, which the top provides at FF for every copy. The north
row's lanes cross the south row, and the top pads the south row's short lanes
for hold. The partition thus no longer pads every receive bit for hold, which
cost the north row's lanes about 180 ps at SS (Belluno-FEC partition
constraints, section 4).

16 The 64-word part (releases 1.6 and 1.7)
------------------------------------------

Releases 1.6 and 1.7 are the 64-word part of releases 1.0 to 1.3, which the
chip carries in its 16 instances. Their RTL is release 1.3's but for the
register crossing of release 1.7, whose handshake runs through a main reset
(sections 10 and 13.3). Both levels' synthesized netlists are proved equal to
release 1.3's RTL with that unit in place of its own (``make eq-release13``).
Function, pins and their order, outline, floorplan, pipeline, latency (15
cycles), throughput and targets are those of release 1.3. The timing targets
apply at the grade's 855.6 ps, and figures at the nominal 941 ps are
recorded beside them. The deep-deskew part of releases 1.4 and 1.5
(``lane_partition_deep`` and ``belluno_fec_deep``, 240 ns of skew at
1.0625 GHz) is a separate release line, built and specified from the commit
of release 1.5.

16.1 Stated bounds
~~~~~~~~~~~~~~~~~~

The part states its bounds as constants of the RTL, rather than deriving them
from the depth of its memory. Their values are given in the table below.

.. list-table:: Bounds of the 64-word part.
   :header-rows: 1
   :widths: 34 66

   * - Bound
     - Value
   * - Skew limit
     - 3188 bits (127.5 cycles), 120.0 ns at 1.0625 GHz, 109.1 ns at 855.6 ps
   * - Alignment window
     - 136 cycles, one superframe
   * - Shortest marker interval
     - 10 pairs
   * - ``ID``
     - 0xFEC4
   * - ``SKEW`` width
     - 12 bits (bits 11:0)
   * - SRAM addresses
     - 6 bits

A spread of one bit more than the limit (3189 bits) is refused, and so is
121 ns (3215 bits at 941 ps).

The deep part derives its limit as 2 x ``DESKEW_WORDS`` - 1 cycles. For 64
words that rule gives 127 cycles, or 3175 bits (119.5 ns), so it would refuse
a 120 ns link that release 1.3 aligns. The vector set of release 1.0 carries
3188 bits of skew and would fail too. The 64-word part therefore keeps release
1.3's limit, which section 5.2 shows to fit on every bit phase.

16.2 Partition budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's layout is held to the port budgets of the partition constraints at
the pins of every copy, and the boundary report checks them at SS and FF in
both modes, as in release 1.5. The budgets are derived again from layouts of
the 64-word part (Belluno-FEC partition constraints, sections 4 and 5), and
the partition's sign-off configuration states the same budgets as its
constraints.
