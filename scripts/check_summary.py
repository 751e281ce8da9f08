#!/usr/bin/env python3
"""Runs make targets one by one and sums up which passed, failed, or failed as signoff/pending lists."""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))

# Own keys of signoff/pending for the checks whose key is not the target's name with underscores.
# A failing target whose key has no row is an unlisted failure.
PENDING_KEYS = {
    "mutant-proofs": "mutant_proofs",
    "mutant-proofs-eco": "mutant_proofs",
    "mutant-proofs-adm5": "mutant_proofs",
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def pending_rows(path):
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        fail(f"the summary cannot run, {error.filename} cannot be read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder for one log a target")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--make-arg", action="append", default=[], help="variable setting for every make call")
    parser.add_argument("--key-prefix", default="", help="prefix of every pending key, for a derivative's checks")
    parser.add_argument("targets", nargs="*")
    args = parser.parse_args()

    if not args.targets:
        fail("the summary cannot run, no target was given")
    rows = pending_rows(args.pending)
    os.makedirs(args.logs, exist_ok=True)
    make = os.environ.get("MAKE", "make")

    results = []
    for target in args.targets:
        log = os.path.join(args.logs, f"{target}.log")
        start = time.monotonic()
        try:
            with open(log, "w") as handle:
                status = subprocess.run([make, "--no-print-directory", target] + args.make_arg, cwd=ROOT,
                                        stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            status = None
            with open(log, "a") as handle:
                handle.write(f"{make} cannot start: {error}\n")
        minutes = (time.monotonic() - start) / 60
        key = PENDING_KEYS.get(target, target.replace("-", "_"))
        key = args.key_prefix + key
        if status == 0:
            verdict = "PASS"
        elif key in rows:
            verdict = f"FAIL, listed in {os.path.relpath(args.pending, ROOT)} as {key}"
        else:
            verdict = "FAIL, unlisted"
        results.append((target, status, verdict, minutes))
        print(f"{target}: {verdict} ({minutes:.1f} min, log {log})", flush=True)

    print()
    print("summary")
    width = max(len(target) for target in args.targets)
    for target, status, verdict, minutes in results:
        print(f"  {target:<{width}}  {minutes:5.1f} min  {verdict}")
    passed = sum(1 for result in results if result[1] == 0)
    unlisted = [result[0] for result in results if result[2] == "FAIL, unlisted"]
    failed = len(results) - passed
    total = sum(result[3] for result in results)
    print(f"checks: {passed} passed, {failed} failed ({failed - len(unlisted)} listed, {len(unlisted)} unlisted), "
          f"{total:.1f} min")
    if unlisted:
        print(f"FAIL: not every failure is listed in signoff/pending: {' '.join(unlisted)}")
    elif failed:
        print("every failure is listed in signoff/pending")
    else:
        print("no failure")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
