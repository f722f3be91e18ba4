Clocking, resets and crossings
==============================

The block has three functional clocks and a scan clock. Each fast clock enters
an on-chip clock controller (``occ_smp``, ``occ_mac``), whose output is the root
of that domain's tree. The ring clock passes a plain test mux. Every reset pin
has its own synchronizer in each domain that it reaches, and every crossing
between clocks has a fixed scheme with a synchronizer at its end.

.. list-table:: Clock nets
   :header-rows: 1

   * - net
     - from
     - func
     - shift
     - capture
   * - ``smp_clock``
     - ``clk_smp`` through ``occ_smp``
     - ``clk_smp``
     - ``scan_clk``
     - two ``clk_smp`` pulses when ``test_occ_select`` is 0, else none
   * - ``mac_clock``
     - ``clk_mac`` through ``occ_mac``
     - ``clk_mac``
     - ``scan_clk``
     - two ``clk_mac`` pulses when ``test_occ_select`` is 1, else none
   * - ``ring_clock``
     - ``clk_ring`` through ``ring_mux``
     - ``clk_ring``
     - ``scan_clk``
     - none, because ``scan_clk`` is held low

Wrappers
--------

Clock gates, clock muxes and synchronizers are instantiated only through these
modules, so that the flow can find them by name.

.. list-table:: Clock and synchronizer wrappers
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``clock_gate``
     - ``clock``, ``enable``, ``test_enable``, ``gated_clock``
     - ``ICGx1_ASAP7_75t_R`` with ``SE`` on ``test_enable`` (``scan_en``)
   * - ``clock_mux``
     - ``clock_0``, ``clock_1``, ``select``, ``clock_out``
     - ``AO22x1_ASAP7_75t_R`` and ``INVx1_ASAP7_75t_R``, whose output stays low whenever both clocks are low
   * - ``synchronizer``
     - ``clock``, ``data_in``, ``data_out``
     - two flip-flops, one bit, no reset
   * - ``toggle_synchronizer``
     - ``clock``, ``mask``, ``toggle``, ``event_pulse``
     - ``synchronizer`` and one flip-flop, a one-cycle pulse for each change of ``toggle`` while ``mask`` is low
   * - ``reset_synchronizer``
     - ``clock``, ``reset_n_in``, ``test_mode``, ``reset``
     - two ``DFFASRHQNx1_ASAP7_75t_R`` and two retiming flip-flops, bypassed by the pin in test mode
   * - ``crossing_reset``
     - ``clock``, ``reset_n_in``, ``test_mode``, ``peer_request``, ``request``, ``link_reset``, ``link_ready``
     - one side of a crossing's reset handshake

Clock controllers
-----------------

Each controller runs on its functional clock port. It contains a
``synchronizer`` of ``scan_en``, a two-pulse counter, a ``clock_gate`` on the
functional clock and a ``clock_mux`` to ``scan_clk`` selected by
``test_mode`` and ``scan_en``. The gate's test enable is tied low, because
``scan_en`` must never open the gate while the mux may switch. In func mode the
gate enable is held high. In test mode it is high only while the counter runs
and the controller is selected (``occ_smp`` when ``test_occ_select`` is 0,
``occ_mac`` when it is 1).

The mux select passes a chain of six ``BUFx2_ASAP7_75t_R`` cells. The tester
may drop ``scan_en`` as soon as ``scan_clk`` has fallen at the pins, and the
two pins reach the mux through paths of nearly equal delay, so without the
chain the select could fall while ``scan_clk`` is still high at the mux. In
run rel-e it fell 3.7 ps ahead of the clock at SS.

The counter arms while the synchronized ``scan_en`` is high and fires once on
the first edge at which it is low. The mux switches back to the functional
path as soon as ``scan_en`` falls, while the gate is still closed and
``scan_clk`` is held low, and it switches to ``scan_clk`` when ``scan_en``
rises, after the gate has closed again. Neither switch can make a runt pulse,
because both mux inputs are low at that moment and the gate itself opens and
closes only in the low phase of its clock.

