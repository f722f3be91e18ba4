Mousebird-BCE interface
=======================

``mousebird_bce`` has one group of ports on each edge: the sample stream from
the front end in the west, the delayed stream and the tap sets to the equalizer
in the east, the grant and report port of the MAC in the north, and the ring,
test, clock and reset pins in the south. The formats of the samples, the tap
set, the report and the regularization table are those of the
:doc:`specification`.

Ports
-----

All resets are asserted low. Every signal port is timed against the clock
given for it, and the outputs in ``clk_mac`` are driven from registers through
at most a few gates.

.. list-table:: West edge (front end)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - beat valid, with no back-pressure
   * - ``smp_data``
     - in
     - 512
     - ``clk_smp``
     - 16 samples of each polarization, pol X in bits 255:0

.. list-table:: East edge (equalizer)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``east_valid``
     - out
     - 1
     - ``clk_smp``
     - ``smp_valid`` exactly 96 cycles later
   * - ``east_data``
     - out
     - 512
     - ``clk_smp``
     - ``smp_data`` exactly 96 cycles later
   * - ``east_start``
     - out
     - 1
     - ``clk_smp``
     - high in the cycle in which beat ``S`` of an accepted burst leaves
   * - ``east_tap_valid``
     - out
     - 1
     - ``clk_smp``
     - tap beat valid
   * - ``east_tap_last``
     - out
     - 1
     - ``clk_smp``
     - high on beat 3 of a tap set
   * - ``east_tap_data``
     - out
     - 128
     - ``clk_smp``
     - tap beat ``b`` carries bits ``[128b+127:128b]`` of the tap set

.. list-table:: North edge (MAC)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_mac``
     - in
     - 1
     - 
     - 800 MHz MAC clock
   * - ``mac_grant_valid``
     - in
     - 1
     - ``clk_mac``
     - descriptor offered
   * - ``mac_grant_ready``
     - out
     - 1
     - ``clk_mac``
     - descriptor taken when both are high
   * - ``mac_grant_onu``
     - in
     - 8
     - ``clk_mac``
     - ONU ID
   * - ``mac_grant_start``
     - in
     - 16
     - ``clk_mac``
     - start ``S``, the ``clk_smp`` count at which beat ``S`` is at the west pins
   * - ``mac_report_valid``
     - out
     - 1
     - ``clk_mac``
     - report offered
   * - ``mac_report_ready``
     - in
     - 1
     - ``clk_mac``
     - report taken when both are high
   * - ``mac_report_data``
     - out
     - 64
     - ``clk_mac``
     - report, laid out as in the specification
   * - ``mac_time``
     - out
     - 16
     - ``clk_mac``
     - the ``clk_smp`` cycle count, carried across in Gray code

.. list-table:: South edge (ring, test, clocks and resets)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_smp``
     - in
     - 1
     - 
     - 1.0 GHz sample clock
   * - ``clk_ring``
     - in
     - 1
     - 
     - 100 MHz ring clock
   * - ``scan_clk``
     - in
     - 1
     - 
     - 100 MHz shift clock
   * - ``rst_smp_n``, ``rst_mac_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     - domain resets
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data into bit 255 of the chain
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shift the chain one place
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - one-cycle pulse that hands the chain to the solver's copy
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - bit 0 of the chain
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, and capture start in capture mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs, held low outside shift
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, held low while ``scan_en`` is low
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``test_occ_select``
     - in
     - 1
     - static
     - controller that pulses in a capture (0 smp, 1 mac)

Port timing
~~~~~~~~~~~

The budgets count from the mean clock arrival at the port registers, at SS
0.63 V 100 C with OCV. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 10 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - modes
     - input delay
     - output delay
   * - ``smp_*``
     - func, capture
     - 450 ps of 1,000
     - 
   * - ``east_*``
     - func, capture
     - 
     - 500 ps of 1,000
   * - ``mac_*``
     - func, capture
     - 550 ps of 1,250
     - 550 ps of 1,250
   * - ``ring_*``
     - func
     - 4 ns of 10
     - 4 ns of 10
   * - test ports, and every port in shift mode
     - all
     - 4 ns
     - 4 ns

Normal operation
----------------

Sample stream
~~~~~~~~~~~~~

The front end drives one beat a cycle with ``smp_valid`` high. The block never
stalls the stream. ``east_valid`` and ``east_data`` repeat ``smp_valid`` and
``smp_data`` exactly 96 cycles later, invalid beats included, from the first
cycle after ``rst_smp_n`` ends. ``east_data`` is not reset, and its content in
the first 96 cycles after reset is undefined while ``east_valid`` stays low.

Grants
~~~~~~

