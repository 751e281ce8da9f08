#!/usr/bin/env python3
"""The [frozen] except list of an ECO's sign-off configuration against the cells the ECO removed."""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def report_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"the except check cannot run, {error.filename} cannot be read")
    count = re.search(r"^cells removed: (\d+)$", text, re.MULTILINE)
    if not count:
        fail(f"the except check cannot run, {path} has no 'cells removed' line")
    names = re.findall(r"^  removed (\S+)$", text, re.MULTILINE)
    if len(names) != int(count.group(1)) or len(set(names)) != len(names):
        fail(f"{path} counts {count.group(1)} removed cells but lists {len(set(names))}")
    return set(names)


# Fill is placed anew after every ECO, so fill cells are left out of the comparison.
def def_cells(path):
    cells = set()
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    return cells
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not re.match(r"sky130_fd_sc_hd__fill_\d+$", match.group(2)):
                    cells.add(match.group(1))
    except OSError as error:
        fail(f"the except check cannot run, {error.filename} cannot be read")
    fail(f"the except check cannot run, {path} has no complete COMPONENTS section")


def except_list(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"the except check cannot run, {error.filename} cannot be read")
    except tomllib.TOMLDecodeError as error:
        fail(f"the except check cannot run, {path} is no valid TOML: {error}")
    names = config.get("frozen", {}).get("except")
    if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
        fail(f"the except check cannot run, {path} has no [frozen] except list of names")
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        fail(f"{path} lists {', '.join(repeated)} more than once under [frozen] except")
    return set(names)


def compare(title, listed, removed, source):
    problems = []
    for name in sorted(listed - removed):
        problems.append(f"FAIL: {name} is in the except list of {title} but not removed by {source}")
    for name in sorted(removed - listed):
        problems.append(f"FAIL: {name} is removed by {source} but missing from the except list of {title}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] except list")
    parser.add_argument("--report", required=True, help="the ECO's report of removed cells")
    parser.add_argument("--before", required=True, help="final DEF before the ECO")
    parser.add_argument("--after", required=True, help="final DEF after the ECO")
    args = parser.parse_args()

    listed = except_list(args.config)
    reported = report_cells(args.report)
    before = def_cells(args.before)
    after = def_cells(args.after)
    missing = before - after

    problems = compare(args.config, listed, reported, args.report)
    problems += compare(args.config, listed, missing, "the final DEFs")
    for line in problems:
        print(line)
    if problems:
        fail(f"the except list ({len(listed)} names) differs from the removed cells "
             f"({len(reported)} in the report, {len(missing)} missing from the final DEF)")
    print(f"PASS: the except list of {args.config} names exactly the {len(listed)} cells that the ECO removed, "
          f"by its report and by the final DEFs ({len(after - before)} non-fill cells added)")


if __name__ == "__main__":
    main()
