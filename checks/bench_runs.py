#!/usr/bin/env python3
"""Top, run time, files and runs of a design file's testbench, for the project's own builds of it from a copy of its source."""
import argparse
import json
import os
import sys


class CheckError(Exception):
    pass


def bench_of(path, source):
    design = json.load(open(path))
    bench = design["bench"]
    files = design["files"] + bench["files"]
    inside = [os.path.relpath(name, source) for name in files]
    outside = [name for name, relative in zip(files, inside) if relative == ".." or relative.startswith("../")]
    if outside:
        raise CheckError(f"{outside[0]} is not in {source}")
    if not bench["plusargs"]:
        raise CheckError(f"{path} gives no runs")

    # sign-off names a run after its plusargs and adds the first clock's period last
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append(f"{name}|{plusargs} +period_ns={period}")
    return bench["top"], bench["seconds"], inside, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--source", required=True, help="folder that holds every file of the design and its bench")
    parser.add_argument("--out", required=True, help="folder for bench.txt, files.f and runs.txt")
    args = parser.parse_args()
    try:
        top, seconds, files, runs = bench_of(args.design, args.source)
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        print(f"FAIL  bench runs: {args.design}: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bench.txt"), "w") as out:
        out.write(f"{top} {seconds}\n")
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("".join(f"{name}\n" for name in files))
    with open(os.path.join(args.out, "runs.txt"), "w") as out:
        out.write("".join(f"{run}\n" for run in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