The MAC offers one descriptor (ONU ID and start ``S``) on
``mac_grant_valid`` and the block takes it on the ``clk_mac`` edge at which
``mac_grant_valid`` and ``mac_grant_ready`` are both high. Keep the descriptor
stable while ``mac_grant_valid`` is high and not yet taken. While
``mac_grant_ready`` is low in a reset you may withdraw or change an offered
grant. A grant still offered when it rises is framed against the count that
restarted at 0. After a reset, take starts from ``mac_time`` only once
``mac_grant_ready`` has risen. Bursts are framed in grant order, so the starts
must increase in grant order.

The framer compares counts as signed 16-bit differences, so every start must
lie less than 2^15 cycles after the count at which the grant is popped. Read
the count from ``mac_time``, which trails it by the latency of the cycle count
crossing in :doc:`clocking`. An idle framer pops a grant at most 5 ``clk_smp``
cycles after the ``clk_mac`` edge that takes it, so a start at least 24 cycles
beyond the ``mac_time`` seen at that edge is never late, and a legal start lies
at most 2^15 + 11 cycles beyond it. A busy framer pops the next grant 37 cycles
after the start of the burst that it is framing, or 3 cycles after a dropped
grant. Each popped grant ends with one of the following
outcomes, in this order of checks. Their exact timing is given in the framer
section of :doc:`frontend`.

.. list-table:: Framer outcomes
   :header-rows: 1

   * - check at the pop
     - status
     - ``east_start``
     - tap set
   * - ``S`` minus the count is below 8, or the port marked the grant while it waited (Report FIFO full)
     - late
     - no
     - no
   * - ``S`` is fewer than 64 cycles after the start of the last accepted burst
     - overlap
     - no
     - no
   * - accepted, and ``smp_valid`` low in some beat from ``S - 1`` to ``S + 32``
     - incomplete
     - yes
     - no
   * - accepted, and the solve ends
     - done
     - yes
     - yes

An accepted burst gets ``east_start`` when beat ``S`` leaves east, whether or
not it then completes, because the framer marks the start before the burst has
passed. A start without a following tap set means an incomplete or aborted
burst, and the equalizer keeps its previous taps for it.

Tap sets
~~~~~~~~

A done burst sends one tap set in four beats with ``east_tap_valid`` high, beat
0 first, and ``east_tap_last`` high on beat 3. The last beat reaches the east
pins at most 80 cycles after beat ``S + 31`` entered at the west pins, which is
at least 17 cycles before the first payload beat (``S + 32``) leaves east.
Because ``east_start`` leaves 65 cycles after beat ``S + 31`` entered, a tap
set can end before or after its own burst's ``east_start``, so the equalizer
must not pair it with the last ``east_start``. It applies, at each burst's
first payload beat, the tap set received last. Tap sets come in grant order,
one for each done report, and are never back-pressured. ``east_tap_data`` and
``east_tap_last`` have no defined value while ``east_tap_valid`` is low.

Reports
~~~~~~~

Every grant that the port takes gets exactly one report, in grant order, also
when its burst is dropped or aborted, unless ``rst_mac_n`` discards it. A
report stays on ``mac_report_data`` with ``mac_report_valid`` high until the
edge at which ``mac_report_ready`` is high. A dropped or aborted report carries the ONU ID, the status and the start,
and zero in every other field. ``mac_report_data`` has no defined value while
``mac_report_valid`` is low.

A grant is outstanding from the edge that takes it until the edge that takes
its report. At most 8 grants are outstanding. ``mac_grant_ready`` is low while
8 are outstanding or the grant FIFO of 4 is full, during ``rst_smp_n`` or
``rst_mac_n``, while aborted reports are being issued, and until the history
sweep after ``rst_mac_n`` has ended. It is high whenever none of these holds.
It rises in the cycle after the report handshake that frees a place. The report
FIFO holds 8 entries, so a report is never dropped, however long
``mac_report_ready`` stays low.

Regularization ring
~~~~~~~~~~~~~~~~~~~

The ring is a 256-bit chain in ``clk_ring``. On every edge at which
``ring_shift`` is high, ``ring_in`` enters bit 255, every bit moves down one
place, and bit 0 leaves on ``ring_out``. To load a table, shift in its 256 bits
with bit 0 first, then pulse ``ring_update`` for one cycle. ``ring_shift``
must stay low in the cycle of ``ring_update`` and for 2 cycles after it,
because the solver's copy takes the held chain in that time. The chain can be
read back by shifting it out on ``ring_out``, which refills it from
``ring_in``. ``ring_shift`` is ignored while ``rst_ring_n`` holds the chain in
reset.

