# Mousebird-BCE

Mousebird-BCE is the upstream burst channel estimator for one port of a coherent PON OLT. It takes the 512-bit
two-polarization sample stream from the west, finds the Golay preamble of each granted burst, measures its power,
timing and frequency offset, blends a new 2x2 five-tap set with the one stored for the ONU, sends the taps east ahead
of the payload, reports to the MAC in the north, and passes the stream east exactly 96 `clk_smp` cycles later. It is
one flat ASAP7 block, `mousebird_bce`, with ten SRAMs and the clocks `clk_smp` (1.0 GHz), `clk_mac` (800 MHz),
`clk_ring` (100 MHz) and `scan_clk`, to be signed off in the `func`, `shift` and `capture` modes at SS and FF.

![Routed layout, metal layers M2 to M9](runs/routed.png)

**Status: not signed off.** The latest layout is run rel-o, the RTL of commit `f35017f` with the tree stage of commit
`16a8247`, routed in detail with the clock gates' own V1 cuts fenced (commit `9ad4deb`) and signed off at commit
`262d136` (`runs/route_fence.rst`). Every other item of the command passes in func, shift and capture at SS, TT and
FF, DRC in the windows that it draws included, and every own check passes, the insertion delay of `clk_smp` at 346.9 ps and of `clk_mac` at 312.8 ps
at SS included. Sign-off gives SIGNOFF OPEN on one item only: the mutant draw stays at 25 of 30 against 26, a fault of
the command on a block of this size that stands in `signoff/pending`.
Release 1.0 is commit `bacb4e8` (run rel-c, `runs/release.rst`); see [Run history](#run-history).

## RTL freeze

The RTL was frozen at commit `eb36df6` (`LAGS` = 10), and the outline with it: the first synthesis's 129,837 cells
and 24,253 µm² with the ten macros gave a core of 301.32 x 150.66 µm at 54% starting utilization, now a fixed
setting of the floorplan (`CORE_WIDTH`, `CORE_HEIGHT`). Four RTL changes have been made since. The solver's lag
select is copied for each of the 16 fields of the result hold, for a setup path (commit `819f004`,
`runs/route_estimate.rst`). The solver decides the end of a solve from one signal, so that `rst_smp_n` in its last
cycle gives either a done report with the record written or an aborted report with the record unchanged, and the grant
unit marks a grant that waits at the port past its start, which the framer then reports late (commit `706901f`,
review rows N8 and N9). The same commit adds the `clk_mac` to `clk_ring` crossing bound to the functional constraints
(row N10). The grant unit's mark now covers starts up to 2^15 - 16 cycles behind `mac_time`, so that a grant offered
far behind and held at the port is reported late too (commit `f35017f`, row N9). No ECO script or patch exists
outside the flow except `eco/pin_access.tcl`, which this layout does not need: it fences the clock gates' `CLK`
cuts on a routed database and routes it again, and it ran as the flow's pin access stage on rel-l's layout at commit
`b086fee` and, with its rerouting off, on rel-n's at commit `552a6e8`. `flow/eco.tcl` is the flow's own ECO stage and
ran in this layout.

## Targets and results

Every figure comes from run rel-o (`runs/route_fence.rst`). Run rel-m built commit `f35017f` from an empty build
folder with `make stitch THREADS=11`. Run rel-n took rel-m's stitched database and stamps into a clean clone of commit
`16a8247` and ran every stage from the tree on with `THREADS=11` (`runs/late_feed.rst`). Run rel-o took a copy of
rel-n's build folder into a clean clone of commit `9ad4deb`, where `make route THREADS=14` reran only the route stage
and `make views THREADS=14` the ECO, final, GDS and view stages. The views were committed (`c37873b`), and
`make signoff THREADS=11` ran there, where no stage reran. That run failed only on the V1.S.2 pending row, which no
marker fell under, and the own figures come from its `make backend_checks`. Once the row was removed, `signoff run
--record` ran again on the same build at commit `262d136`. Sign-off figures are from that run (`runs/signoff.csv`,
worst paths in `runs/worst_paths.txt` and `runs/path_groups.txt`), and bench figures from its bench runs.

| target | limit | measured | source |
|---|---|---|---|
| setup, all modes, SS | 0 ps | 5.1 ps (func and capture, `clk_mac`) | sign-off |
| hold, all modes, SS and FF | 0 ps | 3.2 ps at FF (func, capture and shift, `clk_mac` into SRAM A) | sign-off |
| capture at 1.0 GHz and 800 MHz | met at SS and FF | `clk_smp` setup 8.4 ps, hold 5.2 ps; `clk_mac` 5.1 and 3.2 ps | sign-off, `runs/path_groups.txt` |
| crossings, sdc, constrained, exceptions | checked | pass; `clk_mac` to `clk_ring` bounded at 1,000 ps | sign-off |
| port skew at the port registers | 50 ps (`clk_smp`), 62.5 ps (`clk_mac`) | 19.9 ps and 21.2 ps, the largest in any mode and corner | sign-off clocks |
| clock slew at the clock pins | 60 ps at TT | 37.9 ps | sign-off clocks |
| insertion delay from the clock port, SS (FF) | 350 ps | clk_smp 346.9 (228.6), clk_mac 312.8 (205.1), clk_ring 252.9 (158.3) ps | `scripts/clock_report.tcl` |
| skew per domain, SS (FF) | 80 ps | clk_smp 52.9 (35.4), clk_mac 45.5 (31.1), clk_ring 15.7 (10.7) ps | `scripts/clock_report.tcl` |
| slew, capacitance, fanout | 320 ps | within the limits, worst slew 305.7 ps | sign-off electrical |
| static IR drop | 2.5% per rail | 1.99% (VDD), 1.86% (VSS) | sign-off |
| power | | 148.1 mW on the workload at TT | sign-off |
| SLVT share | at most 32% of cells | 3.8% (5,545 of 145,437) | `scripts/cell_mix.tcl` |
| outline, utilization | 46,700 to 46,710 µm²; 54% start, 70% at most | 46,708 µm²; 53.8% at the floorplan, 61.5% final | sign-off goals, `flow/check_floorplan.tcl` |
| signals on M1 to M7 | no violation | M2 to M7, no router marker | route, sign-off routing |
| DRC, LVS | no class beyond a stock block's; clean | DRC pass, no marker beyond a stock block's classes in the 100 of 496 windows that sign-off draws, and none in the draws of `--seed 2` and `--seed 3` run alone; LVS pass, no short and no open | sign-off |
| `rtl` equivalence of the final netlist | pass | pass (7 of 7 items) | sign-off |
| scan | 16 balanced chains, one domain each | 16 chains of 261 to 1,164, reordered after the tree; the shift simulation passes through every chain | `flow/scan_reorder.tcl`, `tests/scan/shift.py` |
| clock controllers | two pulses per capture, no runt | 2,000 captures a seed for four seeds at SS and FF on the final netlist, no select edge with a clock high, narrowest phase 485.0 ps against 75 ps | `make occ` |
| coverage | 90% lines and branches | 99.7%, 97.8% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20; no survivor changes a defined port value (the draw of runs rel-k to rel-o) | sign-off, `make mutant_traces` |
| gate-level bench | every run on both netlists | 24 of 24 | sign-off |
| burst spacing | 64 `clk_smp` cycles | 64 | sign-off goals |
| tap deadline | at most 80 cycles | 60 | sign-off goals |
| stream delay (data, valid, start) | exactly 96 cycles | 96 to 96 | sign-off goals |
| cells | 150,000 synthesized at most; 129,837 planned | 130,221 synthesized, 145,437 final | sign-off size, `scripts/cell_mix.tcl` |

## What is closed and open

Closed:
- The RTL of every unit at full size, with the bit-exact model, the generated cases and the self-checking testbench;
  bench, coverage, equivalence and the gate-level bench pass in sign-off. The bench's `reset_smp` run sweeps
  `rst_smp_n` across the end of a solve, and its `backpressure` run holds grants at the port far past their start,
  offered 300 cycles ahead of `mac_time`, 19,995 behind it and 2^15 - 16 behind it; each part fails on the RTL before
  its repair (`runs/repair.rst`, `runs/late_feed.rst`).
- The outline is frozen in the flow, and the floorplan places the pins from committed pin order files
  (`flow/pin_order/`), which the hand-off goes with.
- Setup and hold in func, shift and capture at SS and FF, at-speed capture at 1.0 GHz and 800 MHz, slew, port skew,
  clock slew, routing, DRC, LVS and IR drop, in run rel-o. Every crossing, `clk_mac` to `clk_ring` included, has its
  bound and hold false path in every mode where it exists.
- Skew and insertion delay in every domain at SS and FF in run rel-o.
- The back-end flow runs through every stage in `make`, with gate copies on origins of their own and balanced as sinks
  of the tree and then driving their registers directly, far branch buffers moved toward their loads, late branches fed
  from earlier nets and the balancing buffers and the register tree's root buffer trimmed, the controllers' gates fed
  from their port nets, the scan chains reordered after the tree, detailed routing with the V1 cuts of the clock gates' `CLK` pins fenced so that router vias keep 23 nm from them
  (`flow/fence.tcl`), a threshold-voltage ECO on the routed database in a setup, a functional and a shift pass
  (`flow/eco.tcl`), the hand-off views (`make views`, with the LEF and Liberty committed in `views/` and held equal by sign-off), and the
  clock controllers simulated on the final netlist with SS and FF delays (`make occ`).

Open (each stands in `signoff/pending` with its figure):
- The block is not signed off.
- The mutants of the current RTL: 25 of 30 against 26. The pending row starts with `tool:`, because sign-off's
  proofs stop at a fixed 20 s of CPU whatever the patience and its analysis of test-pin-only changes is skipped
  as "the design is too large", and four of the five survivors are in those classes. The own check
  `make mutant_traces` stands in: no survivor of the draws of runs rel-k, rel-l, rel-n and rel-o, the same seven as in rel-i, changes a
  port value that the interface defines, in any cycle of the twelve runs from two starts (`runs/mutant_traces.rst`).
- SRAM timing rests on typical-only Liberty views with a 10% derate, so figures through the macros are estimates.

## Run history

| run | commit | what it changed | result |
|---|---|---|---|
| rel-c | `bacb4e8` (release 1.0) | clean `make signoff THREADS=8` | SIGNOFF OPEN, 25 passed; skew, insertion, clock slew, one slew pin, shift hold 4.0 ps at FF, mutants open |
| rel-e | `c1b1e3c` | gate copies balanced as sinks, built outside the flow | skew met; insertion 475.4 and 425.4 ps; controller switch failure (`runs/gate_copies.rst`) |
| rel-f | `8caf596` | gate copies in the flow, mux select delay, constraints read with the test pins free | 23 passed; 3 clock slew pins at TT, one V1.S.2 marker (`runs/port_reference.rst`) |
| rel-h | `2abe01f`, sign-off `65ed8df` | registers off trunk nets, controller feed | SIGNOFF OPEN, 28 passed; insertion and mutants open (`runs/controller_feed.rst`) |
| rel-i | `3d10ff6`, sign-off `829cee3` | gate copies without trees, balancing buffers trimmed | SIGNOFF OPEN, 28 passed; every own check passes; mutants open (`runs/tree_trim.rst`) |
| rel-j | `9cd0ec5`, sign-off `18eb293` | every stage from an empty build folder; views named by the DEF digest | same layout as rel-i to the byte; SIGNOFF OPEN, 28 passed; every own check passes; mutants open (`runs/clean_rebuild.rst`) |
| rel-k | `706901f`, tree stage `06146e1`, sign-off `6263ad8` | repaired solve end and held grant, `clk_mac` to `clk_ring` bound; gate copies on distinct origins, branch buffers moved | 27 passed; DRC fails on two V1.S.2 markers and the mutants stay open; `clk_smp` insertion 399.4 ps against 350 (`runs/repair.rst`) |
| rel-l | `b086fee`, sign-off `0d4d0d0` | rel-k's layout with the clock gates' `CLK` accesses rerouted by the pin access stage | SIGNOFF OPEN, 28 passed; mutants open; `clk_smp` insertion 399.4 ps against 350 (`runs/repair.rst`) |
| rel-m | `f35017f`, tree stage `c7c3d61` | far-behind grants marked; late branches fed from earlier nets | stopped before the pin access stage: `clk_smp` 357.9 ps at SS on the ECO database (`runs/late_feed.rst`) |
| rel-n | `f35017f`, tree stage `16a8247`, pin access `552a6e8`, sign-off `3842bbb` | rel-m's placement; the register tree's root buffer trimmed; pin access rerouting off | SIGNOFF FAIL, 27 passed; one V1.S.2 marker; mutants open; every own check passes, `clk_smp` insertion 346.9 ps (`runs/late_feed.rst`) |
| rel-o | `9ad4deb`, sign-off `c37873b` and `262d136` | rel-n's global routes routed again with the clock gates' `CLK` cuts fenced | SIGNOFF OPEN, 28 passed; mutants open; every own check passes (`runs/route_fence.rst`) |

`runs/runs.csv` lists every run by stage.

## Using the repository

You need the tools of this machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
KLayout with its Python module, Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `scan`, `global_place`, `place` | the front stages of the flow; each writes one database under `build/flow/` and reruns when its inputs' content changes |
| `make stitch`, `tree`, `reorder`, `cts`, `shift`, `global_route`, `route`, `eco`, `final`, `gds` | the back-end stages: scan stitching, port buffers and clock trees, scan chain reorder on the trees, timing repair, shift-mode hold repair, global routing with repair, detailed routing with the clock gates' own V1 cuts fenced, the threshold-voltage ECO on the routed database in a setup, a functional and a shift pass (`ECO=0` turns it off), final database and the GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, Liberty for each mode at SS and FF, netlists, SPEF and SDC |
| `make signoff` | every stage from a clean checkout, then `signoff run` and every own check below; it fails if either fails |
| `make clock_report`, `cell_mix`, `scan_shift`, `floorplan_final`, `xprop`, `occ`, `mutant_traces` | the own checks: skew and insertion per domain at SS and FF, utilization and SLVT share, scan shift through every chain of the final netlist, floorplan and scan targets on the final layout, the four-state reset simulation, the clock controller simulation, and the port traces of the sign-off run's surviving mutants against the unmutated RTL |
| `make routed_image`, `make image` | the routed and the placed layout pictures |
| `scripts/path_excerpts.py RUN --out FILE --groups FILE` | the worst setup and hold path of each mode and corner of a sign-off run, and the worst slack of every path group with the capture mode's worst path per clock |
| `tests/unit/frontend/run_frontend_tests.py`, `tests/unit/solver/run_solver_tests.py`, `tests/unit/control/run_control_tests.sh`, `tests/unit/model/run` | the unit benches of the front end, solver, control logic and model |

`build/` is a scratch folder and may be a link to a cache. From synthesis to GDS, run rel-b took about 1 h 40 min
with 7 threads, 41 minutes of it in detailed routing, and its sign-off run 54 minutes with 8 jobs. Run rel-c, the
same build with a second run beside it, took 4 h 28 min for the whole of `make signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the controller, four-state and scan shift simulations, simulation models of kit cells |
| `constraints/` | one SDC for each mode, and one for the stitched scan ports in functional mode |
| `flow/`, `scripts/`, `Makefile` | the Tcl flow and its own checks |
| `eco/` | the clock gate access reroute of a routed database, outside the build (see RTL freeze) |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records, worst-path excerpts and the layout pictures |
