Grants held far behind mac_time, and late clock branches fed earlier
====================================================================

Run rel-n lays out the RTL of commit ``f35017f`` from synthesis, with the tree
stage of commit ``16a8247``, and signs it off in func, shift and capture at SS
and FF. It shares its placement with run rel-m, whose routed layout missed the
insertion target by 7.9 ps. It carries two repairs: the grant port marks a
waiting grant whose start lies far behind ``mac_time``, and the tree stage
feeds late branches from earlier nets and trims the register tree's root
buffer, so that ``clk_smp`` meets its insertion target again.

Grants held with their start far behind mac_time
------------------------------------------------

The grant unit marked a waiting grant only while its start lay from 7 cycles
ahead of ``mac_time`` to 2^14 behind it. With ``mac_report_ready`` low and 8
grants outstanding, a ninth grant offered with its start 19,995 cycles behind
``mac_time`` never entered that window. It moved further behind while it
waited, was taken 34,771 cycles after its start, and the framer read ``S``
minus the count as +30,760. The burst was framed 2^16 cycles after its start
and reported done, with an ``east_start``, a tap set and a history record for
a burst that does not exist.

The window now reaches 2^15 - 16 behind ``mac_time`` (``rtl/grant_unit.sv``,
commit ``f35017f``). The 16 counts left out hold the legal far starts of a
grant that an idle framer pops, which lie at most 2^15 + 11 cycles beyond
``mac_time``: it trails the count by up to 7 cycles, and an idle framer pops
a grant up to 5 cycles after the take.
The interface states both bounds.

The bench's ``backpressure`` run holds two more grants at the port with 8
outstanding and their reports held (commit ``5776da1``): one with its start
19,995 cycles behind ``mac_time``, taken 34,774 cycles after its start, and
one on the window's last count, 2^15 - 16 behind, taken 32,835 cycles after
its start. Each must be reported late, with no ``east_start`` at its start or
one wrap of the count later, no tap set, and a later burst of the same ONU
done with no valid record. On the grant unit of commit ``25d59cf`` the run
fails:

.. code-block:: text

   ERROR 120947.441 ns: report c8d9fff905e35009 of grant 83 (held far behind mac_time): status 0, allowed 00010
   ERROR 121145.607 ns: start 19995 behind mac_time: east_start in cycle 120957 for no accepted burst
   ERROR 121145.607 ns: grant_wait: 1 tap sets of ONU 9, expected the later burst's alone
   ERROR 121145.607 ns: grant_wait: later burst of ONU 9 reported 5142000000000109, expected done with no valid record
   BENCH FAIL (10 errors)

The bench stops after the first held grant there. The part on the last count
of the window, run alone on that RTL in a build of the bench that was not
kept, failed the same way (report ``9704fff905e3500a``, status 0). With the
repair both pass:

.. code-block:: text

   grant_wait: start 19995 behind mac_time late with no start or tap set, ONU 9 has no record
   grant_wait: start 32752 behind mac_time late with no start or tap set, ONU 10 has no record
   BENCH PASS

The run grew from 75 to 91 µs of simulated time. The check one wrap of the
count later only tells on the old RTL, where the bench waits for the wrongly
framed burst's report, since the repaired run ends before the count wraps.

Late clock branches
-------------------

Run rel-k's tree put the ``clk_smp`` insertion at 399.4 ps at SS. Three
delay buffers at the root of the register tree (about 45 ps) balanced it to
the deepest branch without padding, a gate branch at the north-east edge fed
from the north-west over 191 µm, and trimming could not remove them. The
tree stage now runs a first trimming pass, and then four passes that each
feed the late branches earlier and trim again:

* Times leave out the delay buffers above them.
* Every branch that ends later than the 95th percentile branch less
  ``FEED_MARGIN`` (5 ps) is a late branch.
* For a late branch, the input of its last driver (leaf buffer or gate copy),
  or of one of the two buffers above it, moves to the tree net within
  ``FEED_REACH`` (100 µm) whose estimated arrival, with 0.3 ps a µm of wire,
  gains the most without passing the 95th percentile branch and without
  taking a register below the earliest one of the domain. A move must gain
  at least 8 ps, and a net takes at most two new loads a pass.