``ring_update`` is ignored until the ring side has seen ``clk_mac`` out of
reset, so after a release of ``rst_ring_n`` or ``rst_mac_n`` wait for the
recovery time that :doc:`clocking` gives before you pulse it.
``rst_mac_n`` returns the solver's copy to ``0x0100`` in every entry but leaves
the chain as it is, so after every ``rst_mac_n`` you must pulse ``ring_update``
again to restore your table.

State visible at the ports
--------------------------

.. list-table:: State and reset values
   :header-rows: 1

   * - state
     - clock
     - seen through
     - reset by
     - reset value
   * - cycle count ``smp_time`` (16 bits, wraps)
     - ``clk_smp``
     - ``mac_time``, and the late check
     - ``rst_smp_n``
     - 0 in the first cycle after release
   * - ``mac_time``
     - ``clk_mac``
     - the port itself
     - ``rst_smp_n`` or ``rst_mac_n``
     - 0 until the ``clk_mac`` side of the crossing is released. It counts again from the fifth ``clk_mac`` edge after the later of ``rst_smp_n`` and ``rst_mac_n`` rises (the sixth when a synchronizer resolves late).
   * - regularization chain (256 bits)
     - ``clk_ring``
     - ``ring_out``
     - ``rst_ring_n``
     - every entry ``0x0100``
   * - solver's copy of the table
     - ``clk_mac``
     - tap sets
     - ``rst_mac_n``
     - every entry ``0x0100``
   * - history record of each ONU (256 x 512 bits)
     - ``clk_mac``
     - tap sets, report bit 27
     - ``rst_mac_n`` through the sweep
     - all zero, so no record is valid
   * - outstanding grant count (0 to 8)
     - ``clk_mac``
     - ``mac_grant_ready``
     - ``rst_mac_n``
     - 0
   * - report FIFO (8 x 64 bits)
     - ``clk_mac``
     - ``mac_report_*``
     - ``rst_mac_n``
     - empty
   * - grant FIFO (4 descriptors) and status FIFO (8 entries)
     - both
     - reports
     - either reset
     - empty
   * - start ``A`` of the last accepted burst
     - ``clk_smp``
     - the overlap check
     - ``rst_smp_n`` or ``rst_mac_n``
     - none, so the first grant after a reset is not checked for overlap. ``A`` also expires when the count reaches ``A + 64``.

Where requests meet
-------------------

History memory
~~~~~~~~~~~~~~

The history memory has one port, used by three requesters: the solve's read of
the ONU's record at the start of a solve, the write-back of the blended record
at its end, and the sweep after ``rst_mac_n``. The sweep owns the port while it
runs, and no solve can start meanwhile, because ``mac_grant_ready`` stays low
and the crossing reset has cancelled every earlier burst. Solves run one
at a time in grant order, so every read of a solve follows the write-back of
the solve before it. Both SRAMs of a record are written on the same edge, so a
record is never half written. A solve cancelled by ``rst_smp_n`` writes nothing
back, and the record stays as it was.

The same ONU back to back
~~~~~~~~~~~~~~~~~~~~~~~~~

Two bursts of one ONU may follow each other at the 64-cycle minimum. The second
solve reads the record that the first wrote, because every solve, with its
write-back, ends within the busy time that the schedule of :doc:`solver` gives
(under 55 ns for every lag count), and the next result cannot arrive sooner
than about 62 ns after the last.

Report FIFO full
~~~~~~~~~~~~~~~~

While ``mac_report_ready`` is low, reports collect in the report FIFO. Taps
still go east and the history is still written, since the outstanding limit
keeps a free FIFO entry for every burst in flight. When 8 grants are
outstanding, ``mac_grant_ready`` falls and new grants wait at the port. A grant
that waits past its start minus 8 cycles is reported late once it is taken,
however long it waits. The port compares the offered start with ``mac_time`` in
every cycle in which no reset, sweep or abort holds ``mac_grant_ready`` low,
and marks the grant once the start lies from 7 cycles ahead of ``mac_time`` to
2^15 - 16 behind it. The 16 counts left out cover the legal starts of a grant
that an idle framer pops, which lie at most 2^15 + 11 cycles beyond
``mac_time``. A start up to 2^15 - 16 behind ``mac_time`` is therefore reported
late once it has waited, whatever the count when it is taken. Offer no start
further behind, because the port and the framer read it as a far start. For the
same reason a start more than 2^15 + 15 cycles beyond ``mac_time`` reads as one
behind it, and it is marked if it waits in that cycle, so a grant that waits
with such a start is reported late, even behind a busy framer that would pop it
less than 2^15 cycles before its start.

