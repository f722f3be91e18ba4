Mousebird-BCE specification
===========================

Mousebird-BCE is the upstream burst channel estimator for one port of a
coherent PON OLT. It takes the 512-bit sample stream of both polarizations from
the front end in the west, finds the Golay preamble of every granted burst,
measures its power, timing and frequency offset, and blends a new 2x2 set of
five-tap filters with the set stored for the ONU. The tap set leaves east ahead
of the burst payload, a report goes north to the MAC, and the stream itself
leaves east exactly 96 ``clk_smp`` cycles after it entered. The chip has four
upstream ports and one estimator for each.

The block is one flat level, ``mousebird_bce``, in ASAP7 at 1.0 GHz. It must
sign off at SS 0.63 V 100 C and FF 0.77 V 0 C in three modes (``func``,
``shift`` and ``capture``) on one layout. Its ports, and every outcome where
requests meet, are given in :doc:`interface`.

Function
--------

The MAC sends a descriptor for every burst that it grants, with the ONU ID and
the ``clk_smp`` cycle in which the first preamble sample arrives. The burst
framer takes the descriptors in order and opens a correlation window around
each start. Over the 32 preamble cycles, the correlator bank correlates each
received polarization against both transmitted sequences at ``LAGS`` half-symbol
lags, and the power estimator sums the sample energy. Both repetitions of the
preamble are summed separately and held for the solver.

The solver runs in ``clk_mac``. It finds the peak lag with a noncoherent metric,
measures the frequency offset from the phase between the two repetitions,
forms five taps for each of the four paths around the peak, and turns the set to
a canonical phase. It then blends the set with the record stored for the ONU,
weighting each by its power and the regularization factor from the ring table.
The blended set goes east in four 128-bit beats and back into the history
memory, and the report goes to the MAC.

The sizing parameter ``LAGS`` is even, from 8 to 16. It is the number of
half-symbol lags that are correlated. It was planned at 12 and is set to 10,
the value whose first synthesis came nearest the planned cell count (see the
synthesis record among the run records), so the window searches -2.5 to +2
symbols around the granted start. The numbering of lags and of the four
paths (XX, XY, YX and YY) is given in :doc:`frontend`.

.. _spec-preamble:

Preamble
--------

The preamble is a Golay complementary pair of 64-symbol binary sequences (a, b),
sent once as a then b (one repetition of 128 symbols, 16 cycles) and then once
more, so that it lasts 256 symbols or 32 cycles. Pol Y sends the mate pair (c,
d) at the same time. The pair is built by the recursion

.. math::

   a_{k+1} = a_k \,|\, b_k, \qquad b_{k+1} = a_k \,|\, {-b_k}, \qquad a_0 = b_0 = [+1]

where ``|`` joins two sequences, and six steps give length 64. The mate pair is
``c[n] = b[63-n]`` and ``d[n] = -a[63-n]``. The aperiodic autocorrelations of
a and b sum to zero at every nonzero shift, and the cross-correlations of (a, b)
with (c, d) sum to zero at every shift.

Symbol ``n`` of a repetition (0 to 127) is ``a[n]`` for ``n < 64`` and
``b[n-64]`` after, and likewise ``c`` and ``d`` on pol Y. At lag zero symbol
``n`` lies on sample ``2n`` counted from sample 0 of the granted start beat
``S``, so it falls on the even samples. The table gives the four sequences as
64-bit words, with symbol 0 in the most significant bit and a one for +1.

.. list-table:: Preamble sequences
   :header-rows: 1

   * - sequence
     - word
   * - a
     - ``0xede2ed1dede212e2``
   * - b
     - ``0xede2ed1d121ded1d``
   * - c
     - ``0xb8b7b848b8b747b7``
   * - d
     - ``0xb8b7b8484748b848``

Formats
-------

Samples
~~~~~~~

