# Mousebird-BCE

Mousebird-BCE is the upstream burst channel estimator for one port of a coherent PON OLT. It takes the 512-bit
two-polarization sample stream from the west, finds the Golay preamble of each granted burst, measures its power,
timing and frequency offset, blends a new 2x2 five-tap set with the one stored for the ONU, sends the taps east ahead
of the payload, reports to the MAC in the north, and passes the stream east exactly 96 `clk_smp` cycles later. It is
one flat ASAP7 block, `mousebird_bce`, with ten SRAMs and the clocks `clk_smp` (1.0 GHz), `clk_mac` (800 MHz),
`clk_ring` (100 MHz) and `scan_clk`, to be signed off in the `func`, `shift` and `capture` modes at SS and FF.

![Routed layout, metal layers M2 to M9](runs/routed.png)

**Status: not signed off.** SIGNOFF_STATUS_LINE

## RTL freeze

The RTL is frozen at the RTL of commit `eb36df6` (`LAGS` = 10). Its synthesis gives 129,837 cells and 24,253 µm² of
chip area with the ten macros, and the core of 301.3 x 150.7 µm follows from the floorplan's 16,547 µm² of cells and
7,833 µm² of macros at 54% starting utilization. A later change to `rtl/` needs a reason from a report, a review
finding or a failing test. No RTL change was called for by the first full pass.

## Targets and results

Flow figures come from run full-1 (the back-end stages on the placement of run place-6), made with the flow scripts
of commit FLOW_COMMIT and recorded in `runs/backend.rst`, `runs/clock_tree.rst` and `runs/signoff.rst`; bench
figures are from the current commit. Figures marked "sign-off" are from the `signoff` command's run on the final
layout of full-1; the others are the flow's own reports.

RESULTS_TABLE

## What is closed and open

CLOSED_OPEN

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
