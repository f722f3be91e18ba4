Front end
=========

The front end is the ``clk_smp`` side of the sample path. ``sample_input``
registers every west pin and keeps the previous beat beside the current one, so
that each lag can read a window of two beats. ``burst_framer`` counts cycles,
takes the grant descriptors, and runs one correlation window of 32 cycles for
each accepted burst. During the window ``correlator_bank`` and
``power_estimator`` accumulate the preamble, and at its end ``result_hold``
takes the sums for the solver and toggles ``result_toggle``. Independently of
all this, ``delay_line`` and ``stream_output`` carry every beat to the east pins
exactly 96 cycles after it entered.

The lag count ``LAGS`` is even, from 8 to 16. Lag index ``l`` (0 to
``LAGS - 1``) is the lag ``L = l - LAGS/2`` in half-symbol samples, and path
``p = 2*rx + tx`` correlates received pol ``rx`` with the sequence pair that pol
``tx`` sends (0 XX, 1 XY, 2 YX, 3 YY).

Units
-----

.. list-table:: Front end units
   :header-rows: 1

   * - module
     - reset
     - function
   * - ``sample_input``
     - ``smp_reset``
     - input register of ``smp_valid`` and ``smp_data``, window register with the previous beat
   * - ``burst_framer``
     - ``smp_reset`` (count), ``smp_link_reset``
     - ``smp_time``, grant pops and checks, window, start mark, hold load, status push
   * - ``correlator_bank``
     - ``smp_link_reset``
     - ``8*LAGS`` instances of ``correlator_tree``, the sign lookup and the window control pipeline
   * - ``power_estimator``
     - ``smp_link_reset``
     - 32 squarers, 25-bit power sum, e4m3 conversion
   * - ``result_hold``
     - ``smp_link_reset``
     - held sums, power, ONU and start, ``result_toggle``, read mux for the solver
   * - ``delay_line``
     - ``smp_reset``
     - two write stages, eight ``delay_ram`` register files, read stage, 94-stage line for valid and start
   * - ``stream_output``
     - ``smp_reset``
     - east output registers

.. list-table:: Signals between the units
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``input_valid``, ``input_data``
     - 1, 512
     - ``sample_input``
     - beat ``T`` in cycle ``T + 1``
   * - ``window_data``
     - 512
     - ``sample_input``
     - beat ``T`` in cycle ``T + 2``
   * - ``smp_time``
     - 16
     - ``burst_framer``
     - cycle count, ``T`` in the cycle when beat ``T`` is at the west pins
   * - ``window_valid``, ``window_index``
     - 1, 5
     - ``burst_framer``
     - high in cycles ``S`` to ``S + 31``, index ``smp_time - S``
   * - ``start_mark``
     - 1
     - ``burst_framer``
     - high in cycle ``S + 1`` of an accepted burst
   * - ``hold_load``
     - 1
     - ``burst_framer``
     - high in cycle ``S + 36`` of a done burst
   * - ``burst_onu``, ``burst_start``
     - 8, 16
     - ``burst_framer``
     - the descriptor popped last
   * - ``rep1_sum``, ``rep2_sum``
     - ``160*LAGS`` each
     - ``correlator_bank``
     - first repetition held, and the accumulators, which hold the second repetition after the window
   * - ``power_e4m3``
     - 7
     - ``power_estimator``
     - power of the last window

Every unit uses the time base of the pins. Cycle ``T`` is the cycle in which
``smp_time`` is ``T`` and beat ``T`` is at the west pins, and edge ``T`` is the
rising edge that begins it. A register loaded at edge ``T`` shows its new
value in cycle ``T``. ``smp_time`` is 0 in the first cycle after
``smp_reset`` is released and wraps at 2^16.

Framer
------

The framer handles one grant at a time. It pops a descriptor only while it is
idle, so the next pop comes after the status of the previous grant has been
pushed. The table follows a grant popped in cycle ``P`` with start field
``S``. Differences of 16-bit times are taken modulo 2^16 and read as signed.