.. list-table:: Capture sequence, in edges of the selected clock after ``scan_en`` falls
   :header-rows: 1

   * - edge
     - event
   * - 1
     - first edge, up to one period after ``scan_en`` falls, taken by the first synchronizer stage
   * - 2
     - synchronized ``scan_en`` low (edge 3 when the first stage resolves late)
   * - 3
     - counter loaded with 2, gate opens in the following low phase
   * - 4, 5
     - the two capture pulses at the functional period
   * - 5
     - counter reaches 0, gate closes in the following low phase

In the late case every step moves one edge later, so the second pulse ends at
most 6.5 periods after ``scan_en`` falls: 6.5 ns for ``clk_smp`` and 8.1 ns for
``clk_mac``. With a margin for the skew of ``scan_en`` between the synchronizer
and the mux, the minimum ``scan_en`` low time in capture is 10 ns, one
``scan_clk`` period, for either controller. The first pulse comes at least
three functional edges after ``scan_en`` falls, long after the mux has
switched.

The tester must follow these rules:

* ``test_mode`` and ``test_occ_select`` are static within a test, and
  ``clk_smp`` and ``clk_mac`` run at their functional periods throughout test
  mode.
* ``test_mode`` changes only while ``scan_en`` and ``scan_clk`` are low.
* ``scan_clk`` is low whenever ``scan_en`` changes. It stays low from the fall
  of the last shift pulse until ``scan_en`` rises again.
* ``scan_en`` stays low for at least 10 ns in capture, and the first shift edge
  comes at least 5 ns after ``scan_en`` rises.

The controllers' own registers run on the functional clock ports, and the
reset synchronizers, retiming stages included, are bypassed in test mode, so
none of them is scanned. Every other register is on a domain clock net and is
scanned, and no chain ends on a synchronizer's first stage.

Minimum pulse width
~~~~~~~~~~~~~~~~~~~

Every high and low phase that reaches a register or clock gate must be at
least as wide as the cell's ``min_pulse_width`` limit, which the Liberty gives
as a function of the slew at the clock pin. The table gives, for each register
and clock gate type in the controllers and on the ``smp_clock`` and
``mac_clock`` trees, the largest clock-pin slew of that type in the routed
layout and the limits at that slew. Where a cell has one limit for each data
state, the largest is taken.

.. list-table:: Minimum pulse width at the largest clock slew, in ps
   :header-rows: 1

   * - cell
     - SS slew
     - SS high
     - SS low
     - FF slew
     - FF high
     - FF low
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 26.6
     - 41.0
     - 35.4
     - 17.3
     - 20.8
     - 19.4
   * - ``SDFHx1_ASAP7_75t_L``
     - 55.1
     - 57.0
     - 55.4
     - 53.6
     - 54.0
     - 54.0
   * - ``SDFHx2_ASAP7_75t_L``
     - 50.5
     - 60.2
     - 52.7
     - 45.7
     - 46.1
     - 46.1
   * - ``SDFHx2_ASAP7_75t_R``
     - 32.3
     - 74.2
     - 52.1
     - 22.0
     - 35.9
     - 27.1
   * - ``DFFASRHQNx1_ASAP7_75t_R``
     - 26.4
     - 61.1
     - 47.8
     - 17.3
     - 30.5
     - 22.4
   * - ``ICGx1_ASAP7_75t_SL``
     - 51.3
     - 51.7
     - 51.7
     - 39.4
     - 39.7
     - 39.7
   * - ``ICGx4_ASAP7_75t_SL``
     - 8.5
     - 13.4
     - 28.1
     - 5.6
     - 8.8
     - 13.7

The largest limit is the high phase of ``SDFHx2_ASAP7_75t_R`` at SS, 74.2 ps.
A runt is therefore any high or low phase narrower than 75 ps, the limit for
both phases at both corners. The limits grow with the slew (80.6 ps at 80 ps),
so you must derive them again when a new layout has slower clock pins.

Controller simulation
~~~~~~~~~~~~~~~~~~~~~

