Runs x0 and x1: layouts of the mended register crossing
=========================================================

The register crossing of release 1.7 runs its handshake through a main reset
and copies every captured request into a register without reset (commit
3f93baa). The change adds 23 flip-flops to the spine and 3 to each partition,
and the first synthesis gave 21,522 partition cells (21,448 in release 1.6's
run pc0). Both levels were laid out again from synthesis with the flow and
settings of release 1.6, at 8 threads.

1 Run x0: the spine clocked late
--------------------------------

Run x0 met timing at both levels and in flat timing (+22.7 ps setup at SS,
+3.3 ps hold at FF), but the clock report and the boundary report failed.

::

    MISS late against early spread 102.5 ps at SS
    MISS spine +31.2 ps from the partitions at SS
    func: u_part0/rx_data[3] is reached 35.3 ps after the registers, under the 45 ps minimum, at FF
    func: u_part0/syndrome[157] takes 647.6 ps of a 640 ps budget at SS

The spine's flops arrived at 375.9 ps on average at SS, the partitions' at
344.0 to 346.0 ps. Timed alone, the partition's registers spread over 30 ps
of late arrival (219.8 to 250.6 ps behind the clock pin), and every one of
the latest sat behind one of the RTL's ICGx1 gates (the gearbox's
``aligned_q`` and ``word_q``, the marker lock's ``match_q``), whose output
takes 36.4 ps and leaves a 40.8 ps slew into its leaf buffer. The partition's
view gives that latest path as its ``max_clock_tree_path``, and the top's tree
builder balances the spine against it, so the spine came 36.6 ps after the
partitions' mean at the tree step. The flow's answer, a buffer in front of
each partition clock pin, would have taken the pins to 181.3 ps at SS against
the 170 ps pin budget, so the step was taken back. Run x1b tried a BUFx2 in
its place on the top alone and reached 177.7 ps; it was stopped.

2 Run x1: register gates at ICGx2
---------------------------------

Run x1 sizes the partition's 42 register clock gates (all but the SRAM port
gates, which were already ICGx4) up to ICGx2 before the partition's tree is
built (commit e7fe581). The top's tree step then read +15.3 ps, took one
buffer a pin and ended at -9.6 ps, with the pins at 145.0 to 145.9 ps.

.. list-table:: Runs x0 and x1 at SS (FF where named), flat over both levels.
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - x0
     - x1
     - Limit
   * - Spine against partitions (ps)
     - +31.2
     - -14.3
     - 20
   * - Skew mid-edge, late against early (ps)
     - 49.8, 102.5
     - 29.5, 76.2
     - 100
   * - Insertion delay, SS and FF (ps)
     - 409.6, 246.4
     - 345.9, 213.0
     - 600
   * - Flat setup at SS, hold at FF (ps)
     - +22.7, +3.3
     - +31.1, +8.1
     - 0
   * - Boundary report
     - 9 misses
     - PASS
     - every group
   * - Top cells
     - 37,677
     - 30,764
     -
   * - Partition utilization (%)
     - 46.32
     - 46.42
     - 46 +- 1

Run x1's final databases were the same, byte for byte, as a rebuild in the
working tree, and its own checks passed but the view check (9 differences,
listed as before) and, at first, the scan shift simulation, which had no
model of the ICGx2 cell; with the model it passed. The release run rel17
rebuilt the same layouts from a clean checkout (``runs/rel17.rst``).
