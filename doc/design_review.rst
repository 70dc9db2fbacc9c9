Belluno-FEC design review
=========================

The table below records the findings of reading the architecture plan against
the statement of work, by working concrete cases through it, and the findings
that closure runs and tests raised later. Each later change was reviewed in
the same way. Its findings start at the row given in the table below, and the
findings that its runs raised follow them.

.. list-table:: Reviews of later changes.
   :header-rows: 1
   :widths: 8 52 40

   * - From row
     - Review
     - Where the change is specified
   * - 28
     - Release 1.1 change (forced poison)
     - specification, section 13
   * - 39
     - Release 1.2 power changes
     - specification, section 14
   * - 58
     - Release 1.3 speed grade
     - specification, section 15
   * - 66
     - Release 1.4 deep-deskew plan
     - specification of release 1.5, section 16
   * - 76
     - Release 1.4 RTL changes
     - specification of release 1.5, section 16
   * - 80
     - Release 1.5 plan for partition budgets that the top meets
     - partition constraints note, sections 4 and 5
   * - 89
     - Release 1.6 plan, the 64-word part under the partition contract
     - specification, section 16
   * - 99
     - Release 1.7 register crossing, resets and the statements at the ports
       and registers
     - specification, sections 5.1, 10 and 13.3; interface, sections 3.3 to
       4; integration notes, section 5

Each finding keeps the failing case, its severity, the fix now in the
Belluno-FEC specification or the layout flow (or the reason for none), and the
test or run that covers it. Bench runs are named by their plusargs, as the
testbench's run list gives them.

1 Findings
----------