``make occ`` simulates both controllers twice, as RTL with zero-delay cell
models and as they stand in the final netlist with the delays of the routed
layout at SS and at FF. It needs ``6_final.v`` and ``6_final.spef`` of the
build, and it fails when either is missing, when a delay file cannot be
written or does not annotate in full, or when a cell of the timed part has no
simulation model.

For the timed runs, OpenSTA writes an SDF file for each corner from the final
netlist and the layout's SPEF, with the SS Liberty views of all three VT
flavours for SS and the FF views for FF, and with the ports driven by
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF as in the constraints. The
extraction script then takes from the netlist both controllers with their
whole fan-in back to the ports, which includes the clock port buffers and
delay chains, and the tree path from each controller output to the register
whose clock rises last at SS without passing a clock gate. It keeps the SDF
entries of these cells and wires only. Icarus annotates them onto the kit cell
models of the testbench, which carry one specify path for each Liberty arc.
SS takes the late delay of each arc and FF the early one. Conditional delays
are left out and the unconditional delay of the same arc is used, because
Icarus cannot read SDF conditions.

.. list-table:: Timed part of the final netlist
   :header-rows: 1

   * - controller
     - cells with fan-in
     - far leaf
     - tree cells
     - leaf clock after the mux at SS
   * - ``occ_smp``
     - 68
     - ``u_stream_output.east_data[211]_reg``
     - 11
     - 266 ps
   * - ``occ_mac``
     - 60
     - ``u_solver.lane[1].unit.adder_im.a[9]_reg``
     - 17
     - 317 ps

Each run makes 2,000 captures for each of four seeds by the tester rules. A
shift of two to five ``scan_clk`` pulses comes before each capture, and
``test_occ_select`` takes a random value at a random time during it.
``scan_en`` then falls 0 to 5 ns after the last shift edge (exactly 1 ps
after it in every fourth capture), stays low for 10 ns
plus 0 to 5 ns, and the next shift edge comes 5 to 10 ns after it rises. The
functional clocks start at random phases. The testbench watches both
controller outputs and both leaf clock pins, and it requires the following:

* In each capture the selected domain shows exactly two rising edges, one
  functional period apart to within 1 ps, and the other domain none.
* In each shift every watched clock shows one pulse for each ``scan_clk``
  pulse.
* From the first shift to the last, every high and low phase is at least
  75 ps, and no clock is unknown.
* At every edge of the mux select and of its inverse, at the pins of the
  ``AO22`` cell, both clock inputs are low. This also catches a glitch too
  narrow to pass the cell delays of the simulation.
* In func mode, before and after the test, every rise follows the last one by
  one period, to within 1 ps.

.. list-table:: Controller simulation results, four seeds of 2,000 captures
   :header-rows: 1

   * - run
     - watched clock
     - captures
     - pulses
     - narrowest high
     - narrowest low
   * - RTL
     - ``smp_clock``
     - 4,075
     - 8,150
     - 500 ps
     - 500 ps
   * - RTL
     - ``mac_clock``
     - 3,925
     - 7,850
     - 625 ps
     - 625 ps
   * - SS
     - ``occ_smp`` output
     - 4,075
     - 8,150
     - 508 ps
     - 492 ps
   * - SS
     - ``smp_clock`` leaf
     - 4,075
     - 8,150
     - 526 ps
     - 474 ps
   * - SS
     - ``occ_mac`` output
     - 3,925
     - 7,850
     - 637 ps
     - 613 ps
   * - SS
     - ``mac_clock`` leaf
     - 3,925
     - 7,850
     - 660 ps
     - 590 ps
   * - FF
     - ``occ_smp`` output
     - 4,075
     - 8,150
     - 505 ps
     - 495 ps
   * - FF
     - ``smp_clock`` leaf
     - 4,075
     - 8,150
     - 513 ps
     - 487 ps
   * - FF
     - ``occ_mac`` output
     - 3,925
     - 7,850
     - 632 ps
     - 618 ps
   * - FF
     - ``mac_clock`` leaf
     - 3,925
     - 7,850
     - 635 ps
     - 615 ps