.. list-table:: Framer timing
   :header-rows: 1

   * - cycle
     - event
   * - ``P``
     - ``grant_pop`` high: the framer is idle, ``grant_valid`` is high and ``status_push`` is low
   * - ``P + 1``
     - check: late if ``S - P < 8`` or the descriptor carries the port's mark, else overlap if the last accepted start ``A`` is recent and ``S - (A + 64) < 0``, else accepted
   * - ``P + 2``
     - late or overlap: ``status_push`` with code 1 or 2, and the framer is idle again (next pop at ``P + 3`` or later)
   * - ``S``
     - ``window_valid`` rises with ``window_index = 0``
   * - ``S + 1``
     - ``start_mark`` high for one cycle
   * - ``S + 31``
     - last cycle of ``window_valid`` (``window_index = 31``)
   * - ``S`` to ``S + 33``
     - ``input_valid`` checked, which covers beats ``S - 1`` to ``S + 32``
   * - ``S + 36``
     - ``status_push`` with code 0, or 3 if a checked beat was not valid, and ``hold_load`` high for code 0
   * - ``S + 37``
     - ``result_toggle`` has changed for a done burst, the held results are readable, and the framer can pop again

The start ``A`` counts as recent from its acceptance until the end of the
cycle in which ``smp_time`` equals ``A + 64``. Because the window then closes,
a later start is never compared with ``A`` across a wrap of the count. Note
that the check happens at ``P + 1``, and ``P + 1`` is at least ``A + 37``, so
``S - A`` is then between 45 and about 2^15 and the signed comparison is exact.

An accepted burst gets its start mark and its window even when it turns out
incomplete. Only a done burst loads ``result_hold`` and toggles
``result_toggle``. Every popped grant gets exactly one status, in pop order,
with ``status_onu`` and ``status_start`` equal to its descriptor.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - condition
   * - 0
     - done
     - accepted, and ``smp_valid`` high in every beat from ``S - 1`` to ``S + 32``
   * - 1
     - late
     - ``S - P < 8``
   * - 2
     - overlap
     - not late, and fewer than 64 cycles after the last accepted start
   * - 3
     - incomplete
     - accepted, and ``smp_valid`` low in a beat from ``S - 1`` to ``S + 32``

``smp_link_reset`` returns the framer to idle, drops a popped grant without a
status, and stops the running window. ``grant_pop`` is low while it is
asserted. ``smp_reset`` alone also clears ``smp_time``.

Correlation
-----------

For lag ``L``, repetition ``r`` (0 or 1), path ``p`` and each of I and Q,

.. math::

   \mathrm{rep}_r[l][p] = \sum_{n=0}^{127} s_{tx}[n] \; x_{rx}[16S + 256r + L + 2n]

where ``x_rx[k]`` is sample ``k`` of pol ``rx`` counted over the whole stream
(sample ``k mod 16`` of beat ``k div 16``), and ``s_tx[n]`` is symbol ``n`` of
the repetition that pol ``tx`` sends (a then b, or c then d). Each sum is kept
as a 20-bit two's complement value. No 8-bit input can overflow it,
since a sum lies between -16384 and 16384.

In cycle ``c`` of repetition ``r`` each tree adds the eight terms
``n = 8c .. 8c + 7`` of beat ``t = S + 16r + c``. Lags below zero read beats
``t - 1`` and ``t``, held by the window and input registers in cycle ``t + 1``.
Lags from zero read beats ``t`` and ``t + 1`` in cycle ``t + 2``, one cycle
later, so their whole pipeline runs one cycle behind.

.. list-table:: Tree pipeline for beat t (lags below zero; add one cycle for lags from zero)
   :header-rows: 1

   * - cycle
     - step
   * - ``t``
     - half signs of cycle ``c`` looked up from ``window_index``
   * - ``t + 1``
     - two sums of four terms, each with the fixed signs of its half
   * - ``t + 2``
     - the half sums signed for cycle ``c`` and added, with the correction
   * - ``t + 3``
     - accumulated into the 20-bit sum, cleared at ``c = 0``

Every aligned group of four symbols in a repetition is either the first group
of four of that sequence pair or the second, or one of them negated, which
follows from the recursion. A tree therefore inverts fixed samples in each half,
adds the halves, and negates each half sum by the sign of that half in the
cycle. A negation is a ones' complement, and the ones it leaves out come back as
a small correction shared by all trees of the same sequence pair. The result is
exactly the sum above.

At ``c = 0`` of the second repetition the accumulator moves into the rep 1
register on the same edge that starts the new sum, at edge ``S + 20`` for the
early lags and ``S + 21`` for the late ones. The second repetition is complete
at edge ``S + 35`` (early) and ``S + 36`` (late), and stays in the
accumulators until the next window.

