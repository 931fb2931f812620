#!/usr/bin/env python3
# ============================================================================
# run_proof.py : one sby run, its verdict and its time
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path


def engine_of(log_text):
    engines = sorted(set(re.findall(r"engine_\d+ \(([^)]+)\) returned", log_text)))
    return ", ".join(engines) if engines else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("sby_file")
    parser.add_argument("--task", default="")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--assertion", default="", help="assertion that the failing run must name")
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.out) / args.name
    command = ["sby", "-f", "-d", str(work), args.sby_file]
    if args.task:
        command.append(args.task)

    # The sby files name their mutant copies under $FORMAL_DIR, so that an
    # output folder given on the command line brings its own copies.
    environment = dict(os.environ, FORMAL_DIR=args.out)

    Path(args.out).mkdir(parents=True, exist_ok=True)
    log_path = Path(args.out) / f"{args.name}.log"
    start = time.monotonic()
    # sby leaves its solvers running when it is killed, so the whole group goes
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=environment)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    log_text = log_path.read_text()

    # sby: 0 pass, 2 fail, 4 unknown, 8 timeout, 16 error
    if status is None:
        result = "TIMEOUT"
    elif "DONE (PASS" in log_text and status == 0:
        result = "PASS"
    elif "DONE (FAIL" in log_text and status == 2:
        result = "FAIL"
    elif "DONE (UNKNOWN" in log_text:
        result = "UNKNOWN"
    else:
        result = "ERROR"

    traces = sorted(work.glob("engine_*/trace*.vcd")) if work.exists() else []
    failed = re.findall(r"failed assertion (\S+)", log_text)
    step = re.search(r"failed assertion .* step (\d+)", log_text)
    detail = ""
    if result == "FAIL":
        detail = failed[0] if failed else "no assertion named"
        if step:
            detail += f" step {step.group(1)}"

    engine = engine_of(log_text)
    print(f"{args.name:<26} {engine:<14} {result:<8} {seconds:7.1f} s  {detail}".rstrip()
          + (", on a bad input that must fail" if args.expect == "fail" else ""))

    if args.expect == "pass":
        ok = result == "PASS"
    else:
        ok = result == "FAIL" and bool(traces)
        if ok and args.assertion:
            ok = any(name.split(".")[-1] == args.assertion for name in failed)
    if not ok:
        print(f"{args.name}: expected {args.expect.upper()}, see {log_path}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
