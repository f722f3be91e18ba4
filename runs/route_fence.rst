Clock gate cut fences in detailed routing, run rel-o
====================================================

Run rel-o routes run rel-n's layout again with the clock gates' own V1 cuts
fenced before the route stage's detailed routing, and signs it off in func,
shift and capture at SS and FF. Its placement, clock trees and global routes
are rel-n's, so it carries the same RTL (commit ``f35017f``) and the same
trees as rel-n (``runs/late_feed.rst``): the grant port's mark of a waiting
grant whose start lies up to 2^15 - 16 cycles behind ``mac_time`` (review row
N9), tested by the ``backpressure`` run's grants held 19,995 and 2^15 - 16
cycles behind, and the tree stage that feeds late branches and trims the
register tree's root buffer, so that ``clk_smp`` meets its 350 ps insertion
target at SS again.

Cause
-----

Sign-off of rel-n failed on one DRC marker:

.. code-block:: text

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (123.61, 137.53) in mousebird_bce; stock blocks have none

Each ASAP7 clock gate draws V1 cuts on its own ``CLK`` pin. The tech LEF gives
the router 18 nm of cut spacing and not the deck's 23 nm corner to corner, so
the router may put a VIA12 on a ``CLK`` finger diagonally beside such a cut.
A scan of rel-n's final DEF by a throwaway script found five router cuts 18.4
to 20.6 nm corner to corner from a gate's cut, and sign-off's DRC, which draws
100 of its 496 windows, caught one of them. The pin access stage that had
fenced and rerouted these cuts on rel-k's routed database stopped on rel-n's
with DRT-1231 on registers' ``SE`` pins and then left M2 shorts
(``runs/late_feed.rst``), so rel-n kept the ECO database's accesses.

Fix
---

The route stage now fences every clock gate ``CLK`` cut before its own
``detailed_route`` (``flow/fence.tcl``, commit ``9ad4deb``): each cut gets a V1
obstruction 5 nm larger on every side, so that a router cut that keeps the
LEF's 18 nm from the obstruction stands at least 23 nm from the cell's cut.
The router plans every pin access around the fences from the start, and the
obstructions are destroyed before the database is written. The rerouting of a
routed database moved to ``eco/pin_access.tcl``, outside the build, and the
final stage reads the ECO database.

Run
---

Run rel-o is a clean clone of commit ``9ad4deb`` with a copy of rel-n's build
folder. ``make route THREADS=14`` reran only the route stage, since the
content stamps of every earlier stage matched:

.. code-block:: text

   route.sig: inputs changed
   fence: 6588 clock gate CLK cuts fenced
   [INFO DRT-0199]   Number of violations = 46449.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing
   timing: setup WNS -18.0 ps, TNS -100.9 ps, hold WNS 3.2 ps
   5_3_route 3725 s

The router's passes fell as in rel-n (46,445 to 0 there), and the routed
timing equals rel-n's. ``make views THREADS=14`` then ran the ECO, the final
stage, the GDS and the views:

.. code-block:: text

   eco: 11 cells swapped, 42 fillers matched, listed in build/flow/reports/eco_setup_changes.txt
   eco: setup slow WNS      -18.0 ps before,       5.1 ps after
   eco: no violation on the routed database, nothing to change

The same DEF scan of rel-o's final database finds no router cut diagonally
within 23 nm of a clock gate's cut, against five in rel-n.

.. list-table:: rel-n and rel-o
   :header-rows: 1

   * - figure
     - rel-n
     - rel-o
   * - router cuts diagonally within 23 nm of a gate ``CLK`` cut (DEF scan)
     - 5
     - 0
   * - detailed routing violations
     - 0
     - 0
   * - setup at SS after the ECO
     - 5.1 ps
     - 5.1 ps

Sign-off
--------

The views were committed (``c37873b``), and ``make signoff THREADS=11`` ran in
rel-o's clone at that commit, where no stage reran. The command drew the same
100 DRC windows as for rel-n, and none of its markers fell under the V1.S.2
pending row:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1346 s
         fail pending/rule/V1.S.2: nothing fails under the pending row mousebird_bce:drc:rule/V1.S.2: remove the row
   SIGNOFF FAIL mousebird_bce (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, antenna, levels, faults, record

The row was removed (``262d136``), and ``signoff run --record`` ran again on
the same build in a clone at that commit:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  drc          3 of 3 items passed, 1230 s
   OPEN  mutants      1 of 2 items passed, 1381 s
   PASS  ir           2 of 2 items passed, 1528 s
   PASS  slack        66 of 66 items passed, 1555 s
   PASS  clocks       27 of 27 items passed, 3346 s
   PASS  routing      6 of 6 items passed, 3832 s
   SIGNOFF OPEN mousebird_bce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every setup and hold item of the three modes at SS, TT and FF passes: setup
5.1 ps (``clk_mac``, func and capture) and hold 3.2 ps at FF (``clk_mac``
into SRAM A, in every mode). Capture gives 8.4 ps of setup and 5.2 ps of hold
on ``clk_smp``. Port skew is at most 19.9 ps (``clk_smp``) and 21.2 ps
(``clk_mac``), and clock slew 37.9 ps at TT. IR drop is 1.99% on VDD, LVS
finds no short and no open, and the bench passes 18 of 18 runs and the
gate-level bench 24 of 24. The mutant draw, tried again with signoff 1.6d,
has the same seven survivors as runs rel-i to rel-n, at 25 of 30, with the
note that survivors were not tried for differences that no output uses
because the design is too large.

Own checks
----------

The own checks ran in the first run's ``make backend_checks`` and all pass:

.. code-block:: text

   PASS clk_smp slow insertion from the clock port 346.9 ps, limit 350.0 ps
   PASS clk_mac slow insertion from the clock port 312.8 ps, limit 350.0 ps
   PASS clk_smp slow skew 52.9 ps, limit 80.0 ps
   PASS clk_mac slow skew 45.5 ps, limit 80.0 ps
   PASS SLVT share 3.8% (5545 of 145437 cells), limit 32.0%
   PASS scan shift through 16 chains
   8 passed, 0 failed
   xprop: PASS
   occ: the shortened pulse failed as it must
   occ: PASS
   mutant traces: survivors [8, 12, 17, 19, 20, 90, 108], control 0 (caught)
   mutant traces: PASS
   own checks passed: clock_report cell_mix scan_shift floorplan_final xprop occ mutant_traces

Every figure equals rel-n's, since the trees, placement and global routes are
rel-n's and the detailed routes differ only near the fenced cuts.

Not checked
-----------

Sign-off's DRC drew 100 of the die's 496 windows. The DEF scan that covers the
whole die for this one rule is a throwaway script and not a check of the
project. The DRC check alone was also run on the same build with ``--seed 2``
and ``--seed 3``, each of which draws another 100 windows, and both pass:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 945 s
   PASS  drc          3 of 3 items passed, 582 s

How far those draws overlap the default one was not measured, so at most 300
of the 496 windows have been checked.
