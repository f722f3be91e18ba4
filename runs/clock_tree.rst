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

Trees without balancing buffers
-------------------------------

The trials below started from the stitched database of run full-2 and were
measured as above, with 2 threads. A trial took 6 to 8 minutes. tree-3 is
the flow's tree rebuilt on the same database, for reference. The last three
rows, marked base, ran on the stitched database of the rebuild, where
``clk_smp`` has 12,804 registers. tree-14 is the flow's tree now.

.. list-table:: Insertion and skew at SS (FF in brackets)
   :header-rows: 1

   * - run
     - change
     - ``clk_smp`` insertion
     - ``clk_smp`` skew
     - ``clk_mac`` insertion
     - ``clk_mac`` skew
   * - tree-3
     - the flow's tree before these trials
     - 464 ps (319)
     - 67.0 ps (61.6)
     - 498 ps (334)
     - 82.5 ps (66.3)
   * - tree-5
     - gates as ``ICGx8DC``, ``-clk_nets`` without the gated nets
     - 498 ps (330)
     - 118 ps (92.7)
     - 474 ps (322)
     - 118 ps (96.4)
   * - tree-6
     - gates held back, then hung on the nets that drive leaf buffers
     - 531 ps (419)
     - 187 ps (188)
     - 606 ps (499)
     - 301 ps (298)
   * - tree-7
     - as tree-6, with a port-net repeater and a buffer behind each mux
     - 539 ps (424)
     - 187 ps (188)
     - 628 ps (512)
     - 303 ps (300)
   * - tree-8
     - a second tree builder run for the fast domains
     - no tree
     -
     -
     -
   * - tree-9
     - gated registers hidden during the build, gates as sinks, repeater
     - 407 ps (285)
     - 120 ps (94.4)
     - 381 ps (275)
     - 118 ps (95.8)
   * - tree-10
     - as tree-9, with ``-no_insertion_delay``
     - 443 ps (295)
     - 118 ps (77.4)
     - 387 ps (284)
     - 128 ps (111)
   * - tree-11
     - gated registers in the register tree, gates in place of leaf buffers
     - 427 ps (305)
     - 96.7 ps (82.8)
     - 348 ps (249)
     - 68.8 ps (63.4)
   * - tree-12
     - as tree-11, fast controllers at the centre of the registers' box
     - 398 ps (287)
     - 96.7 ps (82.8)
     - 348 ps (250)
     - 68.8 ps (63.4)
   * - tree-13
     - as tree-12, clusters of 24 within 35 µm
     - 399 ps (288)
     - 96.0 ps (81.6)
     - 380 ps (281)
     - 97.4 ps (92.9)
   * - tree-12, base
     - tree-12 on the rebuilt database
     - 382 ps (267)
     - 81.7 ps (64.0)
     - 355 ps (256)
     - 79.6 ps (71.8)
   * - tree-14, base
     - as tree-12, controller registers left in the build
     - 403 ps (278)
     - 81.7 ps (64.0)
     - 376 ps (267)
     - 79.6 ps (71.8)
   * - tree-15, base
     - as tree-14, gates as ``ICGx5``
     - 406 ps (276)
     - 85.7 ps (61.9)
     - 389 ps (269)
     - 94.0 ps (75.7)

``clk_ring`` stayed at 284 ps and 12.4 ps at SS in every trial but tree-5,
where the ring's gated nets were listed and came out unbalanced (57.8 ps),
and tree-10, where ``-no_insertion_delay`` gave it 93.4 ps of skew.

tree-5 listed the port nets, the roots and the ring domain's gated nets in
``-clk_nets``, so that the fast domains' gates drove their registers
directly. The tree builder still built the gates a tree of their own as
macro sinks, with clusters of four gates up to 168 µm across:

