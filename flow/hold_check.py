#!/usr/bin/env python3
"""Hold result of one nextpnr-ecp5 run, read from its log; fails on a violation or a result not shown."""

import argparse
import re
import sys

VERSION = re.compile(r"\bnextpnr-0\.11\.1(?![\d.])")
ROUTED = "Info: Routing complete."
COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):")
PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) (.*):$")
REPORT = re.compile(r"^Info: Critical path report for (clock|cross-domain path) (.*):$")
CLOCK_TO_CLOCK = re.compile(r"^Info: +clk-to-clk +(-?\d+\.\d+)")
FMAX = re.compile(r"^(Info|Warning|ERROR): (Max frequency for|No Fmax available)")
FINISHED = "Info: Program finished normally."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of the routing run")
    parser.add_argument("--version", required=True, help="output of nextpnr-ecp5 --version")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"hold: no result\n  FAIL cannot read {arguments.log}: {error.strerror}")
        sys.exit(1)

    failures = []
    # the log is read as nextpnr 0.11.1 writes it, where no count line means no violation
    if not VERSION.search(arguments.version):
        failures.append(f"hold lines read for nextpnr-0.11.1 only, the tool is '{arguments.version.strip()}'")

    # post-route section only
    if ROUTED not in lines:
        print(f"hold: no result\n  FAIL '{ROUTED}' missing from {arguments.log}")
        sys.exit(1)
    routed = lines[len(lines) - 1 - lines[::-1].index(ROUTED):]

    for name, found in (("path report", any(REPORT.match(line) for line in routed)),
                        ("Fmax line", any(FMAX.match(line) for line in routed)),
                        ("normal end", FINISHED in routed)):
        if not found:
            failures.append(f"no {name} after routing, so the timing analysis is not shown to have run")

    counts = [int(match.group(1)) for match in map(COUNT.match, routed) if match]
    paths = [match.group(3) for match in map(PATH.match, routed) if match]
    if len(counts) > 1:
        failures.append(f"{len(counts)} hold count lines after routing, one expected")
    violations = counts[0] if counts else 0
    if len(paths) != min(violations, 10):
        failures.append(f"{len(paths)} hold path lines for a count of {violations}")

    # clocks related through fabric cells get their clock-to-clock delay with the wrong sign and without
    # the routing between the cells, so a late capture clock passes and a late launch clock is flagged
    related = []
    header = None
    for line in routed:
        match = REPORT.match(line) or PATH.match(line)
        if match:
            header = match.group(match.lastindex)
        match = CLOCK_TO_CLOCK.match(line)
        if match and header not in [pair for pair, _ in related]:
            related.append((header, float(match.group(1))))

    print(f"hold: {violations} violations")
    for path in paths:
        print(f"  violation {path}")
    for pair, delay in related:
        print(f"  hold not shown for {pair}: clock-to-clock delay {delay:.2f} ns through fabric cells")
    if related:
        failures.append(f"{len(related)} clock pair(s) related through fabric cells")
    if violations:
        failures.append(f"{violations} hold violation(s)")

    for failure in failures:
        print(f"  FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
