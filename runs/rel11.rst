rel11: release 1.1
==================

Run rel11 rebuilt release 1.0 and the forced-poison change from a clean
checkout of commit 397ac58, with an empty build folder, and ran ``make
signoff SIGNOFF_OPTIONS="-j 8 --record" RUN=rel11``: synthesis and both
layouts of release 1.0, its whole sign-off and own checks, then the
resynthesis of the patched RTL, the change on release 1.0's routed top
(``flow/eco_poison_all.tcl``), its views, the whole sign-off of
``signoff/belluno_fec_poison_all.toml`` with its figures written to
``runs/signoff.csv``, and the own checks of the changed top. It took 72
minutes on 8 threads, beside other runs, and make ended with an error for
the one own check that fails in both releases, the view check. The hand-off and pictures were
made from the same build afterwards.

Release 1.0 came out as in run rel1: ``lane_partition`` SIGNOFF PASS and
``belluno_fec`` SIGNOFF OPEN on ``ir`` alone, with every figure of rel1
(setup +37.4 ps, hold +17.6 ps, 180.25 mW at the top), and 28 of 30
mutants caught at the top. The ``ir`` row, tried again, read 9.43% as
before.

The change
----------

The stage took the same 34 spare cells as in run eco1c, with the mapping
report and timing report of that run, and the sign-off of the changed top
gave SIGNOFF OPEN on ``ir`` alone.

::

    PASS  frozen       8 of 8 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  rtl          7 of 7 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 1034 s
    OPEN  ir           0 of 2 items passed, 510 s
    PASS  goals        8 of 8 items passed, 0 s
      goals nets_rerouted: 417 (at most 5986)
    SIGNOFF OPEN belluno_fec_poison_all (not signed off): 30 passed; open: ir

The equivalence check proved all 1,735 registers' next states, clocks and
resets and all 422 outputs equal to the resynthesis with ``scan_en`` at 0.
The comparison with the patched RTL passed, with ten points (the eight
decision flops among them, whose forced term now comes through their scan
multiplexers) resting on 64 random runs of 20,000 cycles with no
difference. The bench passed all twelve runs on the patched sources, 400
bits a cycle and latency 15; mutants 28 of 30 and 18 of 20, with no
survivor in the new logic; lines and branches 99.7% and 99.6%. The drc
draw of the whole run passed with no violation.

.. list-table:: Release 1.0 against release 1.1, top level, run rel11.
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off setup / hold WNS (ps)
     - +37.4 / +17.6
     - +37.4 / +17.5
   * - Flat timing, func SS setup / FF hold (ps)
     - +19.3 / +16.7
     - +19.3 / +16.7
   * - Syndrome paths into the decision flops (ps)
     - 64.0
     - 63.8
   * - Poison paths into the partitions (ps)
     - 304.1
     - 289.4
   * - Skew mid-edge / late against early, SS (ps)
     - 37.4 / 76.8
     - 37.4 / 76.8
   * - Insertion delay SS / FF (ps)
     - 319.3 / 194.0
     - 319.3 / 194.0
   * - Spine against partitions, SS (ps)
     - +15.6
     - +15.7
   * - Hold-buffer area
     - 2.39%
     - 2.39%
   * - Registers on ``clk`` in the clock report
     - 12,421
     - 12,422
   * - Scan chains 0 and 4 (flops)
     - 3,428 and 597
     - 3,429 and 599
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (bound)
     - 
     - 417 (5,986)
   * - Spare cells in use
     - 0 of 224
     - 34 of 224
   * - Power on the workload
     - 180.25 mW
     - 180.25 mW

The own checks of the changed top passed but the view check, as for
release 1.0: flat timing in both modes at SS and FF, the clock report, the
targets (14 of 14), the scan shift simulation of all five chains (the three
new flip-flops judged with the others) and the four-state reset check on
the patched sources. The view check found the changed top's views
pessimistic on the ring's ports by the same 23.2 ps as release 1.0's.

What stays open or unchecked
----------------------------

- ``ir`` of the changed top, the command's fault listed for release 1.0
  (``signoff/pending``).
- The view check, as for release 1.0.
- Drc of the changed top is judged on draws. Of the 107 windows that the
  change's new wires cross, the whole run's draw and 17 further seeds
  checked 104, all passing; three windows over the partitions were not
  drawn (``runs/eco1.rst``).
- The bench knows the load edge of a ``CONTROL`` write only within the
  specification's window, so the exact first pair against that edge rests
  on the equivalence proof (design review, row 28), and no run tests a
  ``CONTROL`` and an ``AM_INTERVAL`` write carried by one handshake.
- A shadow of ``poison_all`` that reset to 1 instead of 0 passes every
  run, since no codeword is decided before the shadow is loaded after a
  main reset (specification, section 13.3).
