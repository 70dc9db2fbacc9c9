pw0: power of release 1.1 in the steady window
===============================================

Run pw0 measured release 1.1's layouts, as run rel11 built them from commit
397ac58, with the sign-off command's power check (``--only power``) over the
bench's steady traffic, 1,200 to 5,200 ns of the ``test=workload`` run, at TT
with each SRAM taken as its Liberty's figure plus 2 mW. The window's bounds
come from the workload's own log, which prints ``[1087] aligned`` and then
``[5757] alignment lost (main reset)``; the 25 resets and relocks that follow
measure latency and carry little traffic. The whole-run figures are those of
run rel11's sign-off. ``scripts/power_breakdown.py`` sums the check's
``power/instances.tsv`` by cell class and by RTL unit.

1 Totals
--------

The block's figure counts the four partitions at the partition's own figure
and adds the spine's cells.

.. list-table:: Release 1.1 power (mW).
   :header-rows: 1
   :widths: 40 20 20

   * - Level
     - Steady window
     - Whole run
   * - ``lane_partition``
     - 49.11
     - 42.54
   * - ``lane_partition`` standard cells
     - 17.62
     - 11.11
   * - ``belluno_fec`` own cells (spine)
     - 16.13
     - 10.09
   * - Block (four partitions and the spine)
     - 212.58
     - 180.25

2 Partition
-----------

The partition's breakdown by class in the window is below.

::

    Class          Cells  mW
    SRAM           4      31.49
    flip-flop      2822   6.16
    clock gate     9      0.00
    clock tree     195    2.22
    hold buffer    1151   0.20
    repair buffer  2890   2.45
    port buffer    890    0.98
    logic          17582  5.61

The units that draw most are listed below (buffers are repair, hold and port
buffers; an unnamed cell counts with the first named cell that it feeds).

::

    Unit                                 Cells  flip-flops  logic  buffers  total
    u_receive...u_deskew_buffer.u_sram   331    0.00        0.01   0.01     31.51
    u_syndrome                           13108  2.18        4.52   1.91     8.61
    (clock tree)                         195                                 2.22
    u_receive.u_rx_gearbox.g_slot[*]     2211   0.88        0.28   0.19     1.35
    u_transmit.u_delay_line              1304   1.15        0.10   0.04     1.29
    u_receive.g_slot[*].u_am_lock        3873   0.69        0.35   0.08     1.12
    (ports)                              1319   0.00        0.23   0.85     1.08

Each SRAM draws 5.87 mW, of which 5.74 mW is the Liberty's energy on every
edge of both clock pins: both pins take the free-running ``clk``, though the
deskew buffer reads and writes every other cycle and the latest slot never
reads. The ports' buffers carry the partial syndromes, which change in
every cycle.

3 Spine
-------

The spine's own cells in the window are below.

::

    Class          Cells  mW
    flip-flop      1732   2.54
    clock tree     143    0.98
    hold buffer    1510   0.27
    repair buffer  8068   10.04
    port buffer    222    0.05
    logic          10238  2.25

    Unit                  Cells  flip-flops  logic  buffers  total
    u_reorder_crossbar    7399   1.70        0.47   2.96     5.13
    u_poison_broadcast    3408   0.02        0.84   2.50     3.36
    u_syndrome_combine    3265   0.00        0.86   2.12     2.98
    (ports)               3438   0.00        0.08   2.68     2.76

The repair buffers on the partial syndromes, from the partitions' pins to the
weights and the zero test (``u_syndrome_combine``, ``u_poison_broadcast``),
draw 4.6 mW, and the logic that they feed 1.7 mW more, though the spine reads
them once a pair. The crossbar's and the transmit lanes' buffers carry
traffic in every cycle.

4 Not run
---------

Timing, the clock report and sign-off were not run again: the layouts are
run rel11's, and its figures stand.
