Release 1.0 run
===============

Release 1.0 is commit ``bacb4e8``. Its layout is the flow of commit
``0a83eca`` (the frozen outline with a 16 µm column between history SRAM B and
the register files, and the ECO's shift pass), and its committed views are
those of that layout. Run rel-c is one uninterrupted ``make signoff THREADS=8``
from a clean checkout of ``bacb4e8``. It repeated the layout and every
sign-off figure of run rel-b below, which had been built in steps, and ended
with SIGNOFF OPEN: 25 checks pass, and mutants, slack, clocks and electrical
stay open on their pending rows. The block is not signed off.

Run rel-c
---------

The checkout was cloned at ``/work/rel-c``, so that sign-off found the locked
limits beside it, and ``make signoff THREADS=8`` ran from synthesis to the own
checks without a stop (02:52 to 07:20). A second run shared the machine from
04:06 on, so the stage times below are longer than rel-b's.

.. code-block:: text

   1_synth 150 s  2_floorplan 88 s  3_scan 88 s  4_global_place 1160 s  5_place 154 s  5_1_stitch 202 s
   5_2_tree 252 s  5_2_reorder 256 s  5_2_cts 316 s  5_2_shift 215 s  5_3_global_route 1192 s
   5_3_route 4289 s  5_4_eco 397 s  5_4_eco_shift 162 s  6_final 403 s  6_gds 22 s  views 657 s

   5_2_cts           timing: setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 8.3 ps     (7,062 hold buffers)
   5_2_shift         timing: setup WNS 1392.8 ps, TNS 0.0 ps, hold WNS 6.4 ps   (1,008 hold buffers)
   5_3_global_route  timing: setup WNS -12.5 ps, TNS -12.5 ps, hold WNS 5.7 ps  (617 hold buffers, no overflow)
   route             44399, 8333, 6080, 335, 75, 11, 5, 5, 0 violations by round
   5_3_route         timing: setup WNS -43.6 ps, TNS -1820.7 ps, hold WNS -7.9 ps

   SIGNOFF OPEN mousebird_bce (not signed off): 25 passed; open: mutants, slack, clocks, electrical;
     not applicable: frozen, antenna, levels, faults, record

Every stage figure above equals rel-b's. ``--record`` wrote the 16 figures of
``runs/signoff.csv`` again, and the file did not change. The checks that
failed in rel-b only on their removed pending rows, routing and LVS, pass, and
``lock`` passes. The sign-off took 80 minutes, most of it in the routing check
(4,790 s) while the other run routed.

The own checks followed. ``clock_report`` failed with rel-b's figures (SS
insertion 410.7 ps on ``clk_smp`` and 376.1 ps on ``clk_mac``, skew 104.2 and
102.8 ps at SS and 94.4 and 109.1 ps at FF), so ``make signoff`` ended with
exit status 2. ``cell_mix`` (SLVT 3.3%), ``scan_shift`` (16 chains, 3,496 shift
cycles), ``floorplan_final`` (8 of 8), ``xprop`` and ``occ`` passed. ``occ``
passed within the run this time, with the two buffer models of commit
``4e23574``: 2,000 captures for each of four seeds on the RTL and on the final
netlist at SS and FF, exactly two pulses each from the selected controller,
narrowest phase 471.6 ps against 75 ps, and the shortened pulse failed as it
must.

Run rel-b
---------

How the run was made
~~~~~~~~~~~~~~~~~~~~

The checkout was cloned clean at commit ``9626f11`` and built with ``make
views`` (7 threads) from synthesis to the hand-off views. It was then moved
forward to commit ``5695da3``, which changed only the ECO stage, and ``make
views`` (8 threads) rebuilt the ECO, final, GDS and view stages, because the
stages rerun on their inputs' content and every earlier stage's inputs were
unchanged. The views were committed in ``6fcb6e0``, the checkout moved to it,
and ``make signoff THREADS=8`` ran the sign-off (``signoff run -j 8 --record``)
and the own checks with nothing left to rebuild. Run rel-c repeated it as one uninterrupted run.

A sign-off of the same routed database with the ECO's first version ran before
(the probe below). It found the hold misses that the ECO's second version
mends.

.. code-block:: text

   1_synth 107 s  2_floorplan 61 s  3_scan 61 s  4_global_place 884 s  5_place 109 s  5_1_stitch 127 s
   5_2_tree 150 s  5_2_reorder 157 s  5_2_cts 238 s  5_2_shift 155 s  5_3_global_route 913 s
   5_3_route 2464 s  5_4_eco 253 s  5_4_eco_shift 119 s  6_final 269 s

   5_2_cts           timing: setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 8.3 ps     (7,062 hold buffers)
   5_2_shift         timing: setup WNS 1392.8 ps, TNS 0.0 ps, hold WNS 6.4 ps   (1,008 hold buffers)
   5_3_global_route  timing: setup WNS -12.5 ps, TNS -12.5 ps, hold WNS 5.7 ps  (617 hold buffers, no overflow)
   route: 0 violations after detailed routing                                   (8 rounds)
   eco: setup slow WNS      -43.6 ps before,       7.3 ps after
   eco: hold fast WNS        -7.9 ps before,       0.1 ps after
   eco: shift pass, hold fast WNS -7.1 ps before, 0.1 ps after
   6_final           timing: setup WNS 7.3 ps, TNS 0.0 ps, hold WNS 0.1 ps

The final layout has 148,371 cells and 27,745 µm² of cells (61% of the core),
with 4,936 SLVT cells (3.3%).