No domain pulsed in a capture of the other, every watched clock took all
28,083 shift pulses, and no mux select edge came while a clock input was high.
The narrowest phases are the
functional phases, shifted by the difference between the rise and fall delays
of the path. The target then runs the SS netlist once more with the
``occ_smp`` mux rising 440 ps late, which leaves high phases of 68 ps at its
output, and that run must fail. The target takes about 140 s, most of it in
writing the two SDF files.

Resets
------

Reset synchronizer
~~~~~~~~~~~~~~~~~~

The pin clears the first ``DFFASRHQNx1`` stage and sets the second, whose
``QN`` output then falls at once. Two ordinary flip-flops retime it, so every
register of the domain sees assertion on the same clock edge, and the first of
them resolves a metastable sample before it spreads. Every register behind the
synchronizer resets synchronously. In test mode the output is the inverted pin.

.. list-table:: Reset synchronizer timing, in edges of the domain clock
   :header-rows: 1

   * - event
     - edges after the pin changes
     - worst time
   * - assertion
     - 2, or 3 when the first retiming stage resolves late
     - 3 periods
   * - release
     - 4, or 5 when the first stage resolves late
     - 5 periods

A pin pulse of any width asserts the reset for at least two edges, because the
asynchronous stages hold it until two edges after the pin rises.

Crossing reset
~~~~~~~~~~~~~~

Both sides of a crossing are reset from the AND of both domains' pins. On each
side a ``crossing_reset`` gives three signals:

* ``request`` is the synchronized AND of the pins. It masks everything that the
  side receives (FIFO outputs, toggle events, ``mac_time``) and holds the
  ports closed.
* ``link_reset`` rises once ``request`` is high and the other side's request has
  been seen through a ``synchronizer``. It clears the side's logic and its
  sending registers (Gray pointers and toggles), so a register that returns to
  zero reaches a receiver that is already masked.
* ``link_ready`` rises once the side is out of reset and has seen the other side
  out of reset. A side starts a transfer only while it is high.

Reset nets
~~~~~~~~~~

.. list-table:: Reset nets
   :header-rows: 1

   * - net
     - clock
     - from
     - clears or holds
   * - ``smp_reset``
     - ``clk_smp``
     - ``rst_smp_n``
     - ``sample_input``, ``delay_line``, ``stream_output``, the framer's ``smp_time``, ``tap_output`` beats
   * - ``smp_link_request``
     - ``clk_smp``
     - ``rst_smp_n`` and ``rst_mac_n``
     - masks the grant FIFO output and new tap sets
   * - ``smp_link_reset``
     - ``clk_smp``
     - ``rst_smp_n`` and ``rst_mac_n``, after ``clk_mac`` is seen in reset
     - ``burst_framer`` control, ``correlator_bank``, ``power_estimator``, ``result_hold`` and its toggle, grant FIFO read side, status FIFO write side
   * - ``mac_reset``
     - ``clk_mac``
     - ``rst_mac_n``
     - ``grant_unit``, ``report_unit``, ``solver``, ``history`` (then the sweep), the solver's lambda copy
   * - ``mac_link_request``
     - ``clk_mac``
     - ``rst_smp_n`` and ``rst_mac_n``
     - masks the status FIFO output and result events, closes ``mac_grant_ready``, holds ``mac_time`` at 0
   * - ``mac_link_reset``
     - ``clk_mac``
     - ``rst_smp_n`` and ``rst_mac_n``, after ``clk_smp`` is seen in reset
     - cancels the active solve and its ``tap_toggle``, makes ``report_unit`` abort the outstanding grants, grant FIFO write side, status FIFO read side
   * - ``ring_reset``
     - ``clk_ring``
     - ``rst_ring_n``
     - the regularization chain (to ``0x0100``)
   * - ``ring_link_reset``
     - ``clk_ring``
     - ``rst_ring_n`` and ``rst_mac_n``, after ``clk_mac`` is seen in reset
     - the update toggle, and ``ring_update`` is ignored until ``clk_mac`` is seen out of reset
   * - ``lambda_request``
     - ``clk_mac``
     - ``rst_ring_n`` and ``rst_mac_n``
     - masks update events, so the copy keeps its table through ``rst_ring_n``