``smp_data`` carries pol X in bits 255:0 and pol Y in bits 511:256. Sample
``k`` of a polarization (0 earliest, half-symbol spacing) sits at bits
``16k+15:16k`` of its half, with I in the low byte and Q in the high byte, both
signed two's complement. A beat holds 16 samples, or 8 symbols, of each
polarization. The global sample index of pol ``rx`` is ``16 * beat + k``.

.. _spec-power:

Sums and power
~~~~~~~~~~~~~~

Each lag and path has a 20-bit signed sum for each repetition, for I and for Q,
and the burst power ``P`` is an unsigned 25-bit sum of I² + Q² over the
preamble. Both are defined in :doc:`frontend`, with the e4m3 float in which
power is reported and stored.

Because the blend uses power linearly and soft ONUs arrive up to 20 dB below
loud ones, the float must cover at least 40 dB in steps of at most 12.5%. For
``P`` of 1,024 or more, with its leading one at position ``q``, the float keeps
the three bits below the leading one and drops the rest. It therefore
truncates ``P`` by less than ``2^(q-3)``, while the value is at least ``2^q``,
so every step is at most 1/8 (12.5%) of the value. The stepped range runs from
1,024 to 15 x 2^21 = 31,457,280, a ratio of 30,720 or 44.9 dB. ``P`` is at most
2^24 (512 terms of at most 2 x 128²), and a burst 40 dB below that still gives
about 1,678, inside the stepped range. Below 1,024 the float counts steps of
128.

.. _spec-layout:

Tap set and history record
~~~~~~~~~~~~~~~~~~~~~~~~~~

Tap sets at the east port and history records share one 512-bit layout. Taps
are 12-bit signed I and Q values.

.. list-table:: 512-bit layout
   :header-rows: 1

   * - bits
     - tap set
     - history record
   * - ``[24t+23:24t]``
     - tap ``t = 5p + k``, I in the low 12 bits, Q in the high 12
     - the same
   * - ``[495:480]``
     - frequency offset, signed angle per repetition (16 cycles), 2^16 a full turn
     - the same
   * - ``[511:508]``
     - peak lag index
     - peak lag index
   * - ``[507:504]``
     - first lag index of the tap window
     - first lag index of the tap window
   * - ``[503:496]``
     - ONU ID
     - power e4m3 in ``[503:497]``, valid in ``[496]``

Tap ``k`` (0 to 4) of path ``p`` lies at lag index ``first + k``. The window
is shifted inward at the edges of the lag range, so all five taps are always
correlated. At the east port, beat ``b`` (0 to 3) carries bits
``[128b+127:128b]``. How the peak and the first lag are chosen, and how the
taps are scaled from the sums, is given in :doc:`solver`.

.. _spec-report:

Report
~~~~~~

.. list-table:: ``mac_report_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - ONU ID
   * - ``[10:8]``
     - status: 0 done, 1 late, 2 overlap, 3 incomplete, 4 aborted by a reset
   * - ``[11]``
     - edge peak
   * - ``[15:12]``
     - peak lag index
   * - ``[19:16]``
     - first lag index
   * - ``[26:20]``
     - power e4m3
   * - ``[27]``
     - the ONU had a valid history record
   * - ``[31:28]``
     - zero
   * - ``[47:32]``
     - frequency offset, as in the tap set
   * - ``[63:48]``
     - the grant's start ``S``

Fields ``[27:11]`` and ``[47:32]`` are zero unless the status is done.

.. _spec-ring:

Regularization table
~~~~~~~~~~~~~~~~~~~~