Power
-----

.. math::

   P = \sum_{n=0}^{255} \sum_{rx} \left( I_{rx}[16S + 2n]^2 + Q_{rx}[16S + 2n]^2 \right)

``P`` is the energy of both polarizations at the lag-zero symbol positions over
the whole preamble, an unsigned 25-bit value of at most 2^24. The estimator
squares the 32 values of beat ``t`` in cycle ``t + 1``, adds them in groups of
four in ``t + 2``, forms two sums of four groups in ``t + 3``, and accumulates
both in ``t + 4``, so ``P`` is complete at edge ``S + 36``.

``power_e4m3`` is ``{e[3:0], m[2:0]}``. If ``P < 1024``, ``e = 0`` and
``m = P[9:7]``. Otherwise, with ``q`` the position of the leading one of ``P``,
``e = q - 9`` (1 to 15) and ``m`` is the three bits below the leading one. The
value is ``m * 128`` for ``e = 0`` and ``(8 + m) * 2^(e + 6)`` above.

Held results
------------

``result_hold`` loads on edge ``S + 37`` of a done burst and toggles
``result_toggle`` on the same edge. Its registers change only on that edge, so
with starts at least 64 cycles apart they are rewritten no earlier than 64
cycles after a toggle. The solver reads them from ``clk_mac`` through a
combinational mux.

.. list-table:: Held result
   :header-rows: 1

   * - output
     - width
     - content
   * - ``result_toggle``
     - 1
     - changes once for each done burst, 0 after ``smp_link_reset``
   * - ``hold_lag_data``
     - 320
     - lag ``hold_lag_select[4f+3:4f]``: field ``f = 8r + 2p + part`` at bits ``20f + 19 : 20f``, part 0 for I and 1 for Q; zero for an index of ``LAGS`` or more
   * - ``hold_power``
     - 7
     - ``power_e4m3`` of the burst
   * - ``hold_onu``, ``hold_start``
     - 8, 16
     - descriptor of the burst

Stream path
-----------

Data, valid and start each take exactly 96 cycles from the west pins to the
east pins. A beat at the pins in cycle ``T`` is at the east pins in cycle
``T + 96``.

.. list-table:: Stream stages for a beat at the west pins in cycle T
   :header-rows: 1

   * - register
     - data
     - valid and start
   * - ``sample_input``
     - input register, edge ``T + 1``; window register, edge ``T + 2``
     - input register, edge ``T + 1``; ``start_mark`` from the framer in the same cycle
   * - ``delay_line``
     - write stages, edges ``T + 3`` and ``T + 4``
     - 94 stages, edges ``T + 2`` to ``T + 95``
   * - ``delay_ram``
     - written at edge ``T + 5``, read at edge ``T + 94``
     -
   * - ``delay_line``
     - read stage, edge ``T + 95``
     -
   * - ``stream_output``
     - output register, edge ``T + 96``
     - output register, edge ``T + 96``

The write address steps by one every cycle and the read address runs
``D = 89`` entries behind it, so an entry is read 89 edges after it is written
and a read never meets the write of its own cycle. Both register file ports are
enabled in every cycle with the full write mask. The framer raises
``start_mark`` in cycle ``S + 1``, while the input register holds beat ``S``,
so the mark enters the first line stage together with that beat's valid, and
``east_start`` is high in cycle ``S + 96``.

Front end budget
----------------

The last preamble sample at lag zero is in beat ``S + 31``. The latest lags also
read beat ``S + 32``.

.. list-table:: Beat S + 31 at the west pins to result_toggle
   :header-rows: 1

   * - edge
     - lags below zero
     - lags from zero
     - power
   * - ``S + 32``
     - input register
     - input register
     - input register
   * - ``S + 33``
     - half sums
     - beat ``S + 32`` in the input register
     - squares
   * - ``S + 34``
     - tree sum
     - half sums
     - groups of four
   * - ``S + 35``
     - accumulated
     - tree sum
     - two sums
   * - ``S + 36``
     - held in the accumulator
     - accumulated
     - accumulated
   * - ``S + 37``
     - ``result_hold`` loaded, ``result_toggle`` changed
     -
     -

``result_toggle`` therefore changes on the sixth edge after the last preamble
beat was at the pins, and is seen from cycle ``S + 37``.
