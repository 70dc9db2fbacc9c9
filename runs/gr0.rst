gr0 to gr4: release 1.2 at the 855.6 ps grade, and the fixes
=============================================================

Run gr0 timed release 1.2's routed layouts (run rel12, commit 70d2c47) flat
at 855.6 ps, with the functional constraints of both levels changed in the
period alone. Runs gr1 to gr4 laid out both levels again at 855.6 ps, each
with one more change, and were timed flat the same way (``make flat-timing``
on extracted parasitics, SS and FF, both modes). They ran at 8 threads on
working trees of commit 95e8bca with the changes named below, which later
landed as commits 8bafdab and ff95546.

1 Release 1.2's layouts at 855.6 ps (gr0)
-----------------------------------------

Setup at SS failed on 503 endpoints, worst -62.2 ps, TNS -7.14 ns. Hold at FF
(+10.4 ps) and shift mode (+1545 ps) were unchanged, since neither depends on
the period.

::

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing  result
    func   slow        -62.2      -7142.2      503       32.8          0.0        0  MISS
    func   fast        172.0          0.0        0       10.4          0.0        0  PASS

The table below groups the failing endpoints by start and end register,
over all four copies. Cells counts the data path from the launching
register's output, and the longest stage is the largest single cell and
wire delay on it. No path reads an SRAM or ends on a clock gate's enable,
and only the receive group crosses a port of the block.

.. list-table:: Failing endpoints of gr0 at SS, by cause.
   :header-rows: 1
   :widths: 30 8 9 8 9 36

   * - Start, end
     - Count
     - Worst (ps)
     - Cells
     - Longest stage (ps)
     - Cause
   * - ``lane_word_valid`` to the syndrome engine's accumulators
     - 416
     - -47.3
     - 12 to 18
     - 151.7
     - The valid clears the schedule after its register, then fans out to
       every window select of 60 syndromes
   * - ``am_lock.state_q`` and ``search_age_q`` to ``countdown_q``
     - 16
     - -62.2
     - 16 to 21
     - 101.9
     - The find selects the 26-bit counter's load behind a shared adder
   * - ``countdown_q`` to ``countdown_q``
     - 8
     - -27.5
     - 20
     - 126.8
     - The 26-bit compare with 25 selects the next value in the same cycle
   * - ``interval_q`` to ``marker_period_q``
     - 20
     - -54.4
     - 17 to 19
     - 97.8
     - 680 x interval - 25, four terms, in one cycle
   * - Partition ``symbol_valid`` to the spine's poison and error flops
     - 10
     - -46.3
     - 19 to 23
     - 82.7
     - The syndrome crossing: the forcing gate, the wire to the spine, the
       weights, sum and zero test
   * - ``rx_data`` to ``receive_q``, north row
     - 17
     - -39.9
     - 6 to 11
     - 137.0
     - Hold cells of the partition on every receive bit (below)
   * - ``previous_q`` to ``check_pass_q``
     - 8
     - -18.0
     - 13
     - 151.2
     - The marker check's offset select
   * - ``lane_word`` to the accumulators
     - 8
     - -15.3
     - 12 to 14
     - 142.5
     - The window select and multipliers

The receive path of ``u_part2``'s ``rx_data[209]`` shows where the north
row's cycle goes. Of the 354 ps from the die pin to the flip-flop, the top's
four buffers across the south row take 96 ps and the partition's input buffer
and two hold cells 246 ps: the partition's receive inputs carried a minimum
input delay of 0, so its hold repair padded every receive bit for the south
row's short lanes.

::

    425.0  804.3 ^ input external delay
     24.5  844.1 ^ rebuffer7924/Y (BUFx6f_ASAP7_75t_L)
     ...
    134.0 1045.4 ^ u_part2/input2880/Y (HB1xp67_ASAP7_75t_R)
     79.4 1124.8 ^ u_part2/hold5777/Y (HB1xp67_ASAP7_75t_R)
     33.2 1158.0 ^ u_part2/hold6578/Y (HB1xp67_ASAP7_75t_R)
    -39.9   slack (VIOLATED)

2 The layouts at 855.6 ps (gr1 to gr4)
--------------------------------------

gr1 laid out release 1.2's RTL with the period changed and nothing else. The
flow's repair closed every group inside the partition but the accumulators
from ``lane_word_valid`` (-10.9 ps), by upsizing, which took the partition's
utilization to 47.5%, over the 47% that its target allows. The north row's
receive lanes still failed (-46.7 ps on ``u_part3``), behind the same hold
cells. Each later run added one change, in the order of the table above
where a change was needed:

- gr2: the port budgets split again at 855.6 ps and the receive inputs'
  minimum input delay of 60 ps (design review, rows 58 and 62 to 63). The
  receive hold cells left the partition, the top padded the south row, and
  both levels met timing.
- gr3: the schedule register and the marker compare decided a cycle early
  (rows 59 and 60).
- gr4: SLVT cells allowed in the layout's timing repair, at both levels.

.. list-table:: Runs gr1 to gr4, flat timing and partition.
   :header-rows: 1
   :widths: 10 14 14 14 16 16 16

   * - Run
     - Flat setup SS (ps)
     - Flat hold FF (ps)
     - Failing
     - Partition utilization
     - SLVT cells (partition, top)
     - Partition power (mW, cells)
   * - gr1
     - -46.7
     - not run
     - 14
     - 47.5%
     - 0, 0
     - not run
   * - gr2
     - +13.1
     - +10.1
     - 0
     - 46.8%
     - 0, 0
     - not run
   * - gr3
     - +10.7
     - +11.4
     - 0
     - 46.6%
     - 0, 0
     - 34.98 (16.93)
   * - gr4
     - +39.3
     - +9.9
     - 0
     - 46.4%
     - 11.2%, 2.7%
     - 35.01 (16.96)

In gr3 the worst flat path was the syndrome crossing into the spine's poison
flops (+10.7 ps), then ``marker_period_q`` (+19.1 ps) and the countdown's
find select (+29.0 ps). In gr4 the timing repair swapped 2,832 of the
partition's 25,244 cells and 633 of the top's 23,076 to SLVT, 9.6% of the
block's cells against the specification's 25%, and the worst flat path was
the syndrome crossing into the spine's error flops (+39.3 ps). The SLVT cells
raised the partition's leakage at TT from 0.525 to 0.565 mW, and its power
in the steady window by 0.03 mW, under the goals of 38.5 and 17.5 mW. The
release takes gr4's settings, since they hold the most margin at each level
(+19.0 ps at the partition's ports, +38.8 ps at the top in the flow) with
the least area.

The marker period and the countdown's find select were left as they are:
they met 855.6 ps in every layout from gr1 on, with 19 ps or more in gr3.
Hold repair and sign-off figures of the chosen settings are in the record
of the release run.
