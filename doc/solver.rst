Solver and history
==================

The solver turns the held correlation sums of one burst into a tap set, a
history record and the solver's part of the report. It runs in ``clk_mac`` and
starts on ``result_event``. It reads ``result_hold`` one lag a cycle, first for
the whole lag range and then for the five lags of the tap window, and it holds
those five lags in its own window registers. Everything after the reads works
from the window registers, the stored record at the SRAM outputs and the
``lambda_table`` copy.

Four complex multiply-add lanes, one for each path, carry every product: the
offset correlation during the lag scan, the new taps, the canonical phase
reference, the stored part of the blend and the final rotation. One CORDIC unit
measures both angles and turns each into a phasor. A separate squarer tree
forms the lag metric, and a small divider forms the blend weight.

This chapter fixes the arithmetic exactly, so that the model in
``model/solver.py`` gives the same bits as the RTL. All values are integers.
``>>`` is an arithmetic shift (floor), ``clamp(x, lo, hi)`` limits ``x`` to
the closed range, and complex values are multiplied in full. The lag count
``L`` is the parameter ``LAGS``.

Units
-----

.. list-table:: Solver units
   :header-rows: 1

   * - module
     - function
   * - ``solver``
     - schedule, hold reads, window registers, peak search, reference choice, tap set and report registers
   * - ``solver_metric``
     - magnitudes, squares and the lag metric
   * - ``solver_lane``
     - complex multiply-add, one for each path: operand registers, Booth rows reduced to two carry-save rows, and the carry-propagate add in the next cycle
   * - ``solver_adder``
     - Kogge-Stone adder for the carry-propagate adds
   * - ``solver_cordic``
     - normalization and CORDIC vectoring with two phasor paths, two iterations a cycle
   * - ``solver_weight``
     - blend weight by long division, one quotient bit a cycle
   * - ``solver_bank``
     - register bank that loads on an enable, one clock gate for every 32 bits or fewer
   * - ``history``
     - record read and write-back, sweep after ``mac_reset``
   * - ``history_ram``
     - wrapper of the two ``fakeram7_256x256`` macros

Arithmetic
----------

Operands
~~~~~~~~

Every sum from ``hold_lag_data`` is a 20-bit signed value ``x``. A real
correlation of 8-bit samples stays within plus or minus 16,384, so the solver
keeps two reduced forms of it.

.. list-table:: Operand forms
   :header-rows: 1

   * - name
     - value
     - use
   * - ``d(x)``
     - ``clamp(x >> 2, -8192, 8191)``
     - window registers, lane operand ``a``
   * - ``e(x)``
     - ``clamp(d(x) >> 1, -2047, 2047)``
     - conjugate of rep 1 in the offset correlation, lane operand ``b``
   * - ``g(x)``
     - ``min(255, (x XOR sign(x)) >> 5)``, where ``x XOR sign(x)`` is the 19-bit ones' complement magnitude
     - lag metric

A lane computes ``a * b + c`` with a 14-bit complex ``a``, a 12-bit complex
``b`` and a 28-bit complex addend ``c``. The lane result is a 27-bit complex
value in every use below.

Lag scan and peak
~~~~~~~~~~~~~~~~~

For each lag index ``l`` the metric is the sum of ``g(x)^2`` over the 16 values
of the lag (rep 1 and rep 2, four paths, I and Q). It is at most 1,040,400, a
20-bit value. The peak is the index with the largest metric, and the lowest
index wins a tie. The tap window starts at ``first = clamp(peak - 2, 0, L - 5)``,
and the peak sits at window position ``kn = peak - first``. A peak at index 0 or
``L - 1`` is an edge peak.

Offset angle
~~~~~~~~~~~~

With ``r1`` and ``r2`` the rep 1 and rep 2 sums of path ``p`` at the peak lag,
the offset correlation is

.. math::

   C_\theta = \sum_{p=0}^{3} d(r2_p) \cdot \overline{e(r1_p)}

taken as one 28-bit complex sum. The lanes form this sum for every lag during
the scan, and the solver keeps the one of the peak lag.

Normalization
~~~~~~~~~~~~~

Before vectoring, a complex value ``(x, y)`` is scaled so that both parts lie
in ``[-8192, 8191]``. Let ``m`` be the OR of the ones' complement magnitudes of
``x`` and ``y`` and ``b`` its bit length (0 for ``m = 0``). For ``b`` above 13
both parts are shifted right by ``b - 13``, otherwise left by ``13 - b``.

CORDIC vectoring
~~~~~~~~~~~~~~~~

The CORDIC unit takes a normalized vector ``(x, y)`` and two phasor start values
``x0`` and ``x1``. It turns the vector onto the positive real axis with twelve
micro-rotations and applies the same rotations to the phasors ``(x0, 0)`` and
``(x1, 0)``. The angle ``z`` is kept modulo 2^16, a full turn.

