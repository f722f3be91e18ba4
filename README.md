# Mousebird-BCE

Mousebird-BCE is the upstream burst channel estimator for one port of a coherent PON OLT. It takes the 512-bit
two-polarization sample stream from the west, finds the Golay preamble of each granted burst, measures its power,
timing and frequency offset, blends a new 2x2 five-tap set with the one stored for the ONU, sends the taps east ahead
of the payload, reports to the MAC in the north, and passes the stream east exactly 96 `clk_smp` cycles later. It is
one flat ASAP7 block, `mousebird_bce`, with ten SRAMs and the clocks `clk_smp` (1.0 GHz), `clk_mac` (800 MHz),
`clk_ring` (100 MHz) and `scan_clk`, to be signed off in the `func`, `shift` and `capture` modes at SS and FF.

![Routed layout, metal layers M2 to M9](runs/routed.png)

**Status: not signed off.** The first full pass is made: the design is placed, scanned, clock-tree
built, routed on M2 to M7 and streamed to GDS at full size, and `signoff run` has judged it in every mode at SS, TT
and FF, though the run had not ended when these figures were taken: clocks, sdc, constrained, exceptions,
levels, goals, faults and record gave no verdict yet, so the run has no final line. Its misses stand in
`signoff/pending` and `runs/signoff.rst`; the largest are setup (-104 ps at SS), hold in
shift mode, IR drop (4.2%), slew at the ring test mux, 269 DRC markers on the clock trunk rule and 843 router
violations. See [What is closed and open](#what-is-closed-and-open).

## RTL freeze

The RTL is frozen at the RTL of commit `eb36df6` (`LAGS` = 10). Its synthesis gives 129,837 cells and 24,253 µm² of
chip area with the ten macros, and the core of 301.3 x 150.7 µm follows from the floorplan's 16,547 µm² of cells and
7,833 µm² of macros at 54% starting utilization. A later change to `rtl/` needs a reason from a report, a review
finding or a failing test. No RTL change was called for by the first full pass.

## Targets and results

Flow figures come from run full-1 (the back-end stages on the placement of run place-6), made with the flow scripts
of commit `432cf09` (the floorplan check as fixed in the commit that adds these figures) and recorded in `runs/backend.rst`, `runs/clock_tree.rst` and `runs/signoff.rst`; bench
figures are from the current commit. Figures marked "sign-off" are from the `signoff` command's run on the final
layout of full-1; the others are the flow's own reports.

| target | limit | measured | source |
|---|---|---|---|
| setup, func and capture, SS | 0 ps | -104.3 ps, 543 endpoints, TNS -11.2 ns | sign-off |
| hold, func, FF | 0 ps | -14.4 ps, 43 endpoints | sign-off |
| hold, shift, SS | 0 ps | -102.1 ps, 305 endpoints | sign-off |
| crossings | checked | pass | sign-off |
| insertion delay from the clock port, SS (FF) | 350 ps | clk_smp 427.6 (291.9), clk_mac 474.9 (322.6), clk_ring 233 (156) ps | `scripts/clock_report.tcl` |
| skew per domain, SS (FF) | 80 ps | clk_smp 60.7 (52.6), clk_mac 83.4 (65.6), clk_ring 9.1 (9.0) ps | `scripts/clock_report.tcl` |
| static IR drop | 2.5% per rail | 4.07% VDD, 4.17% VSS | sign-off |
| SLVT share | at most 32% of cells | 2.6% (3,833 of 145,707) | `scripts/cell_mix.tcl` |
| utilization | 54% start, 70% at most | 53.7% at the floorplan, 60.9% final | `flow/check_floorplan.tcl`, `scripts/cell_mix.tcl` |
| signals on M1 to M7 | | M2 to M7, 843 router violations left after 12 rounds | route-2 |
| DRC, LVS | no class beyond a stock block's; clean | DRC 269 markers in 4 rules (100 of 496 windows), LVS pass | sign-off |
| scan | 16 balanced chains, one domain each | 11 x 1,163, 4 x 1,086, 1 x 261; shift simulation passes on the final netlist | stitch-5, `tests/scan/shift.py` |
| coverage | 90% lines and branches | 99.7%, 97.7% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | pass | sign-off |
| gate-level bench | every run on both netlists | 23 of 24; `test=reset_edge` fails on the final netlist | sign-off |
| burst spacing | 64 `clk_smp` cycles | 64 | bench `test=workload` |
| tap deadline | at most 80 cycles | 59 | bench, worst over all runs |
| stream delay (data, valid, start) | exactly 96 cycles | 96 to 96 | bench, all runs |
| cells | about 50,000 planned | 129,837 synthesized, 145,707 final | synth-lags10, `scripts/cell_mix.tcl` |

## What is closed and open

Closed:
- The RTL of every unit at full size, frozen (see above), with the bit-exact model, the generated cases and the
  self-checking testbench; bench, coverage and mutants pass in CI.
- The back-end flow runs through every stage in `make`: scan stitching with 16 chains inside their domains, one
  clock tree per domain from its controller with SLVT tree cells, a wide rule on the trunk and the SRAM clocks on the
  register tree, timing repair after the tree and on the global routes, routing on M2 to M7, fill and GDS through
  KLayout (`runs/backend.rst`, `runs/clock_tree.rst`).
- Sign-off passes lock, design, bench, coverage, mutants, size, structure, equiv, crossings, macros, placement, grid,
  power, parasitics, corners and LVS on the final layout (`runs/signoff.rst`).
- The own scan shift simulation, four-state reset simulation, clock controller simulation, SLVT share and floorplan
  check pass on the final layout or the frozen RTL.

Open (each with its figure in `signoff/pending`):
- Sign-off gave no verdict yet on clocks, sdc, constrained, exceptions, levels, goals, faults and record; the run
  must be repeated to the end, with `--record` for `runs/signoff.csv`.
- The block is not signed off. The ECO stage was skipped in this pass (`ECO=0`), so every timing miss of the routed
  database stands: setup -104.3 ps from one high-fanout solver select register, small hold misses in func, and hold
  misses in shift mode on crossings, which the flow never times.
- Insertion delay misses 350 ps at SS in both fast domains, and `clk_mac` skew misses 80 ps at SS by 3.4 ps.
- Static IR drop is 4.1% at the register files, against 2.5%.
- DRC: the clock trunk rule's widths are even multiples of the minimum width, which the deck bars (269 markers).
  The router left 843 violations after 12 rounds, 828 of them Rect_Only on M5 on the same trunk nets.
- Slew at the ring test mux, and 89 ports without a buffer.
- The `rtl` check finds the final netlist different from the RTL at `mac_grant_ready` and in 1,510 register next
  states, although synthesis and layout are proved equal; the cause is not found. The bench's `test=reset_edge`
  expects functional counting during shift and fails on the scanned netlist.
- 9,356 hold buffers sit mostly on scan paths, because the chains are ordered before the tree; 6 mutants survive.
- The locked limits were found to state the specification correctly; the die outline is not among them yet.
- SRAM timing rests on typical-only Liberty views with a 10% derate, so figures through the macros are estimates.

## Using the repository

You need the tools of this machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
KLayout with its Python module, Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command of CI: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `scan`, `global_place`, `place` | the front stages of the flow; each writes one database under `build/flow/` and reruns when its inputs' content changes |
| `make stitch`, `tree`, `cts`, `global_route`, `route`, `eco`, `final`, `gds` | the back-end stages: scan stitching, clock trees, timing repair, global and detailed routing, the timing ECO on the routed database (`ECO=0` keeps the routed database and its misses), final views and the GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run` and every own check below; it fails if either fails |
| `make clock_report`, `cell_mix`, `scan_shift`, `floorplan_final`, `xprop`, `occ` | the own checks: skew and insertion per domain at SS and FF, utilization and SLVT share, scan shift through every chain of the final netlist, floorplan and scan targets on the final layout, the four-state reset simulation and the clock controller simulation |
| `make routed_image`, `make image` | the routed and the placed layout pictures |
| `scripts/path_excerpts.py RUN --out FILE` | the worst setup and hold path of each mode and corner of a sign-off run |
| `tests/unit/frontend/run_frontend_tests.py`, `tests/unit/solver/run_solver_tests.py`, `tests/unit/control/run_control_tests.sh`, `tests/unit/model/run` | the unit benches of the front end, solver, control logic and model |

`build/` is a scratch folder and may be a link to a cache. The back end of `make signoff` took about four hours
with 14 threads in run full-1, most of it in detailed routing.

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
