#!/usr/bin/env python3
"""Cases of the winning set cone proof"""

import argparse
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

VERDICT = re.compile(r"^Networks are (equivalent|NOT EQUIVALENT)\.", re.M)
VECTOR = re.compile(r"^INPUT: a = (\d+)'h([0-9A-Fa-f]+)\.", re.M)
EVAL = re.compile(r"^Eval result: \\d = 1'([01])\.$", re.M)
INPUT_BITS = 41


class Stopped(Exception):
    pass


def say(message):
    print(f"win proof: {message}", flush=True)


def decode(value, high):
    """Port values of a miter input vector, windows[7:4] taken from the case"""
    def bit(index):
        return (value >> index) & 1

    windows = (value & 0xF) | (high << 4)
    peak0 = sum(bit(9 + 2 * index) << index for index in range(16))
    peak1 = sum(bit(10 + 2 * index) << index for index in range(16))
    return {"peak0": peak0, "peak1": peak1, "windows": windows, "search_abort": bit(8)}


def rule(inputs):
    windows = inputs["windows"]
    set0_score = inputs["peak0"] * (windows >> 1)
    set1_score = inputs["peak1"] * ((windows >> 1) + (windows & 1))
    return int(not inputs["search_abort"] and set1_score > set0_score)


class Runner:
    def __init__(self, args):
        self.args = args
        self.lock = threading.Lock()
        self.running = set()
        self.stopped = False

    def run(self, command, timeout):
        with self.lock:
            if self.stopped:
                raise Stopped()
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            self.running.add(process)
        try:
            output, _ = process.communicate(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            output, _ = process.communicate()
            output += f"\nwin proof: timed out after {timeout} s\n"
        finally:
            with self.lock:
                self.running.discard(process)
        if self.stopped:
            raise Stopped()
        return process.returncode, output

    def stop(self):
        with self.lock:
            self.stopped = True
            for process in self.running:
                process.kill()

    def abc(self, high, script, timeout, log):
        aig = Path(self.args.dir) / f"case_{high}.aig"
        code, output = self.run([self.args.abc, "-c", script.format(aig=aig)], timeout)
        log.write(output)
        verdicts = VERDICT.findall(output)
        if code != 0 or len(verdicts) != 1:
            return "undecided", None
        if verdicts[0] == "equivalent":
            return "equivalent", None
        vector = VECTOR.search(output)
        if not vector or int(vector.group(1)) != INPUT_BITS:
            return "unreadable", None
        return "counterexample", int(vector.group(2), 16)

    def case(self, high):
        """Quick SAT sweep for a counterexample, then global BDDs in the interleaved input order"""
        start = time.monotonic()
        with open(Path(self.args.dir) / f"case_{high}.log", "w") as log:
            verdict, vector = self.abc(high, f"&r {{aig}}; &cec -m -C 100 -T {self.args.sweep}",
                                     3 * self.args.sweep + 10, log)
            engine = "SAT sweep"
            if verdict == "undecided":
                verdict, vector = self.abc(high, "read {aig}; strash; collapse -r; strash; &get; &cec -m",
                                           self.args.timeout, log)
                engine = "BDD"
        seconds = time.monotonic() - start
        if verdict == "counterexample":
            self.stop()
        return high, verdict, engine, seconds, vector

    def netlist_value(self, inputs):
        sets = " ".join(f"-set {name} {value}" for name, value in inputs.items())
        script = (f"read_verilog -DFUNCTIONAL -DUNIT_DELAY= {self.args.kit}; read_verilog {self.args.netlist}; "
                  f"hierarchy -check -top win_cone_netlist; flatten; eval {sets} -show d")
        result = subprocess.run([self.args.yosys, "-p", script], capture_output=True, text=True, timeout=300)
        found = EVAL.findall(result.stdout)
        if result.returncode != 0 or len(found) != 1:
            sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
            return None
        return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--expect", choices=("proof", "counterexample"), required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sweep", type=int, default=5)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    # Start with the large window counts, whose cases take longest
    cases = list(reversed(range(16)))
    for high in cases:
        aig = Path(args.dir) / f"case_{high}.aig"
        if not aig.is_file():
            sys.exit(f"win proof: {aig} is missing")
        with open(aig, "rb") as file:
            header = file.readline().split()
        if header[:1] != [b"aig"] or header[2:5] != [str(INPUT_BITS).encode(), b"0", b"1"]:
            sys.exit(f"win proof: {aig} is not a miter of {INPUT_BITS} inputs and one output")

    runner = Runner(args)
    results = []

    def guarded(high):
        try:
            return runner.case(high)
        except Stopped:
            return high, "stopped", "", 0.0, None

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for future in as_completed([pool.submit(guarded, high) for high in cases]):
            high, verdict, engine, seconds, vector = future.result()
            results.append((high, verdict, vector))
            if verdict != "stopped":
                say(f"windows {16 * high} to {16 * high + 15}: {verdict} by {engine} in {seconds:.0f} s")
    say(f"{len(cases)} cases took {time.monotonic() - start:.0f} s at {args.threads} threads")

    # Confirm a counterexample on the cone netlist alone
    confirmed = False
    for high, verdict, vector in results:
        if verdict != "counterexample":
            continue
        inputs = decode(vector, high)
        expected = rule(inputs)
        actual = runner.netlist_value(inputs)
        shown = ", ".join(f"{name} = {value}" for name, value in inputs.items())
        say(f"counterexample {shown}: the rule gives d = {expected}, the netlist d = {actual}")
        if actual is None or actual == expected:
            say("the netlist does not differ from the rule on this counterexample, so the case is not decided")
            continue
        confirmed = True
        break

    proven = all(verdict == "equivalent" for _, verdict, _ in results)
    if args.expect == "proof":
        if not proven:
            open_cases = [str(high) for high, verdict, _ in results if verdict != "equivalent"]
            sys.exit(f"win proof: FAIL, cases windows[7:4] = {', '.join(open_cases)} are not proven equal")
        say("PASS, the cone equals the rule for every input")
    else:
        if not confirmed:
            sys.exit("win proof: FAIL, no confirmed counterexample")
        say("PASS, the proof ends in a counterexample, as it must")


if __name__ == "__main__":
    main()
