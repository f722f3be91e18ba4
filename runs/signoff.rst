Sign-off of the first full pass
===============================

``signoff run signoff/mousebird_bce.toml -j 14 --record`` ran on the final
layout of run full-1 (routed in route-2, ECO stage skipped with ``ECO=0``),
in the func, shift and capture modes at SS, TT and FF. The run had not ended
when the pass landed, so eight checks gave no verdict and the run gave no
final line. The own checks ran on
the same database beside it. The worst setup and hold path of every mode and
corner is in ``runs/worst_paths.txt``, written by ``scripts/path_excerpts.py``
from the run.

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, design, bench, coverage, mutants
     - pass
     - lines 99.7%, branches 97.7%; mutants as in CI, survivors 11, 17, 19, 20, 90 and 108
   * - size, structure, equiv
     - pass
     - synthesis to layout equal with ``scan_en`` low (196 s)
   * - rtl
     - fail
     - ``mac_grant_ready`` and 1,510 of 17,233 register next states differ from the RTL
   * - gatesim
     - fail
     - 23 of 24; ``test=reset_edge`` fails on the final netlist from every start
   * - crossings, macros, placement, grid, power, parasitics, corners
     - pass
     -
   * - lvs
     - pass
     - 7 of 7
   * - drc
     - fail
     - 269 markers in four rules, all on the clock trunk's wide rule (100 of 496 windows)
   * - electrical
     - fail
     - slew over its limit on 197 to 319 pins, worst 585 ps at the ring test mux; 89 ports without a buffer
   * - slack
     - fail
     - setup -104.3 ps at SS (func, capture); hold -14.4 ps at FF (func), -102 ps in shift
   * - ir
     - fail
     - 4.07% on VDD and 4.17% on VSS against 2.5%, at ``u_delay_line.ram[6]``
   * - routing
     - fail
     - 843 markers, 828 of them Rect_Only on M5 on clock nets under the trunk's wide rule (3,056 s)
   * - clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not reported
     - still running when the pass had to land; the SDC audits of shift and capture at SS had run for over 40 minutes, and no ``runs/signoff.csv`` was written
   * - antenna, frozen, rebuilt
     - N/A
     - no antenna rules in the kit; nothing frozen or rebuilt

.. code-block:: text

   fail setup/func/SS: -0.10434 ns (at least 0), u_solver.hold_lag_select[1]_reg/QN to u_solver.lane[3].unit.operand_b_re[9]_reg/D; 543 of 36394 endpoints miss, by 11.21 ns in all
   fail hold/shift/SS: -0.10213 ns (at least 0), u_ring.update_toggle_reg/QN to u_lambda_table.update_sync.toggle_sync.stage_1_reg/D; 305 of 36397 endpoints miss, by 20.9 ns in all
   fail drop/VDD: 4.0694 % (at most 2.5), 28.5 mV at u_delay_line.ram[6].slice_ram.register_file (267.028, 51.648)
   fail rule/M5.W.3: 69 of 'M5 horizontal width may not be an even integer multiple of its minimum width'

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``scripts/clock_report.tcl``
     - fail
     - SS insertion 427.6 ps (``clk_smp``) and 474.9 ps (``clk_mac``) against 350; ``clk_mac`` skew 83.4 ps at SS against 80; FF 291.9 and 322.6 ps, skew 52.6 and 65.6 ps; ``clk_ring`` 233 ps and 9 ps
   * - ``scripts/cell_mix.tcl``
     - pass
     - SLVT 2.6% (3,833 of 145,707 cells) against 32%; utilization 60.9%
   * - ``tests/scan/shift.py``
     - pass
     - 16 chains of 261 to 1,163 flops loaded and checked twice on the final netlist
   * - ``flow/check_floorplan.tcl`` on the final layout
     - pass
     - 8 of 8 after two fixes to the check itself (below)
   * - ``tests/xprop/run_xprop.sh``
     - pass
     - no control output unknown in 1,208 samples after reset
   * - ``tests/occ/run_occ.sh``
     - pass
     - 400 captures, two pulses each, no runt

The floorplan check had only run on placed databases. On the routed one it
first stopped on a wire query that ``dbWire`` does not offer, and then counted
the 573,416 fillers as used area (96.1%). It now walks each wire with
``dbWireDecoder`` and leaves spacer cells out, and passed.

Causes and next steps
---------------------

* Setup: one select register in the solver drives every lane and window;
  copies of it near its loads, or the ECO stage, are the fix.
* Shift hold: every domain shifts on ``scan_clk``, so crossings become
  single-clock paths between two different trees. The flow times func only
  and repairs none of them.
* DRC: the trunk rule's widths (0.048 µm on M5, 0.064 µm on M6 and M7) are
  even multiples of the minimum, which the deck bars; odd multiples are needed.
* Slew: the ring test mux was moved to the middle of its 269 registers, and its
  ``scan_clk`` and select nets run there unbuffered.
* IR drop: the register files' M4 pins need more M4 to M5 connections.
* ``rtl`` and ``gatesim`` need their causes found; neither is a layout fault
  that sign-off has shown.
