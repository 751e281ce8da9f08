#!/usr/bin/env python3
"""Fan-in cones that differ between two synthesized netlists, as edits for the routed database.

Both netlists come from the same synthesis script, so their registers, macros and ports carry the
same names while the names and the structure of logic cells do not. Each input pin of a register,
clock gate or macro is compared by its cone's function of registers, macros, ports and tie cells:
first by simulating both cones on the same random patterns, then for the pins that agree by a
combinational equivalence check in ABC. A pin whose cone differs gets the new netlist's cone,
written as a Tcl edit list for flow/functional_eco.tcl. The routed result is proved equal to the
patched RTL afterwards.
"""

import argparse
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Liberty: output pins, their functions and the sequential cells
def read_liberty(paths):
    outputs = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                pin = None
                outputs.setdefault(cell, set())
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r'\s*direction\s*:\s*"?output"?', line) and pin:
                outputs[cell].add(pin)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin:
                functions[(cell, pin)] = found.group(1)
            if re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(', line) or \
                    re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                sequential.add(cell)
    return outputs, functions, sequential


# netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\s", text, flags=re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no cell instances")
    return ports, instances


# random patterns, the same for a name in both netlists
PATTERN_BITS = 4096
PATTERN_MASK = (1 << PATTERN_BITS) - 1
COMPILED = {}


# A counterexample from ABC replaces the random patterns, by the inputs' BLIF names.
COUNTEREXAMPLE = None


def random_pattern(name):
    if COUNTEREXAMPLE is not None:
        kind, what = name.split(":", 1)
        key = blif_name(f"pi_{'pin' if kind == 'cut' else kind}_{what}")
        return PATTERN_MASK if COUNTEREXAMPLE.get(key, 0) else 0
    return random.Random(name).getrandbits(PATTERN_BITS)


def evaluate(function, values):
    if function not in COMPILED:
        text = function.replace("!", "~").replace("+", "|").replace("*", "&")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
        COMPILED[function] = compile(text, function, "eval")
    return eval(COMPILED[function], {}, {"v": values}) & PATTERN_MASK


class Netlist:
    def __init__(self, path, outputs, functions, sequential):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        # Taps and fill have no Liberty and no signal pins.
        self.instances = {name: cell for name, cell in self.instances.items() if cell[0] in outputs or cell[1]}
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                fail(f"{path}: no Liberty cell {master} (instance {name})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_cut(self, name):
        master = self.instances[name][0]
        return master in self.sequential or master.endswith("conb_1") or name in self.named

    # Cells that the RTL instantiates, such as the reset bypass multiplexers, keep their names in
    # both netlists and stay where they are.
    named = set()

    def value(self, net):
        """The net's values on the random patterns, as one integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = random_pattern("port:" + current) if self.ports.get(current) == "input" else 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            if master.endswith("conb_1"):
                self.memo[current] = PATTERN_MASK if pin == "HI" else 0
                stack.pop()
                continue
            if self.is_cut(instance):
                self.memo[current] = random_pattern(f"cut:{instance}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                fail(f"{master}/{pin} has no function in the Liberty")
            self.memo[current] = evaluate(function, {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def source(self, net):
        """What drives a cone input: a register, clock gate or macro pin, a port, or a tie cell."""
        if net not in self.driver:
            return ("port", net) if self.ports.get(net) == "input" else ("undriven", net)
        instance, pin = self.driver[net]
        if self.instances[instance][0].endswith("conb_1"):
            return ("tie", "1" if pin == "HI" else "0")
        return ("pin", f"{instance}/{pin}")

    def write_blif(self, path, points, functions, declared=()):
        """The logic below the compared points as BLIF, with every cut output a primary input.

        Returns the names of the primary inputs that the cones read; declared names are inputs too."""
        inputs = set()
        lines = []
        seen = set()
        stack = [net for net, _ in points]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, what = self.source(net)
            if kind in ("pin", "port", "undriven") and (kind != "pin" or self.is_cut(self.driver[net][0])):
                if kind == "undriven":
                    lines.append(f".names {blif_name(net)}")
                else:
                    inputs.add(net)
                continue
            if kind == "tie":
                lines.append(f".names {blif_name(net)}" + ("\n1" if what == "1" else ""))
                continue
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            names = sorted(p for p in pins if p not in self.outputs[master])
            function = functions.get((master, pin))
            if function is None:
                fail(f"{master}/{pin} has no function in the Liberty")
            rows = []
            for bits in itertools.product((0, 1), repeat=len(names)):
                values = {p: (PATTERN_MASK if b else 0) for p, b in zip(names, bits)}
                if evaluate(function, values):
                    rows.append("".join(map(str, bits)) + " 1")
            lines.append(".names " + " ".join(blif_name(pins[p]) for p in names) + f" {blif_name(net)}")
            lines.extend(rows)
            stack.extend(pins[p] for p in names)
        read = {self.cut_name(net) for net in inputs}
        with open(path, "w") as handle:
            handle.write(".model cones\n")
            handle.write(".inputs " + " ".join(blif_name(name) for name in sorted(read | set(declared))) + "\n")
            handle.write(".outputs " + " ".join(blif_name("po_" + name) for _, name in points) + "\n")
            for net in sorted(inputs, key=self.cut_name):
                handle.write(f".names {blif_name(self.cut_name(net))} {blif_name(net)}\n1 1\n")
            for net, name in points:
                handle.write(f".names {blif_name(net)} {blif_name('po_' + name)}\n1 1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        return read

    def cut_name(self, net):
        kind, what = self.source(net)
        return f"pi_{kind}_{what}"

    def support(self, net):
        """Names of the cut points and ports that a net's cone reads."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            kind, what = self.source(current)
            if kind != "pin" or self.is_cut(self.driver[current][0]):
                self.supports[current] = frozenset([f"{kind}:{what}"])
                stack.pop()
                continue
            instance, _ = self.driver[current]
            master, pins = self.instances[instance]
            inputs = [n for p, n in pins.items() if p not in self.outputs[master]]
            waiting = [n for n in inputs if n not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def cone(self, net, cells):
        """Logic cells of the net's cone, down to cut points."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            instance, _ = self.driver[current]
            if self.is_cut(instance) or instance in cells:
                continue
            cells.add(instance)
            master, pins = self.instances[instance]
            stack.extend(n for p, n in pins.items() if p not in self.outputs[master])


def blif_name(name):
    return re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}", name)


def abc_differences(old, new, points, functions, workdir):
    """Compared points whose cones ABC finds different, one counterexample at a time."""
    remaining = list(points)
    different = []
    while remaining:
        old_blif = os.path.join(workdir, "old.blif")
        new_blif = os.path.join(workdir, "new.blif")
        old_reads = old.write_blif(old_blif, [(o, name) for name, o, _ in remaining], functions)
        new_reads = new.write_blif(new_blif, [(n, name) for name, _, n in remaining], functions)
        old.write_blif(old_blif, [(o, name) for name, o, _ in remaining], functions, new_reads)
        new.write_blif(new_blif, [(n, name) for name, _, n in remaining], functions, old_reads)
        # Both files list the same primary inputs, though a cone may read only some of them.
        result = subprocess.run(["yosys-abc", "-c", f"cec -n {old_blif} {new_blif}"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return different
        # ABC numbers the inputs and outputs in the order of the files.
        failed = re.search(r"Verification failed for at least \d+ outputs:\s*po(\d+)", text)
        pattern = re.search(r"Input pattern:\s*(.*)", text)
        if not failed or not pattern:
            print(text[-2000:])
            fail("ABC gave no verdict on the cones")
        index = int(failed.group(1))
        if index >= len(remaining):
            fail(f"ABC named output {index} of {len(remaining)}")
        order = sorted(old_reads | new_reads)
        assignment = {}
        for pin, value in re.findall(r"pi(\d+)=([01])", pattern.group(1)):
            assignment[blif_name(order[int(pin)])] = int(value)

        # Every point that the counterexample tells apart leaves the list.
        global COUNTEREXAMPLE
        COUNTEREXAMPLE = assignment
        old.memo.clear()
        new.memo.clear()
        split = [point for point in remaining if old.value(point[1]) != new.value(point[2])]
        COUNTEREXAMPLE = None
        old.memo.clear()
        new.memo.clear()
        if remaining[index] not in split:
            fail(f"the counterexample for {remaining[index][0]} does not reproduce in simulation")
        different.extend(split)
        remaining = [point for point in remaining if point not in split]
        if len(different) > 200:
            fail("more than 200 cones differ")
    return different


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--routed", help="netlist of the routed database, whose logic cells may be reused")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, functions, sequential = read_liberty(args.lib)
    old = Netlist(args.old, outputs, functions, sequential)
    new = Netlist(args.new, outputs, functions, sequential)
    Netlist.named = {name for name in set(old.instances) & set(new.instances)
                     if not re.fullmatch(r"_\d+_", name)
                     and re.sub(r"_\d+$", "", old.instances[name][0]) == re.sub(r"_\d+$", "", new.instances[name][0])}

    # cut points must match by name
    def cuts(netlist):
        return {name for name in netlist.instances
                if netlist.is_cut(name) and not netlist.instances[name][0].endswith("conb_1")}
    new_cuts = cuts(new)
    old_cuts = cuts(old)
    if old_cuts != new_cuts:
        fail(f"registers, clock gates or macros differ by name: only old {sorted(old_cuts - new_cuts)[:5]}, "
             f"only new {sorted(new_cuts - old_cuts)[:5]}")
    if set(old.ports) != set(new.ports):
        fail("the netlists have different ports")

    # changed pins
    changed = []
    agreeing = []
    compared = 0
    for name in sorted(new_cuts):
        master, pins = new.instances[name]
        old_master, old_pins = old.instances[name]
        # Sizes may differ: the routed database keeps its own.
        if re.sub(r"_\d+$", "", master) != re.sub(r"_\d+$", "", old_master):
            fail(f"{name} is a {old_master} in the old netlist and a {master} in the new one")
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                continue
            if pin not in old_pins:
                fail(f"{name}/{pin} is connected only in the new netlist")
            compared += 1
            if new.value(net) != old.value(old_pins[pin]):
                changed.append((name, pin, net))
            else:
                agreeing.append((f"{name}/{pin}", old_pins[pin], net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and new.value(port) != old.value(port):
            fail(f"the cone of output {port} changed, which the ECO stage does not carry")
    simulated = len(changed)
    with tempfile.TemporaryDirectory() as workdir:
        for point, _, net in abc_differences(old, new, agreeing, functions, workdir):
            name, pin = point.rsplit("/", 1)
            changed.append((name, pin, net))
    if not changed:
        fail("no register, clock gate or macro input differs between the netlists")
    for name, pin, _ in changed:
        master = new.instances[name][0]
        if pin in ("CLK", "GATE_N") or "clk" in pin.lower() or "dlclkp" in master:
            fail(f"the clock or clock gate {name} ({pin}) changed, which the ECO stage does not carry")

    # nets of the old netlist that the new cones can read
    # A net of a new cone that equals a net of the old netlist, by the same support, the same values
    # on the random patterns and then the equivalence check, is taken from the routed database, so
    # that only the logic that changed is carried. Its driver must still stand in the routed netlist.
    # The candidates come from the routed netlist itself, since repair may have rebuilt a cell of
    # the old netlist under its old name.
    whole = set()
    for _, _, net in changed:
        new.cone(net, whole)
    routed = Netlist(args.routed, outputs, functions, sequential) if args.routed else None
    by_value = {}
    if routed:
        for net, (instance, _) in routed.driver.items():
            if not routed.is_cut(instance):
                by_value.setdefault(routed.value(net), []).append(net)
    candidates = []
    for instance in sorted(whole):
        master, pins = new.instances[instance]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for match in by_value.get(new.value(net), []):
                if routed.support(match) == new.support(net):
                    candidates.append((net, match, net))
                    break
    with tempfile.TemporaryDirectory() as workdir:
        refuted = abc_differences(routed, new, candidates, functions, workdir) if candidates else []
    reused = {net: match for net, match, _ in candidates if (net, match, net) not in refuted}

    cells = set()
    stack = [net for _, _, net in changed]
    while stack:
        net = stack.pop()
        if net in reused or net not in new.driver:
            continue
        instance, _ = new.driver[net]
        if new.is_cut(instance) or instance in cells:
            continue
        cells.add(instance)
        master, pins = new.instances[instance]
        stack.extend(n for p, n in pins.items() if p not in outputs[master])

    # edit list
    # New cells and nets take an eco_ prefix. A cone input is named by what drives it.
    net_names = {}

    def reference(net):
        if net not in net_names:
            if net in new.driver and new.driver[net][0] in cells:
                net_names[net] = f"net eco_net_{len(net_names)}"
            elif net in reused:
                instance, pin = routed.driver[reused[net]]
                net_names[net] = f"pin {instance}/{pin}"
            else:
                kind, what = new.source(net)
                if kind == "undriven":
                    fail(f"cone input {net} has no driver")
                net_names[net] = f"{kind} {what}"
        return net_names[net]

    lines = ["# Generated by scripts/eco_cones.py, not to be edited",
             f"# old netlist {args.old}", f"# new netlist {args.new}"]
    ordered = sorted(cells)
    cell_names = {name: f"eco_cell_{index}" for index, name in enumerate(ordered)}
    for name in ordered:
        master, pins = new.instances[name]
        lines.append(f"eco_cell {cell_names[name]} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {cell_names[name]} {pin} {{{reference(net)}}}")
    for name, pin, net in changed:
        lines.append(f"eco_endpoint {{{name}}} {pin} {{{reference(net)}}}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = ["Generated by scripts/eco_cones.py, not to be edited",
              f"register, clock gate and macro inputs compared on {PATTERN_BITS} random patterns: {compared}",
              f"inputs whose cone changed: {len(changed)} ({simulated} by simulation, "
              f"{len(changed) - simulated} by the equivalence check)"]
    report += [f"  {name}/{pin}" for name, pin, _ in changed]
    report.append(f"logic cells in the changed cones: {len(whole)}, nets of them found in the routed netlist: "
                  f"{len(reused)}")
    report.append(f"logic cells carried from the new netlist: {len(cells)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
