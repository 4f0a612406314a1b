#!/usr/bin/env python3
"""Rows of the out-of-context table for one unit: each clock's Fmax per seed and the worst path."""

import argparse
import json
import re
import sys


def worst_path(log, clock):
    """Source and sink of the last critical path report of a clock in a nextpnr log."""
    text = open(log).read()
    blocks = re.findall(r"Critical path report for clock '([^']+)'.*?\n(.*?)\nInfo: ([\d.]+) ns logic, ([\d.]+) ns routing",
                        text, re.S)
    for name, body, logic, routing in reversed(blocks):
        if name == clock:
            sources = re.findall(r"Source (\S+)", body)
            sinks = re.findall(r"Sink (\S+)", body)
            if not sources or not sinks:
                break
            shorten = lambda cell: re.sub(r"(_(LUT4|TRELLIS|CCU2C|DP16KD|PFUMX)\w*)", "", cell)[:60]
            return f"{shorten(sources[0])} to {shorten(sinks[-1])}, {logic} ns logic, {routing} ns routing"
    return "no path report"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()

    figures = {}
    for seed in arguments.seeds:
        path = f"{arguments.folder}/report{seed}.json"
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"ooc_table: {path}: {error}")
        if not report.get("fmax"):
            sys.exit(f"ooc_table: no fmax section in {path}")
        for clock, values in report["fmax"].items():
            figures.setdefault(clock, {})[seed] = values["achieved"]

    for clock, by_seed in sorted(figures.items()):
        if len(by_seed) != len(arguments.seeds):
            sys.exit(f"ooc_table: clock {clock} missing on some seed of {arguments.unit}")
        values = ", ".join(f"{by_seed[seed]:.2f}" for seed in arguments.seeds)
        met = [seed for seed in arguments.seeds if by_seed[seed] >= arguments.target]
        path = worst_path(f"{arguments.folder}/seed{arguments.seeds[0]}.log", clock)
        print(f"| {arguments.unit} | {arguments.grade} | {arguments.target} | {clock} | {values} | "
              f"{len(met)} of {len(arguments.seeds)} | {path} |")


if __name__ == "__main__":
    main()
