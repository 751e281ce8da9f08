#!/usr/bin/env python3
"""Routed wire length per net of two DEFs, split into the nets an ECO touched and the rest."""

import argparse
import hashlib
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def statements(path):
    # The NETS section alone, one net statement at a time; special nets carry the power grid.
    inside = False
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"\s*NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(lines)
                lines = []
    if not inside:
        fail(f"{path} has no NETS section")
    fail(f"{path} ends inside its NETS section")


def read_net(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        fail(f"cannot read the net statement '{text[:80]}'")
    name = tokens[1]
    pins = set()
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        pins.add((tokens[position + 1], tokens[position + 2]))
        position += 4

    # Each path is a layer and then points, vias, patches and virtual jumps. A point's '*'
    # repeats the coordinate of the point before, and RECT patches and VIRTUAL jumps add no wire.
    length = 0
    layers = {}
    wiring = False
    layer = None
    last = None
    shape = []
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            wiring = tokens[position + 1] in WIRING
            position += 2
            if wiring:
                layer = tokens[position]
                last = None
                shape.append("NEW")
                position += 1
            continue
        if not wiring:
            position += 1
            continue
        shape.append(token)
        if token == "NEW":
            layer = tokens[position + 1]
            shape.append(layer)
            last = None
            position += 2
            continue
        if token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", position)
            shape.extend(tokens[position + 1:close + 1])
            if token == "VIRTUAL":
                last = (int(tokens[position + 2]), int(tokens[position + 3]))
            position = close + 1
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            shape.extend(values + [")"])
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                step = abs(x - last[0]) + abs(y - last[1])
                length += step
                layers[layer] = layers.get(layer, 0) + step
            last = (x, y)
            position = close + 1
            continue
        position += 1
    digest = hashlib.sha1(" ".join(shape).encode()).hexdigest()
    return name, pins, length, layers, digest


def read_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
                break
            if line.startswith("COMPONENTS"):
                break
    if units is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    nets = {}
    for text in statements(path):
        name, pins, length, layers, digest = read_net(text)
        nets[name] = {"pins": pins, "length": length / units,
                      "layers": {layer: value / units for layer, value in layers.items()}, "shape": digest}
    if not nets:
        fail(f"{path} has no routed nets")
    return nets


def edit_nets(path, after):
    # nets that the edit list names, directly or by a driver pin of release 1.0
    named = set()
    pin_nets = {}
    for name, net in after.items():
        for pin in net["pins"]:
            pin_nets[pin] = name
    with open(path) as handle:
        for line in handle:
            for kind, what in re.findall(r"\{(net|pin) ([^}]+)\}", line):
                if kind == "net":
                    named.add(what)
                else:
                    split = what.rfind("/")
                    net = pin_nets.get((what[:split], what[split + 1:]))
                    if net:
                        named.add(net)
    return named


def classify(before, after):
    classes = {}
    for name in set(before) | set(after):
        if name not in before:
            classes[name] = "new"
        elif name not in after:
            classes[name] = "removed"
        elif before[name]["pins"] != after[name]["pins"]:
            classes[name] = "changed pins"
        elif before[name]["shape"] != after[name]["shape"]:
            classes[name] = "untouched, rerouted"
        else:
            classes[name] = "untouched, same wire"
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="routed DEF after the ECO")
    parser.add_argument("--edits", help="edit list of the ECO, to cross-check the touched nets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="per-net lengths as CSV")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    classes = classify(before, after)

    def length(nets, name):
        return nets[name]["length"] if name in nets else 0.0

    order = ["new", "changed pins", "removed", "untouched, rerouted", "untouched, same wire"]
    totals = {kind: [0, 0.0, 0.0] for kind in order}
    for name, kind in classes.items():
        totals[kind][0] += 1
        totals[kind][1] += length(before, name)
        totals[kind][2] += length(after, name)

    lines = ["Generated by scripts/eco_wire_length.py, not to be edited",
             f"before {args.before}", f"after  {args.after}",
             "",
             f"{'class':<22} {'nets':>7} {'before (um)':>13} {'after (um)':>13} {'growth (um)':>12}"]
    for kind in order:
        count, old, new = totals[kind]
        lines.append(f"{kind:<22} {count:>7} {old:>13.1f} {new:>13.1f} {new - old:>+12.1f}")
    for title, kinds in (("touched by the ECO", order[:3]), ("untouched", order[3:])):
        count = sum(totals[kind][0] for kind in kinds)
        old = sum(totals[kind][1] for kind in kinds)
        new = sum(totals[kind][2] for kind in kinds)
        lines.append(f"{title:<22} {count:>7} {old:>13.1f} {new:>13.1f} {new - old:>+12.1f}")
    old = sum(net["length"] for net in before.values())
    new = sum(net["length"] for net in after.values())
    lines.append(f"{'all nets':<22} {len(classes):>7} {old:>13.1f} {new:>13.1f} {new - old:>+12.1f}")

    rerouted = [name for name, kind in classes.items() if kind == "untouched, rerouted"]
    longer = sum(1 for name in rerouted if after[name]["length"] > before[name]["length"])
    shorter = sum(1 for name in rerouted if after[name]["length"] < before[name]["length"])
    lines += ["", f"untouched nets rerouted: {len(rerouted)} ({longer} longer, {shorter} shorter, "
              f"{len(rerouted) - longer - shorter} of equal length)"]

    if args.edits:
        named = edit_nets(args.edits, after)
        missed = sorted(name for name in named if name in classes and classes[name].startswith("untouched"))
        lines.append(f"nets named by the edit list: {len(named)}, of them with unchanged pins: {len(missed)}")
        lines += [f"  {name}" for name in missed]

    growth = sorted(classes, key=lambda name: length(after, name) - length(before, name), reverse=True)
    lines += ["", f"largest {args.top} contributors",
              f"{'net':<48} {'class':<22} {'before (um)':>12} {'after (um)':>12} {'growth (um)':>12}"]
    for name in growth[:args.top]:
        old, new = length(before, name), length(after, name)
        lines.append(f"{name:<48} {classes[name]:<22} {old:>12.1f} {new:>12.1f} {new - old:>+12.1f}")

    layer_names = sorted({layer for net in list(before.values()) + list(after.values()) for layer in net["layers"]})
    lines += ["", "growth by layer, untouched nets rerouted"]
    for layer in layer_names:
        change = sum(after[name]["layers"].get(layer, 0) - before[name]["layers"].get(layer, 0) for name in rerouted)
        lines.append(f"  {layer:<6} {change:>+10.1f} um")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("net,class,before_um,after_um,growth_um\n")
            for name in growth:
                old, new = length(before, name), length(after, name)
                handle.write(f"{name},{classes[name]},{old:.3f},{new:.3f},{new - old:.3f}\n")


if __name__ == "__main__":
    main()
