Balancing buffers and gate copy trees
=====================================

Run rel-h met every sign-off timing item but left the insertion delay at
375.2 ps (``clk_smp``) and 394.8 ps (``clk_mac``) at SS against 350 ps. Its
routed paths showed delay buffers of the tree builder on both the gated and
the ungated branches, six of them behind the ``clk_mac`` mux on the way to
``u_solver.best[4]_reg``, the latest register of that domain:

.. code-block:: text

     2    9.0   54.1   37.6  121.9 ^ occ_mac.shift_mux.mux_cell/Y (AO22x2_ASAP7_75t_SL)
     1    2.7   11.1   21.0  142.9 ^ delaybuf_64_clk_mac/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    2.4    7.8   14.1  215.4 ^ delaybuf_69_clk_mac/Y (BUFx12f_ASAP7_75t_SL)
     1    2.5    7.9   14.2  229.6 ^ clkbuf_regs_3_clk_mac/Y (BUFx12f_ASAP7_75t_SL)
    ...
    16   10.8   24.3   49.4  373.3 ^ clkbuf_leaf_60_grant_fifo.pointer_sync[0].read_sync.clock_regs/Y (BUFx8_ASAP7_75t_SL)

Padding on rel-h's tree
-----------------------

The tree of rel-h (``5_2_tree.odb``) was walked from each mux with OpenSTA
on the placement estimate, by a script of this session that is not kept in
the flow. For every register it added up the delay of the delay buffers above
it (the padding) and of the buffers that the tree builder puts below a gate
copy (the copy's own tree). The arrival less the padding is the depth of a
register's branch as the builder built it, before balancing.

.. list-table:: rel-h's tree at SS, placement estimate (ps)
   :header-rows: 1

   * - domain
     - arrival
     - mean padding
     - latest register's padding
     - arrival less padding
     - less padding and copy trees
   * - ``clk_smp``
     - 321.5 to 385.3
     - 50.4
     - 47.2
     - 261.5 to 363.6
     - 261.5 to 338.1
   * - ``clk_mac``
     - 346.1 to 407.2
     - 54.3
     - 112.9
     - 254.0 to 373.1
     - 254.0 to 341.3

Almost every register is padded (12,705 of 12,804 in ``clk_smp``), and the
latest ones are padded branches, not the deepest. The deepest unpadded
branches end below gate copies whose own trees take about 31 ps. The
builder pads every branch to the depth that it planned for, and that plan
runs past its own deepest branch.

Change
------

The tree stage (``flow/cts.tcl``) now takes two steps after the tree builder.
First, each gate copy drives its registers directly, and the builder's
buffers below it are removed (3,330 buffers below 1,110 copies). A copy holds
at most 12 registers within 20 µm and is sized for its group, so it needs no
tree. Second, the delay buffers are trimmed from the root down. The deepest
branch without padding is found, and a delay buffer is removed while every
register below it stays no more than ``TREE_SKEW_TARGET`` (60 ps) earlier
than that branch. The step runs twice, since removed buffers load their
drivers more:

.. code-block:: text

   cts: 3330 buffers below 1110 gate copies removed
   cts: pass 1, clk_smp deepest unpadded branch 340.1 ps, 35 of 39 delay buffers removed, estimate 280.6 to 340.1 ps
   cts: pass 1, clk_mac deepest unpadded branch 340.6 ps, 63 of 70 delay buffers removed, estimate 280.7 to 340.6 ps
   cts: pass 2, clk_smp deepest unpadded branch 348.2 ps, 1 of 4 delay buffers removed, estimate 289.0 to 348.2 ps
   cts: pass 2, clk_mac deepest unpadded branch 349.0 ps, 2 of 7 delay buffers removed, estimate 292.6 to 349.0 ps

The balancing that the builder did between the gated and ungated branches
is kept where it was needed, because a buffer stays wherever removing it
would bring any register below it too early.

.. list-table:: Tree stage on rel-h's placement, ``scripts/clock_report.tcl``, placement estimate (ps)
   :header-rows: 1

   * - tree
     - ``clk_smp`` SS
     - ``clk_mac`` SS
     - ``clk_smp`` FF
     - ``clk_mac`` FF
   * - rel-h
     - 321.5 to 385.3 (63.8)
     - 346.1 to 407.2 (61.1)
     - 212.9 to 262.3 (49.4)
     - 225.1 to 260.6 (35.5)
   * - copies without trees, trimmed padding
     - 284.3 to 341.6 (57.3)
     - 302.4 to 353.4 (51.0)
     - 183.7 to 233.0 (49.2)
     - 191.7 to 241.9 (50.1)

``clk_ring`` was not changed and stayed at 309.2 to 324.8 ps at SS on this
estimate.

Run rel-i
---------

Run rel-i built commit ``3d10ff6`` with ``make THREADS=10`` in a clean
checkout, from the clock tree stage on. The earlier stages were those of run
rel-h, whose inputs are the same to the byte, so their signatures matched and
make did not rerun them. Commit ``829cee3`` adds rel-i's LEF and Liberty views
and removes the insertion pending row, and ``signoff run -j 9 --record`` ran
from a clean checkout of it on the same build.

.. code-block:: text

   5_2_cts           timing: setup WNS -2.9 ps, TNS -2.9 ps, hold WNS 6.8 ps     (5,285 hold buffers)
   5_2_shift         timing: setup WNS 1398.8 ps, TNS 0.0 ps, hold WNS 10.0 ps   (1,777 hold buffers)
   5_3_global_route  timing: setup WNS 46.0 ps, TNS 0.0 ps, hold WNS 6.1 ps      (101 hold buffers, no overflow)
   5_3_route         timing: setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 7.0 ps       (0 violations)
   eco: no violation on the routed database, nothing to change                   (setup, func and shift passes)
   PASS clk_smp slow insertion from the clock port 330.6 ps, limit 350.0 ps
   PASS clk_mac slow insertion from the clock port 339.9 ps, limit 350.0 ps

.. list-table:: Run rel-h against run rel-i
   :header-rows: 1

   * - item
     - rel-h
     - rel-i
   * - insertion at SS, ``clk_smp`` and ``clk_mac`` (limit 350 ps)
     - 375.2 and 394.8 ps
     - 330.6 and 339.9 ps
   * - insertion at FF
     - 251.2 and 256.0 ps
     - 222.0 and 226.6 ps
   * - skew at SS (FF), ``clk_smp`` and ``clk_mac`` (limit 80 ps)
     - 69.4 (49.9) and 71.7 (43.0) ps
     - 49.6 (40.0) and 56.5 (45.7) ps
   * - setup after detailed routing, SS
     - -20.3 ps
     - 9.7 ps
   * - ECO
     - 6 swaps in the setup pass, shift hold -2.9 to 1.6 ps
     - nothing to change in any pass
   * - setup and hold at sign-off
     - 7.1 ps at SS, 1.6 ps at FF
     - 9.7 ps at SS, 7.0 ps at FF
   * - hold buffers: tree repair, shift repair, global route
     - 6,025, 1,274, 194
     - 5,285, 1,777, 101
   * - port skew in the fast clocks, worst
     - 30.3 ps
     - 25.6 ps
   * - clock slew at TT (limit 60 ps)
     - 39.6 ps
     - 39.3 ps
   * - cells, final; SLVT share; utilization
     - 151,415; 5.6%; 63.9%
     - 147,623; 3.2%; 61.9%
   * - power on the workload, TT
     - 150.8 mW
     - 148.5 mW

The sign-off gives SIGNOFF OPEN with 28 checks passing, and only the mutant
draw stays open, as in rel-h (25 of 30 against 26; the survivors are those
of the specification's verification section). Every own check passes:

.. code-block:: text

   SIGNOFF OPEN mousebird_bce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   own checks passed: clock_report cell_mix scan_shift floorplan_final xprop occ

The skew fell with the insertion, because the trimming keeps every register
within 60 ps of the deepest branch on the estimate and the routed spread
stayed below that. Hold repair needed 330 fewer buffers in all. The latest
registers at SS are now ``u_sample_input.window_data[182]_reg`` (``clk_smp``)
and ``u_solver.solve_cancelled_reg`` (``clk_mac``), on unpadded branches.
The SRAM clock buffers hang on tree nets as before, and removed delay buffers
above them moved them with the registers of the same branch. No timing item
through the SRAMs failed. ``.ci/run`` on a clean clone of commit ``829cee3``
with an empty home folder gave 4 passed, 0 failed.

Gate selection in one proc
--------------------------

Commit ``9cd0ec5`` moves the selection of the fast domains' clock gates,
which the copy step and the collapse step of the tree stage both made, into
one proc. The tree stage was rerun with ``make tree THREADS=10`` on rel-i's
stitched database. Its log lines equal rel-i's, and ``5_2_tree.odb`` is the
same file to the byte (``cmp``), so the stages after it are rel-i's.
