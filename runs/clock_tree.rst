Clock trees on the LAGS 10 placement
====================================

The trees were built on the stitched database of run stitch-5 by
``flow/cts.tcl`` (``make tree``), and measured by ``scripts/clock_report.tcl``
with parasitics estimated from placement and clock wires on M5. The insertion
delay counts from the clock port, controller included, to each register's
clock pin; skew is the spread of those arrivals in one domain. Each trial
below took about three minutes with 5 to 12 threads.

Runs
----

.. list-table:: Insertion and skew at SS (FF in brackets)
   :header-rows: 1

   * - run
     - change
     - ``clk_smp`` insertion
     - ``clk_smp`` skew
     - ``clk_mac`` insertion
     - ``clk_mac`` skew
   * - tree-1
     - controllers moved beside their clock pins
     - 494 ps (341)
     - 90.0 ps (76.4)
     - 437 ps (294)
     - 66.6 ps (54.4)
   * - tree-1b
     - as tree-1, with ``-balance_levels``
     - 494 ps
     - 90.0 ps
     - 437 ps
     - 66.6 ps
   * - tree-2
     - controllers moved to the middle of their registers
     - 536 ps (347)
     - 72.2 ps (60.9)
     - 468 ps (297)
     - 63.5 ps (53.3)
   * - tree-3
     - as tree-2, with a buffer beside each clock pin
     - 457 ps (315)
     - 59.3 ps (57.2)
     - 500 ps (335)
     - 82.5 ps (66.3)

``clk_ring`` stayed at 268 to 287 ps and 12 ps at SS in every run.

tree-1 moved each controller beside its pin, because the placer had pulled the
``clk_mac`` controller to the south edge, next to ``scan_clk``, 150 µm from its
own pin in the north. The tree builder then moved each mux, the root of its
tree, to the middle of the domain, and left the controller's gate at the pin
driving about 115 µm of unbuffered wire:

.. code-block:: text

   1   20.90   53.51   32.23   89.53 ^ occ_smp.capture_gate.gate_cell/GCLK (ICGx4_ASAP7_75t_SL)
   2    8.26   67.62   77.68  167.20 ^ occ_smp.shift_mux.mux_cell/Y (AO22x2_ASAP7_75t_SL)

tree-2 moved the whole controller to the middle instead. The gate and mux then
took 22 and 44 ps, but the long wire moved to the port's own net, which the
SDC drives with ``BUFx2_ASAP7_75t_R``:

.. code-block:: text

   2   26.53  212.12  113.24  113.24 ^ clk_smp (in)

tree-3 put a ``BUFx12f_ASAP7_75t_SL`` beside each pin, which took ``clk_smp``
from 536 to 457 ps and its skew to 59 ps. ``clk_mac`` came out 32 ps later and
its skew 2.5 ps over the limit, with ten balancing buffers on its latest
branch, six of them right after the mux. ``-balance_levels`` changed nothing.
tree-3 is the flow's tree.

What is left
------------

Insertion misses 350 ps at SS in both fast domains (457 and 500 ps), and
``clk_mac`` skew misses 80 ps at SS by 2.5 ps. At FF every domain meets both
limits. On the latest ``clk_smp`` branch, about 150 ps pass before the mux
output (port, pin buffer, the port net's two tree buffers, gate and mux), 64 ps
in four balancing buffers behind the mux, and the rest in seven tree levels
and the leaf. The balancing buffers delay the ungated registers to the depth
of the gated branches, which have a clock gate and two more levels each. A
shallower gated branch (a stronger gate driving its registers directly) and a
trunk of its own are the next steps; neither was tried.
