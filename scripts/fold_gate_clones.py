#!/usr/bin/env python3

import argparse
import re
import shutil
import sys

CLOCK_OUTPUT = "GCLK"

# buffers (A to X) and inverters (A to Y)
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class ReadError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# plan
def skip_bracket(script, position):
    start = position
    depth = 0
    while position < len(script):
        char = script[position]
        if char == "\\":
            position += 2
            continue
        if char == "{":
            _, position = braced(script, position)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ReadError(f"unmatched [ on line {line_of(script, start)}")


def braced(script, position):
    start = position
    depth = 0
    while position < len(script):
        char = script[position]
        if char == "\\":
            position += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return script[start + 1:position], position + 1
        position += 1
    raise ReadError(f"unmatched open brace on line {line_of(script, start)}")


# word text, and whether literal
def tcl_word(script, position):
    start = position
    if script[position] == "{":
        text, position = braced(script, position)
        literal = True
    elif script[position] == '"':
        position += 1
        while position < len(script) and script[position] != '"':
            if script[position] == "\\":
                position += 2
            elif script[position] == "[":
                position = skip_bracket(script, position)
            else:
                position += 1
        if position >= len(script):
            raise ReadError(f"unmatched quote on line {line_of(script, start)}")
        text = script[start + 1:position]
        position += 1
        literal = not re.search(r"[$\[\\]", text)
    else:
        while position < len(script) and script[position] not in " \t\r\n;":
            if script.startswith("\\\n", position):
                break
            if script[position] == "\\":
                position += 2
            elif script[position] == "[":
                position = skip_bracket(script, position)
            else:
                position += 1
        text = script[start:position]
        literal = not re.search(r"[$\[\\]", text)
    if position < len(script) and script[position] not in " \t\r\n;" and not script.startswith("\\\n", position):
        raise ReadError(f"extra characters after a word on line {line_of(script, position)}")
    return (text, literal), position


def tcl_commands(script):
    position = 0
    while position < len(script):
        while position < len(script) and (script[position] in " \t\r\n;" or script.startswith("\\\n", position)):
            position += 1
        if position >= len(script):
            return
        if script[position] == "#":
            while position < len(script) and script[position] != "\n":
                position += 2 if script[position] == "\\" else 1
            continue
        words = []
        while True:
            while position < len(script) and script[position] in " \t\r":
                position += 1
            if script.startswith("\\\n", position):
                position += 2
                continue
            if position >= len(script) or script[position] in "\n;":
                break
            word, position = tcl_word(script, position)
            words.append(word)
        yield words


def tcl_list(text):
    items = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return items
        if text[position] == "{":
            item, position = braced(text, position)
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ReadError("unmatched quote in a list")
            item = text[position + 1:end]
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            item = text[position:end]
            position = end
        if "\\" in item:
            raise ReadError(f"backslash in the list item {item!r}")
        if position < len(text) and not text[position].isspace():
            raise ReadError(f"extra characters after the list item {item!r}")
        items.append(item)


# clone and gate pairs, None without gate_clones
def plan_clones(path):
    try:
        with open(path) as handle:
            script = handle.read()
    except OSError as error:
        fail(f"the gate clones cannot be checked, {path} cannot be read: {error.strerror}")
    try:
        value = None
        for words in tcl_commands(script):
            if len(words) < 2 or words[0] != ("set", True) or words[1][0] != "gate_clones":
                continue
            if len(words) != 3 or not words[2][1]:
                raise ReadError("gate_clones is set to something other than a list as written")
            value = words[2][0]
        if value is None:
            return None
        items = tcl_list(value)
        if len(items) % 3:
            raise ReadError(f"gate_clones has {len(items)} items, not clone, gate and pins for each clone")
        clones = []
        for clone, original, pins in zip(items[0::3], items[1::3], items[2::3]):
            for name in (clone, original):
                if not name or any(char.isspace() for char in name):
                    raise ReadError(f"{name!r} in gate_clones is not an instance name")
            tcl_list(pins)
            clones.append((f"{clone}.u_icg", f"{original}.u_icg"))
    except ReadError as error:
        fail(f"the gate clones cannot be checked, the plan {path} cannot be read: {error}")
    names = [name for pair in clones for name in pair]
    repeated = sorted({name for name in names if names.count(name) > 1 and name not in dict(clones).values()})
    chained = sorted(set(dict(clones)) & set(dict(clones).values()))
    if repeated or chained:
        fail(f"the plan {path} lists {', '.join(repeated + chained)} twice or as both clone and gate")
    return clones