The ring holds 16 entries of the regularization factor lambda, one for each
power exponent ``e``. Entry ``i`` is bits ``[16i+15:16i]`` of the 256-bit chain,
unsigned 8.8 (``0x0100`` is 1.0). Every entry resets to ``0x0100``, in the chain
with ``rst_ring_n`` and in the solver's copy with ``rst_mac_n``.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``sample_input``
     - smp
     - input registers at the west pins, and the window register with the previous beat
   * - ``burst_framer``
     - smp
     - cycle count, grant checks, correlation window, start mark, status
   * - ``correlator_bank``
     - smp
     - ``8 * LAGS`` trees, each adding eight terms a cycle into a 20-bit accumulator
   * - ``power_estimator``
     - smp
     - 32 squarers and the 25-bit power sum, converted to e4m3
   * - ``result_hold``
     - smp
     - both repetitions' sums, power, ONU and start of one burst, read by the solver one lag at a time
   * - ``delay_line``, ``stream_output``
     - smp
     - eight 128x64 register files, the 94-stage line for valid and start, east stream registers
   * - ``tap_output``
     - smp
     - takes the held tap set across the crossing and sends its four beats
   * - ``grant_unit``
     - mac
     - descriptor handshake, outstanding count and queue, grant FIFO to the framer
   * - ``solver``
     - mac
     - peak search, offset, taps, canonical phase and blend
   * - ``history``
     - mac
     - two 256x256 SRAMs with one 512-bit record for each ONU, and the sweep after reset
   * - ``report_unit``
     - mac
     - status entries in pop order, aborted reports, report FIFO of 8
   * - ``ring``, ``lambda_table``
     - ring, mac
     - 256-bit regularization chain, and the solver's copy of it
   * - ``occ_smp``, ``occ_mac``
     - smp, mac
     - clock controllers

:doc:`frontend` gives the sample-side units, :doc:`solver` the solver and the
history, and :doc:`clocking` the controllers, the reset synchronizers and the
crossings.

Crossings
~~~~~~~~~

Grants cross from ``clk_mac`` to ``clk_smp`` through an asynchronous FIFO of 4,
and one status code for every popped grant returns through an asynchronous
FIFO of 8. Burst results, the tap set and the regularization table cross as
held registers qualified by a toggle synchronizer, and the cycle count crosses
in Gray code. The schemes, their latencies and their timing bound are given in
:doc:`clocking`.

.. _spec-budgets:

Cycle budgets
-------------

The stream must leave east exactly 96 ``clk_smp`` cycles after it enters,
because the equalizer aligns the taps to the payload by that count. Seven
registers lie on the data path around the register files (input, window, two
write stages, the register file's read, one read stage and output), so the read
address trails the write address by D = 96 - 7 = 89 entries of the 128. Valid
passes the input register, 94 line stages and the output register. The framer
raises its start mark while the input register holds beat ``S``, so the start
joins the line beside that beat's valid. The stages are listed edge by edge in
the stream path section of :doc:`frontend`.

The last tap beat of a burst must reach the east pins at most 80 ``clk_smp``
cycles after the last preamble beat (``S + 31``) entered the west pins, with at
least 10 cycles of margin. The budget is the tap deadline table of
:doc:`solver`, which takes the front end's part from the front end budget of
:doc:`frontend`. It keeps 14 cycles of margin at the chosen 10 lags, and at
least 10 up to 12 lags. Above 12 lags the deadline is still met, but with less margin, so a lag
count of 14 or 16 needs a shorter solve first.

The solver must also keep up with one burst every 64 ns, and must finish
reading ``result_hold`` before the next done burst loads it. Both are shown in
the schedule of :doc:`solver` against the held results of :doc:`frontend`.

Floorplan
---------

The core is a rectangle twice as wide as tall at 54% starting utilization. The
flow sizes it from the synthesized cell and macro area and rounds the height to
a pair of rows (0.54 µm). The die adds 2.16 µm on the west and east and 1.08 µm
on the north and south, so it is twice as wide as tall as well.

The plan's estimate was about 10,000 µm² of standard cells (11,000 flip-flops
at 0.36 µm² take 4,000 of it, and every SRAM input needs hold buffers) and
7,833 µm² of macros, for a core of about 33,000 µm², 257 x 128 µm. The first
synthesis at the chosen 10 lags came to 129,837 cells with 16,547 µm² of
cells, so the flow makes the core 301.3 x 150.7 µm. The zone
widths below follow from the macros where they are fixed, and the rest is an
estimate to be redone from the synthesis by cell type. The 512-bit bus runs the
long axis from west to east.