Verdict and checks
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL mousebird_bce (not signed off): 22 passed; failed: routing, lvs; open: mutants, slack,
     clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - rebuilt, size, structure, design, equiv, bench, coverage, placement, crossings, rtl, gatesim, grid, drc, parasitics, corners, macros, power, ir, constrained, exceptions, sdc, goals
     - pass
     - coverage 99.7% of lines and 97.8% of branches; ``rtl`` 7 of 7; gate-level bench 24 of 24; IR drop 1.99% VDD and 1.86% VSS; power 146.0 mW on the workload at TT; die 46,708 µm²
   * - routing, lvs
     - fail
     - only on their pending rows from full-4: no marker, no short and no open remain, and the rows are removed
   * - slack
     - open
     - hold -4.0 ps at FF in shift from ``ring_update`` to ``u_ring.update_toggle_reg/D``, one endpoint; every other item passes, setup 7.3 ps at SS
   * - clocks
     - open
     - ``clk_smp`` port skew 69.4 ps at SS against 50 ps (128 of 1,157 port registers); clock slew 113.7 ps at TT against 60 ps on 169 of 17,497 pins
   * - electrical
     - open
     - slew 321.6 ps against 320 ps at FF on ``grant_fifo.slot[0].entry_gate.gate_cell/CLK``
   * - mutants
     - open
     - 25 of 30 against 26, and 18 of 20 in control
   * - lock
     - not applicable
     - the run's checkout had no locked limits beside it; ``signoff lock`` in the project gave LOCK PASS
   * - record
     - not applicable
     - the run wrote ``runs/signoff.csv``

``--release`` was not run, because the verdict is not SIGNOFF PASS.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``clock_report``
     - fail
     - SS insertion 410.7 ps (``clk_smp``) and 376.1 ps (``clk_mac``) against 350 ps; skew 104.2 and 102.8 ps at SS, 94.4 and 109.1 ps at FF, against 80 ps; ``clk_ring`` 285.8 ps and 17.1 ps
   * - ``cell_mix``
     - pass
     - SLVT 3.3% (4,936 of 148,371 cells)
   * - ``scan_shift``
     - pass
     - 16 chains of 261 to 1,164 flops on the final netlist, 3,496 shift cycles, every flop checked
   * - ``floorplan_final``
     - pass
     - 8 of 8: outline 2:1, utilization 61.1%, macros, keep-outs, pin sides, routing layers, scan flops
   * - ``xprop``
     - pass
     - no control output unknown in 1,208 samples after reset
   * - ``occ``
     - fail in the run, pass when repeated
     - The run stopped at ``no simulation model tests/cells/BUFx12_ASAP7_75t_R.sv``, a cell type that this layout's repair put in the controllers' fan-in. With that model and ``BUFx24_ASAP7_75t_L`` added, ``make occ`` was repeated on the same netlist and SPEF and passed: 2,000 captures for each of four seeds on the RTL and on the final netlist at SS and FF, exactly two pulses each from the selected controller, narrowest phase 471.6 ps against the 75 ps limit, and the shortened pulse failed as it must.

Capture mode by domain
~~~~~~~~~~~~~~~~~~~~~~

Capture at speed is timed with the functional periods, 1.0 ns on ``clk_smp``
and 1.25 ns on ``clk_mac``, and closes in both domains at both corners.
``runs/path_groups.txt`` gives every path group's worst slack and the worst
capture path of each clock.

.. list-table:: Capture mode, worst slack by clock
   :header-rows: 1

   * - clock
     - setup at SS
     - hold at FF
     - worst setup path at SS
   * - ``clk_smp``
     - 17.0 ps
     - 0.1 ps
     - ``u_correlator_bank.lag[5].path[0].component[0].tree.clear_reg`` to ``u_correlator_bank.rep2_sum[1033]_reg``
   * - ``clk_mac``
     - 7.9 ps
     - 1.7 ps
     - ``u_solver.hold_lag_select[25]_reg`` to ``u_solver.lane[3].unit.operand_b_re[3]_reg``

Crossings and the ring domain stay out of at-speed capture, because a capture
pulses only one domain. Nothing launched in one domain is captured in another
in the same capture, and the ring domain has no controller and takes no
pulse. The capture constraints therefore keep the crossings under their
functional bound of one ``clk_smp`` period with no hold check, and time the
ring domain on ``scan_clk`` at the shift rate, with that reason written beside
them and in the clocking chapter.

Probe and ECO
~~~~~~~~~~~~~

The probe sign-off ran on the same routed database with the ECO of commit
``9626f11``, which mended setup but left hold at FF:

.. code-block:: text

   fail hold/func/FF: -0.002422 ns, u_correlator_bank.rep2_sum[1495]_reg/QN to
        u_result_hold.lag[9].held.field_hold[10].value[15]_reg/D; 8 of 36460 endpoints miss
   fail hold/shift/FF: -0.007113 ns, grant_fifo.slot[3].value[2]_reg/QN to grant_fifo.read_data[2]_reg/D;
        17 of 36528 endpoints miss

In the functional misses every data cell was already RVT, and the capturing
register sat behind a gate on a tree net of 21 loads and 144 fF, which clocked
it 80 ps after the launching register at FF. The ECO now also tries the
launching register's clock gate one flavour slower, and two gates went from
SLVT to LVT. In shift, the crossings between ``clk_mac`` and ``clk_smp``
become ``scan_clk`` paths between two trees, which the functional pass does
not time. A second pass with the shift constraints slowed 16 cells.

A third version (run eco-port) took every input 10 ps early in the shift pass,
to cover the input delays' reference register, which differs between a
session with both corners and sign-off's one corner. ``ring_update`` stayed
14.6 ps short in that view and 66 input registers were slowed for the margin
alone, so it was stopped and not kept.

Not run
-------

- ``signoff run --release``, since the verdict is not SIGNOFF PASS.
- A sign-off of run rel-a, the rebuild of the old floorplan, which repeated
  full-5's figures to global routing and its 7 router markers.