# netlist
def net_key(name):
    return name if PLAIN_NAME.match(name) else "\\" + name


def shown(key):
    return key[1:] if key.startswith("\\") else key


# Counting the line of every statement would take minutes, so only a message counts it.
class Where:
    def __init__(self, text, position):
        self.text = text
        self.position = position

    def __str__(self):
        return f"line {line_of(self.text, self.position)}"


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Netlist:
    def __init__(self, path, wanted):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            fail(f"the gate clones cannot be checked, {path} cannot be read: {error.strerror}")
        self.path = path
        self.wanted = wanted
        self.module = None
        self.ports = {}
        self.wires = {}
        self.drivers = {}
        self.references = {}
        self.instances = {}
        try:
            self.read()
        except ReadError as error:
            fail(f"the gate clones cannot be checked, {path} cannot be read: {error}")

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind is None:
                continue
            if kind == "other":
                raise ReadError(f"unexpected {match.group()!r} on line {line_of(self.text, match.start())}")
            yield kind, match.group(), match.start(), match.end()

    def read(self):
        statement = []
        ended = False
        for token in self.tokens():
            if ended:
                raise ReadError(f"text after endmodule on line {line_of(self.text, token[2])}")
            if not statement and token[1] == "endmodule":
                if self.module is None:
                    raise ReadError("endmodule without module")
                ended = True
                continue
            statement.append(token)
            if token[1] == ";":
                self.statement(statement)
                statement = []
        if statement or not ended:
            raise ReadError("the module does not end")

    def statement(self, tokens):
        first = tokens[0][1]
        where = Where(self.text, tokens[0][2])
        if first == "module":
            if self.module is not None:
                raise ReadError(f"a second module on {where}; a flat netlist has one")
            self.module = tokens[1][1]
            return
        if self.module is None:
            raise ReadError(f"a statement before the module on {where}")
        try:
            if first in ("input", "output", "inout", "wire"):
                self.declaration(tokens, where)
            elif first == "assign":
                self.assignment(tokens, where)
            else:
                self.instance(tokens, where)
        except (IndexError, ValueError):
            raise ReadError(f"a statement cut short or out of form on {where}")

    def declaration(self, tokens, where):
        position = 1
        bits = None
        if tokens[position][1] == "[":
            if [token[1] for token in tokens[position:position + 5:2]] != ["[", ":", "]"]:
                raise ReadError(f"a range that is not [msb:lsb] on {where}")
            msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        names = []
        while True:
            kind, text, start, end = tokens[position]
            if kind not in ("name", "escaped"):
                raise ReadError(f"no name in the declaration on {where}")
            names.append((net_key(text[1:] if kind == "escaped" else text), start, end))
            if tokens[position + 1][1] == ";":
                break
            if tokens[position + 1][1] != ",":
                raise ReadError(f"unexpected {tokens[position + 1][1]!r} in the declaration on {where}")
            position += 2
        direction = tokens[0][1]
        for key, start, end in names:
            keys = [key] if bits is None else [key] + [f"{key}[{bit}]" for bit in bits]
            if direction == "wire":
                if bits is None:
                    self.wires[key] = (tokens, names)
                continue
            for each in keys:
                self.ports[each] = direction
                if direction != "output":
                    self.drivers.setdefault(each, []).append(("port", None, None))

    # net, bus bit or constant
    def reference(self, tokens, position, where):
        kind, text, start, end = tokens[position]
        if kind == "number":
            return (text, start, end), position + 1
        if kind not in ("name", "escaped"):
            raise ReadError(f"no net at {text!r} on {where}")
        key = net_key(text[1:] if kind == "escaped" else text)
        position += 1
        if tokens[position][1] == "[":
            if tokens[position + 2][1] == "]":
                key += f"[{int(tokens[position + 1][1])}]"
                end = tokens[position + 2][3]
                position += 3
            elif tokens[position + 2][1] == ":" and tokens[position + 4][1] == "]":
                key += f"[{int(tokens[position + 1][1])}:{int(tokens[position + 3][1])}]"
                end = tokens[position + 4][3]
                position += 5
            else:
                raise ReadError(f"a select that is not [bit] or [msb:lsb] on {where}")
        self.references.setdefault(key, []).append((start, end))
        return (key, start, end), position

    def assignment(self, tokens, where):
        target, position = self.reference(tokens, 1, where)
        if tokens[position][1] != "=":
            raise ReadError(f"an assign without = on {where}")
        source, position = self.reference(tokens, position + 1, where)
        if tokens[position][1] != ";":
            raise ReadError(f"an assign of more than one net on {where}")
        self.drivers.setdefault(target[0], []).append(("assign", None, source[0]))

    def instance(self, tokens, where):
        if len(tokens) < 4 or tokens[0][0] not in ("name", "escaped") or tokens[1][0] not in ("name", "escaped") \
                or tokens[2][1] != "(" or tokens[-2][1] != ")":
            raise ReadError(f"a statement that is no cell instance on {where}")
        name = tokens[1][1][1:] if tokens[1][0] == "escaped" else tokens[1][1]
        instance = Instance(tokens[0][1], name, tokens[0][2], tokens[-1][3])
        position = 3
        while tokens[position][1] != ")":
            if tokens[position][1] != "." or tokens[position + 2][1] != "(":
                raise ReadError(f"a connection that is not .PIN(net) on {where}")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position][1] == ")":
                connected = None
            elif tokens[position][1] == "{":
                connected = []
                position += 1
                while True:
                    reference, position = self.reference(tokens, position, where)
                    connected.append(reference)
                    if tokens[position][1] == "}":
                        break
                    if tokens[position][1] != ",":
                        raise ReadError(f"unexpected {tokens[position][1]!r} in a concatenation on {where}")
                    position += 1
                position += 1
            else:
                reference, position = self.reference(tokens, position, where)
                connected = [reference]
            if tokens[position][1] != ")":
                raise ReadError(f"unexpected {tokens[position][1]!r} at pin {pin} on {where}")
            position += 1
            if pin in instance.pins:
                raise ReadError(f"pin {pin} of {name} connected twice on {where}")
            instance.pins[pin] = connected
            if tokens[position][1] == ",":
                position += 1
        if position != len(tokens) - 2:
            raise ReadError(f"text after the connections on {where}")

        if name in self.wanted:
            if name in self.instances:
                raise ReadError(f"two instances named {name}")
            self.instances[name] = instance
        pins = set(instance.pins)
        for pattern, output, kind in ((BUFFER_CELL, "X", "buffer"), (INVERTER_CELL, "Y", "inverter")):
            if pattern.match(instance.cell) and pins == {"A", output}:
                driven = instance.pins[output]
                source = instance.pins["A"]
                if driven is not None and len(driven) == 1:
                    source_key = source[0][0] if source is not None and len(source) == 1 else None
                    self.drivers.setdefault(driven[0][0], []).append((kind, instance, source_key))

    # source through buffers and inverters
    def source(self, key):
        passed = []
        inversions = 0
        seen = set()
        while True:
            if key in seen:
                raise ReadError(f"the buffers ahead of {shown(key)} form a loop")
            seen.add(key)
            drivers = self.drivers.get(key, [])
            if len(drivers) > 1:
                raise ReadError(f"{shown(key)} has {len(drivers)} drivers")
            if not drivers or drivers[0][0] == "port":
                return key, passed, inversions
            kind, instance, key = drivers[0]
            if key is None:
                raise ReadError(f"{instance.cell} {instance.name} has no input net")
            passed.append(instance)
            if kind == "inverter":
                inversions += 1


