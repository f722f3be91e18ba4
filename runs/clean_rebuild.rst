Clean rebuild
=============

Runs rel-h and rel-i each rebuilt the back end from the clock tree stage on,
on the earlier stages of the run before, and no single ``make signoff`` had
built the current flow from synthesis. Run rel-j did.

Run rel-j
---------

Run rel-j is ``make signoff THREADS=10`` in a clean clone of commit
``9cd0ec5``, with an empty build folder. Every stage from synthesis to the GDS
ran, and every database equals rel-i's byte for byte (``cmp``):

.. code-block:: text

   1_synth.v same          5_2_tree.odb same           5_3_route.odb same
   2_floorplan.odb same    5_2_reorder.odb same        5_4_eco.odb same
   3_scan.odb same         5_2_cts.odb same            6_final.odb same
   4_global_place.odb same 5_2_shift.odb same          6_final.def same
   5_place.odb same        5_3_global_route.odb same   6_final.v same
   5_1_stitch.odb same

The SPEF and the GDS differ only in their time stamps. The stages took
9,040 s in all (detailed routing 3,773 s, global placement 1,238 s, global
routing 1,388 s).

The sign-off then failed its ``rebuilt`` check on the LEF alone:

.. code-block:: text

   FAIL  rebuilt      6 of 7 items passed, 3 s
           fail views/mousebird_bce.lef: differs from build/flow/views/mousebird_bce.lef

Each view's header named the last commit that changed the flow, the RTL or
the constraints, so a rebuild at any later commit wrote another header, and
the committed views could never equal the views of a clean ``make signoff``.
The sign-off was stopped. Commit ``f5b3055`` names the layout by the first 16
digits of the final DEF's SHA-256 instead. The views were rebuilt in the same
clone, equal to rel-i's below the header, and commit ``18eb293`` adds them.
``make signoff THREADS=10`` then ran again in the same clone at that commit.
No flow stage reran, since every stage's signature was unchanged, and the
views were up to date.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   OPEN  mutants      1 of 2 items passed, 895 s
   PASS  slack        66 of 66 items passed, 1296 s
   PASS  clocks       27 of 27 items passed, 3116 s
   PASS  routing      6 of 6 items passed, 3697 s
   SIGNOFF OPEN mousebird_bce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

All 120 figures of the report equal rel-i's except the RTL simulation time
(14.478 s against 14.492 s), and ``--record`` left ``runs/signoff.csv`` as
committed. The worst paths of every mode and corner are rel-i's.

The own checks of ``make backend_checks`` all passed, now with the port traces
of the surviving mutants among them. Their figures equal rel-i's: insertion at
SS of 330.6 ps (``clk_smp``), 339.9 ps (``clk_mac``) and 296.5 ps
(``clk_ring``), skew at SS of 49.6, 56.5 and 23.2 ps, SLVT at 3.2% of 147,623
cells, the scan shift through all 16 chains, and a narrowest controller phase
of 482.6 ps. The trace report of the mutants equals that of rel-i's draw
(``runs/mutant_traces.rst``).

.. code-block:: text

   clock report: PASS
   PASS SLVT share 3.2% (4769 of 147623 cells), limit 32.0%
   PASS scan shift through 16 chains
   xprop: PASS
   occ: PASS
   mutant traces: PASS
   own checks passed: clock_report cell_mix scan_shift floorplan_final xprop occ mutant_traces

The make ended with both status files at 0. The DEF of the layout was not
scanned for the V1 corner pair of run rel-f, and DRC judged sign-off's 100 of
496 windows, as in rel-i.

.. list-table:: Runs rel-i and rel-j
   :header-rows: 1

   * - item
     - rel-i
     - rel-j
   * - how built
     - from the tree stage on, on rel-h's earlier stages
     - every stage from an empty build folder
   * - databases from synthesis to ``6_final``
     - (reference)
     - equal to the byte
   * - sign-off
     - OPEN, 28 passed, mutants open
     - OPEN, 28 passed, mutants open
   * - ``rebuilt``
     - pass against views named by commit ``3d10ff6``
     - pass against views named by the DEF digest
   * - setup at SS, hold at FF
     - 9.7 ps, 7.0 ps
     - 9.7 ps, 7.0 ps
   * - own checks
     - 6 of 6 pass
     - 7 of 7 pass

``.ci/run`` on a clean clone of commit ``0c70258`` with an empty home folder
gave 4 passed, 0 failed in about 910 s.