.. list-table:: Macros
   :header-rows: 1

   * - use
     - macro
     - size
     - count
     - clock
   * - delay line
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 µm
     - 8
     - ``clk_smp`` on ``wclk`` and ``rclk``
   * - history
     - ``fakeram7_256x256``
     - 33.25 x 84 µm
     - 2
     - ``clk_mac``

Both macros have their pins on one side on M4 and a typical-only Liberty view,
so they take a 10% derate, and every figure that rests on them is an estimate.

The zones are sized from macro footprints, pin channels and the cells that they
hold. From east to west, the east and history zones follow from the macros, and
what remains of the width holds the front end and the solver.

.. list-table:: Zones, east to west
   :header-rows: 1

   * - zone
     - width
     - contents
   * - east
     - 67.4 µm
     - an output register strip of 14 µm along the east edge, and west of it the eight register files in two rows of four flush with the south edge (slices 0 to 3, pol X, in the south row). In each row two mirrored pairs face a shared 10 µm pin channel that holds their registers and hold buffers, and the pairs stand back to back. ``tap_output`` lies above them.
   * - history
     - 94.5 µm
     - a 16 µm gap to the register files, then SRAM B and SRAM A flush with the north edge with their pins facing west, B into a 12 µm channel between them and A toward the solver. Below them a band of about 72 µm carries the 512-bit write pipeline, ``occ_smp`` and the ring chain near its pins.
   * - solver
     - 25 µm in the plan (estimate)
     - solver beside ``result_hold``, grant and report units under the MAC pins at the north edge
   * - front end
     - 70 µm in the plan (estimate)
     - correlator bank in columns by lag, pol X trees in the south half and pol Y in the north, power estimator, framer, and ``result_hold`` with its read mux on the east side
   * - west strip
     - 6 µm in the plan (estimate)
     - input registers beside their pins

At the core width of 301.32 µm the west three zones get about 139 µm together,
against 101 µm in the plan's estimate. The gap between SRAM B and the register
files was first 8 µm, which left 4 µm of rows between the halos. Every router
marker of two routed layouts lay in that column where it meets the SRAM's south
edge and the top of register file 4, where the band under the SRAMs opens onto
the logic above the register files. At 16 µm the router left no marker. Every macro has a 2 µm
halo, and the first 5 µm of each pin channel's mouth gets a soft blockage. Tap
cells are placed every 25 µm, and every short row beside a macro that the stock
insertion leaves without a tap gets its own by script.

The pin order follows the data flow. The west and east pins carry the bus in
bit order over the core height, on M4 and M6 in turn, because the front end and
the equalizer keep the same order and can then abut their buses without
crossing. Pol X takes the south half of both edges, where its correlator trees
and the register files of slices 0 to 3 are placed, and pol Y the north half.
``smp_valid`` lies between the two halves, and ``east_valid`` and
``east_start`` close the pol X half. The tap pins take the north end of the
east edge, above the register files, where ``tap_output`` is placed. The MAC
pins are on M5, centred 15 µm west of SRAM A over the grant and report units,
with ``clk_mac`` and ``rst_mac_n`` in the middle. The ring, test, clock and
reset pins are on M5 on the south edge under the history zone, beside the band
that holds ``occ_smp`` and the ring chain, with ``clk_smp`` and ``rst_smp_n``
in the middle. In these two groups the ports follow their names, each bus in
bit order.

Each edge has its own pin order file in the repository, which lists every pin
in order along the edge with its layer, its centre from the die's lower-left
corner and the pitch of its group. The floorplan places the pins from these
files and stops on a port that they leave out or on a name that the netlist
does not have, so the layout and the files that the neighbours receive cannot
differ. The files are written by a generator from a floorplan database. To
change the order, you change the generator and write the files again.
:doc:`integration` gives the order in short form.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - cell rails
     - 0.018 µm
     - 0.54 µm
   * - M5
     - straps, also over the macros, to their M4 supply pins
     - 0.12 µm
     - 5.4 µm
   * - M6
     - straps, also over the macros
     - 0.288 µm
     - 5.4 µm
   * - M7
     - straps
     - 0.544 µm
     - 10.8 µm
   * - M8
     - mesh
     - 1.6 µm
     - 5.4 µm
   * - M9
     - mesh, supply pins
     - 1.6 µm
     - 21.6 µm

