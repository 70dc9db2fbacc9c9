synth1: first synthesis of both levels
======================================

The first synthesis of the full RTL (commit 1b75cb5 and its working tree)
was run at the slow corner with LVT and RVT cells, every register kept and
the functional constraints read. It set the number of syndromes and the
first partition frame.

.. list-table:: Synthesis at NUM_SYNDROMES = 30.
   :header-rows: 1

   * - Level
     - Effort
     - Cells
     - Registers
     - Area (um2)
     - WNS estimate (ps)
   * - ``lane_partition``
     - medium
     - 21,207
     - 2,834
     - 3,476
     - -51
   * - ``lane_partition``
     - high
     - 20,128
     - 2,834
     - 3,403
     - -35
   * - ``belluno_fec``
     - medium
     - 13,339
     - 1,730
     - 1,642
     - +6
   * - ``belluno_fec``
     - high
     - 11,939
     - 1,730
     - 1,585
     - +3

The syndrome engine is about 11,500 cells of the partition at 30 syndromes
and about 7,600 at 20, measured by synthesis of the unit alone. The planned
partition is 24,000 cells, and scan, the clock tree and repair add 15% or
more, so NUM_SYNDROMES stays at 30, the setting nearest the plan within 20
to 30. It also keeps the check at its strongest: any error of up to 30
symbols is found.

At medium effort the partition's worst path was the engine's valid signal,
which fans out to about 300 accumulator enables (-198 ps before repair).
High effort rebuilt that fan-out and was adopted (15 s against 4 s). The
remaining worst paths (the marker countdown in ``am_lock``, -42 ps, and a
counter behind the ring crossing at the top, -76 ps before repair) were left
to placement, which closed them.
