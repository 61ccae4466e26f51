#!/usr/bin/env python3
"""Runs a simulation of one of the project's check benches and judges the result lines that it prints."""
import argparse
import os
import re
import signal
import subprocess
import sys

RESULT = re.compile(r"^(PASS|FAIL)  ([^:]+): (.*)$", re.M)
NOTE = re.compile(r"^note  .*$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, required=True, help="seconds")
    parser.add_argument("--expect", default="", help="names of the result lines that the bench must print, comma-separated")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the simulator's command line")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("FAIL  simulation: no command")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    problems = []
    with open(args.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            print(f"FAIL  simulation: {command[0]} could not start: {error}")
            return 2
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
            problems.append(f"timed out after {args.timeout:.0f} s")
    if code not in (None, 0):
        problems.append(f"the simulator exited with {code}")

    text = open(args.log, errors="replace").read()
    results = RESULT.findall(text)
    names = [name for _, name, _ in results]
    for expected in filter(None, args.expect.split(",")):
        if names.count(expected) != 1:
            problems.append(f"{names.count(expected)} result lines '{expected}', expected one")

    for verdict, name, figure in results:
        print(f"{verdict}  {name}: {figure}")
    for note in NOTE.findall(text):
        print(note)
    for problem in problems:
        print(f"FAIL  simulation: {problem} (log {args.log})")
    failed = sum(verdict == "FAIL" for verdict, _, _ in results) + len(problems)
    print(f"{len(results) - sum(v == 'FAIL' for v, _, _ in results)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
