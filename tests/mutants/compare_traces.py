#!/usr/bin/env python3
"""Port traces of surviving mutants against the unmutated RTL"""

import argparse
import concurrent.futures
import csv
import gzip
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STARTS = {"ones": ["+verilator+seed+1", "+verilator+rand+reset+1"],
          "random": ["+verilator+seed+7", "+verilator+rand+reset+2"]}
VIEWS = ["defined", "raw"]


def progress(text):
    print(f"mutant traces: {text}", flush=True)


def read_mutants(folder):
    with open(folder / "mutants.csv", newline="") as handle:
        return list(csv.DictReader(handle))


def cell_models(netlist):
    text = netlist.read_text()
    names = sorted(set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE)))
    models = []
    for name in names:
        model = ROOT / "tests" / "cells" / f"{name}.sv"
        if not model.exists():
            raise SystemExit(f"mutant traces: FAIL no model for kit cell {name} in tests/cells")
        models.append(str(model))
    return models


def build(folder, work, jobs):
    netlist = folder / "mutated.v"
    if not netlist.exists():
        raise SystemExit(f"mutant traces: FAIL {netlist} is missing; run the sign-off mutants check first")
    design = json.loads((ROOT / "design.json").read_text())
    binary = work / "obj" / "trace"
    sources = cell_models(netlist) + [str(folder / "nets.v"), str(netlist)]
    sources += [str(ROOT / name) for name in design["bench"]["files"]]
    sources.append(str(ROOT / "tests" / "mutants" / "trace_top.sv"))
    includes = [f"-I{ROOT / name}" for name in design["bench"]["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "mutant_trace",
               "--Mdir", str(work / "obj"), "-o", "trace", "-j", str(jobs), "-O1"] + includes + sources
    progress(f"building the traced bench from {netlist}")
    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise SystemExit(f"mutant traces: FAIL the build stopped, see {work / 'build.log'}")
    progress(f"built in {time.time() - start:.0f} s")
    return binary


def run_trace(binary, plusargs, start, view, mutant, period, path):
    command = [str(binary)] + STARTS[start] + plusargs.split() + [f"+period_ns={period}"]
    if view == "raw":
        command.append("+trace_raw")
    if mutant is not None:
        command.append(f"+signoff_mutant={mutant}")
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=600)
    lines = result.stdout.decode(errors="replace").splitlines()
    trace = [line for line in lines if line.startswith("TRACE ")]
    bench_lines = [line for line in lines if not line.startswith(("TRACE ", "- "))]
    passed = (bool(bench_lines) and bench_lines[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line or line.startswith("%Error") for line in lines))
    with gzip.open(path, "wt") as handle:
        handle.write("\n".join(trace) + "\n")
    return passed, len(trace)


def first_difference(reference, candidate):
    with gzip.open(reference, "rt") as left, gzip.open(candidate, "rt") as right:
        for number, (line_a, line_b) in enumerate(zip(left, right), 1):
            if line_a != line_b:
                return f"line {number}: unmutated '{line_a.strip()[:120]}', mutant '{line_b.strip()[:120]}'"
        rest_a = left.readline()
        rest_b = right.readline()
        if rest_a or rest_b:
            return f"traces end apart: unmutated '{rest_a.strip()[:120]}', mutant '{rest_b.strip()[:120]}'"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", type=Path, default=ROOT / "build" / "signoff-full" / "mutants",
                        help="the mutants folder of a sign-off run")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutant_traces")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--control", type=int, help="a caught mutant whose trace must differ")
    parser.add_argument("--survivors", type=int, nargs="+", help="mutants to judge in place of the survivors")
    arguments = parser.parse_args()

    folder = arguments.mutants.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    mutants = read_mutants(folder)
    survivors = [int(row["number"]) for row in mutants if row["verdict"] == "survived"]
    if arguments.survivors:
        survivors = arguments.survivors
    caught = [int(row["number"]) for row in mutants if row["verdict"] == "caught"]
    control = arguments.control if arguments.control is not None else caught[0]
    changes = {int(row["number"]): row["change"] for row in mutants}
    progress(f"survivors {survivors}, control {control} (caught)")

    design = json.loads((ROOT / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    binary = build(folder, work, arguments.jobs)

    # Trace the unmutated RTL, then every mutant
    # The defined view leaves out what the interface gives no value, and the
    # raw view shows every port in every cycle from time zero.
    jobs = []
    for plusargs in runs:
        name = re.sub(r"[^A-Za-z0-9=,_-]+", "_", plusargs.replace("+", "").replace(" ", ","))
        for start in STARTS:
            for view in VIEWS:
                for mutant in [None] + survivors + [control]:
                    label = "unmutated" if mutant is None else str(mutant)
                    jobs.append((plusargs, start, view, mutant, work / f"{name}.{start}.{view}.{label}.trace.gz"))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(run_trace, binary, plusargs, start, view, mutant, period, path):
                   (plusargs, start, view, mutant, path) for plusargs, start, view, mutant, path in jobs}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            plusargs, start, view, mutant, path = futures[future]
            passed, count = future.result()
            results[(plusargs, start, view, mutant)] = (passed, path)
            label = "unmutated" if mutant is None else f"mutant {mutant}"
            progress(f"{done}/{len(jobs)} {plusargs} from {start}, {view} view, {label}: {count} trace lines, "
                     f"{'BENCH PASS' if passed else 'no BENCH PASS'}")

    # Compare each mutant's traces with the unmutated ones
    failed = False
    for plusargs in runs:
        for start in STARTS:
            if not results[(plusargs, start, "defined", None)][0]:
                progress(f"FAIL the unmutated bench did not pass {plusargs} from {start}")
                failed = True
    report = []
    for mutant in survivors + [control]:
        kind = "control" if mutant == control else "survivor"
        report.append(f"{kind} {mutant}: {changes[mutant]}")
        differences = {view: [] for view in VIEWS}
        for view in VIEWS:
            for plusargs in runs:
                for start in STARTS:
                    difference = first_difference(results[(plusargs, start, view, None)][1],
                                                  results[(plusargs, start, view, mutant)][1])
                    if difference:
                        differences[view].append(f"{plusargs} from {start}: {difference}")
        if differences["defined"]:
            report.append("  a defined port value differs")
            report += [f"    {line}" for line in differences["defined"]]
        elif differences["raw"]:
            report.append(f"  differs only where the interface gives no value, in {len(differences['raw'])} of "
                          f"{2 * len(runs)} runs; the first:")
            report.append(f"    {differences['raw'][0]}")
        else:
            report.append(f"  every port equal in every cycle of {2 * len(runs)} runs")
        if kind == "survivor" and differences["defined"]:
            failed = True
        if kind == "control" and not differences["defined"]:
            report.append("  the control mutant must differ")
            failed = True
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print("mutant traces: FAIL" if failed else "mutant traces: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
