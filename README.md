# Mousebird-BCE

Mousebird-BCE is the upstream burst channel estimator for one port of a coherent PON OLT. It takes the 512-bit
two-polarization sample stream from the west, finds the Golay preamble of each granted burst, measures its power,
timing and frequency offset, blends a new 2x2 five-tap set with the one stored for the ONU, sends the taps east ahead
of the payload, reports to the MAC in the north, and passes the stream east exactly 96 `clk_smp` cycles later. It is
one flat ASAP7 block, `mousebird_bce`, with ten SRAMs and the clocks `clk_smp` (1.0 GHz), `clk_mac` (800 MHz),
`clk_ring` (100 MHz) and `scan_clk`, to be signed off in the `func`, `shift` and `capture` modes at SS and FF.

![Routed layout, metal layers M2 to M9](runs/routed.png)

**Status: not signed off.** The latest layout is run rel-f of commit `8caf596` ([After release 1.0](#after-release-10)). Release 1.0 is commit `bacb4e8`, the layout of the flow of commit `0a83eca`, built at
full size inside the outline frozen at RTL freeze (305.64 x 152.82 µm). One uninterrupted `make signoff THREADS=8`
from a clean checkout of it (run rel-c) gave SIGNOFF OPEN: 25 checks pass, among them routing, DRC, LVS, IR drop and
the rebuilt views, and every setup and hold path of the three modes meets at SS and FF but one input in shift
(-4.0 ps at FF). Clock skew, insertion and clock slew, one slew pin and the mutant draw stay open. Run rel-c repeated
every figure of run rel-b, the earlier build of the same layout in steps. See
[What is closed and open](#what-is-closed-and-open), `runs/release.rst` and, for the work since the release,
[After release 1.0](#after-release-10).

## RTL freeze

The RTL was frozen at commit `eb36df6` (`LAGS` = 10), and the outline with it: the first synthesis's 129,837 cells
and 24,253 µm² with the ten macros gave a core of 301.32 x 150.66 µm at 54% starting utilization, now a fixed
setting of the floorplan (`CORE_WIDTH`, `CORE_HEIGHT`). One RTL change has been made since, for a setup path: the
solver's lag select is copied for each of the 16 fields of the result hold (commit `819f004`, `runs/route_estimate.rst`).

## Targets and results

Every figure comes from run rel-c, `make signoff THREADS=8` on a clean checkout of commit `bacb4e8`, and equals
run rel-b's: sign-off figures from its `signoff run -j 8 --record` (recorded in `runs/signoff.csv`, worst paths in
`runs/worst_paths.txt` and `runs/path_groups.txt`), own figures from the checks that `make signoff` ran after it,
and bench figures from the sign-off's bench runs.

| target | limit | measured | source |
|---|---|---|---|
| setup, all modes, SS | 0 ps | 7.3 ps (func and capture) | sign-off |
| hold, func and capture, SS and FF | 0 ps | 0.1 ps at FF (`clk_smp`), 1.7 ps (`clk_mac`) | sign-off |
| hold, shift | 0 ps | -4.0 ps at FF, one endpoint (`ring_update` to the ring's update toggle) | sign-off |
| capture at 1.0 GHz and 800 MHz | met at SS and FF | `clk_smp` setup 17.0 ps, hold 0.1 ps; `clk_mac` 7.9 and 1.7 ps | sign-off, `runs/path_groups.txt` |
| crossings, sdc, constrained, exceptions | checked | pass | sign-off |
| port skew at the port registers | 50 ps | 69.4 ps on `clk_smp` at SS (east tap registers) | sign-off clocks |
| clock slew at the clock pins | 60 ps at TT | 113.7 ps on 169 of 17,497 pins | sign-off clocks |
| insertion delay from the clock port, SS (FF) | 350 ps | clk_smp 410.7 (299.2), clk_mac 376.1 (287.3), clk_ring 285.8 (181.3) ps | `scripts/clock_report.tcl` |
| skew per domain, SS (FF) | 80 ps | clk_smp 104.2 (94.4), clk_mac 102.8 (109.1), clk_ring 17.1 (11.9) ps | `scripts/clock_report.tcl` |
| slew | 320 ps | 321.6 ps on one clock gate pin at FF; every other pin within | sign-off electrical |
| static IR drop | 2.5% per rail | 1.99% VDD, 1.86% VSS | sign-off |
| power | | 146.0 mW on the workload at TT | sign-off |
| SLVT share | at most 32% of cells | 3.3% (4,936 of 148,371) | `scripts/cell_mix.tcl` |
| outline, utilization | 46,700 to 46,710 µm²; 54% start, 70% at most | 46,708 µm²; 53.9% at the floorplan, 61% final | sign-off goals, `flow/check_floorplan.tcl` |
| signals on M1 to M7 | no violation | M2 to M7, no router marker after 8 rounds | route, sign-off routing |
| DRC, LVS | no class beyond a stock block's; clean | pass; no short and no open | sign-off |
| `rtl` equivalence of the final netlist | pass | pass (7 of 7 items) | sign-off |
| scan | 16 balanced chains, one domain each | 16 chains of 261 to 1,164, reordered after the tree; the shift simulation passes through every chain | `flow/scan_reorder.tcl`, `tests/scan/shift.py` |
| clock controllers | two pulses per capture, no runt | 2,000 captures a seed for four seeds at SS and FF on the final netlist, narrowest phase 471.6 ps against 75 ps | `make occ` |
| coverage | 90% lines and branches | 99.7%, 97.8% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | sign-off |
| gate-level bench | every run on both netlists | 24 of 24 | sign-off |
| burst spacing | 64 `clk_smp` cycles | 64 | sign-off goals |
| tap deadline | at most 80 cycles | 59 | sign-off goals |
| stream delay (data, valid, start) | exactly 96 cycles | 96 to 96 | sign-off goals |
| cells | 150,000 synthesized at most; 129,837 planned | 131,054 synthesized, 148,371 final | sign-off size, `scripts/cell_mix.tcl` |

## What is closed and open

Closed:
- The RTL of every unit at full size, with the bit-exact model, the generated cases and the self-checking testbench;
  bench, coverage, equivalence and the gate-level bench pass in sign-off.
- The outline is frozen in the flow, and the floorplan places the pins from committed pin order files
  (`flow/pin_order/`), which the hand-off goes with. The column between history SRAM B and the register files is
  16 µm, and the router leaves no marker there or anywhere.
- Routing, DRC and LVS, IR drop, setup in every mode, hold in func and capture, and at-speed capture at 1.0 GHz and
  800 MHz, in runs rel-b and rel-c.
- The back-end flow runs through every stage in `make`, with the scan chains reordered after the tree, a
  threshold-voltage ECO on the routed database in a functional and a shift pass (`flow/eco.tcl`), the hand-off views
  (`make views`, with the LEF and Liberty committed in `views/` and held equal by sign-off), and the clock
  controllers simulated on the final netlist with SS and FF delays (`make occ`).

Open (each with its figure in `signoff/pending`):
- The block is not signed off.
- Clock insertion and skew in both fast domains, port skew on `clk_smp` and clock slew at TT. The leaf clock gates
  (`ICGx8DC`) drive up to 32 registers each and take 90 to 117 ps at SS where the leaf buffers that they replaced
  take about 30 ps. Three attempts at that cause are recorded: split crowded gate nets (tree-16, no change), gates
  fed one level higher (tree-17, worse), and gate copies balanced as sinks (tree-19, built as run rel-e), which met
  the skew but raised insertion and failed the controllers' timed run (`runs/clock_tree.rst`,
  `runs/gate_copies.rst`).
- One slew pin, 1.6 ps over at FF, at a clock gate on a tree net that runs about 110 µm to the MAC corner.
- Shift hold at FF on `ring_update` by 4.0 ps: the ECO's shift pass takes its input reference with both corners
  loaded and saw this path 4 ps better than sign-off. Taking every input early in the shift hold repair mended it in
  run rel-e, which is not the release layout.
- The mutants of the current RTL: 25 of 30 against 26, since the lag select copies moved the draw onto an unused lag
  entry that no input reaches.
- SRAM timing rests on typical-only Liberty views with a 10% derate, so figures through the macros are estimates.

## After release 1.0

Run rel-f built commit `8caf596` in one uninterrupted `make signoff THREADS=10` from a clean checkout
(`runs/port_reference.rst`). It takes the gate copies of run rel-e into the flow, delays each controller's mux
select by six buffers, reads every constraint file with the test pins that the flow frees already free (the port
budgets had taken a controller register as their reference), and judges setup and slew in an ECO pass of the slow
corner alone. On that layout every setup, hold and slew item of the three modes at SS and FF passes in sign-off, as
does port skew, and the own skew check passes (68.2 and 72.5 ps at SS). Still open there: SS insertion 404.9 and
423.4 ps, clock slew at TT on 3 pins (82.7 ps), one V1.S.2 DRC marker, the mutant draw (25 of 30), and the
controller run, which stopped on a missing simulation model for a resized select buffer. Its views are committed.
Run rel-e (`runs/gate_copies.rst`) was the first build of the gate copies.

## Using the repository

You need the tools of this machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
KLayout with its Python module, Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `scan`, `global_place`, `place` | the front stages of the flow; each writes one database under `build/flow/` and reruns when its inputs' content changes |
| `make stitch`, `tree`, `reorder`, `cts`, `shift`, `global_route`, `route`, `eco`, `final`, `gds` | the back-end stages: scan stitching, port buffers and clock trees, scan chain reorder on the trees, timing repair, shift-mode hold repair, global routing with repair, detailed routing, the threshold-voltage ECO on the routed database in a functional and a shift pass (`ECO=0` turns it off), final database and the GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, abstract LEF, Liberty for each mode at SS and FF, netlists, SPEF and SDC |
| `make signoff` | every stage from a clean checkout, then `signoff run` and every own check below; it fails if either fails |
| `make clock_report`, `cell_mix`, `scan_shift`, `floorplan_final`, `xprop`, `occ` | the own checks: skew and insertion per domain at SS and FF, utilization and SLVT share, scan shift through every chain of the final netlist, floorplan and scan targets on the final layout, the four-state reset simulation and the clock controller simulation |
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
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records, worst-path excerpts and the layout pictures |