Late and overlapping grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A late or overlapping grant is dropped at the pop with its status, and its
report follows in grant order. An overlapping grant does not move the start of
the last accepted burst, so the next grant is checked against the same start. A
grant that is both late and overlapping is reported late.

Regularization table during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shifting the chain never disturbs a solve, because the solver uses its own
copy. ``ring_update`` replaces the whole copy on one ``clk_mac`` edge, a few
nanoseconds after the ``clk_ring`` edge that takes the pulse, and each solve
reads its lambda once, in its third ``clk_mac`` cycle. A burst therefore uses either the
old table or the new one, never a mix. Every burst whose last preamble beat
(``S + 31``) enters the west pins after the ``clk_ring`` edge that takes
``ring_update`` uses the new table. For a burst whose last beat entered up to
15 ns earlier, which table it uses is free.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Ports during and after a reset
   :header-rows: 1

   * - reset
     - east port
     - north port
   * - ``rst_smp_n`` alone
     - ``east_valid``, ``east_start`` and ``east_tap_valid`` are low. A tap set in flight stops without ``east_tap_last``, and its remaining beats are never sent. The stream restarts with the first beat after release, so ``east_valid`` stays low for the first 96 cycles.
     - ``mac_grant_ready`` is low and ``mac_time`` reads 0. Reports already in the FIFO stay, and every other outstanding grant gets an aborted report, in grant order. A burst keeps its done report if its solve had ended and its done status had reached ``clk_mac``, which is always the case for a solve that ends in normal traffic. Such a report can belong to a tap set that was cut short at the east port.
   * - ``rst_mac_n`` alone
     - The stream goes on unchanged. ``east_start`` still leaves for every accepted burst whose cycle ``S + 1`` comes before ``rst_mac_n`` falls, never for one whose ``S + 1`` comes 9 or more ``clk_smp`` cycles after it, and either in between. A tap set in flight leaves whole, and no tap set follows for the bursts whose solve had not ended.
     - ``mac_grant_ready`` and ``mac_report_valid`` are low and ``mac_time`` reads 0. Every outstanding grant and every queued report is discarded, every history record becomes invalid, and the table copy returns to ``0x0100``. ``ring_update`` is ignored until the ring side is released.
   * - ``rst_ring_n`` alone
     - no change
     - no change. The chain returns to ``0x0100`` in every entry, the solver's copy keeps the last table handed to it, and ``ring_update`` is ignored until the ring side is released.
   * - ``rst_smp_n`` and ``rst_mac_n``
     - as for ``rst_smp_n`` alone
     - as for ``rst_mac_n`` alone

Each port shows these values from the third edge of its clock after the pin
falls (the fourth when a synchronizer resolves late). ``mac_grant_ready``
falls one edge sooner. A grant or report handshaken after ``rst_mac_n`` falls
is discarded with the rest, and the MAC must not use it.

Each reset must stay low for at least its minimum length, given in
:doc:`clocking`, which also gives the recovery time after ``rst_smp_n`` alone,
until ``mac_grant_ready`` rises. After ``rst_mac_n`` it rises on the 261st
``clk_mac`` edge after the pin rises (the 262nd when the first stage of the
reset synchronizer resolves late), when the history sweep has ended.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A grant offered in the first ``clk_mac`` cycle after a reset ends is not taken
then, because ``mac_grant_ready`` is low. It waits at the port and is taken
when ``mac_grant_ready`` rises, and is then framed like any other grant. Give
it a start far enough ahead to pass the late check after that wait.

The west port stays in reset until the reset synchronizer of ``clk_smp``
releases, which takes four ``clk_smp`` edges after ``rst_smp_n`` rises (five
when its first stage resolves late). Beats presented in those first four
cycles are dropped and leave east 96 cycles later with ``east_valid`` low. The
beat in the fifth cycle after the rise (the sixth in the late case) is the
first one that is kept, and it leaves east 96 cycles later.

Test ports
----------

.. list-table:: Test ports by mode
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - ``scan_in``
     - ``scan_out``
   * - func
     - 0
     - 0
     - may stop
     - low
     - low
   * - shift
     - 1
     - 1
     - 100 MHz
     - chain inputs
     - chain outputs
   * - capture
     - 1
     - 0
     - held low from the last shift edge until ``scan_en`` rises
     - low
     - low

In test mode the reset pins drive the domain resets directly, bypassing their
synchronizers. The rules for ``test_mode``, ``test_occ_select``, ``scan_en``,
``scan_clk`` and the functional clocks around a capture are the tester rules
in the clock controller section of :doc:`clocking`.

A shift edge loads the scan chains, so after one no functional output has a
defined value until every reset pin has been low and has been released again.
