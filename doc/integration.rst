Mousebird-BCE integration notes
===============================

Mousebird-BCE is placed once for each upstream port, between the front end in
the west and the equalizer in the east, with the MAC port on the north edge and
the ring, test, clock and reset pins on the south edge. This chapter gives what
you need to place it in the chip. The ports and their timing budgets are given
in :doc:`interface`.

Outline and pins
----------------

The outline was frozen at RTL freeze. The die is 305.64 x 152.82 µm and the
core 301.32 x 150.66 µm, inset by 2.16 µm on the west and east and by 1.08 µm
on the north and south. Every position below counts from the die's lower-left
corner.

Pin order files
~~~~~~~~~~~~~~~

Each edge has its own pin order file, which lists every pin of that edge in
order along it. These are the files that you receive to order your own pins.

.. list-table:: Pin order files
   :header-rows: 1

   * - edge
     - file
     - order
     - pins
     - layers
     - centres
     - pitch
   * - west (front end)
     - ``flow/pin_order/west.txt``
     - south to north
     - 513
     - M4 and M6 in turn
     - 2.220 to 150.588 µm
     - 0.290 µm
   * - east (equalizer)
     - ``flow/pin_order/east.txt``
     - south to north
     - 644
     - M4 and M6 in turn
     - 2.220 to 150.672 µm
     - 0.288 µm south of 76.4 µm, 0.193 µm north of it
   * - north (MAC)
     - ``flow/pin_order/north.txt``
     - west to east
     - 110
     - M5
     - 110.988 to 158.076 µm
     - 0.432 µm
   * - south (ring, test, clocks, resets)
     - ``flow/pin_order/south.txt``
     - west to east
     - 44
     - M5
     - 170.220 to 207.372 µm
     - 0.864 µm

Lines that start with ``#`` are comments. The first other line names the
columns, and each line after it is one pin.

.. list-table:: Columns
   :header-rows: 1

   * - column
     - content
   * - ``index``
     - position along the edge, from 0
   * - ``pin``
     - port name, with bus bits as ``name[bit]``
   * - ``layer``
     - metal layer of the pin
   * - ``offset_um``
     - centre of the pin along the edge, from the die's lower-left corner (y on the west and east edges, x on the north and south)
   * - ``pitch_um``
     - spacing of the pin's group before each centre was snapped to its layer's track, so neighbouring offsets differ from it by a few nanometres

The floorplan stage places every pin from these files, on the listed layer at
the listed centre, and reads each placed centre back. It stops on a pin out of
order, a port that the netlist does not have, a port listed twice, a placed
pin that differs from its line, or a signal port that no file lists. The
layout and the files that you receive therefore always agree, and a change to
a file rebuilds the layout from the floorplan on.

The files are written by ``flow/pin_order.tcl`` from a floorplan database. It
spreads the west pins over the core height less 1 µm at each end, the east pins
in two groups that meet at the middle of the core, the MAC group centred 15 µm
west of the west edge of history SRAM A, and the south group centred under the
two history SRAMs. To change the order, change the generator, write the files again from
the repository root with

.. code-block:: text

   PIN_ORDER_DB=build/flow/2_floorplan.odb openroad -exit flow/pin_order.tcl

and rebuild from the floorplan. Never edit the files by hand, and send the new
files to both neighbours.

Order in short form
~~~~~~~~~~~~~~~~~~~

The 512-bit bus runs west to east in bit order, with pol X in the south half of
both edges, so that the front end and the equalizer can abut their buses
without crossing. The pol Y half of the east edge is denser than the west edge,
because it shares its half with the tap pins. Take every centre from the files.

.. list-table:: West edge, south to north (front end)
   :header-rows: 1

   * - index
     - pins
   * - 0 to 255
     - ``smp_data[0]`` to ``smp_data[255]`` (pol X)
   * - 256
     - ``smp_valid``
   * - 257 to 512
     - ``smp_data[256]`` to ``smp_data[511]`` (pol Y)

.. list-table:: East edge, south to north (equalizer)
   :header-rows: 1

   * - index
     - pins
   * - 0 to 255
     - ``east_data[0]`` to ``east_data[255]`` (pol X)
   * - 256, 257
     - ``east_valid``, ``east_start``
   * - 258 to 513
     - ``east_data[256]`` to ``east_data[511]`` (pol Y)
   * - 514, 515
     - ``east_tap_valid``, ``east_tap_last``
   * - 516 to 643
     - ``east_tap_data[0]`` to ``east_tap_data[127]``