1. If ``x < 0``, the vector becomes ``(-x, -y)``, ``z = 32768`` and the phasors
   start at ``(-x0, 0)`` and ``(-x1, 0)``. Otherwise ``z = 0`` and they start at
   ``(x0, 0)`` and ``(x1, 0)``.
2. For ``i = 0`` to 11, with every shift taken from the values before the step:
   if ``y < 0``, ``x -= y >> i``, ``y += x >> i``, ``z -= A_i``, and each phasor
   ``(u, v)`` becomes ``(u - (v >> i), v + (u >> i))``; otherwise ``x += y >> i``,
   ``y -= x >> i``, ``z += A_i`` and each phasor becomes
   ``(u + (v >> i), v - (u >> i))``.

3. Each phasor part is rounded to ``(v + 2) >> 2``.

``A_i`` is ``atan(2^-i)`` in units of 2^-16 turn, rounded: 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5. The vector reaches about 19,100 at most
and needs 16 bits. The angle of the input is ``z``, and each phasor ends at its
start value times ``1.64676 e^(-j angle)``. The phasors run with two extra
fraction bits, so the start value 2488 gives a unit phasor of magnitude 1024.3
(2^10 is one) after the rounding, which compensates the CORDIC gain. Phasors
need 14 bits inside the unit and 12 bits at its outputs.

The offset run vectors ``Cθ`` with ``x0 = x1 = 2488``. Its angle ``θ`` is the
frequency offset field, and its first phasor ``wθ`` turns rep 2 back onto rep 1.

New taps
~~~~~~~~

For window position ``k`` (lag ``first + k``) and path ``p``, with ``d1`` and
``d2`` the reduced rep 1 and rep 2 sums,

.. math::

   u_{p,k} = \mathrm{clamp}\left((d1 \cdot 1024 + d2 \cdot w_\theta + 1024) \gg 11,\ -8192,\ 8191\right)

for each part. ``u`` is twice the new tap before the canonical rotation, so one
tap LSB is 16 units of the 20-bit sums. The new main taps are
``n_p = u_{p,kn}``.

Canonical phase
~~~~~~~~~~~~~~~

The reference vector ``Cφ`` depends on whether the stored record is valid.

* Valid record: with ``ks = peak_s - first_s`` from the record's timing field
  and ``s_p`` the stored tap ``(p, ks)`` with each part clamped to
  ``[-2047, 2047]`` (zero when ``ks`` lies outside 0 to 4),
  ``Cφ = sum over p of n_p * conj(s_p)``.
* No valid record: the main taps at tap precision are
  ``m_p = clamp(n_p >> 1, -2047, 2047)``. The strongest path has the largest
  ``I^2 + Q^2`` of ``m_p``, the lowest path index winning a tie, and ``Cφ`` is
  its ``n_p``.

The phase run vectors ``Cφ`` with ``x0 = 2488`` and ``x1 = (wn * 2488) >> 10``.
Its phasors are ``wφ`` (unit) and ``wa`` (unit times the blend weight). Its
angle is not used.

Blend weight
~~~~~~~~~~~~

The weight of the new set is ``wn`` in units of 2^-10. A power byte ``{e, m}``
(e4m3) stands for ``M * 2^E`` with ``M = m, E = 7`` for ``e = 0`` and
``M = 8 + m, E = e + 6`` otherwise. With ``Pn`` the new power, ``Ph`` the stored
power and ``λ = lambda_table[16e+15:16e]`` for the new power's exponent ``e``,

.. math::

   X = M_n \cdot 2^{E_n + 8}, \qquad Y = \lambda \cdot M_h \cdot 2^{E_h}, \qquad
   w_n = \left\lfloor \frac{1024\, X}{X + Y} \right\rfloor

Without a valid record, and when ``X + Y = 0``, ``wn = 1024``. The stored weight
is ``wh = 1024 - wn``. This quotient is the one reciprocal of the blend. The
divider removes the common power of two, so that both terms fit 26 bits, and
forms the 11 quotient bits by restoring division.

Alignment and blend
~~~~~~~~~~~~~~~~~~~

