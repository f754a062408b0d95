#!/usr/bin/env python3
"""Runs one run of the top-level testbench over many seeds and lists the seeds that fail.

The seed sets the clock phases and the traffic. A seed passes only when its log ends the run with
BENCH PASS and the binary exits 0; a crash, a time-out, a missing binary or a log without the line
is a failure. The sweep exits 1 when any seed fails, and 2 when it cannot run at all.
"""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys


def run_seed(bench, test, seed, period, extra, out, timeout):
    log = out / f"{test}_{seed}.log"
    try:
        result = subprocess.run(
            [str(bench), "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period}", *extra],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout, text=True)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return seed, False, f"no end after {timeout} s"
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(line.strip() == "BENCH PASS" for line in lines)
    first_error = next((line for line in lines if line.startswith("ERROR")), None)
    if passed:
        return seed, True, ""
    if first_error:
        return seed, False, first_error
    return seed, False, f"exit {result.returncode}, no BENCH PASS and no ERROR line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--test", required=True)
    parser.add_argument("--seeds", type=int, default=64)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--period", default="0.941")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--plusargs", default="", help="further plusargs for every seed, such as +timeout=384")
    args = parser.parse_args()

    if not args.bench.is_file():
        print(f"seed sweep: no testbench binary {args.bench}")
        return 2
    if not re.fullmatch(r"[a-z0-9_]+", args.test):
        print(f"seed sweep: bad run name {args.test!r}")
        return 2
    extra = args.plusargs.split()
    if any(not re.fullmatch(r"\+[a-z_]+=[0-9.]+", word) for word in extra):
        print(f"seed sweep: bad plusargs {args.plusargs!r}")
        return 2
    args.out.mkdir(parents=True, exist_ok=True)
    seeds = range(args.first, args.first + args.seeds)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = sorted(pool.map(lambda s: run_seed(args.bench, args.test, s, args.period, extra, args.out, args.timeout), seeds))
    failed = [(seed, text) for seed, ok, text in results if not ok]
    for seed, text in failed:
        print(f"FAIL  {args.test} seed {seed}: {text}")
    print(f"seed sweep {args.test}{' ' + args.plusargs if extra else ''}: {len(results) - len(failed)} of "
          f"{len(results)} seeds pass (seeds {seeds.start} to {seeds.stop - 1})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
