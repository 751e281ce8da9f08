#!/usr/bin/env python3
"""Fill in the eqcheck job, run it in the real working folder and summarize its report."""

import argparse
import json
import os
import shutil
import string
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True, help="job template")
    parser.add_argument("--workdir", required=True, help="folder that holds inputs/")
    parser.add_argument("--netlist", required=True, help="netlist file in inputs/")
    parser.add_argument("--out", required=True, help="result folder in the working folder")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", default="borax_adm")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    args = parser.parse_args()

    # eqcheck refuses paths through symbolic links, and build/ may be one
    workdir = os.path.realpath(args.workdir)
    libraries = [os.path.realpath(lib) for lib in args.lib]
    inputs = ["reference.v", "reference.v.boxes", args.netlist]
    for path in [os.path.join(workdir, "inputs", name) for name in inputs] + libraries:
        if not os.path.isfile(path):
            fail(f"equivalence cannot run, {path} is missing")

    # job
    out = os.path.join(workdir, args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(args.job) as template:
        job = string.Template(template.read()).substitute(
            netlist=args.netlist,
            top=args.top,
            liberty=", ".join(f"'{lib}'" for lib in libraries),
            out=args.out,
            threads=args.threads,
            wall=args.wall,
        )
    job_file = os.path.join(out, "job.yaml")
    with open(job_file, "w") as handle:
        handle.write(job)

    # proof
    # The tool keeps its own budget; the time-out here only catches a hang past it.
    start = time.monotonic()
    try:
        with open(os.path.join(out, "eqcheck.out"), "w") as log:
            status = subprocess.run(
                ["eqcheck", "--config", os.path.relpath(job_file, workdir)],
                cwd=workdir, stdout=log, stderr=subprocess.STDOUT, timeout=args.wall + 300,
            ).returncode
    except FileNotFoundError:
        fail("equivalence cannot run, eqcheck is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"eqcheck ran past {args.wall + 300} s (log {out}/eqcheck.out)")
    seconds = time.monotonic() - start

    # report
    try:
        with open(os.path.join(out, "report.json")) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        counted = report["counted"]
        print(f"eqcheck: {verdict} (exit {status}) after {seconds:.0f} s, "
              f"{report['resources']['peak_rss_mb']} MB, {args.threads} threads")
        print(f"  compared: {counted['outputs_compared']} output bits, "
              f"{counted['box_pins_compared']} macro pins; "
              f"state elements {counted['stores'][0]} in the RTL, {counted['stores'][1]} in the netlist")
        for assumption in report.get("assumes", []):
            print(f"  assumes: {assumption}")
        if report.get("why"):
            print(f"  why: {report['why']}")
        for difference in report["comparison"].get("differences", [])[:4]:
            print(f"  differs: {difference['golden']} in frame {difference.get('frames', '?')}")
        for failing in (report.get("diagnosis") or {}).get("failing", [])[:4]:
            print(f"  failing point: {failing['golden']} / {failing['candidate']}")
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        with open(os.path.join(out, "eqcheck.out")) as handle:
            print("".join(handle.readlines()[-15:]), end="")
        fail(f"eqcheck exit {status}, and its report cannot be read: {error!r} (folder {out})")

    # verdict
    if args.expect == "equivalent":
        if status == 0 and verdict == "EQUIVALENT" and report.get("exit_code") == 0:
            print(f"PASS: the netlist {args.netlist} equals the RTL")
            return
        fail(f"no proof that {args.netlist} equals the RTL: {verdict}, exit {status} (folder {out})")
    if status == 1 and verdict == "NOT-EQUIVALENT":
        print(f"PASS: the broken netlist {args.netlist} is told apart from the RTL")
        return
    fail(f"the broken netlist {args.netlist} was not found different: {verdict}, exit {status} (folder {out})")


if __name__ == "__main__":
    main()