New tap ``(p, k)`` lies ``k - kn`` lags from the new peak. The stored tap at the
same distance from the stored peak is ``(p, k')`` with ``k' = k + ks - kn``. The
tap is aligned when the record is valid and ``k'`` lies from 0 to 4.

The stored part of an aligned tap is ``q = (h_{p,k'} * wh + 512) >> 10`` for each
part, a 12-bit value. An unaligned tap has ``q = 0`` and takes the unit phasor
instead of the weighted one, so the new tap stands alone. The final tap is

.. math::

   t_{p,k} = \mathrm{clamp}\left((u_{p,k} \cdot w + q \cdot 2048 + 1024) \gg 11,\ -2047,\ 2047\right)

for each part, with ``w = wa`` for an aligned tap and ``w = wφ`` otherwise. With
no valid record ``wn = 1024``, so ``wa`` equals ``wφ`` and every ``q`` is zero.

Outputs
~~~~~~~

.. list-table:: Fields written by the solver
   :header-rows: 1

   * - field
     - tap set
     - new record
     - report
   * - taps ``t_{p,k}`` at ``[24t+23:24t]``, ``t = 5p + k``
     - yes
     - yes
     - no
   * - ``θ`` (16 bits)
     - ``[495:480]``
     - ``[495:480]``
     - ``[47:32]``
   * - peak, first
     - ``[511:508]``, ``[507:504]``
     - the same
     - ``[15:12]``, ``[19:16]``
   * - ONU ID
     - ``[503:496]``
     - no
     - set by ``report_unit``
   * - new power (e4m3), valid
     - no
     - ``[503:497]``, ``[496]`` = 1
     - ``[26:20]``
   * - edge peak, record was valid
     - no
     - no
     - ``[11]``, ``[27]``

``solve_report`` carries the whole report word: ``hold_onu`` in ``[7:0]``,
status 0, the fields above and ``hold_start`` in ``[63:48]``. The record keeps the
new burst's power, not a blend of both.

Schedule
--------

Cycle 0 is the cycle in which ``result_event`` is high. ``hold_lag_select`` is 0
while the solver is idle, so the first lag is taken at the end of cycle 0. A
lane operation issued in cycle ``s`` has its operands registered at the end of
``s``, its products in carry-save form at the end of ``s + 1``, and its result
added and taken by its destination at the end of ``s + 2``. A rotation by a
phasor that the CORDIC unit has just finished takes the phasor straight into
the product stage in ``s + 1``, so the operand registers never wait for it.

.. list-table:: Solve schedule (cycles)
   :header-rows: 1

   * - cycle
     - step
   * - 0 to ``L - 1``
     - scan read of lag ``s`` into the metric pipeline and the lane operands (offset correlation of every lag)
   * - 3 to ``L + 2``
     - metric of lag ``s - 3`` compared, the normalized offset correlation of a better lag loaded into the CORDIC unit
   * - 1 to 16
     - lambda chosen in 1, stored power taken from the record in 2, divider from 4, weights and ``x1`` from 16
   * - ``L + 2``
     - last metric compared, peak known, first window read selected
   * - ``L + 3`` to ``L + 7``
     - window reads, peak lag first, then around the window
   * - ``L + 3`` to ``L + 8``
     - vectoring of ``Cθ``, two micro-rotations a cycle
   * - ``L + 8``
     - new main taps issued, ``wθ`` taken in ``L + 9``
   * - ``L + 9``, ``L + 11`` to ``L + 13``
     - new taps of the other four window positions
   * - ``L + 10``
     - reference products issued from the new main taps
   * - ``L + 12``
     - ``Cφ`` formed
   * - ``L + 13``
     - ``Cφ`` normalized and loaded
   * - ``L + 14`` to ``L + 19``
     - vectoring of ``Cφ``
   * - ``L + 14`` to ``L + 18``
     - stored parts of taps ``k = 0..4`` issued
   * - ``L + 19`` to ``L + 23``
     - final taps ``k = 0..4`` issued, ``wa`` or ``wφ`` taken one cycle later
   * - ``L + 25``
     - last taps written
   * - ``L + 26``
     - ``solve_done`` and the record write-back if ``link_reset`` is low, and ``tap_toggle`` flips at the end of the cycle

The last read of ``result_hold`` is taken at the end of cycle ``L + 7``, which
is at most 24 cycles after ``result_event`` for every lag count up to 16. The
solver is busy for ``L + 27`` cycles, 35 at ``L = 8`` and 43 at ``L = 16``,
against one burst every 51.2 ``clk_mac`` cycles. ``tap_set`` changes no earlier
than cycle ``L + 16`` of the next solve, at least 25 cycles after the last
toggle, while ``tap_output`` takes it within 5 ``clk_smp`` cycles of the toggle.

Tap deadline
~~~~~~~~~~~~

The deadline runs from the last preamble sample at the west pins to the last tap
beat at the east pins. One ``clk_mac`` cycle is 1.25 ``clk_smp`` cycles.

.. list-table:: Tap deadline (``clk_smp`` cycles)
   :header-rows: 1

   * - step
     - ``L = 8``
     - ``L = 12``
     - ``L = 16``
   * - front end to the result toggle
     - 7
     - 7
     - 7
   * - result toggle synchronizer into ``clk_mac``, worst phase (4 mac)
     - 5
     - 5
     - 5
   * - solver, ``result_event`` to ``tap_toggle`` (``L + 27`` mac)
     - 43.75
     - 48.75
     - 53.75
   * - tap toggle synchronizer into ``clk_smp``, worst phase
     - 4
     - 4
     - 4
   * - four beats and the output register
     - 5
     - 5
     - 5
   * - total, against 80
     - 64.75
     - 69.75
     - 74.75
   * - margin
     - 15.25
     - 10.25
     - 5.25

The margin of 10 cycles holds up to ``L = 12``. At ``L = 14`` it is 7.75 cycles
and at ``L = 16`` it is 5.25 cycles.

Inside the solver the steps are: lag scan and metric pipeline ``L + 3``, offset
angle 6, new main taps and reference 4, phase angle with its load 7, final
products and taps 6, and the end of the solve 1.

History
-------

The history keeps one 512-bit record for each ONU in two ``fakeram7_256x256``
macros, A for bits ``[255:0]`` and B for ``[511:256]``, addressed by the ONU
ID. The solver holds ``record_read`` from cycle 0 until ``solve_done``. The
history then keeps both macros enabled on that address, so the record stays at
the macro outputs for the whole solve without a copy register. On
``record_write`` it writes ``record_write_data`` to the same address in the next
cycle. The write data comes straight from the solver's tap set register, which
does not change until the next solve.

After ``mac_reset`` ends, the sweep writes a zero record to every row, one row a
cycle for 256 cycles, and owns the macro port meanwhile. ``sweep_busy`` is high
during the reset and the sweep, and ``grant_unit`` holds ``mac_grant_ready`` low
while it is high, so no solve can start.

Resets and cancel
-----------------

``link_reset`` (``mac_link_reset``) cancels a running solve: the solver returns
to idle, ``tap_toggle`` returns to 0, and no tap set, record or report is
written. The end of a solve is decided in cycle ``L + 26`` alone.
``solve_done`` is high there only while ``link_reset`` is low, and the record
write, the report unit's result and the tap toggle all follow it, so a burst
either ends with all three or is cancelled with none. ``solve_cancelled`` pulses once in the next cycle when a solve was
running, and it is cleared only by ``reset`` (``mac_reset``), so that
``report_unit`` sees it when ``rst_smp_n`` alone was asserted. Data registers are
not reset.

Ports
-----

.. list-table:: ``solver``
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clock``, ``reset``, ``link_reset``
     - in
     - 1
     - ``mac_clock``, ``mac_reset``, ``mac_link_reset``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``lambda_table``
     - in
     - 256
     - regularization table, entry ``e`` at ``[16e+15:16e]``
   * - ``result_event``
     - in
     - 1
     - one-cycle pulse, a burst result is held
   * - ``hold_lag_select``
     - out
     - 64
     - lag index read from ``result_hold``, 0 while idle, in 16 equal copies of 4 bits, copy ``f`` for field ``f``
   * - ``hold_lag_data``
     - in
     - 320
     - sums of the selected lag, rep 1 path 0 I in ``[19:0]``
   * - ``hold_power``, ``hold_onu``, ``hold_start``
     - in
     - 7, 8, 16
     - burst fields, read in cycle 0
   * - ``record_read``
     - out
     - 1
     - keep the record of ``record_address`` at ``record``
   * - ``record_write``
     - out
     - 1
     - one-cycle pulse, write ``record_write_data``
   * - ``record_address``
     - out
     - 8
     - ONU ID of the solve
   * - ``record_write_data``
     - out
     - 512
     - new record
   * - ``record``
     - in
     - 512
     - stored record, valid from cycle 2
   * - ``tap_set``
     - out
     - 512
     - held tap set
   * - ``tap_toggle``
     - out
     - 1
     - flips once for each tap set
   * - ``solve_done``
     - out
     - 1
     - one-cycle pulse in cycle ``L + 26`` while ``link_reset`` is low, with ``solve_report``
   * - ``solve_report``
     - out
     - 64
     - report word with status 0, held until the next solve
   * - ``solve_cancelled``
     - out
     - 1
     - one-cycle pulse, a running solve was cancelled

.. list-table:: ``history``
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``mac_clock``, ``mac_reset``
   * - ``record_read``, ``record_write``, ``record_address``, ``record_write_data``
     - in
     - 1, 1, 8, 512
     - from the solver
   * - ``record``
     - out
     - 512
     - macro outputs, B above A
   * - ``sweep_busy``
     - out
     - 1
     - reset or sweep in progress

``history_ram`` has ``clock``, ``enable``, ``write``, ``address[7:0]``,
``write_data[511:0]`` and ``read_data[511:0]``. The project's simulation model of
``fakeram7_256x256`` in ``rtl/models`` reads in one cycle and keeps its output
while ``ce_in`` is low. The kit model drives unknown values then, which the
history never relies on.