* Trimming plans its removals first. When the planned latest register is
  later than after the pass before, the pass's moves are taken back, no
  buffer is removed, and the moved drivers stay where they are in later
  passes.

Trials on rel-k's stitched database
-----------------------------------

The first trials ran on a scratch copy of rel-k's stitched database in a
debug clone, with three threads. Figures are the tree stage's placement
estimate at SS, latest register.

.. list-table:: Tree-stage trials on rel-k's placement (ps, earliest to latest)
   :header-rows: 1

   * - trial
     - ``clk_smp``
     - ``clk_mac``
   * - rel-k's tree stage (``06146e1``), two trimming passes
     - 347.8 to 417.8
     - 291.8 to 354.6
   * - first trimming pass, where every trial below starts
     - 343.9 to 425.5
     - 285.4 to 345.4
   * - gate copies held back from the builder and hung beside the nearest leaf buffer, at most 8 a feed
     - stopped, 328 of 1,174 copies hung on 41 feeds, the rest unclocked
     - stopped
   * - the same without a limit
     - 265.5 to 1,037.5
     - 265.6 to 631.0
   * - feeds chosen on padded times, no bound on the gain
     - 206.2 to 412.3
     - 276.8 to 353.2
   * - gain bounded by the need, padded times
     - 334.3 to 404.4
     - 278.8 to 334.3
   * - unpadded times, reach 60 µm
     - 328.4 to 410.3
     - 272.5 to 347.5
   * - unpadded times, reach 100 µm
     - 311.7 to 385.1
     - 270.5 to 347.8

Gate copies are heavy sinks (2.2 fF on ``ICGx2``, 5.9 fF on ``ICGx4DC`` and
``ICGx8DC`` at the ``CLK`` pin, against 0.85 fF on ``BUFx8``), and the 1,174
copies share 41 leaf feeds, so hanging them on the register tree was dropped.
The feed step without a take-back made some passes worse, because a new load
slows the feed's other branches and the wire estimate is coarse.

Runs rel-m and rel-n
--------------------

Run rel-m started as ``make stitch THREADS=11`` in a clean clone of
``f35017f`` with an empty build folder, while the feed step was written. The
tree stage then ran three times on the same stitched database, each time with
the stage of a later commit, and a fourth time in run rel-n:

.. list-table:: Tree stage on rel-m's placement (ps, earliest to latest)
   :header-rows: 1

   * - tree stage
     - ``clk_smp``
     - ``clk_mac``
   * - first trimming pass alone
     - 322.6 to 386.2
     - 275.6 to 327.0
   * - ``d027869``, pass taken back when the deepest unpadded branch gets later
     - 303.9 to 359.1
     - 279.9 to 339.9
   * - ``e63de87``, taken back when the latest register gets later before trimming
     - 322.6 to 386.2, every pass taken back
     - 279.6 to 327.2
   * - ``c7c3d61``, taken back when the latest register gets later once trimmed
     - 303.9 to 359.1
     - 279.6 to 327.2
   * - ``16a8247``, the register tree's root buffer trimmed as padding (run rel-n)
     - 300.8 to 344.1
     - 279.6 to 327.2

At ``d027869`` a ``clk_mac`` pass kept its moves because its deepest
unpadded branch went from 327.0 to 324.0 ps, while a delay buffer that could
no longer be trimmed left the latest register at 340.3 ps. At ``e63de87``
every pass was taken back, because moved branches sit below delay buffers
until trimming removes them. The stage of ``c7c3d61`` kept the second
``clk_smp`` pass, which fed 11 branches earlier and let trimming remove all
11 remaining delay buffers:

.. code-block:: text

   cts: pass 1, clk_smp deepest unpadded branch 382.2 ps, 41 of 52 delay buffers removed, estimate 322.6 to 386.2 ps
   cts: pass 2, clk_smp latest branch 384.7 ps, goal 341.7 ps, 11 branches fed earlier
   cts: pass 2, clk_smp deepest unpadded branch 359.1 ps, 11 of 11 delay buffers removed, estimate 303.9 to 359.1 ps
   cts: pass 2, clk_mac feeds taken back, latest register 353.0 ps against 327.0 once trimmed
   cts: pass 5, clk_mac deepest unpadded branch 327.2 ps, 0 of 1 delay buffers removed, estimate 279.6 to 327.2 ps