The findings are listed in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Symbol pairs dealt to each lane put A and B on every lane, so a clean
       pair from a compliant transmitter was poisoned, and a model written
       from the plan agreed with the RTL.
     - serious
     - Clause 119 distribution: lane 2h carries A(8k+h), lane 2h+1 carries
       B(8k+h). Partition weights alpha^(2j(3-p)) follow from it
       (specification, sections 2.2 and 7).
     - Model test of the decomposition against direct syndromes; bench runs
       ``test=workload`` and ``test=errors`` (clean pairs pass, single-symbol
       errors on every lane are poisoned).
   * - 2
     - A four-cycle delay line let parity words that start up to two lane
       words before the last word pass the mux before the decision.
     - serious
     - Six cycles, with per-bit masks over the last three lane words of each
       pair (specification, sections 8 and 9).
     - Bench run ``test=errors`` with an error in pairs at all five boundary
       offsets, checking every parity bit of that codeword and no other bit.
   * - 3
     - With write then read, the safe skew was 118.6 ns, and at 128 edges the
       read met the overwrite on one address.
     - serious
     - Slots with a read offset of 0 or 1 cycle read the write register, the
       SRAM is never read at an address written on the same edge, and skew
       above 3188 bits is refused (specification, sections 5.1 and 5.2).
     - Bench runs ``test=skew`` (3188 bits on several bit phases) and
       ``test=skew_refused`` (121 ns). Model test of the margin on all 25
       bit phases.
   * - 4
     - Latency was counted for the last symbol of a word. The first symbol
       waits up to two more cycles, and the longer delay line adds two.
     - serious
     - The latest slot reads its write register, which saves two cycles
       (specification, section 9).
     - ``FIGURE latency_cycles`` of ``test=workload``, the worst symbol over
       all bit phases, against the goal of 17.
   * - 5
     - Clock gates enabled only by a write or a count gave gated flip-flops no
       edge in reset, and their X reached the ``clk`` shadows.
     - serious
     - Every gate's enable includes its domain's reset, and the minimum
       reset length counts the latch cycle (specification, section 10).
     - Four-state reset simulation (no control output unknown after each
       reset); bench run with resets at their minimum length.
   * - 6
     - A main reset alone cleared the shadows while the ring registers kept
       their values, so a short programmed marker interval was lost.
     - serious
     - At the end of a main reset every node copies its bank to the shadows,
       and the marker search waits for ``config_valid`` (interface, section 4).
     - Bench run ``test=resets``: short interval, main reset alone in
       mid-traffic, relock and a ring access in the first cycle after it.
   * - 7
     - A slot that relocked on a later marker instance, with an interval that
       is not a multiple of five pairs, sat 30 bits off while reported locked.
     - serious
     - The word grid of all slots is set together, and any loss of lock
       realigns all 16 slots (specification, section 5.1).
     - Bench run ``test=relock`` with an interval of 16 pairs.
   * - 8
     - Four 28 um SRAMs in one column (112 um) did not fit the lower half of
       a 132 um partition.
     - serious
     - Two columns of two, pins facing east, with an 8 um pin-side channel.
     - Floorplan check in CI (macro places, orientation and keep-outs).
   * - 9
     - About 2,500 scan flip-flops left 0.09 um2 for every other cell in
       66 x 132 um.
     - minor
     - First frame 72 x 144 um, set again from the synthesized area.
     - First synthesis sets the size at 46%; the floorplan check reports the
       utilization.
   * - 10
     - At full skew, an interval of five pairs fitted two lane orders.
     - minor
     - Intervals below 10 pairs are refused.
     - Bench run ``test=ring`` writes 9 and reads back the old value.
   * - 11
     - A ring reset could tear the held data while the ``clk`` side captured
       it.
     - minor
     - Held data is not reset while a request is pending.
     - Bench run ``test=reset_min`` with a ring reset in each cycle of a
       transfer between the clocks.
   * - 12
     - A repeated or missing lane number gave one logical lane two sources
       and another none, while lock was reported.
     - minor
     - Alignment requires the lane numbers to form a permutation.
     - Bench run ``test=permutation`` with a repeated lane number, which must
       not align.
   * - 13
     - The one-cycle combine was about 815 ps in LVT and 1,040 ps in RVT.
     - minor
     - Planned in LVT, with a second stage from the spare cycles if placement
       needs it.
     - Flat timing at SS on the routed layout: the combine path is not among
       the worst, which meet the period by 33.8 ps (run pd8).
   * - 14
     - The transmit budget seemed to lose the clock insertion delay (400 ps)
       from the 531 ps left after the output delay and uncertainty.
     - none
     - No change. Port budgets are counted from the mean clock arrival at the
       registers, so insertion delay does not come out of them. What remains
       is the clock-to-output and the route from the south row, and the
       port registers must stay within the port skew window.
     - Flat timing at SS with the clock tree built: every ``tx_`` output
       meets its budget (run pd8, worst path of the design +33.8 ps).
   * - 15
     - ``ring_in`` had no ready, so words sent in the first cycles after a
       ring reset were lost, and a node leaving reset mid-message could take
       a data word for a header.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` added. A word moves only when
       valid and ready are both high, and ready is low until every node can
       take a message (interface, section 3.1).
     - Bench run ``test=resets``: a word offered in the first cycle after
       the ring reset ends, and ready checked.
   * - 16
     - A slot relocking alone with less skew left the reads timed to the old
       latest slot, and latency stayed above 100 cycles.
     - serious
     - No slot relocks alone. Any loss of lock restarts skew measurement and
       the read start for all 16 slots (specification, section 5.1).
     - Bench run ``test=relock``, which measures latency again after a relock
       that changes the latest slot.
   * - 17
     - Data that copies a marker exactly, and recurs at the marker interval,
       can be taken for a marker when the search starts between the two.
     - minor
     - No change: any marker lock has the same exposure. Lock needs two
       finds one interval apart, and a false lock is lost at the next three
       missing markers.
     - Bench run ``test=relock`` with near-miss and repeated markers around
       the real ones.
   * - 18
     - Node numbers are fixed in every instance, so two instances on one
       ring chain are both addressed by the first of them.
     - minor
     - No change in the block. Each instance gets its own ring segment
       (Belluno-FEC integration notes, section 4).
     - None in the block's bench. It is a rule for chip integration.
   * - 19
     - A mutant of the main reset synchronizer whose first stage has no
       reset releases the block one cycle early. The specification left the
       release cycle open, so no bench run could see it.
     - minor
     - The release is settled: the block leaves reset at the third rising
       edge of ``clk`` that samples ``rst_n`` high and takes its first word
       at the fourth (specification, section 10).
     - Bench run ``test=reset_release``: main resets of 32 to 71 cycles,
       released so that a marker instance begins in the first word taken or
       in the word before, at five bit offsets. The block must send from
       that instance or from the next.
   * - 20
     - A mutant of a partition's register crossing that captures the
       request's level instead of its rising edge repeats a counter clear
       for a whole request and wipes losses of lock counted just after it.
       The specification did not order a clear against an interval change
       written close to it.
     - minor
     - The crossings run in step, and the cycle in which each node performs
       a write is settled, so a clear and an interval change performed in
       the same ``ring_clk`` cycle apply the clear first (specification,
       section 10).
     - Bench run ``test=ring``: each partition's ``LOCK_LOSS_COUNT`` is
       cleared in the cycle in which the spine changes ``AM_INTERVAL``, and
       must read the four losses that the change causes.
   * - 21
     - A mutant of the deskew buffer's read state without its reset term
       (``reading`` and its read source) leaves that state for one cycle at
       the start of a main reset.
     - none
     - No change. The slot's lock falls at the first edge of a main reset,
       and the lock term clears the same flip-flops at the second. The
       reset lasts at least 16 cycles, and what the extra cycle reaches (the
       slot word, the crossbar and the delay line) is refilled well before
       it ends while the outputs stay idle, so no input within the
       specification shows the term.
     - Bench runs ``test=resets`` and ``test=reset_min``: main resets in
       mid-traffic at and above the minimum length. The mutant survives
       them, as the argument says it must.
   * - 22
     - A mutant of a partition's register crossing that reloads the snapshot
       on every ``ring_clk`` cycle of the synchronized acknowledge, not once
       for each request.
     - none
     - No change. The extra loads follow the snapshot of the same request
       and take the same held status, because the ``clk`` side loads it
       again only after a new request, which waits until the acknowledge
       has fallen. They differ only when the crossing leaves a ring reset
       while an earlier acknowledge is still high. The reset synchronizer
       keeps the crossing in reset for at least three ``ring_clk`` edges,
       in which the acknowledge falls. In test mode, which bypasses the
       synchronizer, a ring reset of one ``ring_clk`` cycle shows the
       mutant (a snapshot read before the first one after the reset), but
       the minimum is 8 cycles.
     - Bench run ``test=reset_min``: ring resets at the minimum length in
       each ``ring_clk`` cycle of a transfer, with ``STATUS`` read after
       each. The mutant survives them, as the argument says it must.
   * - 23
     - The partition's grid joined the SRAMs' 0.096 um M4 supply pins with
       two-row vias whose M4 pads took the pin's height, four minimum
       widths, which M4's width table forbids (275 M4.W.3 markers at the
       top). The partition's own drc sampled windows without an SRAM.
     - serious
     - After the grid is built, each such via is replaced by one single-row
       via for each of its cut rows, so that every pad is one minimum width
       tall and each SRAM keeps its 72 cuts on each supply.
     - Runs pd9 and rel1: drc of the partition on further draws of windows
       until every window with an SRAM was checked, and of the top on five
       draws; the partition's ir, 0.64% at an SRAM against 1.0%.
   * - 24
     - The spine's flops were clocked 57 ps after the partitions' flops at
       SS, because the top's tree balances the spine to the latest clock
       path of the partition's view, which ended at the SRAM clock pins.
     - serious
     - Each SRAM clock buffer is moved up the partition's tree while that
       brings the SRAM pins nearer the registers' mean. The partition's
       tree is built to 12 ps of skew, and the top compares the spine with
       the partitions' flops after its tree is built and delays the
       partition clock pins within their 150 ps budget where the spine is
       later.
     - Clock report of run pd9: the spine's mean arrival against the
       partitions' flops, mid-edge and late-against-early skew.
   * - 25
     - The top's M5 straps met its M8 mesh through one row of three V5 and
       three V6 cuts at each crossing, where the V7 via above had 63, so
       the current of each partition crowded into a few cuts.
     - serious
     - The single-row vias of each stack are repeated at every other cut
       row of the via above, the pitch that the 72 nm spacing of their M6
       pads allows.
     - Run pd9: the top's ir in its whole run is unchanged at 9.43%
       (9.32% before), a fault of the command listed in ``signoff/pending``;
       a run of the ir check alone read 0.83% but left out the partitions'
       power, so it is no figure.
   * - 26
     - No spare cells were placed, so a metal-only change after release had
       no gates to use.
     - serious
     - Groups of two inverters, NAND2, NOR2, a buffer, an XOR2 and two scan
       flip-flops on one tie-low cell, on a grid through each partition and
       the spine, about 1% of each level's cells (Belluno-FEC integration
       notes, section 9).
     - The final stage's spare cell check, and the sign-off's structure,
       LVS, electrical and equivalence checks of run pd9.
   * - 27
     - Hold repair at FF could take setup from the syndrome and poison
       paths, which cross the partition boundary four times.
     - minor
     - No change. The clock tree stage reports the worst setup slack of
       both groups before and after hold repair.
     - Run pd9: ``reports/hold_repair.txt`` at both levels.
   * - 28
     - Release 1.1: a ``CONTROL`` write that changes ``poison_all`` whose
       load edge L is the start (E+1), the end (E+2) or the edge before
       (E) of a pair's decision cycle.
     - none
     - No change. The poison flops sample the shadow at the end of the
       decision cycle, so the pair decided from L to L+1 takes the new value
       and the pair decided up to L the old one. All eight decision flops
       and both codewords take one decision, which the poison mux holds over
       the pair's parity. In the metal change both shadow bits load on the
       same gated clock at L. A pair decided from L sends its first parity
       word at L+3 and the last old pair at L+2, each one edge later for pairs
       whose parity begins one word before their last word (pairs 2 to 4), and
       the first affected word leaves by L+30 (specification, section 13.2).
     - Bench run ``test=errors``: six sets and clears of ``poison_all`` in
       clean traffic at random points of a superframe, each checked for whole
       pairs and a single switching pair. The bench takes L from a window of
       16 ``ring_clk`` cycles, so not covered: the exact edge against L, which
       rests on the sign-off's equivalence check of the release 1.1
       configuration.
   * - 29
     - Release 1.1: the model gives the first parity word of the first pair
       that uses a new ``CONTROL`` value at the decision edge plus three for
       every pair. For pairs 2 to 4 of a superframe the parity begins one
       word before the last word, and that word leaves one edge later.
     - minor
     - Fixed in the model: one edge is added for a pair whose parity begins
       one word before its last word, as the specification, section 13.2,
       does, for the lane asked for.
     - The model's test of the load edge: the first parity bits of pairs 0
       to 4 on lanes 0 and 15 at their exact edge (it fails on the earlier
       form).
   * - 30
     - Release 1.1: the specification states that a handshake starts 7
       ``ring_clk`` cycles after the previous one. The acknowledge rises at the
       fifth ``clk`` edge after the request, 3.76 ns after the first one. When
       the first ``clk`` edge follows the request by less than 0.24 ns, the
       acknowledge is there before the next ``ring_clk`` edge, and the next
       handshake starts 6 cycles after the previous one.
     - minor
     - Fixed in the specification, section 13.2: 6 to 9 cycles. The bound is
       not changed. A write waits at most 9 cycles for a handshake, the load
       follows within 4 ``clk`` cycles (3.8 ns), so L comes at most 10
       ``ring_clk`` cycles after the write and 12 after the data word, within
       the 16 that the interface gives.
     - Bench run ``test=errors``: every ``CONTROL`` write must take effect
       within 16 ``ring_clk`` cycles after the write is performed. Not
       covered: the shortest handshake, which no run measures.
   * - 31
     - Release 1.1: a ring reset while ``poison_all`` is set, with a
       handshake in flight when the reset begins.
     - none
     - No change. The held data loads only out of ring reset, so a
       handshake in flight loads the values held before the reset. After
       the reset the request rises at the fourth ``ring_clk`` edge and L
       follows within one more cycle, within the 16 of the specification,
       section 13.3. The metal change's held copy of the bit has no reset
       term, like the other held bits.
     - Bench run ``test=resets``: ring reset alone after ``poison_all`` was
       set, with pairs decided in the load window accepted with either value.
       That reset also returns the interval to its reset value and ends
       alignment, so not covered: pairs decided after L with ``poison_all``
       cleared while alignment holds. Bench run ``test=reset_min`` covers the
       reset in each cycle of a transfer, with ``poison_all`` clear.
   * - 32
     - Release 1.1: ``poison_enable`` 0 and ``poison_all`` 1, with codewords
       in error and clean.
     - none
     - No change. Every codeword leaves with its parity inverted once.
       ``POISON_COUNT`` counts the codewords in error and ``CODEWORD_COUNT``
       two per pair, since both count from the zero test.
     - Bench run ``test=errors``: ``CONTROL`` 2 over 20 pairs with 40% in
       error, then both counters checked against the pairs that left.
   * - 33
     - Release 1.1: a ``CONTROL`` write while alignment is lost, and the
       realignment after it.
     - none
     - No change. No pair is decided while alignment is lost, and the value
       reaches the shadow at most 10 ``ring_clk`` cycles after the write is
       performed, far less than the two marker periods or more that
       alignment takes. A load that meets the first decision after
       realignment is decided as in row 28.
     - Bench run ``test=errors``: ``CONTROL`` 3 written after the stop, with
       forced poison checked from the first pair after alignment. The bench
       waits for the load before it restarts the lanes.
   * - 34
     - Release 1.1: a main reset while ``poison_all`` is set.
     - none
     - No change. The shadow is 0 during the reset, the decision flops are
       held at 0, and at the end of the reset every node copies its bank
       before the marker search starts, so the first pair decided after
       realignment is forced.
     - Bench run ``test=resets``: ``CONTROL`` 3, main reset alone in
       mid-traffic, read-back of ``CONTROL`` and forced poison checked on
       the pairs after realignment.
   * - 35
     - Release 1.1 metal change: the forced decision enters through the
       decision flops' scan multiplexers. Shift with ``poison_all`` set in
       the register and in the shadow, and functional mode.
     - none
     - No change. In shift the select is 1 and the scan input is the chain
       whatever the shadow holds. In functional mode the scan input is 1 and
       the select is ``poison_all`` with a valid decision out of reset, so
       each flop loads the released D term or 1. The select meets setup at SS
       by 117.9 ps and hold at FF by 158.6 ps, and the D paths keep their
       released slack.
     - Scan shift simulation of the changed top level (five chains traced
       through the added inverter and NAND of each decision flop). Timing
       report of the metal change. The sign-off's equivalence check of the
       release 1.1 configuration.
   * - 36
     - Release 1.1 metal change: a capture cycle (``scan_en`` 0) with a
       valid decision and the shadow of ``poison_all`` at 1. The decision
       flops load 1 instead of their D term. The shadow is on no chain, so a
       pattern generator can only take it as unknown, and the D terms of the
       eight decision flops (the two decision gates) become unobservable.
       The added next-state logic of the ring register, the held copy, the
       shadow's reset gate, the forced term stuck at 0 and the read term of
       ``CONTROL`` bit 1 stuck at 0 cannot be tested either.
     - minor
     - Fixed in the metal change: the three flops are stitched into the
       chains (select on ``scan_en``, scan input from the chain), the two on
       ``ring_clk`` into chain 4 ahead of the control register and the
       shadow into the ``clk`` chain of ``config_out[19]``, so a capture
       pattern controls and observes them like the other flops.
     - Scan shift simulation of the changed top level: chain 4 has 599
       flops and chain 0 3,429, each shifted without a mismatch. Not
       covered: capture patterns, which the project does not run.
   * - 37
     - Release 1.1 metal change: the scan shift simulation leaves every spare
       flip-flop out of its verdicts, on the ground that its clock is tied.
       Three of them now run on the bank, held and shadow clocks on no chain.
       The run lists them in a note and still passes with no flop on no
       chain, while the interface, section 5, says that chain 4 holds every
       ``ring_clk`` flip-flop.
     - minor
     - Fixed in the scan shift simulation: a spare flip-flop on a live clock
       is judged as any other flop. With the flops stitched (row 36), the
       interface, section 5, stays true.
     - Scan shift simulation: the trace fails on the changed netlist before
       the stitching (three flops on no chain) and passes after it.
   * - 38
     - Release 1.1: read-back of ``CONTROL`` bit 1 in a ring read,
       including a read that follows a ``CONTROL`` write in the next message.
     - none
     - No change. Bit 1 reads the ``ring_clk`` register, not the shadow. The
       write is performed at the edge that takes the next header at the
       earliest, so the read's data word, taken at least one edge later,
       carries the new value. The metal change adds the term (address 0x01,
       data word of a read, ring reset high, register set) to the other
       terms of read data bit 1 ahead of the output register.
     - Bench run ``test=ring``: writes of 0xFFFF, 0xFFFE, 0xFFFD, 0xFFFC, 2,
       3 and 1, each read back. The sign-off's equivalence check of the
       release 1.1 configuration for the changed netlist.
   * - 39
     - Release 1.2: the SRAM port gate is the wrapper's ``ICGx1``, which
       drives a 25 fF SRAM clock pin with an edge of about 400 ps at SS. The
       pins come about 165 ps after the flip-flops, beyond the 100 ps skew
       window, over the SRAM's 227 ps slew limit, and about 50 ps later at
       FF, where the write data's 25.8 ps of hold slack turns negative.
     - serious
     - The layout gives the SRAM gates the ``ICGx4`` size and feeds them
       from the register tree like release 1.1's SRAM buffers, each moved
       up the tree while that brings its SRAM pin nearer the registers' mean
       arrival (specification, section 14.4).
     - The partition's sign-off (slew, hold at FF, clock checks). The clock
       report's table of SRAM clock gates and the flat skew. The layout log
       gives each SRAM's arrival against the register mean.
   * - 40
     - Release 1.2: the gate that forces the syndromes to zero stands
       between the accumulator and the pin, and each copy of
       ``syndrome_valid`` drives ten gate inputs. Against release 1.1's
       140 ps share (+13.4 ps of slack) the ports miss by about 33 ps.
     - serious
     - The partition keeps 185 ps and the spine 726 ps (specification,
       section 14.5; partition constraints, section 4). The spine's weights,
       sum and zero test meet the shorter share.
     - The partition's sign-off port budgets, the top's sign-off slack and
       flat timing at SS across both levels.
   * - 41
     - Release 1.2: each change is invisible at the block's ports, so a
       mutant that undoes one (a gate enable held at 1, the write hold of
       the register-source slot removed, a copy of ``syndrome_valid`` stuck
       at 1) cannot be caught by the block's bench.
     - minor
     - A bench of the partition alone (``lane_partition_syndrome_tb``)
       checks that the syndromes are zero outside their valid cycle, the
       valid cadence and the values. The other mutants change no output and
       are replaced by the sign-off's proof; no assertion was added to the
       RTL.
     - The partition bench, seen to fail with the forcing removed. Mutants
       of both levels.
   * - 42
     - Release 1.2: the half-word gate of the gearbox opens on the phase's
       next value, which in main reset is not what the phase register takes.
     - minor
     - The specification, section 14.3, gives the enable outside reset and
       says that the gate stays open in reset, which costs clock pulses only.
     - Not needed: the half-word register is loaded again before any use.
   * - 43
     - Release 1.2: an SRAM write or read in the first cycle after its gate
       opens, and in the cycle in which it closes.
     - none
     - No change. The gate latches its enable, a flip-flop output, while
       ``clk`` is low, so the port gets the edge that ends the enabled
       cycle, the edge on which release 1.1's SRAM acted on the enable, and
       no edge in the cycle after.
     - Bench runs ``test=workload`` and ``test=skew``, which check every
       word sent. The review's own comparison of the deskew buffer with
       release 1.1's, not kept in the project, found no difference in
       385,420 words with random resets.
   * - 44
     - Release 1.2: read data held while ``rclk`` is stopped, with each read
       source (write register, split, memory).
     - none
     - No change. A memory slot reads in every other cycle and its data are
       held between reads, as with the read enable low in release 1.1. The
       split slot reads one edge after the word was written, on an edge with
       no write. A register-source slot never reads.
     - Bench run ``test=skew`` (3188 bits on several bit phases, every
       source) and ``test=workload``.
   * - 45
     - Release 1.2: the register-source slot's write hold across an arm, a
       loss of lock, a main reset and a realignment that changes the latest
       slot.
     - none
     - No change. Each of them clears ``reading`` before the next start at
       address 0, so every word read later was written after the hold ended.
     - Bench runs ``test=relock`` (the latest slot changes),
       ``test=resets`` and ``test=skew``.
   * - 46
     - Release 1.2: main reset, ring reset and loss of alignment with the
       gates closed.
     - none
     - No change. The gated registers (SRAM ports, gearbox word registers,
       delay line entries) have no reset, and each is loaded again before
       anything reads it.
     - Bench runs ``test=resets`` and ``test=reset_min``; the four-state
       reset check; the partition bench's run ``test=reset``.
   * - 47
     - Release 1.2: scan shift and capture with the SRAM gates, and the
       effect of ``test_mode``.
     - none
     - No change. The gates take ``scan_en`` as their test enable, so the
       SRAM clocks run in shift and follow the functional enables in
       capture. ``test_mode`` acts on the reset synchronizers alone.
     - Scan shift simulation at both levels; sign-off timing in mode
       ``shift``.
   * - 48
     - Release 1.2: the enable's setup at an SRAM gate, whose clock pin sees
       the edge before the SRAM pin, and hold at FF on the enable.
     - none
     - No change. The enables are flip-flop outputs of the deskew buffer
       with most of a cycle to spare at SS, and the gate's clock is no
       earlier than its neighbours' flip-flops at FF.
     - The partition's sign-off clock-gating checks at SS and FF.
   * - 49
     - Release 1.2: the first codeword pair after alignment and after each
       reset, with the syndromes forced to zero outside their valid cycle.
     - none
     - No change. The spine uses the syndromes only when all four
       ``syndrome_valid`` are high, so its decisions and counters are those
       of release 1.1.
     - Bench runs ``test=workload`` (25 relocks), ``test=errors`` and
       ``test=resets``; the partition bench's runs ``test=rise``,
       ``test=loss`` and ``test=reset``.
   * - 50
     - Release 1.2: a grid load in either phase of the gearbox, at offset 0
       and at a nonzero offset, with the word registers gated.
     - none
     - No change. Every load of the word register takes the half-word from
       the edge before, which its gate opened.
     - Bench runs ``test=skew`` and ``test=workload`` (all 25 bit phases). The
       review's own comparison with release 1.1's gearbox, not kept in the
       project, found no difference in 398,869 words with random grid loads
       and resets.
   * - 51
     - Release 1.2 delay line: a select that is not one-hot, which only scan
       can leave, is kept by a plain rotation, so the entries' OR or zeros
       are sent with ``tx_valid`` high until the next main reset.
     - minor
     - The rotation sets entry 0's bit whenever the other bits are clear,
       so the select is one-hot again within four edges (specification,
       section 14.6).
     - The review's own comparison with release 1.1's delay line after a
       scan-like load of the select, not kept in the project: mismatches with
       the plain rotation, none with the fix.
   * - 52
     - Release 1.2 delay line: the words sent after main reset, after
       ``lane_valid`` falls and rises again, and after a reset in
       mid-traffic.
     - none
     - No change. After edge t the output is the word taken at edge t-4,
       read from the entry written three edges before, as the shift register
       gave it. Unwritten entries are read only while ``valid_out`` is low.
     - Bench runs ``test=workload``, ``test=errors`` and ``test=resets``. The
       review's own comparison with release 1.1's delay line, not kept in the
       project, found no difference in 374,351 valid words over 400,000
       cycles with random valid falls and resets.
   * - 53
     - Release 1.2 delay line: the read multiplexer and the select's fanout
       on the path to the transmit flop.
     - none
     - No change. Release 1.1's worst delay-line path to the transmit flop
       had 214.7 ps of slack at SS (the review's own timing of run rel11's
       layout), against about 100 ps that the select and multiplexer add.
     - The partition's sign-off slack at SS and FF.
   * - 54
     - Release 1.2 layout: one gate for each 108-bit delay line entry. The
       tree builder balances each gated branch by adding levels to the free
       ones, and the partition's tree went from six levels to ten, its
       registers about 70 ps later at SS and over their 250 ps budget.
     - serious
     - One gate for each 25-bit lane word and one for the position in every
       entry, and two for each gearbox word register, so that a gate clocks
       about one leaf's worth of flip-flops (specification, section 14.4).
     - The partition's layout log (tree levels and latency) and the clock
       report of the flat run.
   * - 55
     - Release 1.2 layout: with the gates, the partition's tree is still
       about 40 ps longer than release 1.1's. The top's tree then clocked the
       spine 29 to 33 ps after the partitions' flip-flops, beyond the clock
       plan's 20 ps, because the delay buffers in front of the partition
       clock pins stopped at the pins' 150 ps budget.
     - serious
     - The 400 ps from the clock root to the partition's registers is split
       as 170 ps to the pin and 230 ps inside (specification, section 11;
       partition constraints, section 1).
     - The clock report of the flat run (spine against partitions, skew).
   * - 56
     - Release 1.2 layout: the forcing gate drives each ``syndrome`` port
       directly, and sign-off wants a buffer at every port that switches
       (472 ports failed its electrical check on a trial layout).
     - serious
     - The layout puts a buffer in front of every output that a gate drives,
       as it did for outputs that also feed cells inside. The share of 185 ps
       for the syndrome ports (row 40) includes it.
     - The partition's sign-off electrical check.
   * - 57
     - Release 1.2 layout: paths from free flip-flops into gated ones (the
       delay line's first stage into its entries, the gearbox half-words into
       the word registers) part high in the tree and took about 650 more
       hold buffers at a hold margin of 15 ps, which with the port buffers
       took the partition's utilization to 47.4%, over the 47% that its
       target allows.
     - minor
     - A hold margin of 8 ps in the partition's layout, which leaves the
       partition's hold slack at least 10 ps at FF alone and is checked
       flat, where a block reads a few ps worse.
     - The partition's sign-off hold at FF, flat timing at FF and the
       targets check (utilization).
   * - 58
     - Release 1.3 baseline at 855.6 ps: the north row's receive lanes missed
       by up to 46.7 ps flat at SS. Of the 357 ps from the die pin to the
       receive flop, 176 ps were hold delay cells that the partition put on
       every receive bit, because its receive inputs had a minimum delay of 0.
     - serious
     - The partition's receive inputs take a minimum input delay of 60 ps,
       which the top provides at FF for every copy, padding the south row's
       short lanes through the partition's fast view (specification,
       section 15.2; partition constraints, section 4).
     - The boundary report (receive inputs, FF hold of each copy) and flat
       timing at FF.
   * - 59
     - Release 1.3 baseline: 416 accumulator bits of the syndrome engine
       missed by up to 47.3 ps on release 1.2's layouts, from the logical lane
       flop's valid through the gate that cleared the schedule, the window
       select and the multipliers (-10.9 ps after a new layout at 855.6 ps).
     - serious
     - The schedule register takes ``lane_valid`` at the logical lane flop's
       input and holds the cleared schedule itself (specification,
       section 15.2). A reset, a first word after ``lane_valid`` rises, a fall
       mid-pair and a random start were worked cycle by cycle, and the register
       equals the old register and gate from the first edge on.
     - Partition bench runs ``test=rise``, ``test=loss`` and ``test=reset``,
       bench runs ``test=workload`` and ``test=relock``, equivalence with the
       RTL, flat timing.
   * - 60
     - Release 1.3 baseline: the marker lock's countdown missed by up to
       62.2 ps on release 1.2's layouts, through a 26-bit compare that selects
       its next value in the same cycle.
     - minor
     - The compare is a register set a cycle early (specification, section
       15.2). It equals the compare in every cycle in which a slot tracks,
       because a find sets both on the same edge. A new layout at 855.6 ps
       met the countdown without it, with the partition over its utilization
       limit.
     - Bench runs ``test=interval_change``, ``test=relock`` and
       ``test=workload``, flat timing.
   * - 61
     - Review of row 60: the argument that a reload leaves the counter above
       25 because it adds the marker period fails at an interval of 0, where
       the sum wraps (it still stays above 25).
     - minor
     - The RTL comment cites the interval's minimum of 10 pairs
       (specification, section 2.3).
     - Bench run ``test=interval_change``.
   * - 62
     - Review of the constraints: the partition keeps 275.6, 320.6 and
       525.6 ps on its receive, transmit and spine inputs at 855.6 ps, 85.4 ps
       less than at 941 ps, since the top's shares there are absolute. Only the
       slot and syndrome shares stay at 250 and 185 ps.
     - minor
     - The partition constraints note derives each budget at 855.6 ps.
     - The boundary report of the release layout.
   * - 63
     - Review of the constraints: the 60 ps minimum on the receive inputs is
       sound only if the top is told to deliver it. The top's own minimum at
       the die pins stays 0, and the south row's partition pins lie about
       6.5 um from the die pins.
     - minor
     - The obligation stands in the partition constraints note and the
       integration notes: at FF every receive pin of every copy changes no
       earlier than 60 ps after the copy's mean register clock arrival.
     - The boundary report (receive inputs, FF hold of each copy) and flat
       timing at FF.
   * - 64
     - Review of the constraints: the partition laid out again at 855.6 ps
       reached 47.5% utilization, over the 47% that its target allows, and
       the receive hold cells (290 cells, 19.5 um2) are only 0.22 points.
     - minor
     - The first layout with the changes is judged on utilization beside
       slack, before any other change.
     - The targets check (utilization).
   * - 65
     - Review of the specification: sections 9 and 14.5 give the syndrome
       gate as the one exception to the rule that a flip-flop takes every
       partition input and drives every output. ``lane_valid`` now also
       reaches the schedule register through a gate.
     - minor
     - Section 15.2 names the second exception, and section 14.5 points to it.
     - The boundary report (spine inputs).
   * - 66
     - Deep plan: with the window doubled to 272 cycles and a shortest
       interval of 19 pairs (12,920 bits), a group of lanes 6375 bits late
       opens a window that also catches the early group's next instance
       6545 bits later, so every attempt is refused after about one main
       reset in two.
     - serious
     - The bound is P > D + 25W, not P > 2D. Window of two superframes and a
       shortest interval of 20 pairs (specification of release 1.5,
       section 16.3).
     - Bench run ``test=skew_refused`` (two groups 6375 bits apart at 20
       pairs with three main resets released between their markers, each of
       which must align on the expected pair; a write of 19 is ignored and a
       19-pair stream never aligns).
   * - 67
     - Deep plan: a partition 142 um tall snaps to the 2.16 um partition grid
       and gives a top bounding box of 86,606 um2, over the goal of 86,500.
     - serious
     - Partition 66.906 x 141.48 um (9,466 um2), bounding box 281.124 x
       307.53 um (86,454 um2).
     - The ``die_area_um2`` goals of both deep levels.
   * - 68
     - Deep plan: a column of two 128-word SRAMs is 68.16 um on the macro
       grid, and in the lower half of a 141.48 um partition it reaches the
       south edge, over about 25 receive pins and the gearbox and marker
       rows.
     - serious
     - The columns reach about 6 um above the middle, with those rows kept
       below them.
     - The CI floorplan check (macro positions, pin sides) and pin access at
       the first placement.
   * - 69
     - Deep plan: 19 pairs (12,920 bits) is 20 bits past whole lane words, so
       each marker instance moves against the word and the phase-controlled
       runs no longer set the phase they name. One bit beyond the limit and
       241 ns are different cases (6376 and 6403 bits).
     - serious
     - Phase-controlled runs at 20 pairs (544 lane words); both refusal cases
       kept.
     - Bench runs ``test=skew`` (6375 bits on all 25 bit phases, the latest
       slot's marker bit at the aligning instance checked against the chosen
       phase), ``test=workload`` and ``test=skew_refused`` (6376 and
       6403 bits).
   * - 70
     - Deep plan: release 1.3's power window starts from the 10-pair
       alignment at about cycle 1,087; at 20 pairs the workload aligns near
       cycle 1,900, so part of the window would be idle, and a 2 mW figure
       kept under the 64-word macro's name gives the 128-word macros none.
     - serious
     - The window is taken from the deep workload's own alignment print, and
       the deep partition's limits give 2 mW to ``fakeregfile_128x64``.
     - The power check of both deep levels, whose window (cycles 2225 to
       6476) lies between the workload's alignment print (cycle 2037) and its
       loss print (cycle 6774 at 855.6 ps, 6710 at 941 ps).
   * - 71
     - Deep plan: holding release 1.3's part and the derivative in one tree
       would make two designs. The new macro's footprint is 280.9 um2, not its
       Liberty's 275.2 um2.
     - minor
     - The tree moves to the derivative; release 1.3 is built from its release
       commit. Each partition gains 187.3 um2 of SRAM.
     - The targets check (utilization).
   * - 72
     - Release 1.3 reading: the release configurations set no goal on the
       clock period, so a functional constraint file back at 941 ps would
       still pass, since the locked period is the longest allowed.
     - minor
     - The deep levels' configurations carry a goal of ``period_ns`` at most
       0.8556.
     - The goals check of both deep levels.
   * - 73
     - Release 1.3 reading: the worst flat path at SS held two hold-delay
       cells that the setup repair inserted as rebuffers, and full adders in
       the sum of four, whose GF(2) sum is an XOR.
     - minor
     - Mended at the cause in synthesis and the layout's repair (runs record
       of the deep partition).
     - Flat timing and the runs record of the deep layout.
   * - 74
     - Release 1.3 reading: at 855.6 ps the bench no longer reached the marker
       lock's branch for a candidate whose first check fails, which it reached
       at 941 ps.
     - minor
     - A false marker forms a candidate whose first check fails, at the
       signed period, and the 19-pair stream does so at every instance.
     - Bench runs ``test=relock`` and ``test=skew_refused``, and the coverage
       check at 855.6 ps.
   * - 75
     - Release 1.3 reading: about 90 drc draws on release 1.2's and 1.3's
       layouts never reached the partition's window (0,6), because the draws
       are not spread evenly over the windows.
     - minor
     - At most about 40 seeds a level are drawn on the final layouts, and the
       windows left unreached are listed with the seeds tried.
     - The release record's drc section.
   * - 76
     - RTL review: with the skew 13 bits wide the status snapshot grows by one
       bit, and the counter registers read from their old bit ranges, so
       ``POISON_COUNT`` read 0x0023 for 0x0011 at 5332 bits of skew.
     - serious
     - Every field of the snapshot and of the read multiplexer is placed by a
       named offset that follows the skew's width.
     - Bench runs ``test=ring`` and ``test=errors``, which run with skew of
       4096 bits or more, so that the skew's bit 12 is set when the counters
       are read.
   * - 77
     - RTL review: the bench, the model and the vector set still held 10 pairs,
       3188 bits and a one-superframe window. Writes below 20 are refused, so
       release 1.3's bench could not align, and a vector compare from cycle
       200 reads noise at 255 cycles of skew.
     - serious
     - The bench and the model take the depth from the design file and derive
       the limit, window and shortest interval from it. The skew run covers
       all 25 bit phases.
     - Every bench run and the model's tests.
   * - 78
     - RTL review: ``DESKEW_WORDS`` set only the skew limit, while the window,
       the shortest interval and the widths were fixed numbers. The memory
       itself holds 50 x ``DESKEW_WORDS`` bits (6400), and at 6401 bits a read
       meets a write on one address and edge.
     - minor
     - The window, the shortest interval, the address and skew widths are
       derived from ``DESKEW_WORDS``. The stated limit stays 6375 bits, one
       cycle inside the memory's bound. Only 128 words is built and verified.
     - The model's margin test at 6375, 6400 and 6401 bits.
   * - 79
     - RTL review: with ID 0xFEC4 kept, software cannot tell the deep part
       from release 1.3, and a driver that programs 16 pairs is refused
       silently and never locks.
     - minor
     - The deep part's ``ID`` is 0xFEC8 (Belluno-FEC interface, section 3.3).
     - Bench runs that read ``ID`` (``test=ring`` and each run's start).
   * - 80
     - Release 1.5 plan: the receive maximum was to leave the partition about
       190 ps, a maximum of 635.6 ps, while the south row already took
       623.6 ps (652.7 ps in four runs), and padding every receive pin of all
       four copies to the 60 ps minimum raises the row to about 680 ps.
     - serious
     - The split was chosen from layouts of both sides. At a 60 ps minimum the
       top took up to 706.5 ps (run bb5), beyond the 670 ps that the
       partition's own receive paths allow; at a 670 ps maximum it took
       654.8 ps (bb7). At a 40 ps minimum it takes 624.1 ps, and the budget is
       650 ps in and 40 ps minimum, which the partition closes (pb8). The
       partition constraints note gives both sides' cost.
     - The boundary report in ``make signoff``, both modes and corners, every
       copy; runs bb5, bb7, bb8 and pb7, pb8.
   * - 81
     - Release 1.5 plan: ``node_id``, tied at the top, is timed by the partition
       alone into ``ring_clk`` under a one-cycle bound that allows at most
       about 339 ps of input delay; a spine-input budget of 430 ps missed it by
       90.6 ps (dp15).
     - serious
     - The spine-input budget stays 300 ps and the top meets it: its layout is
       held to the budgets, and takes 231.9 to 251.1 ps (was 403.2). With the
       group unchanged ``node_id`` needs no group of its own.
     - The partition's sign-off slack; the boundary report.
   * - 82
     - Release 1.5 plan: run dp17's 2,482 added cells were laid to its 30 ps
       receive minimum, though it also raised two other groups, and 513 hold
       buffers alone take 0.33 of the 0.40 points of utilization left.
     - serious
     - Each split was laid out in the partition and its buffers and delay
       cells counted by port group (``scripts/port_cells.tcl``). Budget
       changes move the partition's hold buffers by about 200 to 400 either
       way, on groups that did not change as well (pb10 changed the transmit
       budget alone and added 25 delay cells on receive chains), so each
       choice is judged on the whole layout's cells and utilization.
     - The targets check (utilization); runs pb1 and pb7 to pb10.
   * - 83
     - Release 1.5 plan: figures of the transmit group's own use, the count of
       missed minimums and the crossing slack.
     - minor
     - Corrected in the plan; the constraints note takes its figures from the
       runs it names.
     - The partition constraints note, section 4.
   * - 84
     - Release 1.4 (rel14): the top times each copy by its timing views, so its
       repair stops where the real paths close, and the top takes more than
       four budgets (17 misses) while every crossing closes.
     - serious
     - The top's layout replaces each copy's arcs at its budgeted pins by the
       budgets (``flow/lib/budgets.tcl``), counted from the copy's late or
       early register mean, which its views now give, and from the clock
       pin's late or early arrival, as the boundary report counts them.
     - The boundary report in ``make signoff``.
   * - 85
     - Release 1.4: the boundary report was not among ``make signoff``'s own
       checks and measured the functional mode only.
     - minor
     - ``boundary-check`` runs in ``make signoff`` in both modes, and
       ``boundary-check-bad`` shows it failing on a budget 200 ps too small
       and on a budget line that it cannot read.
     - ``make own-checks``.
   * - 86
     - Found while adding shift mode: the timer passes no clock edge through a
       clock gate whose test enable is held at 1, so in shift mode every
       register behind an SRAM or word clock gate had no arrival, and the own
       flat checks left them untimed.
     - minor
     - In shift mode the own checks hold the scan enable at the scan flops'
       SE pins and leave the gates' test enable free; the boundary report
       fails on a register without an arrival.
     - The boundary report and the flat timing check in shift mode.
   * - 87
     - Release 1.4: the partition picture's key lay over its cells.
     - minor
     - The key stands in a band below the die in both pictures.
     - ``make picture``; the committed pictures.
   * - 88
     - Release 1.4: the drc draws reached 98 of the top's 162 windows over the
       SRAMs and the row channel, since the draw favours windows with more
       signal wires.
     - minor
     - Further draws on release 1.5's final layouts, three top and two
       partition draws at a time: seeds 1 to 16 at the top and 1 to 44 in
       the partition reached 148 of 162 and 26 of 27; the rest are listed.
     - The release record's drc section (``scripts/drc_windows.py``).
   * - 89
     - Release 1.6 plan: the deep part's rule of 2 x ``DESKEW_WORDS`` - 1
       cycles gives 64 words a limit of 3175 bits (119.5 ns at 941 ps,
       108.7 ns at 855.6 ps). Release 1.3 refuses only beyond 3188 bits, and
       the locked 1.0 vector set carries 3188 bits of skew, so a 120 ns link
       that release 1.3 aligns would be refused and the vector run would fail.
       In the first draft bench, model and RTL shared the formula, so no run
       would have shown it.
     - serious
     - The part states its own values as constants of the RTL, a limit of
       3188 bits, a window of 136 cycles, a shortest interval of 10 pairs and
       ``ID`` 0xFEC4 (specification, section 16.1). The RTL is release 1.3's
       but for the register crossing of release 1.7 (row 99), and both
       levels' synthesized netlists are proved equal to it with that unit in
       place of its own.
     - Bench runs ``test=vectors`` (the locked 1.0 set), ``test=skew``
       (3188 bits on every bit phase) and ``test=skew_refused`` (3189 and
       3215 bits refused). ``make eq-release13``, and ``eq-release13-bad``,
       which must fail on a copy with another ``ID``.
   * - 90
     - Release 1.6 plan: the first draft built both parts from one tree,
       which reverses row 71 and makes the repository hold two designs.
     - serious
     - The tree moves back to the 64-word part, the design that the statement
       of work describes. The deep part is built from the commit of release
       1.5 (specification, section 16).
     - The README and the release run rel16, of one design.
   * - 91
     - Release 1.6 plan, first draft: CI placed only the deep partition and
       ran early sign-off on the deep levels, so a shared constraint that
       matched nothing in a 64-word level would have landed unseen.
     - serious
     - With one design in the tree, CI runs on its levels. The limits and
       vector sets of the 64-word part are locked again.
     - CI's placement, early sign-off and floorplan check on
       ``lane_partition`` and ``belluno_fec``, and the lock check.
   * - 92
     - Release 1.6 plan: the deep partition's sign-off configuration still
       stated release 1.4's receive and transmit budgets, while its
       constraints gave release 1.5's.
     - minor
     - The partition's sign-off configuration states the same port budgets as
       its constraints (specification, section 16.2).
     - The partition's sign-off port check in run rel16.
   * - 93
     - Release 1.6 plan, figures: the partitions of the two parts differ by
       7.02 um in height, so their crossings over the other row differ by
       about as much. Power goals of four partitions at 38.5 mW and a spine
       at 12.1 mW add to 166.1 mW, above the block's 166.0 mW, so the
       block's goal binds.
     - minor
     - Figures corrected in the plan. The budgets are derived from layouts of
       the 64-word part, and each power goal is measured on its own.
     - The power check of both levels in run rel16.
   * - 94
     - Release 1.5's partition carried 93 delay cells on receive chains that
       its 40 ps minimum did not call for, and a budget change moved 200 to
       400 delay cells on groups that had not changed. On the 64-word part
       (run pc0) 1,549 delay cells took the partition to 47.5% utilization,
       over the targets check's tolerance. The layout tool's hold repair also
       padded ends that already met the 8 ps margin, about 440 delay cells at
       each of the route and ECO stages for 5 to 17 ends under it, most on
       scan-in pins.
     - serious
     - Hold repair pads only the ends that miss the margin (the layout tool's
       hooks file). The receive registers are not late in the tree; the hold
       check's late-against-early clock edges make them need 35 to 37 ps at
       FF at a 650 ps maximum, so the minimum is 45 ps (partition
       constraints note, section 4).
     - Runs hd and pc0 to pc4 (``runs/c16.rst``: 534 delay cells at 550 /
       60, 505, 46.9%), the targets check (utilization) and the delay cells by
       port group of the release run.
   * - 95
     - The top's mutant 19 (``pair_last_word`` held at 0 in the poison mux)
       survived a clean run of release 1.5 while the README counted it caught
       or set aside.
     - minor
     - On the 64-word part the mutants check sets it aside, since it changes
       scan mode alone. No input within the specification shows it: every
       pair whose lanes stay valid gets a decision, which reaches the mux
       with the pair's first parity word, and when ``lane_valid`` falls the
       delay line, the held decision and the transmit gearbox all clear.
       Only with ``scan_en`` at 1, whose clock gates collapse the delay line,
       would the held value leak.
     - The top's mutants check in run rel16, whose figures the README names.
   * - 96
     - The top timed by the partition's views (run tc0) took more than release
       1.3's receive, transmit and spine-input budgets and delivered less
       than the receive and slot-output minimums, 24 misses in the
       functional mode; held to those budgets (run tc1) its receive and
       transmit crossings could not be met and routing failed.
     - serious
     - Receive 650 ps with a 45 ps minimum and transmit 580 ps, derived from
       64-word runs of both levels; the top's layout is held to every budget.
     - The boundary report in ``make signoff``, both modes, every copy, SS and
       FF (run rel16).
   * - 97
     - Held to 650 / 45, 580 (run pc4a), the top took 647.0 ps of the partial
       syndromes' 640 ps budget on ``u_part0``: its ECO stage left three LVT
       repeaters across the spine, since the layout tool's setup repair
       weighed a further step as costing more area than its slack was worth.
     - minor
     - The top lets setup repair give up to 10% of area for 1% of the
       period; the same partition views then gave 607.6 ps.
     - Run pc4 and the boundary report in run rel16.
   * - 98
     - The first release attempt (rel16a) failed the goal of the spine's own
       cells, 12.275 mW against 12.1 mW: the top still repaired its own
       paths to 80 ps above zero, a margin taken in release 1.3 for the
       syndrome crossing, which the budgets' arcs now hold.
     - minor
     - The top's setup margin is 30 ps; its cells drew 11.93 mW on the same
       partition with every budget met (run tc3, ``runs/c16.rst``, section 4).
     - The top's power goals in run rel16.
   * - 99
     - A main reset cleared the ``clk`` half of every register crossing's
       handshake and held acknowledge low, so the ring side waited with its
       request up. ``AM_INTERVAL`` written 60 cycles into a long main reset
       reached the shadows only with the handshake after the release: the
       slots searched with the old interval and ``tx_valid`` rose one marker
       period late (544 cycles at 20 pairs; 272 after the power-up order of
       the integration notes).
     - serious
     - The handshake runs through a main reset, every captured request is
       also copied into a register without reset, and the shadows take that
       copy in the first cycle after the reset, with the update pulse.
     - Bench ``+test=reset_release`` (the write in a reset and the power-up
       order, alignment instance checked); the crossing testbench's copy
       case (``make crossing-tests``, writes 16 ``ring_clk`` cycles before
       the release in place).
   * - 100
     - Reads 60 ``ring_clk`` cycles into a main reset returned the state from
       before it (``STATUS`` 0x0017, the counters and ``LOCK`` 0x000F),
       because no snapshot is taken while the handshake waits.
     - serious
     - As row 99: snapshots go on during the reset.
     - Bench ``+test=resets`` (reads 24 and 60 ``ring_clk`` cycles into a
       reset); the crossing testbench's refresh case (at most 24
       ``ring_clk`` cycles between snapshots during a reset).
   * - 101
     - A main reset of the minimum length withdrew acknowledge for 16 to 19
       ``clk`` cycles, which can fall between two samples of the ring side's
       synchronizer at a 10 ns ``ring_clk``. The ``clk`` side captured the
       same request again and reloaded ``status_held`` while the ring side
       took its snapshot on the first acknowledge, so a snapshot edge could
       fall within one ``clk`` period of a reload, and the snapshot hold bits
       of two words.
     - serious
     - As row 99: no main reset touches acknowledge.
     - The crossing testbench at real clock periods (1,001 minimum-length
       resets a run at ``ring_clk`` 4, 8 and 10 ns, five seeds): release
       1.6's crossing gave 10 to 26 snapshot edges within a ``clk`` period of
       a reload at 10 ns, the mended one none (closest 25.7 ns).
   * - 102
     - Both resets falling together from a state with the request up and
       ``config_held`` never written: at a 20 ns ``ring_clk`` a 16-cycle main
       reset ends before the ring side has cleared its request, and the
       shadows take the unwritten value.
     - serious
     - No logic on the ``clk`` side can tell that value from a written one
       before the ring reset has acted, so when both resets are low
       ``rst_n`` rises at least 8 ``ring_clk`` cycles after ``ring_rst_n``
       (interface, section 4; integration notes, section 5).
     - The crossing testbench from that start state at 4, 10 and 20 ns (no
       unwritten value); the order broken at 20 ns must fail there, and does.
   * - 103
     - The edge-4 condition of specification section 10 rested on a request
       waiting when the reset ends, which a count of ``clk`` cycles cannot
       guarantee at a slow ``ring_clk``: at 40 to 60 ns and resets of 64 to
       100 cycles the block aligned one marker period late.
     - serious
     - As row 99: the shadows load from the copy whatever the handshake's
       phase, so the condition holds after every main reset of the minimum
       length at every ``ring_clk`` period allowed.
     - Bench ``+test=reset_release`` at ``ring_clk`` 4, 40, 50 and 60 ns,
       resets of 1 to 2 ``ring_clk`` cycles and of 16 ``clk`` cycles.
   * - 104
     - In the first layout of the mended crossing (run x0) the partition's
       registers behind its ICGx1 gates came about 30 ps after its free
       registers, and the top's tree, which balances the spine against the
       partition's latest path, clocked the spine 31.2 ps after the
       partitions (limit 20 ps), with late against early skew 102.5 ps
       (limit 100 ps) and four receive pins under their 45 ps minimum.
     - minor
     - The partition's clock step sizes its 42 register clock gates up to
       ICGx2.
     - Clock report and boundary report of run x1 and of the release run.
   * - 105
     - The documents said that a skew above the limit is always refused,
       that the five crossings run in step, and that a clear meeting an
       increment leaves 1 (or 2). Markers carry no instance number, so a
       skew of at least ``AM_INTERVAL`` x 680 - 3188 bits can align lanes of
       different instances, each node's synchronizers take edges on their
       own, and the counters count up to 2 or 4 events a cycle.
     - minor
     - Specification, sections 5.1 and 10, and interface, section 3.5, give
       what the design does.
     - Reading of the RTL; no test.
   * - 106
     - A relock without a main reset that starts inside a marker instance:
       the first window after arming misses the slots whose marker passed
       before the block armed, and an earlier attempt since the last main
       reset has already succeeded. Section 5.1 of the specification makes
       that window no refusal. Alignment comes at the same pair whether or
       not it is taken for one, so only ``STATUS.skew_refused`` can show
       it, from that window's end until the block aligns on the next
       instance. Runs ``+test=errors``, ``+test=resets`` and ``+test=ring``
       also relock inside an instance, but at the seeds tried none of their
       ``STATUS`` checks falls in that time.
     - minor
     - None needed in the design.
     - Bench ``+test=skew_refused``, its last part: at 20 pairs one lane's
       four slots lead the other twelve by 2000 bits, one cycle of
       ``rx_valid`` low on that lane makes them relock, and ``STATUS`` is
       read back to back until the block aligns again (bit 3 always 0,
       0x0013 in the reads wholly between the first window's end and the
       next instance, of which there must be one). A retry flag that is
       cleared only in main reset fails it.