A reset of one domain alone therefore does the following:

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - pin
     - ``clk_smp``
     - ``clk_mac``
     - ``clk_ring``
   * - ``rst_smp_n``
     - everything, a tap set in flight is cut without ``east_tap_last``
     - the active solve is cancelled, every outstanding grant is reported (done if its solve had ended, else aborted), reports already queued stay
     - nothing
   * - ``rst_mac_n``
     - popped grants, the running correlation and the pending result are cancelled, the stream and the count run on, a tap set in flight leaves whole
     - everything, the history is swept after release
     - the update toggle, the chain keeps its table
   * - ``rst_ring_n``
     - nothing
     - nothing, the copy keeps its table
     - everything

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A side's sending registers are cleared once both requests have been seen on
that side. Counting from the pin's fall, with ``Ps`` the sending side's period
and ``Pr`` the receiving side's, the receiver's request rises within
``3 Pr``, the sender's synchronizer sees it within ``3 Ps`` (one period of
phase, two stages, one more when the first stage resolves late), ``link_reset``
rises on the next edge, and the sending registers clear on the edge after. The
pin must stay low for ``3 Pr + 5 Ps``. The cleared value then passes the
receiver's synchronizer in at most ``3 Pr``, while the receiver stays masked
for at least ``4 Pr`` after the pin rises, so nothing false is received.

Every other register behind a reset clears on one edge of an asserted reset,
including the 94-stage valid and start lines and the correlator accumulators,
which are reset in parallel and not flushed. The history sweep, the aborted
reports and the recovery below run after release and need no pin time.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - crossing reset
     - sender, receiver
     - ``3 Pr + 5 Ps``
   * - grant FIFO, tap set, status read pointer
     - ``clk_mac``, ``clk_smp``
     - 9.25 ns
   * - status FIFO, burst results, grant read pointer
     - ``clk_smp``, ``clk_mac``
     - 8.75 ns
   * - regularization table
     - ``clk_ring``, ``clk_mac``
     - 53.75 ns

.. list-table:: Minimum length of each reset pin
   :header-rows: 1

   * - pin
     - crossings reset
     - minimum low time
   * - ``rst_smp_n``
     - ``clk_smp`` and ``clk_mac``
     - 10 ns
   * - ``rst_mac_n``
     - ``clk_smp`` and ``clk_mac``, ``clk_ring`` and ``clk_mac``
     - 60 ns (six ``clk_ring`` cycles)
   * - ``rst_ring_n``
     - ``clk_ring`` and ``clk_mac``
     - 60 ns

``mac_time`` needs nothing more. ``smp_time`` jumps to zero no earlier than
three ``clk_smp`` edges after ``rst_smp_n`` falls, and the jump reaches
``mac_time`` no earlier than three ``clk_mac`` edges after that, while
``mac_link_request`` holds ``mac_time`` at 0 within three ``clk_mac`` edges of
the pin.

Recovery
~~~~~~~~

After the pins rise, ``mac_grant_ready`` stays low until ``mac_reset`` and
``mac_link_request`` have fallen, ``clk_smp`` has been seen out of reset,
``report_unit`` has issued every aborted report and, after ``rst_mac_n``, the
history sweep of 256 ``clk_mac`` cycles has ended. Without the sweep this takes
at most about 12 ns. ``ring_update`` is taken again once the ring side has seen
``clk_mac`` out of reset, at most 6 ``clk_ring`` cycles after the pins
rise.

Crossings
---------

