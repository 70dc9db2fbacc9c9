Belluno-FEC integration notes
=============================

Belluno-FEC is delivered as one hardened block, ``belluno_fec``, which holds
its four partitions and the spine. The chip carries 16 instances, one for
each direction of each port. These notes give what chip integration needs
beside the ports and registers of the Belluno-FEC interface document.

1 Hand-off views
----------------

``make all`` builds every view from the repository. The views of each level
are listed below. Views of ``lane_partition`` are needed only to time or
check the top in a hierarchical flow.

.. list-table:: Views built by make.
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``build/LEVEL/9_final.gds``
     - Layout, kit cells and partitions merged; the SRAMs are black boxes
   * - ``build/LEVEL/9_final.lef``
     - Abstract with pins and obstructions
   * - ``build/LEVEL/9_final_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, each written in a session with its corner alone
   * - ``build/LEVEL/9_final.v``
     - Netlist after routing and ECO
   * - ``build/LEVEL/9_final.spef``
     - Extracted parasitics
   * - ``build/LEVEL/9_final.sdc``
     - Constraints as the layout was timed
   * - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``
     - Constraints by mode, as sign-off reads them

2 Outline and pins
------------------

The block is an L. Its northeast corner is left free for the neighbouring
port's link-training controller, and the annex under it holds no logic.
Receive pins are on the south edge, transmit pins on the north edge, and ring,
clock, reset and test pins on the west edge. Signals use M1 to M7. Supplies
are carried on M8 and M9, and the chip's bumps connect to the M9 straps.

2.1 Annex under the notch
~~~~~~~~~~~~~~~~~~~~~~~~~

The annex is kept free of logic by a soft placement blockage and is filled
at the end of the layout flow. It contains decap cells, which take almost all
of its area, their well taps and a few filler cells. The figures below are
read from the final layout by ``make annex-report`` and give the decoupling
that the block adds to the chip's supply at each corner. The capacitance of
each decap cell is simulated with ngspice on the kit's extracted netlist
(``make decap-capacitance``), with the cell's own wiring and device
capacitances but without the supply rails and the grid above them.

.. include:: generated/annex.rst

3 Clocks and timing
-------------------

``clk`` must be a 941 ps clock from the same source as the SerDes lane words.
The port budgets are counted from the mean arrival of ``clk`` at the block's
registers, as the constraints state with the sign-off helper's
``at_mean_arrival``, so the chip's tree must deliver ``clk`` to the pin with
the latency that the timing views assume. ``ring_clk`` is asynchronous to
``clk`` and runs at 250 MHz or slower. In shift mode both clocks run at
10 ns, with ``scan_en`` and ``test_mode`` high.

4 Register ring
---------------

The node numbers 0 to 4 are fixed inside an instance, and an addressed node
answers every message with its number. Two instances on one chain would
therefore both be reached by the first of them, so each instance must have a
ring segment of its own from the chip's ring controller: ``ring_in_*`` from
the controller, and ``ring_out_*`` back to it. A message passes an instance
in at most 12 ``ring_clk`` cycles, and responses leave in the order of their
requests.

5 Resets
--------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and may be released
at any time. Each must stay low for its minimum length: 16 ``clk`` cycles and
8 ``ring_clk`` cycles. Either may be applied alone. Release ``ring_rst_n``
first at power-up, so that the configuration is in place before marker search
starts, or program ``AM_INTERVAL`` afterwards, which makes every slot search
again.

6 Test
------

Five scan chains run from ``scan_in[4:0]`` to ``scan_out[4:0]``. Chains 0 to
3 run on ``clk`` and chain 4 on ``ring_clk``. Chain lengths are printed by the
scan shift simulation (``tests/scan``) for the current layout. Scan flip-flops
of the library have an inverting output, so a chain's output may be the
complement of its input.

7 Power
-------

The block's power on the bench's sustained workload is given with the
sign-off run in the README. The SRAMs are modelled with 2 mW each, because
their views carry no power. The static IR-drop budget is 2.0% at the top and
1.0% in each partition, against the bump pattern assumed by the sign-off
configuration of the top.
