#!/usr/bin/env python3
"""Sequential equivalence of the RTL and hand-written copies of surviving mutants, by Yosys and ABC."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", ".."))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class EditMismatch(Exception):
    pass


def apply_edit(text, edit):
    if text.count(edit["old"]) != 1:
        raise EditMismatch(f"the text to change occurs {text.count(edit['old'])} times in {edit['file']}, not once")
    return text.replace(edit["old"], edit["new"])


# Files under rtl/ can be read from another root, such as a patched copy of the RTL, while the
# harnesses and every other file come from the work tree.
def source_path(name, rtl_root):
    if rtl_root and name.startswith("rtl/"):
        return os.path.join(rtl_root, name)
    return os.path.join(ROOT, name)


def write_sources(folder, files, edits, rtl_root):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in files:
        with open(source_path(name, rtl_root)) as handle:
            text = handle.read()
        for edit in edits:
            if edit["file"] == name:
                text = apply_edit(text, edit)
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


# Both copies are flattened under their own names, then joined into one miter whose
# single output rises when any output of the module differs. Registers start at zero, as
# the sign-off's mutant proofs do. By default every clock becomes an input sampled by one
# global clock, so the proof holds for any order of edges between them.
READ_COPY = """\
read_slang --top {top} {sources}
hierarchy -top {top}
proc
flatten
{cuts}rename {top} {name}
"""

# A harness that derives every clock from one input proves in whole cycles instead. Each
# clock gate becomes an enable of the registers behind it, and the script stops if any
# latch, falling edge or second clock is left, because one step is then no longer one edge.
ANY_ORDER = """\
clk2fflogic
"""

ONE_CLOCK = """\
opt -mux_undef
formalff -declockgate
opt_clean
select -assert-none t:$*latch* t:$_DLATCH*
select -assert-none t:$*dff* r:CLK_POLARITY=0 %i
select -assert-none t:$*dff* w:in_{clock} %co:+[CLK] %d
async2sync
formalff -clk2ff
"""

MITER_SCRIPT = """\
{original}design -stash original
{mutant}design -copy-from original -as gold gold
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt
{clocking}techmap
opt
setundef -undriven -init -zero
aigmap
opt_clean
write_aiger -zinit {aiger}
"""


def miter_script(entry, original, mutant, aiger):
    # Every reader of a cut wire takes one input that both copies share, and its driver
    # becomes an output that the miter compares. Where the drivers are proved equal, the
    # readers saw the same value anyway, so the cut loses no behaviour. An undriven wire,
    # such as the read data of a memory model, is then free in every cycle.
    cuts = "".join(f"select -assert-count 1 w:{wire}\nexpose -cut w:{wire}\n" for wire in entry.get("cut", []))
    copies = {name: READ_COPY.format(top=entry["top"], sources=" ".join(paths), cuts=cuts, name=name)
              for name, paths in (("gold", original), ("gate", mutant))}
    clock = entry.get("clock")
    clocking = ONE_CLOCK.format(clock=clock) if clock else ANY_ORDER
    return MITER_SCRIPT.format(original=copies["gold"], mutant=copies["gate"], clocking=clocking, aiger=aiger)


def prove(entry, files, out, seconds, rtl_root, shared_edits=()):
    number = entry["number"]
    # one mutant can have a proof of its module and one of a harness
    folder = os.path.join(out, f"{number}_{entry['top']}")
    shutil.rmtree(folder, ignore_errors=True)
    # a harness ties clocks and resets together as the chip does, where the proof needs that
    files = files + entry.get("harness", [])
    # A level whose RTL changes a harness's module gets the same change in both copies.
    shared = [edit for edit in shared_edits if edit["file"] in files]
    try:
        original = write_sources(os.path.join(folder, "original"), files, shared, rtl_root)
        mutant = write_sources(os.path.join(folder, "mutant"), files, shared + entry["edits"], rtl_root)
    except EditMismatch as error:
        return "error", str(error)
    aiger = os.path.join(folder, "miter.aig")
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        handle.write(miter_script(entry, original, mutant, aiger))
    env = dict(os.environ, TMPDIR="/tmp")
    log = os.path.join(folder, "miter.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=handle, env=env).returncode
    if status != 0 or not os.path.isfile(aiger):
        return "error", f"the miter was not built (log {log})"

    # dprove: the miter's output must never rise; anything but its two verdicts is no answer
    stats = subprocess.run(["yosys-abc", "-c", f"read {aiger}; print_stats"], capture_output=True, text=True,
                           env=env, cwd=folder).stdout
    stats = re.search(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", stats)
    size = f"{stats.group(1)} registers, {stats.group(2)} gates" if stats else "size not read"

    proof_log = os.path.join(folder, "dprove.log")
    start = time.monotonic()
    try:
        # dprove ends with a property directed search of 60 s unless the entry gives more
        command = f"read {aiger}; dprove -T {entry['pdr_seconds']}" if "pdr_seconds" in entry else f"read {aiger}; dprove"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True,
                                text=True, timeout=seconds, env=env, cwd=folder)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"no verdict within {seconds} s\n"
    seconds_taken = time.monotonic() - start
    with open(proof_log, "w") as handle:
        handle.write(text)
    size += f", {seconds_taken:.0f} s"
    if "Networks are equivalent" in text and "was asserted" not in text:
        return "equivalent", size
    # the bounded search and PDR print this verdict in different case
    if re.search(r"networks are not equivalent", text, re.IGNORECASE):
        return "different", size
    return "undecided", f"{size}; no verdict (log {proof_log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", action="append",
                        help="list of mutants and their edits, once for each list; default tests/mutants/survivors.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--rtl-root", help="folder whose rtl/ the proofs read in place of the work tree's")
    parser.add_argument("--harness-edits", help="edits of the harnesses for another level's RTL, made in both copies")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description that lists the RTL files, such as a derivative's under its root")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"the proofs cannot run, {tool} is not on PATH")
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"the proofs cannot run, no file list from {args.design}: {error}")
    rtl_root = None
    if args.rtl_root:
        rtl_root = os.path.realpath(args.rtl_root)
        if not os.path.isdir(os.path.join(rtl_root, "rtl")):
            fail(f"the proofs cannot run, {args.rtl_root} has no rtl/ folder")
        # A description under the root lists its files there; the edits name them as rtl/NAME.
        for index, name in enumerate(files):
            path = os.path.realpath(os.path.join(ROOT, name))
            if path.startswith(rtl_root + os.sep):
                files[index] = os.path.relpath(path, rtl_root)
        missing = [name for name in files if name.startswith("rtl/") and not os.path.isfile(source_path(name, rtl_root))]
        if missing:
            fail(f"the proofs cannot run, {args.rtl_root} lacks {' '.join(missing)}")
        print(f"rtl/ read from {args.rtl_root}")
    entries = []
    for path in args.mutants or [os.path.join(ROOT, "tests", "mutants", "survivors.json")]:
        with open(path) as handle:
            listed = json.load(handle)
        if not listed:
            fail(f"{path} lists no mutant")
        entries += listed

    shared_edits = []
    if args.harness_edits:
        try:
            with open(args.harness_edits) as handle:
                shared_edits = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"the proofs cannot run, no edits from {args.harness_edits}: {error}")
        if not shared_edits:
            fail(f"{args.harness_edits} lists no edit")
        used = {edit["file"] for edit in shared_edits}
        if not any(name in entry.get("harness", []) for entry in entries for name in used):
            fail(f"the edits of {args.harness_edits} name no harness of the listed mutants")

    out = os.path.realpath(args.out)
    failures = 0
    for entry in entries:
        verdict, detail = prove(entry, files, out, args.seconds, rtl_root, shared_edits)
        ok = verdict == args.expect
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} mutant {entry['number']} in {entry['top']}: {verdict} ({detail}); {entry['change']}")
    if failures:
        fail(f"{failures} of {len(entries)} mutants were not found {args.expect}")
    print(f"PASS: all {len(entries)} mutants found {args.expect}")


if __name__ == "__main__":
    main()