Every crossing path has ``set_max_delay -ignore_clock_latency 1000`` (one
``clk_smp`` period, in ps) with ``set_false_path -hold`` in all three modes.
Crossings are outside at-speed capture, because only one domain pulses in a
capture. Latencies count edges of the receiving clock after the launching edge.
The first edge comes within one receiving period, and a late-resolving first
stage adds one edge.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
     - qualified by
     - latency
     - worst
   * - grant descriptors
     - mac, smp
     - ``grant_fifo``, 4 entries of 25 bits (start, ONU and the waited mark), Gray pointers, output register
     - write pointer synchronizers
     - ``grant_valid`` after 3 ``clk_smp`` edges
     - 4 ns
   * - status entries
     - smp, mac
     - ``status_fifo``, 8 entries of 3 bits, Gray pointers, output register
     - write pointer synchronizers
     - ``status_valid`` after 3 ``clk_mac`` edges
     - 5 ns
   * - FIFO read pointers
     - each way
     - Gray pointer, one synchronizer per bit
     - none
     - 2 edges of the writing clock
     - 3 periods
   * - burst results
     - smp, mac
     - ``result_hold`` registers held at least 48 ``clk_smp`` cycles
     - ``result_sync`` toggle synchronizer
     - ``result_event`` after 2 ``clk_mac`` edges
     - 3.75 ns
   * - tap set
     - mac, smp
     - ``tap_set`` held until the next solve, read beat by beat
     - ``tap_sync`` toggle synchronizer in ``tap_output``
     - beat 0 at the pins after 3 ``clk_smp`` edges, beat 3 after 6
     - 7 ns
   * - cycle count
     - smp, mac
     - Gray register of ``smp_time``, one synchronizer per bit
     - none
     - ``mac_time`` trails ``smp_time`` by 3 to 7 ``clk_smp`` cycles
     - 7 ns
   * - lambda table
     - ring, mac
     - ring chain, held for 3 ``clk_ring`` cycles from ``ring_update``
     - ``update_sync`` toggle synchronizer
     - copy taken on the 3rd ``clk_mac`` edge
     - 5 ns
   * - reset state
     - each way
     - request through a ``synchronizer``
     - none
     - 2 edges
     - 3 periods
   * - ``scan_en``
     - pin, ``clk_smp`` and ``clk_mac``
     - ``synchronizer`` in each controller
     - none
     - 2 edges
     - 3 periods

The held data must stay still while it is read. ``tap_set`` must not change for
8 ``clk_smp`` cycles after ``tap_toggle`` flips, which the solver meets because
it holds the set until its next solve, at least 44 ns later. The last beat
leaves at most 7 ``clk_smp`` cycles after the toggle, against 9 cycles for the
toggle synchronizer, the beats and the output register in the tap deadline
budget. The ring chain is still for 30 ns from the update edge, against at most
5 ns to the copy.

Unit tests
----------

``tests/unit/control/run_control_tests.sh`` builds four unit testbenches into
``build/control`` (Verilator for the FIFO, Icarus for the others) and runs them.
It covers the units below, and it also runs the reset test once with a 5 ns
pulse, which must fail. The controllers are simulated by the top-level
testbench, not here.

.. list-table:: Unit tests
   :header-rows: 1

   * - testbench
     - checks
     - result
   * - ``async_fifo_tb``
     - 3,000 words at random clock periods from 0.6 to 4.6 ns and random push and pop rates, order and content, one-bit steps of the write pointer, 8 seeds
     - pass
   * - ``reset_sync_tb``
     - 200 pulses of the minimum length at random phase for ``clk_smp`` with ``clk_mac`` (10 ns) and with ``clk_ring`` (60 ns): assertion on 2 edges and release on 4, changes only on clock edges, each side clears only after the other is in reset, both sides clear before the pin rises, a 0.2 ns glitch, the test mode bypass
     - pass, and fails at 5 ns as it must
   * - ``report_unit_tb``
     - 2,000 grants with random status, solve times, report back-pressure and about 80 link resets: one report per grant in grant order, done fields from the right solve, aborted only after a link reset
     - pass, about 550 aborted reports a seed
   * - ``tap_output_tb``
     - 300 tap sets from ``clk_mac``: four beats in order, ``east_tap_last`` on beat 3, a set cut by ``smp_reset``, a set finished through a link reset with no set from the cleared toggle
     - pass, first beat within 4 ``clk_smp`` edges