Signals are routed on M1 to M7.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - source
     - runs
   * - ``clk_smp``
     - 1.0 ns
     - sample PLL
     - sample path, correlators, delay line, tap output
   * - ``clk_mac``
     - 1.25 ns
     - MAC PLL, asynchronous
     - grants, reports, history, solver, the solver's copy of the table
   * - ``clk_ring``
     - 10 ns
     - asynchronous
     - regularization chain
   * - ``scan_clk``
     - 10 ns
     - tester
     - every register in shift mode

Each fast clock tree is rooted at its controller's output mux and routed on
M5 to M7. Its trunk nets, which drive only tree buffers, take a rule of double
spacing at minimum width. The SRAM clock pins are held back during clock tree
synthesis. Each SRAM then gets a buffer of its own, fed from the nearest tree
net above the register leaves and ahead of every clock gate, so that it is
clocked slightly ahead of the registers around it and its inputs gain hold
time.

Insertion delay from the clock port is at most 350 ps, split as 55 ps in the
controller, 230 ps in the tree and 55 ps in the leaf clock gate, and the flow
aims at 330 ps and 50 ps of skew against the 80 ps limit. Controllers, tree buffers and leaf gates use SLVT cells, chosen
for the tree only, and every flip-flop stays LVT or RVT. Without SLVT on the
tree, insertion would reach about 370 ps, and SLVT flip-flops would use up the
32% cap on SLVT cells.

Port budgets count from the mean clock arrival at the port registers, so
insertion delay does not enter them. The west input registers and the east
output registers each get a balanced branch of their tree, because sign-off
holds every port register's arrival near that mean.

Clock gating is explicit. Every register bank that loads on an enable has its
own ``clock_gate`` for at most 32 flip-flops, with ``scan_en`` on its test
enable. Placement spreads a bank's flip-flops over several leaf clusters of the
tree, so before the tree is built the flow copies each gate of ``clk_smp`` and
``clk_mac`` once for every compact group of its flip-flops (at most 12 within
20 µm, half perimeter). The copies share the gate's enable and test enable,
sit at their groups' centres and are sinks of the tree, so that the tree
builder balances the ungated flip-flops against the gate delay. A gate
that drove all 32 flip-flops from one leaf took up to 117 ps at SS, against
about 30 ps for a leaf buffer, and gave 104 ps of skew.

The tree builder gives each copy a small tree of its own and then pads every
other branch with delay buffers to the depth that it planned, which runs past
its own deepest branch. After the build, each copy therefore drives its group
directly, and the delay buffers are removed from the root down wherever every
flip-flop below them stays within 60 ps of the deepest unpadded branch on the
placement estimate. The register tree's root buffer, which drives a single
tree buffer beside the controller, counts as padding too. The insertion delay
then follows the deepest branch, and the skew stays within that margin.

A branch can end late because the builder fed it over a long wire, as a gate
branch at the north-east edge was fed from the north-west in run rel-k. After
the first trimming pass, each branch that ends more than 5 ps after the 95th
percentile branch is fed from a tree net within 100 µm that the estimate
clocks earlier, and trimming runs again. A pass whose trimmed tree ends later
than the one before is taken back.

.. _spec-resets:

Resets
------

Each domain has its own reset pin, asserted low and asynchronous at the pin.
The clocks run during reset. Every reset that feeds synchronous reset logic is
synchronized on assertion as well as on release, so that every register of a
domain sees the assertion on the same edge. Each crossing is reset from both of
its domains' pins (``rst_smp_n`` and ``rst_mac_n`` for the fast pair,
``rst_ring_n`` and ``rst_mac_n`` for the ring), and a crossing's sending
registers are cleared only after its receiving side is in reset. After
release, each side starts a transfer only once it has seen the other side out
of reset, and no port accepts a transfer while any logic behind it is in reset
or recovering.