Every later ``clk_smp`` pass and every ``clk_mac`` pass was taken back.

The rest of rel-m's flow ran from that tree stage. Global routing left no
overflow and 26.6 ps of setup, detailed routing ended with no violation, and
the ECO's setup pass took the routed setup from -10.2 to 6.6 ps. The clock
report on the ECO database with the routed parasitics then measured:

.. code-block:: text

   clk_smp slow: 12806 registers, arrival 298.0 to 357.9 ps, mean 320.9 ps
   FAIL clk_smp slow insertion from the clock port 357.9 ps, limit 350.0 ps
   PASS clk_mac slow insertion from the clock port 314.5 ps, limit 350.0 ps

The routed figure stayed within 1.2 ps of the estimate, where rel-k's fell
18 ps below it. A probe of the routed database split the ``clk_smp``
registers by their driver: gated ones arrived from 298.0 to 329.1 ps and
ungated ones from 312.5 to 357.9 ps. The latest ungated registers sit in the
east zone below ``clkbuf_3_5_0``, and every ungated register passes
``clkbuf_regs_1_clk_smp``, the register tree's root buffer, which the builder
puts beside the controller to drive one tree buffer. It added 19.3 ps
at SS (its input at 123.4 ps, its load's at 145.2 ps) to every ungated
register and to none of the gated ones.

The tree stage of commit ``16a8247`` counts that root buffer as padding, in
trimming and in the feed step. rel-m's pin access stage was stopped, and run
rel-n took rel-m's stitched database and stamps into a new clone and build
folder and ran every stage from the tree on:

.. code-block:: text

   cts: pass 1, clk_smp deepest unpadded branch 382.2 ps, 41 of 53 delay buffers removed, estimate 322.6 to 386.2 ps
   cts: pass 2, clk_smp latest branch 384.7 ps, goal 327.7 ps, 14 branches fed earlier
   cts: pass 2, clk_smp deepest unpadded branch 344.1 ps, 12 of 12 delay buffers removed, estimate 300.8 to 344.1 ps
   cts: pass 5, clk_mac deepest unpadded branch 327.2 ps, 0 of 2 delay buffers removed, estimate 279.6 to 327.2 ps

The ECO database of rel-n with the routed parasitics gave ``clk_smp`` 294.0
to 346.9 ps and ``clk_mac`` 267.3 to 312.8 ps at SS in the clock report, with
skew 52.9 and 45.5 ps.

Pin access
----------

The pin access stage, which had run clean on rel-k's layout, stopped in
``detailed_route`` on rel-n's:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solver.window\[3\].rep2_bank.gate\[0\].value\[19\]_reg/SE does not have access point

No fence lies within 0.5 µm of that register. The stage was changed to keep
the router's output of each attempt, destroy the wires of the net of every
pin that it names, and route again, up to four times (commits ``be09840`` and
``325ddd3``). Three attempts stopped on the ``SE`` pins of three registers,
and the fourth routed, but its last pass left 13 violations:

.. code-block:: text

   pin access: u_solver.window\[3\].rep2_bank.gate\[0\].value\[19\]_reg/SE has no access point, wires of net19331 destroyed
   pin access: u_correlator_bank.lag\[7\].path\[3\].component\[1\].tree.high_half\[6\]_reg/SE has no access point, wires of net18799 destroyed
   pin access: u_correlator_bank.rep1_sum\[1496\]_reg/SE has no access point, wires of net19238 destroyed
   pin access: 13 violations after detailed routing
   5_5_pin_access 2880 s

Ten were cut spacing markers against the fences at five router cuts beside
clock gate ``CLK`` cuts, which the router did not move, and three were M2
shorts on two of the nets whose wires had been destroyed. A scan of the ECO
database's DEF by the throwaway script of run rel-l found the same five
router cuts within 23 nm of a gate's cut corner to corner, 18.4 to 20.6 nm.
A layout with shorts fails LVS, so the stage's rerouting is now off
(``PIN_ACCESS_ROUTE = 0``, commit ``552a6e8``): the stage keeps the ECO
database, and sign-off's DRC, which draws 100 of its 496 windows, judges the
five cuts.

Sign-off
--------

The views were committed (``3842bbb``), and ``make signoff THREADS=14`` ran in
rel-n's clone at that commit, where no stage reran:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 425 s
   PASS  gatesim      24 of 24 items passed, 702 s
   FAIL  drc          3 of 4 items passed, 843 s
   OPEN  mutants      1 of 2 items passed, 846 s
   PASS  slack        66 of 66 items passed, 1234 s
   PASS  crossings    14 of 14 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 2130 s
   PASS  clocks       27 of 27 items passed, 2848 s
   PASS  routing      6 of 6 items passed, 3360 s
   SIGNOFF FAIL mousebird_bce (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every setup and hold item of the three modes at SS, TT and FF passes: setup
5.1 ps (``clk_mac``, func and capture) and hold 3.2 ps at FF (``clk_mac``
into SRAM A, in every mode). LVS passes with no short and no open. DRC drew
one of the five cuts of the ECO database's DEF scan:

.. code-block:: text

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (123.61, 137.53) in mousebird_bce; stock blocks have none

That is the router's cut on the ``CLK`` finger of
``u_report_unit.slot[4].bank[0].bank_gate.gate_cell_copy_1``, 20.6 nm corner
to corner from the cell's own cut. The marker stands in the pending list.
The mutant draw has the same seven survivors as runs rel-i to rel-l, at 25
of 30.

Own checks
----------

The own checks ran on the same build as separate make targets, beside the
sign-off run: ``make clock_report cell_mix scan_shift floorplan_final``,
``make xprop``, ``make occ`` and, once the sign-off's mutant folder was
written, ``make mutant_traces``. All pass:

.. code-block:: text

   PASS clk_smp slow insertion from the clock port 346.9 ps, limit 350.0 ps
   PASS clk_mac slow insertion from the clock port 312.8 ps, limit 350.0 ps
   PASS SLVT share 3.8% (5545 of 145437 cells), limit 32.0%
   PASS scan shift through 16 chains
   xprop: PASS
   occ: PASS
   mutant traces: PASS

The floorplan check first stopped because rel-n's build folder lacked
``reports/modules.txt``, a synthesis report that the seeding from rel-m's
folder had left out. With the report copied from rel-m's folder it passed
(``8 passed, 0 failed``, utilization 61.5%).

.. list-table:: Runs rel-l and rel-n
   :header-rows: 1

   * - figure
     - rel-l
     - rel-n
   * - insertion at SS, ``clk_smp`` and ``clk_mac``
     - 399.4 and 334.7 ps
     - 346.9 and 312.8 ps
   * - insertion at FF, ``clk_smp`` and ``clk_mac``
     - 264.8 and 219.7 ps
     - 228.6 and 205.1 ps
   * - skew at SS, ``clk_smp`` and ``clk_mac``
     - 60.3 and 64.2 ps
     - 52.9 and 45.5 ps
   * - setup slack, SS
     - 5.5 ps
     - 5.1 ps
   * - hold slack, FF
     - 4.7 ps
     - 3.2 ps
   * - capture ``clk_smp`` setup and hold
     - 21.5 and 5.2 ps
     - 8.4 and 5.2 ps
   * - port skew, ``clk_smp`` and ``clk_mac``, largest
     - 30.8 and 23.6 ps
     - 19.9 and 21.2 ps
   * - clock slew at TT
     - 59.4 ps
     - 37.9 ps
   * - IR drop, VDD
     - 1.99%
     - 1.99%
   * - power at TT
     - 148.9 mW
     - 148.1 mW
   * - SLVT share
     - 4.7%
     - 3.8%
   * - cells, final
     - 147,075
     - 145,437
   * - DRC markers in the drawn windows
     - 0
     - 1 (V1.S.2)

Not done
--------

The V1.S.2 marker is open. Fencing the clock gates' ``CLK`` cuts before the
route stage's own detailed routing, rather than in a second routing of the
routed database, would avoid both the incremental router's DRT-1231 stops and
the rerouted shorts, but it was not tried. CI does not run the own checks.
