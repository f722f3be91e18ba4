Mousebird-BCE design review
===========================

The plan of the block was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Each row gives a fault that was shown with a failing case, its
severity, the fix now in the design or the reason for none, and the test or
run that covers it. Rows R1 to R14 come from the first review of the plan,
rows S1 to S6 from the second review of the fixed plan, rows N1 to N7 were
found while the specification was written, and rows N8 to N10 in the laid-out
design. Testbench runs are named by
their ``+test`` argument. A run marked as planned has not been made yet. The
bench runs that cover rows R1 to R8 and S1 to S6 all passed in the sign-off
run of full-4 and in the release run on run rel-b.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 18 25 8 26 18

   * - id
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - New and stored taps were blended with unrelated carrier phase
     - The same ONU twice, with carrier phase 180 degrees apart, blends to zero taps. On average every repeat burst loses 3.9 dB.
     - serious
     - The new set is rotated to a canonical phase before the blend, and records and tap sets are kept in it (refined by S1).
     - ``test=cases``, case ``phase``: one ONU over several bursts of random carrier phase and offset, taps equal to the model's
   * - R2
     - Five taps at peak - 2 to peak + 2 need lags outside the correlated window
     - At 12 lags a peak at +5 needs +6 and +7, so 4 of 12 peak positions gave incomplete sets.
     - serious
     - The window is shifted inward at the edges, its first lag is carried in the tap set, and an edge peak is flagged in the report. Guard lags were not added, because they would change the lag count that the requirements fix.
     - ``test=cases``, case ``window_edges``: bursts at lag indices 0, 1, 8, 9 and outside the window
   * - R3
     - ``east_valid`` and ``east_start`` left 98 cycles after entry while the data left after 96
     - Valid was counted as input register, 96 stages and output register.
     - serious
     - Valid passes 94 stages between the input and output registers, and the start mark joins beside beat ``S``.
     - ``test=workload``, whose figures ``bench_min_stream_delay_cycles`` and ``bench_max_stream_delay_cycles`` must both be 96 for data, valid and start
   * - R4
     - The coherent lag metric abs(rep1 + rep2)² collapses with frequency offset
     - A 25 MHz offset takes 10 dB off the peak, and a soft ONU loses its peak.
     - serious
     - The metric is the noncoherent abs(rep1)² + abs(rep2)², and the taps are formed from rep1 + rep2 after rep2 is rotated back by the measured offset.
     - ``test=cases``, case ``offsets``: offsets up to 150 degrees a repetition at -20 dB
   * - R5
     - A 7-bit linear power field cannot carry a 20 dB spread
     - A soft ONU stores a power of 0, and its history gets no weight.
     - serious
     - Power is stored as e4m3, which covers 44.9 dB in steps of at most 12.5%.
     - model test of the format, and ``test=cases``, case ``loud_soft``: loud and soft ONUs alternating 20 dB apart
   * - R6
     - A reset of one domain could create a false transfer across a crossing
     - ``rst_mac_n`` alone with the tap toggle at 1 makes the sample side send four beats of a reset register, and a Gray pointer reset from 011 to 000 pops a stale descriptor.
     - serious
     - Both sides of every crossing are reset when either domain is, and each side starts a transfer only after it has seen the other out of reset (refined by S3 and S5).
     - ``test=reset_transfer`` (each fast reset alone, at minimum length, in every cycle of the grant, status, result and tap transfers), ``test=reset_ring`` (a reset of the ring or of ``clk_mac`` in every ``clk_mac`` cycle of a table handover), ``test=reset_smp``, ``test=reset_mac``, ``test=reset_all``, and sign-off's gate-level runs from three random starts and all ones, which pass on the final netlist of run full-2 (in full-1 ``test=reset_edge`` failed there, because it expected counting during shift)
   * - R7
     - The history sweep after ``rst_mac_n`` overlapped the first solves
     - A grant for ONU 200 taken in the first cycle after reset reads an uncleared row, and the sweep later erases its new record.
     - serious
     - ``mac_grant_ready`` stays low until the sweep ends, and the sweep owns the memory port.
     - ``test=after_reset``, a grant offered in the first cycle after each reset ends
   * - R8
     - Reports could be lost under back-pressure or a reset
     - With ``mac_report_ready`` low for 320 ns the fifth report was dropped, and ``rst_smp_n`` alone lost up to four granted bursts.
     - serious
     - A report FIFO of 8, at most 8 outstanding grants, and an aborted report for every grant that ``rst_smp_n`` cancels.
     - ``test=backpressure`` and ``test=workload`` with ``+backpressure``, where reports equal grants in number and order, and ``test=reset_smp``, which counts aborted reports
   * - R9
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, and clock groups remove the crossing bound
     - Every mode's constraints failed to read.
     - serious as written
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` in every mode, and no asynchronous clock groups.
     - ``signoff run --early`` in CI, which reads every mode's constraints on the placed database and passes, and the full sign-off runs of runs full-1, full-2 and full-4 on the routed layouts; closed by full-4, whose sdc, constrained and exceptions checks passed in every mode
   * - R10
     - The preamble length could be read as 64 symbols for each repetition
     - With 8-cycle repetitions, the 16-cycle accumulation mixes payload into rep 2.
     - serious if misread
     - The preamble is a pair of 64-symbol sequences, 16 cycles for each repetition and 32 for the preamble, and the specification gives its construction.
     - the model generates the preamble from the specification, and ``test=cases`` checks power and offset against it
   * - R11
     - The floorplan zones could not hold their macros and logic
     - The east zone was 48 µm for 33.4 µm of macros, two pin channels and a 14 µm register strip, and the solver had an 18 x 84 µm slot for about 1,800 µm² of cells.
     - serious
     - Zones are sized from footprints, with the east zone about 67 µm and the solver beside ``result_hold``. Short rows get taps by script.
     - the floorplan stage of the first full-size run, which placed the 10 macros legally, and the floorplan check, which passed on that database and failed on a moved pin as it must, and the floorplan check and sign-off's macro and placement checks on the routed layouts of runs full-1, full-2 and full-4; closed by full-4, where both passed inside the frozen outline. full-4's router left 41 markers, and full-5's 7, in the 8 µm column between register file 4 and SRAM B, which the zone sizes did not foresee; with the column at 16 µm, run rel-b routed with no marker and passed routing and LVS in the release run
   * - R12
     - The east output budget was said to fail with 350 ps of insertion
     - 1,000 - 500 - 30 ps was counted from the clock port.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers. The port registers get balanced branches, and sign-off limits their spread.
     - the sign-off clocks check on the routed layouts of runs full-1 (a run of that check alone), full-2 and full-4, in every mode at SS, TT and FF; closed by full-4, whose port skew items all passed (44.3 ps against 50 ps on ``clk_smp`` at SS). Open again in run rel-b: the release run measured 69.4 ps on ``clk_smp`` at SS, because the east tap registers sit behind leaf clock gates of tree-14 that clock them 70 ps after the mean. Closed again by run rel-f, where the gate copies put every port register within the limit, and run rel-h, whose largest spread in any mode and corner was 30.3 ps
   * - R13
     - The insertion target had no margin
     - Controller 55 ps, tree 260 to 300 ps and leaf gate 55 ps give about 370 ps in LVT.
     - serious
     - SLVT on controllers, tree buffers and leaf gates only, with a budget of 55 + 230 + 55 ps and a flow target of 330 ps.
     - ``scripts/clock_report.tcl`` on the trees of runs tree-1 to tree-15 and on the routed layouts of runs full-1, full-2 and full-4, for each domain from port to sink at SS and FF. Still open: full-4 measured 432.9 ps (``clk_smp``) and 492.7 ps (``clk_mac``) at SS against the 350 ps that the fix promised, and the redesigned tree gave 420.8 and 348.5 ps in run full-5 and 410.7 and 376.1 ps in runs rel-b and rel-c, the release layout. Gate copies balanced as sinks (run rel-e, not in the flow) met the skew and raised the insertion to 475.4 and 425.4 ps. In the flow they gave 404.9 and 423.4 ps in run rel-f, and with the controllers' gates fed from their port nets 375.2 and 394.8 ps in run rel-h. Closed by run rel-i, where each gate copy drives its registers directly and the tree builder's balancing buffers are trimmed against the deepest unpadded branch: 330.6 and 339.9 ps at SS, 222.0 and 226.6 ps at FF, with skew 49.6 and 56.5 ps at SS. Run rel-j rebuilt the same layout to the byte from an empty build folder and measured the same figures. Open again in run rel-k, the repaired RTL of rows N8 and N9, and in run rel-l, the same layout with its clock gate accesses rerouted: 399.4 ps (``clk_smp``) and 334.7 ps (``clk_mac``) at SS, because three balancing buffers at the root of the register tree balanced it to a gate branch fed over 191 µm. Closed again by run rel-n, whose tree stage feeds late branches from earlier nets and trims the register tree's root buffer as padding: 346.9 and 312.8 ps at SS, 228.6 and 205.1 ps at FF, with skew 52.9 and 45.5 ps at SS. Run rel-o, the same trees routed again with the clock gates' ``CLK`` cuts fenced, measured the same figures. Run rel-m, on the same placement without the root buffer trimmed, measured 357.9 ps (``clk_smp``) on its ECO database.
   * - R14
     - The cell area estimate was too low for the registers listed
     - 10,947 flip-flops alone take 4,000 µm² of the 8,000 assumed.
     - minor
     - 10,000 µm² and a core of about 33,000 µm² (257 x 128 µm), to be redone from the first synthesis by cell type.
     - first synthesis record in the run records, which shows the estimate still low (N5)
   * - S1
     - The canonical phase took its reference from the XX main tap alone
     - An ONU whose pol X arrives mostly on pol Y has little signal in the XX path, so its reference phase is noise, and repeat bursts blend with random phase.
     - serious
     - With a valid record the new set is rotated by minus the angle of the sum, over the four paths, of the conjugate stored main tap times the new main tap. Without one the strongest of the four new main taps is made real and positive, the lowest path index winning a tie.
     - ``test=cases``, case ``phase``: a polarization turned by 90 degrees, so that XY and YX carry the signal
   * - S2
     - A dropped grant had no status path to ``clk_mac``
     - A late grant between two done bursts got no report, so the reports fell out of grant order, and eight such drops held ``mac_grant_ready`` low for good.
     - serious
     - Every popped grant pushes exactly one status entry (done, late, overlap or incomplete) into an eight-entry asynchronous FIFO to ``clk_mac``. ``report_unit`` takes the entries in order and waits for the solver only on done. ``result_hold`` toggles only for done bursts.
     - ``test=errors``, case ``errors``: late, overlapping and incomplete grants between done ones
   * - S3
     - Asynchronous reset assertion reached synchronous reset logic
     - An assertion close to a clock edge reached some registers of a domain one edge before others, so a FIFO pointer could clear a cycle apart from its data and create a false transfer.
     - serious
     - Every reset that feeds synchronous reset logic is retimed by at least one more flip-flop in the destination clock, so the whole domain sees assertion on one edge. A crossing's sending registers are cleared only after its receiving side is in reset, as seen back through a synchronizer.
     - ``test=reset_transfer``, ``test=reset_edge``, the unit testbench ``reset_sync_tb`` (200 pulses of minimum length at random phase, and a pulse too short, which must fail), and the four-state reset simulation
   * - S4
     - History records kept no timing
     - A repeat burst whose peak moved by one lag blended taps that lay at different delays.
     - serious
     - Record bits ``[511:496]`` hold the peak lag, the first lag, the power and a valid bit. The blend aligns taps at equal distance from each set's own peak and uses the new tap alone where the stored set has none.
     - ``test=cases``, case ``timing_shift``: ONUs whose next burst peaks 5 lags from the last
   * - S5
     - A reset of ``clk_mac`` alone left a popped grant active
     - After ``rst_mac_n`` alone the sample side finished a burst for a grant that the MAC no longer held, and its result reached the solver during the sweep.
     - serious
     - A reset of ``clk_mac`` cancels the popped grants, the running correlation and the pending result in ``clk_smp``. A reset of ``clk_smp`` alone cancels the active solve and its history write, and ``report_unit`` issues an aborted report for every outstanding grant.
     - ``test=reset_smp`` and ``test=reset_mac``, each reset alone in mid-traffic
   * - S6
     - Overlapping grants were not defined
     - Two starts 40 cycles apart cleared the correlators in mid-burst and rewrote ``result_hold`` before the solver had read it.
     - serious
     - A grant whose start is fewer than 64 cycles after the start of the last accepted burst is dropped with status overlap. Because the framer pops the next grant only after the current burst's status (cycle ``S + 37``), a start 40 cycles later is already past the lead limit and is dropped as late. Either way no second burst touches the first one's results.
     - ``test=errors``, starts 40 (late), 52 and 63 (overlap) and 64 (done) cycles after an accepted start
   * - N1
     - The overlap check compared starts across a wrap of the 16-bit count
     - After more than 2^15 idle cycles, a new start looked earlier than the last accepted one in a signed comparison and would have been dropped as overlapping.
     - serious
     - The framer checks overlap only until the count reaches the last accepted start plus 64.
     - ``test=backpressure``, whose grants behind the held grant come about 35,000 cycles after the last accepted start and must be done
   * - N2
     - An accepted burst marks ``east_start`` before it is known to be complete
     - A burst whose ``smp_valid`` drops in beat ``S + 20`` leaves a start at the east pins with no tap set.
     - minor
     - None in the design, because the start must enter the delay line beside beat ``S``. The equalizer keeps its previous taps for a start without a tap set, as the integration notes state.
     - ``test=errors``, incomplete bursts
   * - N3
     - The ring crossing sets the minimum length of ``rst_mac_n``
     - ``rst_mac_n`` alone held low for 20 ns while the ring's update toggle is 1. The ring side clears the toggle up to about 50 ns after the pin falls, but the ``clk_mac`` side stops masking it about 25 ns after, so the table copy takes a false update, from a chain that may be in mid-shift.
     - serious
     - ``rst_mac_n`` and ``rst_ring_n`` both have a minimum of 60 ns, six ``clk_ring`` cycles, because both reset the ring crossing.
     - ``test=reset_mac`` and ``test=reset_ring``, at the minimum length of 60 ns
   * - N4
     - ``rst_mac_n`` alone resets the table copy but not the chain
     - After ``rst_mac_n`` every blend uses lambda 1.0 until the next ``ring_update``, although the chain still holds the loaded table.
     - minor
     - None in the design, because the copy must start from a known value. The interface requires a ``ring_update`` after every ``rst_mac_n``.
     - ``test=reset_mac``, whose exact traffic after the reset expects the reset table
   * - N5
     - The cell area and count were still estimated at about half of what the design needs
     - The first synthesis came to 139,283 cells at 8 lags, 129,837 at 10 and 142,657 at 12 (18,200 µm² of cells at 12), against 50,000 cells, 11,000 flip-flops and 10,000 µm² in the plan, and below the 150,000 cells that sign-off allows a synthesized netlist under the ceiling of 100,000. No lag count from 8 to 12 comes near the plan, because the units that do not depend on it hold about 70,000 cells, the solver alone about 42,000.
     - serious
     - ``LAGS`` is set to 10, the nearest to the plan. The flow sizes the core from the synthesized area, so the core grows to 301.3 x 150.7 µm at 54%, and the front end and solver zones take the extra width. No function was cut for the cell count, so its margin to the ceiling must be checked on every synthesis.
     - first synthesis record in the run records, at 8, 10 and 12 lags
   * - N6
     - The tap deadline keeps 10 cycles of margin only up to 12 lags
     - At 16 lags the solve takes ``LAGS + 27`` = 43 ``clk_mac`` cycles to its tap toggle, and the budget comes to 74.75 of 80 cycles, a margin of 5.25 against the 10 required. At 14 lags the margin is 7.75.
     - minor at the chosen 10 lags
     - ``LAGS`` is 10, where the budget gives 12.75 cycles of margin. A lag count above 12 needs a shorter solve before it is taken.
     - ``test=workload`` figure ``bench_max_tap_latency_cycles`` at 10 lags, 60 against the limit of 80; no run at other lag counts
   * - N7
     - The interface let a west beat pass in the first cycle after ``rst_smp_n`` rose, while the logic behind the port was still in reset
     - ``rst_smp_n`` rises and valid beats follow at once. The beats of cycles 2 to 4 after the rise leave east with ``east_valid`` low, because the input register is cleared until the reset synchronizer releases on the fourth edge.
     - minor
     - The interface now states that the west port stays in reset until that release and drops the beats of the first four cycles (five when the synchronizer resolves late), as the requirements demand of a port whose logic is in reset. The design is unchanged.
     - ``test=after_reset``, which drives valid beats from the first cycle after the rise and expects the first kept beat in cycle 5
   * - N8
     - ``rst_smp_n`` in the last cycle of a solve split the burst's outcome
     - ``rst_smp_n`` falls so that ``mac_link_reset`` rises on the ``clk_mac`` edge that ends a solve. The burst is reported aborted while its history record is written, so the ONU's next burst blends with a record that the interface says stays as it was.
     - serious
     - The solver decides the end of a solve in one cycle, from ``solve_done`` taken only while ``mac_link_reset`` is low, and the record write, the report and the tap toggle all follow that signal. The tap toggle comes one ``clk_mac`` cycle later than before.
     - ``test=reset_smp``, whose second part sweeps the fall of ``rst_smp_n`` across the end of a solve and requires a done report with the record written or an aborted report with the record unchanged
   * - N9
     - A grant that waited at the port more than 2^15 cycles past its start was framed 2^16 cycles later
     - With ``mac_report_ready`` low and 8 grants outstanding, a ninth grant with a start 300 cycles ahead waits until 34,771 cycles past its start. The framer's signed 16-bit lead then reads +30,765, and a burst that does not exist is framed, sent east, written to the history and reported done.
     - serious
     - The grant unit compares the offered start with ``mac_time`` in every cycle in which the port is open and marks the grant once its start lies from 7 cycles ahead of ``mac_time`` to 2^15 - 16 behind it, so that a start offered far behind is marked too. The mark travels with the descriptor, and the framer reports a marked grant late. Far starts of a grant that an idle framer pops, which lie at most 2^15 + 11 cycles beyond ``mac_time``, are framed as before.
     - ``test=backpressure``, whose later parts hold a ninth grant at the port with its start 300 cycles ahead of ``mac_time``, 19,995 behind it and 2^15 - 16 behind it, and require a late report, no ``east_start``, no tap set and no record
   * - N10
     - The ``clk_mac`` to ``clk_ring`` crossing had no crossing bound in func mode
     - The crossing reset request of ``lambda_reset_sync`` into the ring side's synchronizer was timed as a synchronous path with both clocks aligned at a common edge, a window of about 1.25 ns, and with a hold check that has no meaning between asynchronous clocks.
     - minor
     - ``constraints/func.sdc`` bounds the direction with ``set_max_delay -ignore_clock_latency 1000`` and ``set_false_path -hold`` like every other crossing. Capture has no such path, because ``test_mode`` selects the pin, and in shift every register runs on ``scan_clk``.
     - sign-offs of runs rel-k and rel-l: their crossings and exceptions checks and the func timing reports