The tap pins take the north end of the east edge, above the register files
that hold the stream. From west to east the MAC pins run
``mac_grant_onu[0:7]``, ``mac_grant_ready``, ``mac_grant_start[0:15]``,
``mac_grant_valid``, ``mac_report_data[0:27]``, then ``clk_mac`` and
``rst_mac_n``, then ``mac_report_data[28:63]``, ``mac_report_ready``,
``mac_report_valid`` and ``mac_time[0:15]``. The south pins run ``ring_in``,
``ring_out``, ``ring_shift``, ``ring_update``, ``clk_ring``, ``rst_ring_n``,
``test_mode``, ``test_occ_select``, ``scan_en``, ``scan_clk``,
``scan_in[0:10]``, then ``clk_smp`` and ``rst_smp_n``, then ``scan_in[11:15]``
and ``scan_out[0:15]``.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - edge
     - source
   * - ``clk_smp``
     - 1.0 ns
     - south
     - the sample PLL, the same clock as the front end and the equalizer
   * - ``clk_mac``
     - 1.25 ns
     - north
     - the MAC PLL, asynchronous to ``clk_smp``
   * - ``clk_ring``
     - 10 ns
     - south
     - asynchronous to the other clocks
   * - ``scan_clk``
     - 10 ns
     - south
     - the tester, as described under Test below

The insertion delay from each fast clock port to its registers is budgeted at
350 ps, controller included. Because the port budgets count from the mean clock
arrival at the port registers, your clock tree must balance the block's clock
pin, plus the block's own insertion, against the registers of the front end,
the equalizer and the MAC. Run rel-o measured 346.9 ps (``clk_smp``) and
312.8 ps (``clk_mac``) at SS. Take the figure for your own timing from the
clock tree path arcs of the timing models.

Stream and taps to the equalizer
--------------------------------

The equalizer aligns the taps to the payload by the 96-cycle count.
``east_valid`` and ``east_data`` repeat ``smp_valid`` and ``smp_data`` exactly
96 ``clk_smp`` cycles after they were at the west pins, invalid beats
included. ``east_start`` is high in the cycle in which beat ``S``, the first
preamble beat of an accepted burst, leaves east. The preamble is 32 beats long,
so the burst's first payload beat (``S + 32``) leaves east 32 cycles after
``east_start``.

A tap set leaves in four 128-bit beats, beat 0 first, with ``east_tap_last``
on beat 3, and it is never back-pressured. Its last beat reaches the east pins
at most 80 cycles after beat ``S + 31`` entered in the west, so at least 17
cycles before the burst's first payload beat leaves east. ``east_start`` comes
65 cycles after beat ``S + 31`` entered, so a tap set can end before or after
its own burst's ``east_start``. Do not pair a tap set with the ``east_start``
that came last. Apply, at each burst's first payload beat, the tap set
received last. A solve takes longer than the 33 cycles that would bring a set
ahead of the payload of the burst before (see the schedule in :doc:`solver`),
so the set received last always belongs to the burst whose payload begins.

A burst that gets no tap set is incomplete or aborted, and the rule keeps your
previous taps for it. A tap set can stop without ``east_tap_last`` when
``rst_smp_n`` is asserted, and such a part of a set must be discarded. The
layout of a tap set, with the ONU ID in bits ``[503:496]``, is given in
:doc:`specification`.

Resets
------

Every reset pin is asserted low and may be asserted asynchronously. Keep every
clock running while a reset is asserted. You may assert the resets alone or
together, in any order, and each must stay low for at least its minimum length,
which :doc:`clocking` derives from the crossings that it clears. What the ports
do during and after each reset is given in :doc:`interface`.