A reset of ``clk_smp`` alone clears the stream path and the cycle count, and
through the crossing reset it cancels the active solve and its history write
in ``clk_mac``, after which ``report_unit`` issues an aborted report for every
outstanding grant whose solve had not ended. A reset of ``clk_mac`` alone clears
the grants, the reports, the solver, the table copy and, by a sweep after
release, every history record, and it cancels the popped grants, the running
correlation and the pending result in ``clk_smp``. A reset of ``clk_ring``
alone clears only the regularization chain. The reset nets, their effect in
each clock, and each pin's minimum low time, derived from every clock,
pipeline and handshake that the pin must clear, are given in :doc:`clocking`.
What the ports do meanwhile is given in :doc:`interface`.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks at the registers
   * - func
     - 0
     - 0
     - every domain on its own clock
   * - shift
     - 1
     - 1
     - every register on ``scan_clk`` at 100 MHz through its domain's clock mux
   * - capture
     - 1
     - 0
     - exactly two pulses at the functional period from the controller that ``test_occ_select`` picks (0 smp, 1 mac), none elsewhere

Each fast domain has an on-chip clock controller between its clock port and
its tree, which issues exactly two pulses at the functional period for each
capture, one domain at a time. The ring domain has a plain test mux to
``scan_clk``. The capture sequence, the tester rules and the minimum time that
``scan_en`` must stay low in capture are given in :doc:`clocking`.

Crossing paths and the ring domain are outside at-speed capture. Only one
domain pulses in a capture, so nothing launched in one domain is captured in
another, and the ring runs at 100 MHz, the shift rate, with nothing to test at
speed.

The design has full scan with SDFH flip-flops, whose QN output inverts the
data between stages. There are 16 chains of balanced length, each inside one
domain and none ending on the first stage of a synchronizer. The flow shares
the chains out by flip-flop count, so that the longest chain is as short as the
counts allow: 11 chains of 1,162 or 1,163 flip-flops in ``clk_smp``, 4 of 1,085
or 1,086 in ``clk_mac`` and 1 of 261 in ``clk_ring``. The plan's split of 12, 3
and 1 would have made the ``clk_mac`` chains 1,448 long. Which registers of the controllers and reset synchronizers stay
outside the chains is given in :doc:`clocking`. The SRAMs are not scanned. The
scan ports stand in the RTL with ``scan_out`` tied low and are connected when
the chains are inserted.

RTL freeze
----------

The RTL is frozen at the RTL of commit ``eb36df6``, with ``LAGS`` at 10. Its
synthesis gives 129,837 cells and 24,253 µm² of chip area with the ten
macros. The floorplan stage counts 16,547 µm² of standard cells and 7,833 µm²
of macros, and the core of 301.3 x 150.7 µm follows from that area at 54%
starting utilization. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and is named with it
in the design review.

Verification
------------

The self-checking testbench is written from this specification and from
:doc:`interface`. Its twelve runs give the sustained workload with its burst
spacing, tap latency and stream delay, the reference model's cases, dropped
grants, report back-pressure, each reset alone and together in traffic and in
every cycle of each crossing transfer, resets near a clock edge, an access in
the first cycle after each reset, and captures by both clock controllers. The
``rst_smp_n`` run also sweeps that reset across the end of a solve, and the
back-pressure run also holds a grant at the port far past its start, beside a
far start that must still be framed.

Sign-off repeats the runs on the RTL with one drawn mutant at a time. With the
default draw, the runs catch 25 of 30 mutants over all modules and 18 of 20 in
control logic, against bars of 26 and 14. The draw over all modules therefore
misses its bar by one mutant, and the miss stands in the sign-off pending list.
Sign-off would replace two of the survivors by a proof of equivalence and set
two aside as changes seen only through a clock gate's test pin, but on a block
of this size its proofs stop at their time limit and it skips that analysis.

