Gate copies run
===============

Run rel-e built the flow of commit ``c1b1e3c`` with ``make signoff
THREADS=7`` from a clean checkout, beside run rel-c. It changes three things
against release 1.0. Each fast-domain clock gate is split into copies for
compact groups of its registers, which the tree builder balances as sinks
(tree-19 in ``runs/clock_tree.rst``). The shift-mode hold repair takes every
data and reset input 30 ps early, where it took only the scan inputs and
resets, because ``ring_update`` missed hold in shift by 4.0 ps in the release.
The shift constraints are loaded by one procedure for that repair and the
ECO's shift pass.

The run was stopped after the hand-off views, because its full sign-off
would not have ended within the session. A sign-off of the checks that the
change can move ran on its layout instead, with the views of this layout in
place (``signoff run --only
slack,clocks,electrical,equiv,lvs,structure,crossings,rebuilt,placement,goals,lock -j 14``),
and the own checks but ``xprop`` ran beside it. The flow of this run is not
taken into the release flow, for the reasons below, and stays in commit
``c1b1e3c`` for the next attempt.

Stages
------

.. code-block:: text

   1_synth 176 s  2_floorplan 117 s  3_scan 128 s  4_global_place 1412 s  5_place 191 s  5_1_stitch 234 s
   5_2_tree 364 s  5_2_reorder 299 s  5_2_cts 429 s  5_2_shift 252 s  5_3_global_route 1585 s
   5_3_route 5905 s  5_4_eco 311 s  5_4_eco_shift 166 s  6_final 386 s  6_gds 18 s

   cts: 459 clock gates split into 1209 gates
   [INFO CTS-0037] Total number of delay buffers: 271
   5_2_cts           timing: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 8.0 ps      (5,194 hold buffers)
   5_2_shift         timing: setup WNS 1354.1 ps, TNS 0.0 ps, hold WNS 10.0 ps  (3,192 hold buffers)
   5_3_global_route  timing: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 1.9 ps      (239 hold buffers, no overflow)
   route             50010, 9506, 7232, 511, 36, 9, 9, 0 violations by round
   5_3_route         timing: setup WNS -47.7 ps, TNS -1457.6 ps, hold WNS 6.3 ps
   eco: setup slow WNS      -47.7 ps before,       5.2 ps after     (33 swaps)
   eco: shift pass, hold fast WNS -13.6 ps before, 0.0 ps after   (5 swaps)

The stage times are longer than rel-b's because rel-c ran beside it.

Results
-------

.. list-table:: Release 1.0 (run rel-c) against run rel-e
   :header-rows: 1

   * - class
     - rel-c
     - rel-e
   * - skew at SS (FF), ``scripts/clock_report.tcl``
     - ``clk_smp`` 104.2 ps (94.4), ``clk_mac`` 102.8 ps (109.1): fail
     - ``clk_smp`` 68.1 ps (56.6), ``clk_mac`` 54.2 ps (39.8): pass
   * - insertion at SS (FF)
     - ``clk_smp`` 410.7 ps (299.2), ``clk_mac`` 376.1 ps (287.3)
     - ``clk_smp`` 475.4 ps (322.4), ``clk_mac`` 425.4 ps (281.3)
   * - hold buffers: tree repair, shift repair, global route
     - 7,062, 1,008, 617
     - 5,194, 3,192, 239
   * - slack
     - shift hold -4.0 ps at FF on ``ring_update``
     - no hold miss in any mode; output setup -9.4 ps at SS in func and capture, ``u_report_unit.report_read[0]_reg`` to ``mac_report_data[52]``, 2 of 727 endpoints
   * - electrical
     - 321.6 ps at FF on one clock gate pin
     - FF clean; 320.5 ps at SS on two data pins (``_232795_/A``, ``_171163_/B``)
   * - clocks (port skew, clock slew)
     - port skew 69.4 ps at SS, clock slew 113.7 ps at TT
     - pass in every mode and corner (27 of 28 items; the 28th only reports that the release's pending row has nothing to cover)
   * - equiv, lvs, structure, crossings, placement, rebuilt, goals, lock
     - pass
     - pass
   * - cells, cell area, SLVT
     - 148,371, 19,912 µm² (61.1%), 3.3%
     - 153,193, 21,381 µm² (64.4%), 6.6%
   * - own checks
     - ``clock_report`` fails; the others pass
     - ``clock_report`` fails on insertion only; ``cell_mix``, ``floorplan_final`` and ``scan_shift`` pass; ``occ`` fails

``make occ`` failed on this layout. The RTL runs and the pulse counts of the
timed runs pass, but in five of the eight timed runs (SS and FF, four seeds
each) the switch check saw the select of the ``clk_smp`` controller's mux
move while one clock input was high:

.. code-block:: text

   occ: timed ss seed 3
   FAIL smp mux: select moved at 28669.373 ns with the clocks at 0 and 1
   occ: timed ff seed 2
   FAIL smp mux: select moved at 6096.502 ns with the clocks at 0 and 1
   FAIL smp mux: select moved at 77830.426 ns with the clocks at 0 and 1

The clock input that was high is ``A1``, which ``scan_clk`` drives. The
select path (``scan_en``, its input buffer and an ``AND2x2`` with
``test_mode``) has the same cells as in the release, and the extracted
netlists differ by 30 more tree buffers behind the mux (87 ``BUFx12f``
against 57 and one ``BUFx24``). The difference therefore lies in the wire and
cell delays of the ``scan_clk`` and ``scan_en`` nets to the mux on the new
placement, against the tester's spacing of those two inputs. It was not
analysed further in this session.

Diagnosis
---------

The copies halve the skew at both corners, because a gated register now sits
one small gate behind a tree sink, as an ungated register sits behind a leaf
buffer, and the builder sees the gate. The tree hold buffers fall by 1,868 and
the global route's by 378, since launch and capture clocks lie closer. The
early inputs add 2,184 hold buffers in shift for the 30 ps of margin. The cells rise by 4,822 and the cell area by
about 1,470 µm², to 64% of the core.

The insertion at SS rises by 49 to 65 ps. The builder puts the copies on a tree
of their own and delays the registers' tree to match it with six buffers
behind each fast domain's mux (87 ps at SS), and the gated branch passes a
repair buffer, a leaf buffer and a small tree of two buffers below each copy.
A copy that drove its registers without a tree of its own (tree-22) was no
longer balanced. Letting the builder balance a copy without building below it
is the next step.

The partial sign-off ended with SIGNOFF FAIL, from the clocks check's
pending row, which this layout no longer needs, and from goals, whose bench
figures come from checks that were not run:

.. code-block:: text

   FAIL  clocks       27 of 28 items passed, 2922 s
           fail pending/*: nothing fails under the pending row mousebird_bce:clocks: remove the row
   ERROR goals        2 of 6 items passed, 0 s
           error bench_burst_cycles: this run measured no figure bench_burst_cycles; ...

The output setup miss on ``mac_report_data[52]`` and the two slew pins at SS
are new in this layout and were not analysed further. The layout closes the
skew, the port skew, the clock slew and the shift hold miss of the release, but it fails the controller run,
adds an output setup miss and raises the insertion, so the release flow keeps
tree-14. The next attempt starts from ``c1b1e3c``: find why the smp mux's
select now meets a high clock input, and let the builder balance each copy
without building a tree below it.

Not run
-------

- The full sign-off of this layout (mutants, bench, coverage, gatesim, rtl,
  routing, DRC, IR and power were not run on it).
- ``xprop``, which does not read the layout.