.. list-table:: Reset pins
   :header-rows: 1

   * - pin
     - minimum low time
     - after the pin rises
   * - ``rst_smp_n``
     - 10 ns
     - The first west beat kept is the one in the fifth ``clk_smp`` cycle (sixth when the synchronizer's first stage resolves late), and ``east_valid`` stays low for the first 96 cycles. ``mac_grant_ready`` rises after at most about 12 ns and the aborted reports.
   * - ``rst_mac_n``
     - 60 ns (six ``clk_ring`` cycles)
     - ``mac_grant_ready`` rises on the 261st ``clk_mac`` edge after the pin rises (the 262nd when the synchronizer's first stage resolves late), when the history sweep has ended. The solver's table copy is back at ``0x0100``, so you must pulse ``ring_update`` again.
   * - ``rst_ring_n``
     - 60 ns
     - The chain is back at ``0x0100`` in every entry, and the solver's copy keeps its table.

After a release of ``rst_ring_n`` or ``rst_mac_n``, ``ring_update`` is ignored
for at most 6 ``clk_ring`` cycles, until the ring side has seen
``clk_mac`` out of reset. A grant offered in the first cycle after a reset
waits at the port until ``mac_grant_ready`` rises, so give it a start far
enough ahead to pass the late check after that wait.

Test
----

.. list-table:: What the tester drives in each mode
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - ``scan_in``
     - reset pins
   * - func
     - 0
     - 0
     - may stop
     - low
     - as in operation
   * - shift
     - 1
     - 1
     - 100 MHz
     - chain inputs
     - high
   * - capture
     - 1
     - 0
     - low from the last shift edge until ``scan_en`` rises
     - low
     - high

In shift every register runs on ``scan_clk`` through its domain's clock mux,
and the 16 chains shift from ``scan_in`` to ``scan_out``. ``scan_out`` is held
low while ``scan_en`` is low. In test mode the reset pins drive the domain
resets directly, bypassing their synchronizers, so hold them high through shift
and capture.

``test_occ_select`` picks the controller that pulses in a capture (0 for
``clk_smp``, 1 for ``clk_mac``). Set it before the shift and hold it, with
``test_mode``, for the whole test.

A capture starts when ``scan_en`` falls. The selected controller then gives
exactly two pulses at the functional period, the first at least three
functional edges later, and the second ends at most 6.5 periods after the fall.
The other fast domain and the ring domain get no pulse and keep their shifted
values, so every captured value is defined. Crossing paths and the ring domain
are therefore not tested at speed. The tester must keep to these rules, which
are derived in the clock controller section of :doc:`clocking`:

* ``clk_smp`` and ``clk_mac`` run at their functional periods throughout test
  mode.
* ``test_mode`` changes only while ``scan_en`` and ``scan_clk`` are low.
* ``scan_clk`` is low whenever ``scan_en`` changes, and stays low from the fall
  of the last shift pulse until ``scan_en`` rises again.
* ``scan_en`` stays low for at least 10 ns in capture, and the first shift edge
  comes at least 5 ns after ``scan_en`` rises.

Power
-----

``VDD`` and ``VSS`` are on M9 only, as vertical straps 1.6 µm wide, with one
pair every 21.6 µm across the block. The abstract gives their positions.
Connect every strap to your grid, because the block's drop was judged with
every one of them as a source.

The requirement allows a static drop of 2.5% of the supply on each rail, from
the chip's supply to every cell. The drops of the chip's grid and of the
block's grid add, so the limit must be shared out between the levels. The block
was judged with its own M9 supply pins taken as ideal sources, with 3 mW for
each 128x64 register file and 5 mW for each 256x256 SRAM (34 mW of macros), and
its worst static drop is 1.99% on VDD and 1.86% on VSS (13.9 and 13.0 mV, at register file 2), from the release run on run rel-b. Your grid must therefore keep the drop at
the block's pins within 2.5% less the block's own drop, on each rail.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/flow/views/`` from the
final database of the one layout that is timed in all three modes. The
corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``mousebird_bce.gds``
     - the routed layout with the kit's cells. The kit's SRAM macros have no layout, so they are empty cells that you fill from the memory's own views.
   * - abstract
     - ``mousebird_bce.lef``
     - signal pins on M4, M5 and M6, supply pins on M9, and an obstruction over the whole block on every layer that it uses, so nothing of the chip is routed over it
   * - timing models
     - ``mousebird_bce_MODE_CORNER.lib``
     - one for each mode (``func``, ``shift``, ``capture``) at ``ss`` and ``ff``, six in all
   * - netlist
     - ``mousebird_bce.v``
     - the final Verilog netlist with scan, without well taps and fillers
   * - physical netlist
     - ``mousebird_bce_physical.v``
     - the same with every physical cell and the supply connections
   * - parasitics
     - ``mousebird_bce_ss.spef``, ``mousebird_bce_ff.spef``
     - the one extraction of the final stage, copied for both corners, because the kit ships a single set of extraction rules
   * - constraints
     - ``mousebird_bce_MODE.sdc``
     - the constraints of each mode, written with every port budget resolved, so that they need no helper script

The LEF, the netlists, the timing models and the SDC files begin with a line
that names their generator and the commit of the layout, which is the last
commit that changed the ``Makefile``, ``flow/``, ``rtl/`` or
``constraints/``. The abstract and the six timing models are also committed
under ``views/``. Sign-off builds them again and holds the committed ones equal
through its ``[[rebuilt]]`` table: the LEF must match exactly and the Liberty
figures within 1% or 0.5 ps, so a sign-off run fails when the committed views no longer
match the layout.

Timing models
~~~~~~~~~~~~~

Time each mode of the chip with that mode's model, and hold the block's test
pins at the values of that mode in your constraints. ``test_mode`` and
``scan_en`` have no arcs in any model, and the shift model times every port
against ``scan_clk``. Read one corner's model in a session, and time the other
corner in a session of its own.

The models were written from the modes' constraints without their
``set_driving_cell`` lines, because the model writer counts the driver of a
clock port into every arc. The arcs therefore start at the block's pins, and
your timer adds the delay of your own drivers in front of them. The clocks
were propagated, so each clock pin carries the block's insertion delay as
clock tree path arcs, and the other arcs count from the clock pins. Each SDC
view ends with the ``set_driving_cell`` lines, so that it times the block's
netlist with its parasitics exactly as sign-off did.

The SRAM macros have typical-only Liberty views, so the timing models and every
figure that rests on them are estimates.

Open misses
-----------

The block is not signed off. The misses below stand in the sign-off pending
list, each with its figure, and every view is built from the best routed
layout until they are closed.

.. list-table:: Open misses
   :header-rows: 1

   * - miss
     - figure
     - where recorded
   * - mutants over all modules
     - 25 of 30 caught against 26; a fault of the sign-off command on a block of this size, with ``make mutant_traces`` standing in (no survivor changes a defined port value)
     - Verification in :doc:`specification`, and the sign-offs of runs rel-i to rel-o
