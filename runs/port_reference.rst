Mux select and port references
==============================

The gate-copy layout of run rel-e left three misses that the release layout
did not have: the controller run failed its switch check, one output missed
setup by 9.4 ps at SS and two data pins stood 0.5 ps over the slew limit.
Each was traced on rel-e's own databases, and the fixes went into the flow
together with the gate copies. Run rel-f builds that flow from a clean
checkout.

Controller mux select
---------------------

Arrivals at the controllers' ``AO22`` pins were read with OpenSTA on rel-e's
and rel-c's final netlists and parasitics, with both test pins as data from a
virtual clock and ``test_mode`` held high (``report_arrival``, early:late in
ps):

.. code-block:: text

   rel-c ss  occ_smp A1 (scan_clk)  f 121.29:124.15    A2 (select) f 118.41:124.04
   rel-e ss  occ_smp A1 (scan_clk)  f 126.80:129.69    A2 (select) f 120.35:125.98
   rel-e ff  occ_smp A1 (scan_clk)  f  70.95:72.71     A2 (select) f  64.61:67.49
   rel-e ss  occ_mac A1 (scan_clk)  f 124.29:127.17    A2 (select) f 188.24:195.64

``scan_en`` and ``scan_clk`` reach the ``clk_smp`` mux through paths of
nearly equal delay, so when the tester drops ``scan_en`` less than about 4 ps
after the last ``scan_clk`` fall, the select falls while ``A1`` is still
high. The release layout had the same structure, with 0.1 ps to spare at SS.
The ``clk_mac`` mux has 60 ps, only because its select wire is longer.

The fix is in the design. The select passes six ``BUFx2_ASAP7_75t_R`` cells
ahead of the mux (``rtl/occ.sv``), and the controller test now drops
``scan_en`` exactly 1 ps after the last shift edge in every fourth capture,
the closest spacing that the tester rules allow. On rel-e's netlist the new
test fails in every such capture at SS, where the random spacing had hit the
window one to two times in 2,000 captures:

.. code-block:: text

   smp mux: 8000 select edges, 500 with a clock high
   mac mux: 8000 select edges, 0 with a clock high
   FAIL: 500 errors

Port budget references
----------------------

Sign-off saw ``mac_report_data[52]`` at -9.4 ps at SS, where the ECO had seen
every ``clk_mac`` endpoint at +5.2 ps or better. A session that loads the
routed database and reports this path gave +29.12 ps, with the capture
reference taken at ``occ_mac.scan_en_sync.stage_1_reg/CLK`` (436.19 ps),
where sign-off took ``u_solver.window[4].rep2_bank.gate[0].value[17]_reg/CLK``
(397.63 ps). Reading the parasitics ahead of the constraints, or loading
the slow corner alone, changed nothing.

The cause was the functional constraints' case value on ``test_mode``. The
flow freed ``test_mode`` after reading the file, but the port budgets take
their reference register while the file is read. With ``test_mode`` held
low, every controller and leaf gate's enable is held high, OpenSTA passes no
rising edge through such a gate, and only the controllers' own registers
still had a clock when the mean arrival was taken. The shift constraints
held ``scan_en`` high with the same effect on every gate's test enable.

The flow now leaves the pins that it frees out of the case values while a
file is read (``read_constraints`` in ``flow/common.tcl``, ``test_mode`` in
func and ``scan_en`` in shift), and the hand-off views write those case
values back into their SDC. The same session then reads sign-off's figure:

.. code-block:: text

   397.63 1647.63   clock network delay (propagated)
          1622.63 ^ u_solver.window[4].rep2_bank.gate[0].value[17]_reg/CLK (SDFHx1_ASAP7_75t_L)
  -550.00 1072.63   output external delay
            -9.44   slack (VIOLATED)

Every stage from the clock tree on had judged the ports against the wrong
register, so the repair on the global routes now sees the ports as sign-off
does.

ECO passes
----------

The ECO judges setup and slew in a pass of its own with the slow corner
alone, as sign-off does at SS, and reads the parasitics ahead of the
constraints. The driver of each pin within 10 ps of the slew limit moves one
flavour faster (``ECO_SLEW_MARGIN``). The functional pass then works on hold
with both corners, and the shift pass follows as before. On rel-e's routed
database (before the constraint fix):

.. code-block:: text

   eco: round 4, 1 cells one flavour faster, 0 undone for hold, setup WNS 5.2 ps, TNS 0.0 ps
   eco: slew round 1, 23 pins within 10 ps of the limit, 3 drivers one flavour faster, 0 undone for hold
   eco: slew round 2, 0 pins within 10 ps of the limit, 0 drivers one flavour faster, 0 undone for hold
   eco: 0 pins over the slew limit at SS
   eco: func pass on 5_4_eco_setup.odb
   eco: no violation on the routed database, nothing to change

The slew pass at first listed the SRAM pins too, because the lowered design
limit gives them a limit that their views lack. Sign-off does not judge them,
and the pass leaves them out.

Run rel-f
---------

Run rel-f is one uninterrupted ``make signoff THREADS=10`` from a clean
checkout of commit ``8caf596`` (10:17 to about 14:30). Its views are
committed with this record, since the sign-off's rebuilt check compared them
with the views of the release layout.

.. code-block:: text

   cts: 459 clock gates split into 1123 gates, 155 delay buffers
   5_2_cts           timing: setup WNS -5.2 ps, hold WNS 8.0 ps     (6,158 hold buffers)
   5_2_shift         hold WNS 10.0 ps                               (1,157 hold buffers)
   5_3_global_route  timing: setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 6.3 ps (185 hold buffers)
   5_3_route         0 violations; setup WNS -56.2 ps, TNS -1499.5 ps, hold WNS 1.7 ps
   eco setup pass    setup slow WNS -56.2 ps before, 5.0 ps after (41 swaps); 0 pins near the slew limit
   eco shift pass    hold fast WNS -1.0 ps before, 1.7 ps after (1 swap)

.. code-block:: text

   SIGNOFF FAIL mousebird_bce (not signed off): 23 passed; failed: drc, slack, electrical, rebuilt; open: mutants, clocks
   FAIL  slack        66 of 67 items passed   fail pending/*: nothing fails under the pending row mousebird_bce:slack: remove the row
   FAIL  electrical   19 of 20 items passed   fail pending/*: nothing fails under the pending row mousebird_bce:electrical: remove the row
   FAIL  drc          3 of 4 items passed     fail rule/V1.S.2: 1 ... at (175.13, 33.11)
   OPEN  clocks       24 of 27 items passed   fail slew/func/TT: 82.701 ps (at most 60), u_history.sweep_write_reg/CLK; 3 of 17497 pins over
   FAIL  rebuilt      0 of 7 items passed     (views of the release layout committed)

Every setup, hold and slew item of func, shift and capture at SS and FF
passes, and port skew passes in every mode. The own clock report gives skew
68.2 ps (``clk_smp``) and 72.5 ps (``clk_mac``) at SS and 48.6 ps at FF for
``clk_mac``, all within 80 ps, and insertion 404.9 and 423.4 ps at SS against
350 ps. The controller run did not simulate, because the flow resized one
select buffer to ``BUFx4f_ASAP7_75t_R``, which has no simulation model in
``tests/cells``. Its RTL runs passed, with no select edge at a high clock
input. The DRC marker, the three clock slew pins and the missing model were
not analysed in the session.
