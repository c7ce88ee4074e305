#!/usr/bin/env python3
"""Runs of the top testbench on a Verilator model, from several start states."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CASE_LINE = re.compile(r"^case (\S+): (\d+) beats \(\d+ scaled\), (\d+) drain beats, (\d+) status words checked$")
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed")


def start_arguments(start):
    """Verilator's own plusargs for a start state: zeros, ones or randomN."""
    if start == "zeros":
        return ["+verilator+rand+reset+0"]
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    match = re.fullmatch(r"random(\d+)", start)
    if match:
        return ["+verilator+rand+reset+2", "+verilator+seed+" + match.group(1)]
    raise ValueError("unknown start state " + start)


def bench_runs(design_file):
    design = json.load(open(design_file))
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        arguments = entry.split()
        name = ",".join(argument.lstrip("+") for argument in arguments)
        runs.append((name, arguments + ["+period_ns=%s" % period]))
    return runs


def run_one(binary, folder, name, arguments, start, timeout):
    log = os.path.join(folder, "%s.%s.log" % (name, start))
    command = [binary] + arguments + start_arguments(start)
    with open(log + ".cmd", "w") as out:
        out.write(" ".join(command) + "\n")
    began = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += "\ngatesim: time-out after %d s\n" % timeout
        status = -1
    seconds = time.time() - began
    with open(log, "w") as out:
        out.write(output)

    lines = output.splitlines()
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = (status == 0 and not any(FAILURE.search(line) for line in lines)
              and bench_lines[-1:] == ["BENCH PASS"])
    cases = drain = words = 0
    for line in lines:
        match = CASE_LINE.match(line)
        if match:
            cases += 1
            drain += int(match.group(3))
            words += int(match.group(4))
    failure = next((line for line in lines if FAILURE.search(line) or "time-out" in line), "")
    if not passed and not failure:
        failure = "exit status %d, last line: %s" % (status, bench_lines[-1] if bench_lines else "(none)")
    return name, start, passed, seconds, cases, drain, words, failure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--starts", default="zeros random1")
    parser.add_argument("--runs", default="", help="run names to keep (default: every run of the bench)")
    parser.add_argument("--plusargs", default="", help="more plusargs for every run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run")
    arguments = parser.parse_args()

    runs = bench_runs(arguments.design)
    if arguments.runs.split():
        wanted = arguments.runs.split()
        unknown = [name for name in wanted if name not in [run[0] for run in runs]]
        if unknown:
            print("gatesim: no bench run named " + ", ".join(unknown))
            return 1
        runs = [run for run in runs if run[0] in wanted]
    starts = arguments.starts.split()
    try:
        for start in starts:
            start_arguments(start)
    except ValueError as error:
        print("gatesim: %s" % error)
        return 1
    os.makedirs(arguments.folder, exist_ok=True)

    began = time.time()
    # The longest runs go first, so that the pool ends together.
    work = [(name, plusargs + arguments.plusargs.split(), start) for name, plusargs in runs for start in starts]
    work.sort(key=lambda item: "special" not in item[0] and "backpressure" not in item[0])
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: run_one(arguments.binary, arguments.folder, item[0], item[1],
                                                     item[2], arguments.timeout), work))
    wall = time.time() - began

    results.sort(key=lambda result: ([run[0] for run in runs].index(result[0]), starts.index(result[1])))
    failed = 0
    totals = [0, 0, 0, 0.0]
    for name, start, passed, seconds, cases, drain, words, failure in results:
        print("gatesim: %-4s %-75s %-8s %6.1f s  %3d cases  %5d drain beats  %4d status words"
              % ("PASS" if passed else "FAIL", name, start, seconds, cases, drain, words))
        if not passed:
            failed += 1
            print("gatesim:      %s" % failure)
        totals[0] += cases
        totals[1] += drain
        totals[2] += words
        totals[3] += seconds
    print("gatesim: %d runs, %d failed, %d complete cases with %d drain beats and %d status words, "
          "%.0f s of runs in %.0f s on %d jobs"
          % (len(results), failed, totals[0], totals[1], totals[2], totals[3], wall, arguments.jobs))
    print("gatesim-flat: %s" % ("FAIL" if failed or not results else "PASS"))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