The seven survivors are weaknesses of the testbench that no better test can
remove, because none of them changes a port value that :doc:`interface`
defines. ``make mutant_traces`` shows this for every survivor of the sign-off
run. It traces each output port of the mutated and the unmutated RTL in every
``clk_smp`` and ``clk_mac`` cycle of all twelve runs, from a start of all ones
and from a random start, and compares the traces in two views. The defined
view leaves out what :doc:`interface` gives no value: data ports while their
valid is low, the stream in its first cycles after reset, everything before
the first reset and from a shift edge until every reset has acted again. The
raw view keeps every port in every cycle. A survivor fails the check when its
defined view differs, and a caught control mutant must differ. Five survivors
give identical raw traces, and the other two differ only in the values named
in the table.

Two survivors are equivalent for every input. Two more are equivalent for every
input that keeps the rules of :doc:`interface`: every reset low for at least
its minimum length with all clocks running, and the reset pins high in test
mode. A fifth shows only in report entries that the power-up state writes
before the first reset acts. The last two change the block only after a clock
edge with ``scan_en`` high, which is a shift edge. In the netlist such an edge
loads the scan chains, and in the RTL, where the chains are not yet inserted,
it loads every register through an open gate, so that even the unmutated block
leaves the specified function (one shift edge in a solve changes the ONU of its
report). No check can tell these two apart on the RTL and still pass on the
netlist. A clock gate whose test enable is cut would stop its registers from
shifting, which the scan shift simulation of the netlist finds.

.. list-table:: Mutants that survive
   :header-rows: 1

   * - mutant
     - verdict
     - reason
   * - ``result_hold``, the lag select of field 13 stuck at 1 on bit 1 of lag 11, which is unused at ``LAGS`` = 10
     - equivalent
     - Each select copy takes zero during a solver reset, a scan index below ``LAGS``, the peak (itself a scan index), or the first lag of the tap window plus at most 4, which is at most ``LAGS - 1``. No input makes a copy read lag 11.
   * - ``correlator_bank``, the valid stages lose their reset
     - equivalent
     - The stages only enable the accumulators. A stage left high after a link reset adds into sums that the next window clears in its first cycle, before rep 1 is captured or the result is held.
   * - ``ring_link`` never asserts its link reset in func mode
     - equivalent under the reset rules
     - The link reset only returns the update toggle to zero, which happens while ``lambda_request`` masks the ``clk_mac`` side, because the pins stay low for their minimum length. The copy follows changes of the toggle, and a toggle that differs by a constant gives the same changes. In test mode the link reset follows the pins.
   * - ``report_unit`` ends its aborts when the grant queue is empty, even while a done status waits for its solve
     - equivalent under the reset rules
     - Every status that the report unit takes belongs to a queued grant (next row), and a waiting done status keeps its grant at the head of the queue until its report is written, so the queue is never empty while one waits.
   * - ``grant_unit`` moves its queue read pointer on a report also when the queue is empty
     - port difference only where undefined
     - Every status entry that reaches ``clk_mac`` belongs to a queued grant, because every reset that empties the queue also clears the status FIFO and the framer, and ``rst_smp_n`` alone makes the report unit abort every queued grant before it reads statuses again. The mutant does change the report entries that the power-up state writes before the first reset acts, so ``mac_report_data`` differs while ``mac_report_valid`` is low, until the first report after reset. :doc:`interface` gives the port no value then.
   * - ``solver_weight``, the result register loads in every cycle except the one after the division ends
     - differs only after shift edges
     - The new weight reaches the result in cycle 18 of a solve instead of 17, and the blend reads it from cycle ``LAGS + 13`` on. The other loads repeat the same weight. Captures give functional edges, so only a shift edge, on which the register's gate is open, tells it apart. No port shows it in the twelve runs, the shifts of the capture test included.
   * - ``result_hold``, the test enable of the gate of lag 0 field 0 tied low
     - differs only after shift edges
     - The test enable matters only on a shift edge. After the shifts of the capture test, ``east_tap_data`` differs while ``east_tap_valid`` is low, until the next tap set.

Unit chapters
-------------

.. toctree::
   :maxdepth: 2

   frontend
   solver
   clocking
