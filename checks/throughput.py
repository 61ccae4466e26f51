#!/usr/bin/env python3
"""Output throughput of the workload run, from the testbench's cycles per packet."""
import argparse
import re
import sys

PACKET_BITS = 1504
PERIOD_NS = 1.0
MIN_GBPS = 106.0
MAX_CYCLES = 12.0

FIGURE = re.compile(r"^FIGURE cycles_per_packet (\S+)\s*$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*$", re.M)


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the testbench's workload run")
    args = parser.parse_args()

    text = open(args.log).read()
    figures = FIGURE.findall(text)
    if len(figures) != 1:
        raise CheckError(f"{args.log}: {len(figures)} lines 'FIGURE cycles_per_packet', expected one")
    verdicts = VERDICT.findall(text)
    if not verdicts:
        raise CheckError(f"{args.log}: the run has no closing BENCH line, so it did not end")
    cycles = float(figures[0])
    if cycles <= 0:
        raise CheckError(f"{args.log}: cycles per packet {cycles}")
    gbps = PACKET_BITS / (cycles * PERIOD_NS)

    results = [
        ("cycles per packet", cycles <= MAX_CYCLES, f"{cycles:.3f} (at most {MAX_CYCLES:.0f})"),
        ("throughput", gbps >= MIN_GBPS, f"{gbps:.1f} Gb/s (at least {MIN_GBPS:.0f})"),
    ]
    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    print(f"note  the workload run itself ended with BENCH {verdicts[-1]}")
    failed = [r for r in results if not r[1]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  the check could not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
