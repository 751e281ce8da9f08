#!/usr/bin/env python3
"""Sequential equivalence of the RTL and hand-written copies of surviving mutants, by Yosys and ABC."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def apply_edit(text, edit, number):
    if text.count(edit["old"]) != 1:
        fail(f"mutant {number}: the text to change occurs {text.count(edit['old'])} times in {edit['file']}, not once")
    return text.replace(edit["old"], edit["new"])


def write_sources(folder, files, edits, number):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in files:
        with open(os.path.join(ROOT, name)) as handle:
            text = handle.read()
        for edit in edits:
            if edit["file"] == name:
                text = apply_edit(text, edit, number)
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


# Both copies are flattened under their own names, then joined into one miter whose
# single output rises when any output of the module differs. Every clock becomes an input
# sampled by one global clock, so the proof holds for any order of edges between them.
# Registers start at zero, as the sign-off's mutant proofs do.
MITER_SCRIPT = """\
read_slang --top {top} {original}
hierarchy -top {top}
proc
flatten
rename {top} gold
design -stash original
read_slang --top {top} {mutant}
hierarchy -top {top}
proc
flatten
rename {top} gate
design -copy-from original -as gold gold
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt
clk2fflogic
techmap
opt
setundef -undriven -init -zero
aigmap
opt_clean
write_aiger -zinit {aiger}
"""


def prove(entry, files, out, seconds):
    number = entry["number"]
    folder = os.path.join(out, str(number))
    shutil.rmtree(folder, ignore_errors=True)
    # a harness ties clocks and resets together as the chip does, where the proof needs that
    files = files + entry.get("harness", [])
    original = write_sources(os.path.join(folder, "original"), files, [], number)
    mutant = write_sources(os.path.join(folder, "mutant"), files, entry["edits"], number)
    aiger = os.path.join(folder, "miter.aig")
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        handle.write(MITER_SCRIPT.format(top=entry["top"], original=" ".join(original),
                                         mutant=" ".join(mutant), aiger=aiger))
    env = dict(os.environ, TMPDIR="/tmp")
    log = os.path.join(folder, "miter.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=handle, env=env).returncode
    if status != 0 or not os.path.isfile(aiger):
        return "error", f"the miter was not built (log {log})"

    # dprove: the miter's output must never rise; anything but its two verdicts is no answer
    proof_log = os.path.join(folder, "dprove.log")
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read {aiger}; print_stats; dprove"], capture_output=True,
                                text=True, timeout=seconds, env=env, cwd=folder)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"no verdict within {seconds} s\n"
    with open(proof_log, "w") as handle:
        handle.write(text)
    stats = re.search(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", text)
    size = f"{stats.group(1)} registers, {stats.group(2)} gates" if stats else "size not read"
    if "Networks are equivalent" in text and "was asserted" not in text:
        return "equivalent", size
    # the bounded search and PDR print this verdict in different case
    if re.search(r"networks are not equivalent", text, re.IGNORECASE):
        return "different", size
    return "undecided", f"{size}; no verdict (log {proof_log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", default=os.path.join(ROOT, "tests", "mutants", "survivors.json"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"the proofs cannot run, {tool} is not on PATH")
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    with open(args.mutants) as handle:
        entries = json.load(handle)
    if not entries:
        fail(f"{args.mutants} lists no mutant")

    out = os.path.realpath(args.out)
    failures = 0
    for entry in entries:
        verdict, detail = prove(entry, files, out, args.seconds)
        ok = verdict == args.expect
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} mutant {entry['number']} in {entry['top']}: {verdict} ({detail}); {entry['change']}")
    if failures:
        fail(f"{failures} of {len(entries)} mutants were not found {args.expect}")
    print(f"PASS: all {len(entries)} mutants found {args.expect}")


if __name__ == "__main__":
    main()