.. code-block:: text

   [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 168.

tree-6 and tree-7 took the gates off the root net during the build and hung
them afterwards on the nets that drive leaf buffers. There are only 32 such
nets in ``clk_smp`` and 8 in ``clk_mac``, so the gates piled up on them and
lay up to 108 µm from the driver:

.. code-block:: text

   35  165.79  133.61   45.92  342.77 ^ clkbuf_5_3__f_grant_fifo.output_gate.clock/Y (BUFx12f_ASAP7_75t_SL)
   18   13.50   37.33  194.48  537.25 ^ u_result_hold.lag[9].held.field_hold[3].field_gate.gate_cell/GCLK (ICGx8DC_ASAP7_75t_SL)

tree-8 built the ring domain first and the fast domains in a second run of
the tree builder, which stopped in its characterization
(``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``).

tree-9 kept one run and hid the gated registers instead, so that each gate
was a bare sink. The gates then formed the tree builder's macro tree, which
it balanced against the register tree from the gates' Liberty delay. The
gated registers of ``clk_smp`` came out 120 ps ahead of the ungated ones,
and a ``clk_mac`` gate placed 99 µm from its registers drove them through
71 ps of wire. ``-no_insertion_delay`` (tree-10) puts gates and registers in
one tree, but it also unbalanced the ring domain's gated branches.

tree-11 is the adopted structure. While the tree is built, the gated
registers hang on the root net like the others, and the gates are hidden.
Afterwards each gate (``ICGx8DC``, moved to the middle of its registers)
takes the input of the leaf buffer that drove most of its registers, and
the leaf buffers left without loads are removed (499 on full-2). A gated
register then sees one gate where an ungated one sees one leaf buffer, and
no delay buffer is needed. ``clk_mac`` met both limits at SS and FF. tree-12
moved the fast domains' controllers from the mean of their registers to the
centre of their bounding box, where the tree builder roots the H-tree, and
brought ``clk_smp`` 30 ps earlier. Larger clusters (tree-13) made
``clk_mac`` worse.

``flow/cts_repair.tcl`` inserted 17,797 hold buffers behind tree-12 on
full-2, against 8,505 behind the flow's old tree. The port budgets take a
controller register as their reference pin (``occ_mac.armed_reg`` and
``occ_smp.armed_reg``), and tree-12 clocked those registers from the
repeated port net, about 160 ps ahead of their domain at FF. tree-14 leaves
them in the build, where the tree builder delays them to within 30 ps of
the domain's mean, at the cost of its two buffers on the port net (21 ps on
every register). Gates as ``ICGx5`` (tree-15) load the tree less but drive
their registers more slowly, which made both domains worse.

The latest ``clk_smp`` branch of tree-14 passes a net that drives leaf
buffers and gates. The gates' clock pins (5.9 fF each) load it far more
than the leaf buffers that they replaced:

.. code-block:: text

    4   17.02   23.08   26.27  265.73 ^ clkbuf_4_6_0_grant_fifo.output_gate.clock/Y (BUFx12f_ASAP7_75t_SL)
   28  137.36  146.00   52.47  318.20 ^ clkbuf_6_25_0_grant_fifo.output_gate.clock/Y (BUFx12f_ASAP7_75t_SL)
    1    0.60   21.74   83.98  402.18 ^ clkbuf_leaf_379_grant_fifo.output_gate.clock/Y (BUFx8_ASAP7_75t_SL)

Timing repair on the rebuilt database
--------------------------------------

``flow/cts_repair.tcl`` ran once behind tree-14 on the rebuilt database,
with 2 threads, in 14 minutes. The flow's old tree on the same database is
shown for comparison.

.. list-table:: Repair after the tree (base)
   :header-rows: 1

   * - tree
     - setup WNS before
     - hold WNS before
     - setup buffers
     - hold buffers
     - setup WNS after
     - hold WNS after
   * - old tree
     - -166.4 ps
     - -56.3 ps
     - 19
     - 9,252
     - -0.5 ps
     - 7.3 ps
   * - tree-14
     - -501.5 ps
     - -67.7 ps
     - 26
     - 10,031
     - -0.1 ps
     - 8.5 ps

