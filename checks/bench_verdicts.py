#!/usr/bin/env python3
"""Runs the testbench once for each plusargs entry of a design file, a few runs at a time, and judges each run's verdict."""
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

# $error, $fatal and failed assertions, as the usual simulators print them
PROBLEM = re.compile(r"^\s*(\S+:\s*)?%?(error|fatal)\b.*$|^.*\bassertion failed\b.*$", re.I | re.M)
WARNING = re.compile(r"^(\S+:\s*)?%?warning\b", re.I)
CYCLES = re.compile(r"^bench: (\d+) cycles", re.M)


class DesignError(Exception):
    pass


def runs_of(path, top, bench_files):
    design = json.load(open(path))
    bench = design["bench"]
    if bench["top"] != top:
        raise DesignError(f"its bench top is {bench['top']}, not {top}")
    named = [os.path.normpath(name) for name in bench["files"]]
    given = [os.path.normpath(name) for name in bench_files]
    if named != given:
        raise DesignError(f"its bench files are {' '.join(named)}, not {' '.join(given)}")
    if not bench["plusargs"]:
        raise DesignError("it gives no runs")

    # sign-off names a run after its plusargs and adds the first clock's period last
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        if folder_of(name) in (folder_of(run[0]) for run in runs):
            raise DesignError(f"two runs would share the folder {folder_of(name)}")
        runs.append((name, words + [f"+period_ns={period}"]))
    return runs


def folder_of(name):
    return re.sub(r"[^A-Za-z0-9_.-]", "_", name)


class Runner:
    def __init__(self, command, out, timeout):
        self.command = command
        self.out = out
        self.timeout = timeout
        self.running = set()
        self.lock = threading.Lock()
        self.stopping = False

    def run(self, name, plusargs):
        folder = os.path.join(self.out, folder_of(name))
        os.makedirs(folder, exist_ok=True)
        log_path = os.path.join(folder, "sim.log")
        start = time.monotonic()
        problems = []
        code = None
        with open(log_path, "w") as log:
            try:
                with self.lock:
                    if self.stopping:
                        return name, ["stopped before it started"], 0.0, log_path
                    process = subprocess.Popen(self.command + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                               stdin=subprocess.DEVNULL, start_new_session=True)
                    self.running.add(process)
            except OSError as error:
                return name, [f"{self.command[0]} could not start: {error}"], 0.0, log_path
            try:
                code = process.wait(timeout=self.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                problems.append(f"timed out after {self.timeout:.0f} s")
            with self.lock:
                self.running.discard(process)
        seconds = time.monotonic() - start
        return name, problems + judge(open(log_path, errors="replace").read(), code), seconds, log_path

    def stop(self):
        with self.lock:
            self.stopping = True
            for process in self.running:
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


# a run passes on one BENCH PASS as its last line, with no BENCH FAIL, error
# or failed assertion, and a clean exit. The simulator may close with a
# count of its compile warnings, so warnings are passed over at the end
def judge(text, code):
    problems = []
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [match.group(0).strip() for match in PROBLEM.finditer(text)]
    for line in failures[:1] + errors[:1]:
        problems.append(line[:160])
    if len(failures) + len(errors) > 2:
        problems.append(f"{len(failures)} BENCH FAIL lines and {len(errors)} errors in all")
    if code not in (None, 0):
        problems.append(f"the simulator exited with {code}")
    passes = lines.count("BENCH PASS")
    last = next((line for line in reversed(lines) if not WARNING.match(line)), "")
    if passes != 1:
        problems.append(f"{passes} BENCH PASS lines, expected one")
    elif last != "BENCH PASS":
        problems.append(f"the last line is '{last[:100]}', not BENCH PASS")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench plusargs give the runs")
    parser.add_argument("--top", required=True, help="the bench's top module")
    parser.add_argument("--bench", nargs="+", required=True, help="the bench files compiled, as the design file names them")
    parser.add_argument("--out", required=True, help="folder with a folder for each run")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--timeout", type=float, required=True, help="seconds a run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the simulator's command line without plusargs")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("FAIL  bench runs: no command")
        return 2
    try:
        runs = runs_of(args.design, args.top, args.bench)
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError, DesignError) as error:
        print(f"FAIL  bench runs: {args.design}: {error}")
        return 2

    # make's sigterm ends the running simulations too
    os.makedirs(args.out, exist_ok=True)
    runner = Runner(command, args.out, args.timeout)
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        try:
            futures = [pool.submit(runner.run, name, plusargs) for name, plusargs in runs]
            for future in futures:
                name, problems, seconds, log_path = future.result()
                results[name] = (problems, seconds, log_path)
        except BaseException:
            runner.stop()
            raise

    table = []
    for name, _ in runs:
        problems, seconds, log_path = results[name]
        cycles = CYCLES.findall(open(log_path, errors="replace").read())
        figure = f"{cycles[-1]} cycles, " if cycles else ""
        if problems:
            print(f"FAIL  {name}: {'; '.join(problems)} ({figure}{seconds:.0f} s, log {log_path})")
        else:
            print(f"PASS  {name}: BENCH PASS after {figure}{seconds:.0f} s")
        table.append(f"{name}\t{'FAIL' if problems else 'PASS'}\t{cycles[-1] if cycles else ''}\t{seconds:.0f}\n")
    with open(os.path.join(args.out, "runs.tsv"), "w") as out:
        out.write("run\tverdict\tcycles\tseconds\n" + "".join(table))
    failed = sum(1 for problems, _, _ in results.values() if problems)
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
