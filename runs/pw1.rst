pw1 to pw4: release 1.2 from first layout to sign-off
======================================================

Runs pw1 to pw4 laid out release 1.2 at both levels with the layout flow at 8
threads (a whole level in one to two minutes), and measured power with the
sign-off command's power check (``--only power``) in the steady window of run
pw0. Each judged one change at the final stage, and the records below give
what it decided. They ran on the working tree as it then stood, between
commits 7cb772f and 260bdc5.

1 SRAM gates and the forced syndromes (pw1)
-------------------------------------------

The first layout took the RTL of specification sections 14.1 to 14.3. Two
things went wrong, both as the review had foreseen (design review rows 39
and 40).

::

    gates 6 levels up, arrival 413.5 ps against a register mean of 340.1 ps (SS)
    clock clk corner slow mean_register_latency_ps 403.9 budget_ps 400.0
    syndrome[534] (output)  535.27  561.29  -26.02 (VIOLATED)

The wrapper's ``ICGx1`` drives an SRAM clock pin of 25 fF slowly, so the
clock stage moved each SRAM's gates up to the root of the tree, which loaded
its upper levels with long wires and made every register 64 ps later. With
the gates swapped to ``ICGx4`` they went two levels up and reached their pins
within 10 ps of the register mean (the register mean 341 ps). The forcing
gate then left the syndrome ports 23 ps short of the 140 ps share, which
moved to 175 ps (+2.7 ps in the flow).

The power check gave the partition 33.27 mW (49.11 in pw0) and the spine's
cells 10.33 mW (16.13). The SRAMs fell from 31.49 to 17.19 mW: 3.02 mW for
each of three, and 0.13 mW, its leakage, for the slot of ``u_part0`` that
reads its write register, whose writes the change holds. The partition's
standard cells drew 16.08 mW, above the target of 15.9 mW. The spine lost
the 4.6 mW of its syndrome buffers and 1.7 mW of the logic behind them
(``u_syndrome_combine`` 2.98 to 0.15 mW, ``u_poison_broadcast`` 3.36 to
0.47 mW).

2 The delay line (pw2)
----------------------

The partition's next largest group was the delay line, 540 flip-flops
shifted on every edge (1.29 mW in pw0). With four entries written in turn
(specification, section 14.6) it drew 0.70 mW, and the partition's standard
cells 15.66 mW, under the target. Its utilization rose from 46.1% to 46.9%.

3 The clock tree and the clock plan (pw3)
-----------------------------------------

The layout of pw2 had a partition tree of ten levels, where release 1.1's
had six, and its registers' mean latency was 402 ps against the budget of
400 ps; a gate for each 108-bit entry made the tree builder add levels to
every free branch. With a gate for each 25-bit lane word (and two for each
gearbox word) the tree has seven levels and a mean of 369 ps (design review,
row 54).

::

    [INFO CTS-0017]     Max level of the clock tree: 10.
    [INFO CTS-0901]  Latency 254.1 - 263.5 ps, skew 9.4 ps
    [INFO CTS-0017]     Max level of the clock tree: 7.
    [INFO CTS-0901]  Latency 215.8 - 224.8 ps, skew 9.0 ps

The top then clocked the spine 29 to 33 ps after the partitions, and the
flat clock report failed on the balance of 20 ps and, once, on 103.0 ps of
late against early skew; the delay buffers in front of the partition clock
pins would have taken the pins over their budget of 150 ps. The clock plan
now gives 170 ps to the pin and 230 ps inside (row 55), and the top's
balance came to -2.0 ps in the flow and +2.7 ps flat.

4 Port buffers and hold buffers (pw4)
-------------------------------------

A whole sign-off of the partition failed its electrical check:

::

    fail port_buffers: 472 ports meet logic with no buffer or pad between: syndrome[0], ...

The layout now buffers every output that a gate drives (row 56), and the
syndrome ports met their share only after it moved to 185 ps. The 600 port
buffers, and about 650 more hold buffers on paths from free into gated
flip-flops, took the utilization to 47.4%. A hold margin of 8 ps instead of
15 ps in the partition's layout took it back to 46.9%, with a hold slack of
9.6 ps at FF in sign-off and 10.4 ps flat (row 57).

5 Figures
---------

The table gives the partition at each step, with the power check's figure
in the steady window (the spine's own cells at the top).

.. list-table:: Partition by run (setup at SS).
   :header-rows: 1

   * - Run
     - Utilization
     - Setup (ps)
     - Power (mW)
     - Standard cells (mW)
   * - pw0 (release 1.1)
     - 46.6%
     - +13.4
     - 49.11
     - 17.62
   * - pw1
     - 46.1%
     - met (flow)
     - 33.27
     - 16.08
   * - pw2
     - 46.9%
     - met (flow)
     - 32.85
     - 15.66
   * - pw4 (sign-off trial)
     - 46.9%
     - +30.9 (sign-off)
     - 32.66
     - 15.47

The sign-off trial of pw4 passed every check of the partition but
``record``, whose figures are release 1.1's until a release run writes them.
Its flat timing passed in both modes at SS and FF (setup +23.2 ps, hold
+10.4 ps) and its clock report met every limit (skew 27.1 ps mid-edge,
82.3 ps late against early, insertion 395.7 ps, spine +2.7 ps, hold buffers
3.57%).

6 Not run
---------

The whole-run power of pw1 to pw3 was measured for the partition only
(22.68 mW at pw1). pw2 and pw3 were not checked by sign-off.