def single_net(instance, pin):
    connected = instance.pins.get(pin)
    if connected is None:
        return None
    if len(connected) != 1:
        raise ReadError(f"pin {pin} of {instance.name} is on {len(connected)} nets")
    return connected[0]


def described(netlist, key):
    source, passed, inversions = netlist.source(key)
    text = shown(source) + (" inverted" if inversions % 2 else "")
    return (source, inversions % 2), text, passed


# check and fold of one clone
def fold(netlist, clone_name, original_name):
    clone = netlist.instances.get(clone_name)
    original = netlist.instances.get(original_name)
    for name, instance in ((clone_name, clone), (original_name, original)):
        if instance is None:
            fail(f"{name} of the plan's gate_clones is not in {netlist.path}")
    problem = f"{clone_name} is not a copy of {original_name}"
    if clone.cell != original.cell:
        fail(f"{problem}: cell {clone.cell}, the original's {original.cell}")
    for pin in sorted(set(clone.pins) ^ set(original.pins)):
        owner = clone_name if pin in clone.pins else original_name
        fail(f"{problem}: pin {pin} is on {owner} alone")
    if CLOCK_OUTPUT not in clone.pins:
        fail(f"{problem}: cell {clone.cell} has no pin {CLOCK_OUTPUT}")

    checked = []
    try:
        for pin in sorted(clone.pins):
            nets = {}
            for instance in (clone, original):
                nets[instance] = single_net(instance, pin)
                if nets[instance] is None:
                    fail(f"{problem}: pin {pin} of {instance.name} is unconnected")
            if pin == CLOCK_OUTPUT:
                continue
            clone_source, clone_text, clone_passed = described(netlist, nets[clone][0])
            original_source, original_text, original_passed = described(netlist, nets[original][0])
            if clone_source != original_source:
                fail(f"{problem}: its {pin} comes from {clone_text}, the original's from {original_text}")
            checked.append(f"{pin} from {clone_text} ({len(clone_passed)} and {len(original_passed)} cells between)")
    except ReadError as error:
        fail(f"{problem}: {error}")

    clone_output = single_net(clone, CLOCK_OUTPUT)
    original_output = single_net(original, CLOCK_OUTPUT)
    if clone_output[0] == original_output[0]:
        fail(f"{problem}: both drive {shown(clone_output[0])}")
    if clone_output[0] in netlist.ports:
        fail(f"{problem}: its {CLOCK_OUTPUT} net {shown(clone_output[0])} is a port")
    if "[" in clone_output[0]:
        fail(f"{problem}: its {CLOCK_OUTPUT} net {shown(clone_output[0])} is part of a bus")

    # The buffers and inverters ahead of the clone's inputs stay in without loads; the equivalence
    # proof accepts them.
    edits = [whole_lines(netlist.text, clone.start, clone.end, "")]
    replacement = netlist.text[original_output[1]:original_output[2]]
    if replacement.startswith("\\"):
        replacement += " "
    loads = 0
    for start, end in netlist.references.get(clone_output[0], []):
        if clone.start <= start < clone.end:
            continue
        edits.append((start, end, replacement))
        loads += 1
    declared = netlist.wires.get(clone_output[0])
    if declared is not None:
        edits.append(undeclared(netlist.text, declared, clone_output[0]))
    line = (f"folded {clone_name} onto {original_name}, both {clone.cell}: {', '.join(checked)}; "
            f"{loads} {'load' if loads == 1 else 'loads'} of {shown(clone_output[0])} moved to {shown(original_output[0])}")
    return edits, line


