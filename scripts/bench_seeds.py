#!/usr/bin/env python3
"""Runs every bench run of design.json at more seeds than sign-off's one."""

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def parse_seeds(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def run_one(bench, root, logs, plusargs, period, seed):
    name = plusargs.split()[0].split("=", 1)[1]
    log = logs / f"seed{seed}_{name}.log"
    command = [str(bench), f"+verilator+seed+{seed}", f"+seed={seed}", *plusargs.split(),
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=600)
        text = result.stdout
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") + "\nbench_seeds: time-out after 600 s\n"
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    verdict = lines[-1] if lines else "no BENCH line"
    passed = verdict == "BENCH PASS" and "ERROR" not in text
    return seed, plusargs, passed, verdict, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", type=Path, help="bench binary, as sign-off builds it")
    parser.add_argument("--seeds", default="2-11", help="first-last")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", type=Path, default=Path("build/bench-seeds"))
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    design = json.loads((root / "design.json").read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    runs = design["bench"]["plusargs"]
    if not args.bench.is_file():
        print(f"bench_seeds: no bench binary at {args.bench}")
        return 1
    args.logs.mkdir(parents=True, exist_ok=True)

    jobs = [(seed, plusargs) for seed in parse_seeds(args.seeds) for plusargs in runs]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(args.bench.resolve(), root, args.logs, job[1],
                                                    period, job[0]), jobs))

    misses = [result for result in results if not result[2]]
    for seed, plusargs, _, verdict, log in misses:
        print(f"FAIL  seed {seed} {plusargs}: {verdict} ({log})")
    print(f"bench_seeds: {len(results) - len(misses)} of {len(results)} runs pass, "
          f"seeds {args.seeds}, {len(runs)} runs each")
    print("BENCH_SEEDS PASS" if results and not misses else "BENCH_SEEDS FAIL")
    return 0 if results and not misses else 1


if __name__ == "__main__":
    sys.exit(main())
