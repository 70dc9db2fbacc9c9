eco1: mapping the forced poison onto spare cells
=================================================

Runs eco1a to eco1d developed the release 1.1 change (forced poison,
specification section 13) as a metal-only change of release 1.0's routed
top level (``flow/eco_poison_all.tcl``, ``make eco-layout``). Each run reads
``build/belluno_fec/9_final.odb``, takes spare cells and rewires them, routes
the changed nets, and reports the slack of the syndrome and poison paths
before and after. Each stage run takes about ten seconds, as detailed
routing only repairs the regions that the change touches. The resynthesis
of the patched RTL (``make eco-synth``) gave 11,975 cells and 1,735
registers, against 11,956 and 1,732 for release 1.0; the three new
registers keep their RTL names (``u_registers.poison_all_register``,
``u_registers.u_crossing.config_held[20]`` and ``config_out[20]``).

Forced term in the decision logic (eco1a)
-----------------------------------------

The first mapping forced the two AOI211 gates that decide the pair's two
codewords: one half of each gate's no-error test and its enable input were
each ANDed with the inverted shadow of ``poison_all`` by a spare NAND2 and
inverter. The sign-off's equivalence check of that netlist against the
resynthesis passed, but setup failed.

::

    setup SS, watched syndrome paths               64.0      -90.8
    u_poison_broadcast.poison[6]$_SDFF_PP0_/D  required 1155.71  actual 1246.49  -90.78 (VIOLATED)

The nearest free spare NAND2 lay 22 um from the decision gate, so the
syndrome path, which the zero test makes the latest path into the decision
flops, gained two gates and about 90 um of wire (+164 ps). No spare lies
nearer, as the top's groups stand on a 23 um grid.

Forced term through the scan multiplexers (eco1b)
-------------------------------------------------

The decision flops are scan flops, so the forced decision now enters
through their scan multiplexers and leaves the D logic as released. The
select becomes ``scan_en`` or (``poison_all`` and a valid decision), and the
scan input the chain or, outside shift, 1. In functional mode each flop
therefore loads its released D term or 1, which the equivalence check
proves against the resynthesis with ``scan_en`` at 0. In shift the select
is 1 and the chain passes. This took two NOR2 and two inverters for the
select (one inverter for each row of partitions), and an inverter and a
NAND2 for each flop's scan input.

The syndrome paths kept their slack (64.0 ps at the decision flops). Two
further faults followed, and were mended in the order of the patch table:

- The read-data term of ``CONTROL`` bit 1 first took a spare NOR2 45 um from
  the released OAI322 that it loads, whose slew then read 0.426 ns against
  0.32 at SS (the sign-off's electrical check). The NOR2 that loads the
  OAI322 now takes the nearest spare first, 25 um away.
- The crossing of the new bit from ``config_held[20]`` to ``config_out[20]``
  was not listed, since the spare flip-flops keep their spare names. The
  configuration lists it by those names, with the same scheme and reason as
  bits 0 to 19.

Stitching the new flip-flops (eco1c)
------------------------------------

The design review of the change (rows 36 and 37) found that the three
spare flip-flops were on no chain, so a capture pattern could not control
the shadow of ``poison_all``, and that the scan shift simulation exempted
every spare flip-flop from its verdicts. The two ``ring_clk`` flip-flops now
join chain 4 ahead of the control register, and the shadow joins the
``clk`` chain of ``config_out[19]``. The scan shift simulation judges a
clocked spare flip-flop as any other flop: on the netlist before the
stitching it failed (three flops on no chain), after it chain 4 has 599
flops and chain 0 3,429, and all five chains shift without a mismatch.

Bound on rerouted nets (eco1d)
------------------------------

The detailed router moves nets besides the change's own to clear its first
pass's violations (324 after the first pass here), and the number moved
changes with small edits of the patch: 234 nets in eco1b, 417 in eco1c. The
bound of the sign-off's goal is therefore derived from the change's global
routes rather than from a run: the change's 71 nets and every net whose
global route shares a gcell and a layer with one of theirs, 5,915, which
the stage counts before it routes in detail.

.. list-table:: Figures of the change's runs (top level, SS setup, FF hold).
   :header-rows: 1

   * - Figure
     - Release 1.0
     - eco1a
     - eco1b
     - eco1c
   * - Syndrome paths at the decision flops (ps)
     - 64.0
     - -90.8
     - 64.0
     - 63.8
   * - Poison paths into the partitions (ps)
     - 304.1
     - 
     - 289.6
     - 289.4
   * - Decision flops' select, setup / hold (ps)
     - untimed / 99.2
     - 
     - 117.9 / 158.6
     - 113.0 / 157.4
   * - Spare cells taken
     - 0
     - 20
     - 34
     - 34
   * - Nets rerouted (sign-off frozen check)
     - 
     - 
     - 234
     - 417

The poison paths lose 14.7 ps because four decision flops take their scan
input from a buffer that also drives a partition's poison input, and the
inverter of the new scan input loads that buffer. The syndrome paths lose
0.2 ps in eco1c from neighbouring wires that the router moved. Both stay far
above zero, and the stage stops on any negative slack at SS or FF, since
the change as mapped needs no hold or setup repair.

Drc of the change's wires
-------------------------

The windows that the change's new wires cross were taken from the routed
DEFs of release 1.0 and of the change: every 10 um window of the check's
grid (29 x 30 over the die) that a wire of one of the 418 nets whose
routing differs passes through, 107 windows. Seeds 0 to 17 of the drc check
were then drawn on the changed top's GDS, each in a folder of its own, and
each run's windows were identified from its own cuts (the square that every
shape of the cut but the added tap touches). Seed 0 is the draw of the
release run's whole sign-off. Every draw passed with no violation and no
marker beyond the stock rules (92,221 to 102,221 stock markers a draw).

.. list-table:: Windows crossed by the change's wires that the draws reached.
   :header-rows: 1

   * - Seeds
     - Windows added
     - Covered
   * - 0
     - 72
     - 72 of 107
   * - 1, 2
     - 19
     - 91
   * - 3 to 8
     - 9
     - 100
   * - 9 to 12
     - 3
     - 103
   * - 13 to 17
     - 1
     - 104 of 107

Three windows stay undrawn: x 9.694 to 19.388 um, y 175.122 to 184.851 um
(over ``u_part2``), x 116.327 to 126.021 um, y 165.393 to 175.122 um and
x 126.021 to 135.715 um, y 155.664 to 165.393 um (over ``u_part3``). Each
holds few signal wires of the top, which the draw favours, so further seeds
reach them rarely; the last five seeds added one window.