def whole_lines(text, start, end, replacement):
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
        if text[end:end + 1] == "\n":
            end += 1
    return start, end, replacement


# declaration of the clone's output
def undeclared(text, declared, key):
    tokens, names = declared
    if len(names) == 1:
        return whole_lines(text, tokens[0][2], tokens[-1][3], "")
    index = [name[0] for name in names].index(key)
    if index + 1 < len(names):
        return names[index][1], names[index + 1][1], ""
    return names[index - 1][2], names[index][2], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("plan", help="trunk plan with gate_clones")
    parser.add_argument("output", help="netlist with each clone folded onto its gate")
    args = parser.parse_args()

    clones = plan_clones(args.plan)
    if not clones:
        try:
            shutil.copyfile(args.netlist, args.output)
        except OSError as error:
            fail(f"the netlist cannot be passed on: {error.filename}: {error.strerror}")
        print(f"no gate clones in {args.plan}, {args.netlist} passed on unchanged")
        return

    netlist = Netlist(args.netlist, {name for pair in clones for name in pair})
    edits = []
    lines = []
    for clone, original in clones:
        clone_edits, line = fold(netlist, clone, original)
        edits += clone_edits
        lines.append(line)

    edits.sort()
    for before, after in zip(edits, edits[1:]):
        if after[0] < before[1]:
            fail(f"the gate clones cannot be folded, two edits overlap on line {line_of(netlist.text, after[0])}")
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(netlist.text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(netlist.text[position:])
    try:
        with open(args.output, "w") as handle:
            handle.write("".join(pieces))
    except OSError as error:
        fail(f"the folded netlist cannot be written: {error.filename}: {error.strerror}")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