The clock network of tree-14 (buffers, gates and muxes reached from the
clock ports) has 1,331 cells and 497 µm², against 2,993 cells and 731 µm²
in the old tree. The ``ICGx8DC`` gates take 324 µm² of it. The SLVT share
after repair is 1.1%.

What is left
~~~~~~~~~~~~

At SS ``clk_smp`` misses the insertion limit by 53 ps and the skew limit by
1.7 ps, and ``clk_mac`` misses insertion by 26 ps. Both domains meet both
limits at FF, and ``clk_ring`` is unchanged. The late registers sit behind
nets that carry many gates, as above. A leaf-sized buffer ahead of each
gate on a crowded net would restore the load that the tree builder planned
for. The 21 ps of the tree builder's port-net buffers could also go, if the
controller's registers reached the mean by other means. Setup before repair
fell from -166 to -502 ps, and its worst path starts at the register behind
``clkbuf_leaf_379`` above. Hold repair needed 779 more buffers than behind
the old tree.

Gate delay against leaf delay
-----------------------------

Two more trials ran on the stitched database of run rel-a (the rebuild from
a clean checkout of commit ``fc06007``, whose stages to global routing repeat
full-5's figures exactly), with tree-14 changed in ``flow/cts.tcl`` and measured as
above with 2 threads. Neither change was kept in the flow.

.. list-table:: Insertion and skew at SS (FF in brackets)
   :header-rows: 1

   * - run
     - change
     - ``clk_smp`` insertion
     - ``clk_smp`` skew
     - ``clk_mac`` insertion
     - ``clk_mac`` skew
   * - tree-14, rel-a
     - the flow's tree
     - 440.5 ps (326.0)
     - 119.7 ps (111.2)
     - 370.7 ps (265.4)
     - 93.7 ps (78.6)
   * - tree-16
     - each tree net with gates and more than 12 loads split among copies of its buffer (28 copies)
     - 440.5 ps (326.0)
     - 119.7 ps (111.2)
     - 370.7 ps (265.4)
     - 93.7 ps (78.6)
   * - tree-17
     - each gate fed one tree level higher than the leaf buffer that it replaces
     - 555.3 ps (399.3)
     - 234.5 ps (184.4)
     - 431.5 ps (335.1)
     - 131.1 ps (134.5)

The latest ``clk_smp`` register in tree-14 sits behind a gate of
``tap_output``. The net ahead of it is not crowded, but the gate takes 117 ps
at SS to drive its 32 registers, where a leaf buffer takes about 30 ps:

.. code-block:: text

    8   58.14   34.39   38.65  310.20 ^ clkbuf_6_61_0_grant_fifo.output_gate.clock/Y (BUFx12f_ASAP7_75t_SL)
   32   34.05   58.52  117.22  427.42 ^ u_tap_output.data_bank[3].bank_gate.gate_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
                 68.19   13.05  440.47 ^ u_tap_output.east_tap_data[117]_reg/CLK (SDFHx1_ASAP7_75t_L)

Splitting the crowded nets (tree-16) therefore moved none of the latest
registers. Feeding the gates one level higher (tree-17) piled about 20 gates
on each upper net, which slowed the whole domain. The gated branches are one
gate delay against one leaf buffer, about 70 ps apart at SS, and the tree
builder does not see the difference. The next step is to give the builder the
gates as sinks with their own delay, or to split each gate's registers among
two gates, so that a gate drives half the load; neither was tried.

Gate copies for compact register groups
---------------------------------------

Five more trials ran on the stitched database of run rel-c (the rebuild of
commit ``bacb4e8`` from a clean checkout), with the tree stage of
``flow/cts.tcl`` changed and measured on its placement estimate with
``scripts/clock_report.tcl``. tree-14 on the same database is the reference.

.. list-table:: Insertion and skew at SS (FF in brackets)
   :header-rows: 1

   * - run
     - change
     - ``clk_smp`` insertion
     - ``clk_smp`` skew
     - ``clk_mac`` insertion
     - ``clk_mac`` skew
   * - tree-14, rel-c
     - the flow's tree
     - 423.8 ps (302.6)
     - 109.1 ps (91.1)
     - 400.9 ps (307.2)
     - 110.3 ps (117.2)
   * - tree-18
     - a copy of the gate in place of each leaf buffer that fed some of its registers, 2,721 copies
     - 521.0 ps (408.3)
     - 215.2 ps (202.8)
     - 796.7 ps (707.3)
     - 505.8 ps (517.1)
   * - tree-19
     - each gate split before the build into copies for groups of at most 12 registers within 20 µm, copies as sinks, 1,209 gates
     - 472.9 ps (317.0)
     - 56.2 ps (45.1)
     - 432.5 ps (284.0)
     - 48.4 ps (33.6)
   * - tree-20
     - as tree-19, at most 8 registers within 15 µm, 2,006 gates
     - 518.7 ps (347.6)
     - 52.3 ps (42.6)
     - 446.7 ps (293.8)
     - 55.5 ps (38.9)
   * - tree-21
     - as tree-19, at most 16 registers within 25 µm, 1,042 gates
     - 473.4 ps (317.2)
     - 56.1 ps (45.6)
     - 433.3 ps (285.7)
     - 58.3 ps (41.2)
   * - tree-22
     - as tree-19, with ``-clk_nets`` ending at the gates, so that no copy gets a tree of its own
     - 433.1 ps (299.5)
     - 105.5 ps (83.0)
     - 401.6 ps (272.0)
     - 96.6 ps (71.4)

tree-18 hung the copies on the nets that fed the leaf buffers, as tree-6 did
with whole gates. A register cluster holds the registers of several gates,
so these nets took up to 105 loads and 254 fF, and a leaf buffer behind one of
them took 529 ps.

tree-19 gives every copy a compact group, so that a gate drives at most
12 registers close to it, and leaves the copies to the tree builder as sinks.
The builder puts the copies on a tree of their own and balances the
registers' tree against it with 271 delay buffers, six of them (87 ps at SS)
behind each fast domain's mux. The skew halves at both corners. The insertion
at SS rises
by 32 to 49 ps, since both trees now end as late as the gated branch, which
passes five tree levels, a repair buffer, a leaf buffer, the gate and a small
tree that the builder gives each copy (two buffers for four registers):

.. code-block:: text

   1   9.9  14.7  16.2 1233.2 ^ clkbuf_4_7__f_grant_fifo.output_gate.clock/Y (BUFx12f_ASAP7_75t_SL)
   7  32.8  19.2  32.5 1265.7 ^ wire21626/Y (BUFx24_ASAP7_75t_L)
   4  15.6  34.3  76.4 1342.1 ^ clkbuf_leaf_72_grant_fifo.output_gate.clock/Y (BUFx8_ASAP7_75t_SL)
   1   2.3  11.4  18.3 1360.4 ^ u_tap_output.data_bank[3].bank_gate.gate_cell_copy_6/GCLK (ICGx4DC_ASAP7_75t_SL)
   2   4.3   9.5  14.5 1374.9 ^ clkbuf_0_u_tap_output.data_bank[3].bank_clock_copy_6/Y (BUFx12f_ASAP7_75t_SL)
   4   1.9   7.4  13.3 1388.1 ^ clkbuf_1_1__f_u_tap_output.data_bank[3].bank_clock_copy_6/Y (BUFx12f_ASAP7_75t_SL)

Smaller groups (tree-20) add gates and delay buffers for no gain in skew, and
larger ones (tree-21) change nothing. Without the copies' own trees
(tree-22) the builder no longer balances the gated branches, and the skew
returns to that of tree-14. Run rel-e built tree-19 through routing and a
partial sign-off (``runs/gate_copies.rst``). Its skew met the limit, but the
controllers' timed run failed on that layout, so the flow keeps tree-14, and
tree-19 stays in commit ``c1b1e3c``.
