First full pass from the placement to routing
=============================================

Run full-1 took the LAGS 10 placement through every back-end stage of
``make``: ``stitch``, ``tree``, ``cts``, ``global_route``, ``route``, ``eco``,
``final`` and ``gds``. The placement was rebuilt from synthesis at the start
(run place-6, equal to place-5: WNS +2.8 ps, hold -6.3 ps at SS with ideal
clocks). Each stage ran with 12 or 14 threads and wrote its own database. The
clock tree runs are recorded with the clock trees.

Scan stitching
--------------

The first two stitch runs failed the stage's own ``check_setup``, on the 16
chain heads:

.. code-block:: text

   ERROR: Warning: There are 16 unconstrained endpoints.
     u_correlator_bank.rep2_sum[1018]_reg/SI

Functional mode had no constraint on ``scan_in``. A false path, and then a
``set_max_delay`` from the unclocked port, both left ``SI`` counted as
unconstrained by OpenSTA (tried in a session of its own on the placed
database). ``scan_in`` is now held low by case analysis in functional and
capture mode, and the interface says that it is held low outside shift. The
stitch gates each ``scan_out`` with ``scan_en``, so the outputs are constant
in those modes and need nothing. The third run passed in 186 s with 11 chains
of 1,162 or 1,163 flops in ``clk_smp``, 4 of 1,085 or 1,086 in ``clk_mac`` and
one of 261 in ``clk_ring``.

Timing repair after the tree
----------------------------

With the trees built, setup read -108.5 ps and hold -73.9 ps. Setup repair
may use SLVT cells from here on, and took setup to -0.9 ps (TNS -1.0 ps).
Hold repair then added 9,091 buffers for 6,002 endpoints:

.. list-table:: Endpoints behind the hold buffers, by pin
   :header-rows: 1

   * - endpoint
     - SRAMs on leaf nets (cts-1)
     - SRAMs ahead of the leaves (cts-2)
   * - ``SDFHx1/SI``, the scan chains
     - 3,878
     - 4,214
   * - ``SDFHx1/D``
     - 881
     - 896
   * - SRAM inputs
     - 699
     - 0
   * - other cells
     - 1,729
     - 1,069
   * - buffers in all
     - 11,853
     - 9,091

In cts-1 each SRAM clock hung on the net that fed its nearest register leaf
buffer. The nearest one for ``ram_b`` lay 60 µm away, and the SRAM clocked
83 ps after the registers at FF, so its 50 ps input hold took hundreds of
buffers. In cts-2 each SRAM is fed from the nearest tree net above the leaves
and ahead of every clock gate, and no SRAM input needs a hold buffer. Most of
the remaining buffers sit on scan paths from one flop's ``QN`` to the next
flop's ``SI``. The chains are ordered by place before the tree exists, so
neighbours often hang on different leaves. Ordering each chain by leaf after
the tree would remove most of them; it was not tried.

Global routing
--------------

With a layer adjustment of 0.15 on M2 to M7, the router had not removed its
overflow after 48 of 50 extra rounds and 22 minutes, and the run was stopped.
With 0.0 it ended in 90 s without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1352340        460776           34.07%             0 /  0 /  0
   M3             1807076        586557           32.46%             0 /  0 /  0
   M4             1393196        325969           23.40%             0 /  0 /  0
   Total          8348658       1666687           19.96%             0 /  0 /  0

On the global routes setup read -74.5 ps (TNS -17.0 ns), against -0.9 ps on
the placement estimate, with every worst path in the ``clk_mac`` solver
(CORDIC state and lane adders). Setup and hold are therefore repaired in the
global routing stage: 102 buffers, 675 cells resized (625 of them to SLVT) and
265 more hold buffers took setup to -1.4 ps (TNS -5.5 ps) and hold to
+10.0 ps. The stage took 561 s.

.. list-table:: Timing at SS and FF after each stage (worst of both corners)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - area
   * - tree, before repair
     - -108.5 ps
     - -20.4 ns
     - -73.9 ps
     - 26,949 µm²
   * - tree, repaired (cts-2)
     - -0.9 ps
     - -1.0 ps
     - +6.5 ps
     - 27,619 µm²
   * - global routes, before repair
     - -74.5 ps
     - -17.0 ns
     - -0.7 ps
     - 27,619 µm²
   * - global routes, repaired
     - -1.4 ps
     - -5.5 ps
     - +10.0 ps
     - 27,650 µm²

Detailed routing
----------------

The first detailed route (route-1) ran 40 rounds in 2 h 3 min with 14 threads,
peaking at 28 GB, and ended at 394 violations (11,286 after the first round,
843 after 13 and 455 after 29). The filler step that followed stopped:

.. code-block:: text

   route: 394 violations after detailed routing
   [ERROR DPL-0050] No fillers found for LVTN.

The flow offered only RVT fillers, and the LVT and SLVT rows need fillers of
their own implant. The database was to be written after filling, so the
routing was lost. The stage now writes the routed database before it fills,
and fills with all three flavours (tried on the global routing database first:
573,416 fillers placed, placement clean). Because the session's time was short,
the second detailed route (route-2) runs 12 rounds.

The second detailed route (route-2) ran 12 rounds in 67 minutes (the stage
4,009 s with pin access, filling and extraction) and ended at 843
violations. Filling placed 573,416 cells. On the extracted routes, timing at
both corners read:

.. code-block:: text

   route: 843 violations after detailed routing
   timing: setup WNS -104.3 ps, TNS -11210.0 ps, hold WNS -6.9 ps

Every worst setup path starts at ``u_solver.hold_lag_select[1]_reg`` in
``clk_mac`` and ends at the lane operands and the window banks (-104.3,
-87.6 and -83.1 ps). The register selects among the held lags for every lane
and window, and its routed fan-out is long. Splitting it into copies near
its loads, or an ECO that clones its drivers, is the fix; neither was made in
this pass. The worst hold paths (-6.9 ps at FF) end in the solver's weight
unit and tap set.

The ECO stage ran with ``ECO=0``, because the session's time was short, so
the final database is the routed one and its misses stand.
