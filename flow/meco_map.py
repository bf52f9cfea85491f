#!/usr/bin/env python3
"""Map the logic that a patched netlist changed onto the free spare cells of a
signed layout, and write the connections for flow/meco.tcl.

Functions are compared and derived on random values of every register, port
and macro output, so a mapping is only as sound as that sample; the written
connections are checked again on fresh values, and equivalence in sign-off
proves them.
"""

import argparse
import gzip
import itertools
import random
import re
import sys


class MappingError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.gate = False


def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"({factor()} ^ M)"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise MappingError(f"unbalanced Liberty function: {text}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"({result} ^ M)"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def product():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    source = expression()
    if position != len(tokens):
        raise MappingError(f"unparsed Liberty function: {text}")
    return source


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.end(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, end, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            body = text[end:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cell.gate = "clock_gating_integrated_cell" in body
            pins = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
            direction = None
            for pin_index, match in enumerate(pins):
                chunk = body[match.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)]
                found = re.search(r'\bdirection\s*:\s*"?(\w+)', chunk)
                if found:
                    direction = found.group(1)
                elif match.group(1) == "pin" and direction is None:
                    continue
                pin = match.group(2)
                if re.search(r"\bclock\s*:\s*true", chunk):
                    cell.clocks.add(pin)
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                    cell.outputs[pin] = function.group(1) if function else None
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        raise MappingError(f"no Liberty for cells {missing[:10]}")
    return cells


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def bit_name(name, index):
    return f"{name}[{index}]"


def read_verilog(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    in_top = False

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def constant_bits(token):
        width, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        number = int(digits.replace("_", "").replace("x", "0").replace("z", "0").replace("?", "0"),
                     {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return ["$1" if (number >> bit) & 1 else "$0" for bit in reversed(range(int(width)))]

    def expression(items, index):
        token = items[index]
        if token == "{":
            bits = []
            index += 1
            while items[index] != "}":
                part, index = expression(items, index)
                bits.extend(part)
                if items[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        name = name_of(token)
        index += 1
        if index < len(items) and items[index] == "[":
            high = int(items[index + 1])
            if items[index + 2] == ":":
                low = int(items[index + 3])
                step = -1 if high >= low else 1
                return [bit_name(name, bit) for bit in range(high, low + step, step)], index + 5
            return [bit_name(name, high)], index + 3
        width = netlist.widths.get(name)
        if width is None:
            return [name], index
        high, low = width
        step = -1 if high >= low else 1
        return [bit_name(name, bit) for bit in range(high, low + step, step)], index

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            items = statement()
            in_top = name_of(items[1]) == top
            continue
        if token == "endmodule":
            position += 1
            in_top = False
            continue
        if not in_top:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire", "reg"):
            items = statement()
            index = 1
            width = None
            if items[index] == "[":
                width = (int(items[index + 1]), int(items[index + 3]))
                index += 5
            for item in items[index:]:
                if item == ",":
                    continue
                name = name_of(item)
                if width is not None:
                    netlist.widths[name] = width
                if token in ("input", "output", "inout"):
                    netlist.ports[name] = token
            continue
        if token == "assign":
            items = statement()
            equal = items.index("=")
            left, _ = expression(items[1:equal], 0)
            right, _ = expression(items[equal + 1:], 0)
            if len(left) != len(right):
                raise MappingError(f"{path}: assign of unequal widths: {' '.join(items)}")
            netlist.aliases.extend(zip(left, right))
            continue
        items = statement()
        cell = name_of(items[0])
        index = 1
        if items[index] == "#":
            depth = 0
            index += 1
            while True:
                if items[index] == "(":
                    depth += 1
                elif items[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        instance = name_of(items[index])
        index += 2
        pins = {}
        while index < len(items) and items[index] == ".":
            pin = items[index + 1]
            index += 3
            if items[index] == ")":
                bits = []
            else:
                bits, index = expression(items, index)
            index += 1
            if items[index] == ",":
                index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[bit_name(pin, len(bits) - 1 - offset)] = bit
        netlist.instances[instance] = (cell, pins)
    if not netlist.instances:
        raise MappingError(f"{path}: no module {top} or no cells in it")
    return netlist


# simulation

class Design:
    """A netlist cut at registers, clock gates, macros and ports."""

    def __init__(self, netlist, cells, hold, ignore):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.sources = {}
        self.points = {}
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    key = f"port:{bit}"
                    self.sources[bit] = ("$0" if hold.get(name) == 0 else "$1") if name in hold else key
                else:
                    self.points[f"port:{bit}"] = bit
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            if cell.sequential or cell.gate or not any(cell.outputs.values()):
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if base in cell.outputs:
                        if cell.sequential and not cell.gate and cell.outputs[base]:
                            self.driver[net] = ("flop", instance, cell.outputs[base])
                        else:
                            self.sources[net] = f"pin:{instance}/{pin}"
                    elif base in cell.inputs and base not in cell.clocks:
                        if cell.sequential and not cell.gate:
                            if pin == "D":
                                self.points[f"reg:{instance}"] = net
                        else:
                            self.points[f"pin:{instance}/{pin}"] = net
            else:
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        self.driver[pins[pin]] = ("gate", instance, function)
        for key in [key for key in self.points if any(re.fullmatch(pattern, key) for pattern in ignore)]:
            del self.points[key]

    def port_bits(self, name):
        width = self.netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [bit_name(name, bit) for bit in range(high, low + step, step)]

    def resolve(self, net):
        seen = 0
        while net in self.alias and net not in self.driver and net not in self.sources:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise MappingError(f"assign loop at {net}")
        return net

    def evaluate(self, nets, values, mask, cache=None, overrides=None):
        """Values of nets as bit vectors. values maps source keys to vectors."""
        cache = {} if cache is None else cache
        compiled = {}
        results = []
        for target in nets:
            stack = [target]
            while stack:
                net = stack[-1]
                if net in cache:
                    stack.pop()
                    continue
                resolved = self.resolve(net)
                if resolved != net:
                    if resolved in cache:
                        cache[net] = cache[resolved]
                        stack.pop()
                    else:
                        stack.append(resolved)
                    continue
                if net == "$0":
                    cache[net] = 0
                elif net == "$1":
                    cache[net] = mask
                elif net in self.sources:
                    key = self.sources[net]
                    cache[net] = 0 if key == "$0" else mask if key == "$1" else values.setdefault(key, random.getrandbits(mask.bit_length()))
                elif net not in self.driver:
                    cache[net] = 0
                else:
                    kind, instance, function = self.driver[net]
                    if kind == "flop":
                        state = values.setdefault(f"reg:{instance}", random.getrandbits(mask.bit_length()))
                        names = {"IQN": state, "IQ": state ^ mask, "IQNN": state ^ mask}
                        cache[net] = eval(liberty_expression(function), {}, {"v": names, "M": mask})
                    else:
                        cell_name, pins = self.netlist.instances[instance]
                        if overrides and instance in overrides:
                            pins = overrides[instance]
                        cell = self.cells[cell_name]
                        missing = [pins.get(pin, "$0") for pin in cell.inputs if pins.get(pin, "$0") not in cache]
                        if missing:
                            stack.extend(missing)
                            if len(stack) > 500000:
                                raise MappingError(f"combinational loop near {net}")
                            continue
                        key = (cell_name, function)
                        if key not in compiled:
                            compiled[key] = compile(liberty_expression(function), cell_name, "eval")
                        inputs = {pin: cache[pins.get(pin, "$0")] for pin in cell.inputs}
                        cache[net] = eval(compiled[key], {}, {"v": inputs, "M": mask})
                stack.pop()
            results.append(cache[target])
        return results

    def support(self, net):
        """Sources and register states that a net's cone reads, with their depth."""
        found = {}
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, depth = queue.pop(0)
            current = self.resolve(current)
            if current in seen:
                continue
            seen.add(current)
            if current in self.sources:
                key = self.sources[current]
                if key not in ("$0", "$1"):
                    found.setdefault(key, (depth, current))
            elif current in self.driver:
                kind, instance, _ = self.driver[current]
                if kind == "flop":
                    found.setdefault(f"reg:{instance}", (depth, current))
                else:
                    cell_name, pins = self.netlist.instances[instance]
                    for pin in self.cells[cell_name].inputs:
                        if pins.get(pin):
                            queue.append((pins[pin], depth + 1))
        return found


# candidate nets for a patch

class Candidate:
    def __init__(self, ref, value, label, place):
        self.ref = ref
        self.value = value
        self.label = label
        self.place = place


def dependence(candidates, target, mask):
    table = {}
    for assignment in range(1 << len(candidates)):
        selected = mask
        for index, candidate in enumerate(candidates):
            selected &= candidate.value if (assignment >> index) & 1 else candidate.value ^ mask
            if not selected:
                break
        if not selected:
            continue
        on = selected & target
        if on and on != selected:
            return None
        table[assignment] = 1 if on else 0
    return table


def smallest_support(pool, target, mask, largest, first=None):
    """The smallest set of candidates whose values determine the target,
    preferring sets that hold the first candidate."""
    rest = [candidate for candidate in pool if candidate is not first]
    if first is not None:
        for size in range(0, largest):
            for chosen in itertools.combinations(rest, size):
                table = dependence([first, *chosen], target, mask)
                if table is not None:
                    return [first, *chosen], table
    for size in range(0, largest + 1):
        for chosen in itertools.combinations(rest, size):
            table = dependence(list(chosen), target, mask)
            if table is not None:
                return list(chosen), table
    return None, None


# spare gate networks

class Kind:
    def __init__(self, name, cell, inputs, output, function):
        self.name = name
        self.cell = cell
        self.inputs = inputs
        self.output = output
        self.code = compile(liberty_expression(function), cell, "eval")

    def table(self, operands, full):
        return eval(self.code, {}, {"v": dict(zip(self.inputs, operands)), "M": full})


def cheapest_network(kinds, table, width, limit):
    """A tree of spare gates for a truth table over width inputs, with the
    assignments missing from the table left free. Gates of more than two
    inputs take leaves, and at most one operand of a single gate."""
    full = (1 << (1 << width)) - 1
    target = 0
    care = 0
    for assignment, value in table.items():
        care |= 1 << assignment
        if value:
            target |= 1 << assignment
    leaves = {}
    for index in range(width):
        value = 0
        for assignment in range(1 << width):
            if (assignment >> index) & 1:
                value |= 1 << assignment
        leaves.setdefault(value, ("leaf", index))
    leaves.setdefault(0, ("tie",))
    for value, node in leaves.items():
        if (value ^ target) & care == 0:
            return node
    known = set(leaves)
    levels = {0: list(leaves.items())}
    for cost in range(1, limit + 1):
        found = []
        for kind in kinds:
            arity = len(kind.inputs)
            if arity <= 2:
                splits = [(cost - 1,)] if arity == 1 else [(a, cost - 1 - a) for a in range(cost)]
            elif cost == 1:
                splits = [(0,) * arity]
            elif cost == 2:
                splits = [tuple(1 if slot == place else 0 for slot in range(arity)) for place in range(arity)]
            else:
                splits = []
            for split in splits:
                for operands in itertools.product(*[levels.get(part, []) for part in split]):
                    if arity > 2 and len({operand[0] for operand in operands}) < arity:
                        continue
                    value = kind.table([operand[0] for operand in operands], full)
                    if value in known:
                        continue
                    known.add(value)
                    node = (kind.name, [operand[1] for operand in operands])
                    if (value ^ target) & care == 0:
                        return node
                    found.append((value, node))
        levels[cost] = found
    return None


def gates_in(node):
    if node[0] in ("leaf", "tie"):
        return 0
    return 1 + sum(gates_in(child) for child in node[1])


# placement

def read_places(path):
    places = {}
    dbu = 1000
    with open(path) as handle:
        inside = False
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
            pending = ""
    return places


# clock roots

def clock_root(design, net):
    """The port behind a clock net through buffers and inverters, with the inversion count."""
    inversions = 0
    for _ in range(64):
        net = design.resolve(net)
        key = design.sources.get(net)
        if key is not None:
            if key.startswith("port:"):
                return key[5:], inversions
            return None, inversions
        entry = design.driver.get(net)
        if entry is None or entry[0] != "gate":
            return None, inversions
        cell_name, pins = design.netlist.instances[entry[1]]
        cell = design.cells[cell_name]
        if len(cell.inputs) != 1:
            return None, inversions
        if eval(liberty_expression(entry[2]), {}, {"v": {cell.inputs[0]: 0}, "M": 1}):
            inversions += 1
        net = pins.get(cell.inputs[0], "$0")
    return None, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the signed layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the signed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", action="append", default=[], help="points left out, as a regular expression on port:NAME or pin:INSTANCE/PIN")
    parser.add_argument("--slack", help="worst setup slack of each net's loads in the signed layout (flow/meco_slack.tcl)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    hold = {}
    for item in arguments.hold:
        name, value = item.split("=")
        hold[name] = int(value)

    old_netlist = read_verilog(arguments.old, arguments.top)
    new_netlist = read_verilog(arguments.new, arguments.top)
    wanted = {cell for cell, _ in old_netlist.instances.values()} | {cell for cell, _ in new_netlist.instances.values()}
    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    wanted = {cell for cell in wanted if not physical.match(cell)}
    cells = read_liberty(arguments.lib, wanted)
    old = Design(old_netlist, cells, hold, arguments.ignore)
    new = Design(new_netlist, cells, hold, arguments.ignore)
    places = read_places(arguments.def_file)
    slacks = {}
    if arguments.slack:
        with open(arguments.slack) as handle:
            for line in handle:
                name, value = line.rsplit(None, 1)
                slacks[name] = float(value)
        if not slacks:
            raise MappingError(f"no slack in {arguments.slack}")
    mask = (1 << arguments.patterns) - 1
    values = {}

    # points whose function changed
    old_cache = {}
    new_cache = {}
    common = sorted(set(old.points) & set(new.points))
    old_values = dict(zip(common, old.evaluate([old.points[key] for key in common], values, mask, old_cache)))
    new_values = dict(zip(common, new.evaluate([new.points[key] for key in common], values, mask, new_cache)))
    changed = [key for key in common if old_values[key] != new_values[key]]
    added = sorted(set(new.points) - set(old.points))
    removed = sorted(key for key in set(old.points) - set(new.points) if not re.match(r"reg:spare_\d+_", key))
    print(f"meco: {len(common)} points in both netlists, {len(changed)} changed, {len(added)} new")
    for key in changed:
        print(f"meco: changed {key}")
    if removed:
        raise MappingError(f"points of the layout that the patched netlist lacks: {removed[:10]}")
    new_registers = [key[4:] for key in added if key.startswith("reg:")]
    others = [key for key in added if not key.startswith("reg:")]
    if others:
        raise MappingError(f"new points that no spare can provide: {others[:10]}")
    if not changed and not new_registers:
        raise MappingError("the patched netlist has the layout's function: nothing to map")

    # spare inventory
    spares = {}
    for instance, (cell_name, pins) in old_netlist.instances.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", instance)
        if not match or match.group(2) == "tielo":
            continue
        cell = cells[cell_name]
        tie = f"spare_{match.group(1)}_low"
        kind = re.sub(r"^(inv|flop)\d*$", r"\1", match.group(2))
        if cell.sequential:
            free = old.resolve(pins.get("D", "$0")) in (tie, "$0")
        else:
            free = all(old.resolve(pins.get(pin, tie)) in (tie, "$0") for pin in cell.inputs) \
                and all(not pins.get(pin) for pin in cell.outputs)
        if instance not in places:
            raise MappingError(f"spare {instance} has no place in {arguments.def_file}")
        spares[instance] = {"kind": kind, "cell": cell_name, "free": free, "place": places[instance], "tie": tie}
    free_count = sum(1 for spare in spares.values() if spare["free"])
    print(f"meco: {len(spares)} spare cells, {free_count} free")
    if not free_count:
        raise MappingError("the layout has no free spare cell")

    kinds = {}
    for instance, spare in spares.items():
        if spare["kind"] == "flop" or spare["kind"] in kinds:
            continue
        cell = cells[spare["cell"]]
        outputs = [pin for pin, function in cell.outputs.items() if function]
        if len(outputs) != 1:
            continue
        kinds[spare["kind"]] = Kind(spare["kind"], spare["cell"], cell.inputs, outputs[0], cell.outputs[outputs[0]])
    gate_kinds = sorted((kind for name, kind in kinds.items() if name != "buf"),
                        key=lambda kind: (len(kind.inputs) > 2, len(kind.inputs), kind.name))

    def place_of(instance):
        if instance in places:
            return places[instance]
        raise MappingError(f"instance {instance} has no place in {arguments.def_file}")

    def take_spare(kind, anchor):
        best = None
        for instance, spare in spares.items():
            if not spare["free"] or spare["kind"] != kind:
                continue
            x, y = spare["place"]
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, instance)
        if best is None:
            raise MappingError(f"no free spare of kind {kind} left")
        spares[best[1]]["free"] = False
        return best[1], best[0]

    def point_instance(key):
        body = key.split(":", 1)[1]
        return body.split("/")[0] if key.startswith(("reg:", "pin:")) else None

    # Buffered copies of each net of the layout. A spare that reads a signal
    # taps the copy whose loads have the most setup slack, since its wire
    # slows every load of the net it joins.
    copies = {}
    for instance, (cell_name, pins) in old_netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1 or instance.startswith("spare_"):
            continue
        output, function = next(iter(cell.outputs.items()))
        if not function or output not in pins or cell.inputs[0] not in pins:
            continue
        if eval(liberty_expression(function), {}, {"v": {cell.inputs[0]: 1}, "M": 1}) != 1 or \
                eval(liberty_expression(function), {}, {"v": {cell.inputs[0]: 0}, "M": 1}) != 0:
            continue
        copies.setdefault(old.resolve(pins[cell.inputs[0]]), []).append((instance, output, pins[output]))

    def tap(ref, anchor):
        if not slacks or not ref.startswith("pin:"):
            return ref
        instance, pin = ref[4:].rsplit("/", 1)
        net = old.resolve(old_netlist.instances[instance][1][pin])
        if net not in slacks:
            return ref
        options = [(slacks[net], -abs(places.get(instance, anchor)[0] - anchor[0]) - abs(places.get(instance, anchor)[1] - anchor[1]), ref)]
        queue = [(net, 0)]
        while queue:
            current, depth = queue.pop()
            for driver, output, copy in copies.get(current, []):
                copy = old.resolve(copy)
                if copy in slacks:
                    where = places.get(driver, anchor)
                    options.append((slacks[copy], -abs(where[0] - anchor[0]) - abs(where[1] - anchor[1]), f"pin:{driver}/{output}"))
                if depth < 6:
                    queue.append((copy, depth + 1))
        best = max(options)
        if best[2] != ref:
            print(f"meco: {ref} is tapped at {best[2]} ({best[0]:.1f} ps of slack against {options[0][0]:.1f})")
        return best[2]

    lines = []
    used = []
    net_count = itertools.count()
    added_candidates = []

    # new registers go into spare flops on their own clock
    flop_of = {}
    for register in new_registers:
        _, new_pins = new.netlist.instances[register]
        root, inversions = clock_root(new, new_pins.get("CLK", "$0"))
        if root is None or inversions % 2:
            raise MappingError(f"new register {register} is not clocked straight from a clock port")
        probe = dict(values)
        probe[f"reg:{register}"] = values.setdefault(f"reg:{register}", random.getrandbits(arguments.patterns)) ^ mask
        readers = [key for key, value in zip(common, new.evaluate([new.points[key] for key in common], probe, mask))
                   if value != new_values[key]]
        anchors = [place_of(point_instance(key)) for key in readers if point_instance(key)]
        anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors)) if anchors else (0.0, 0.0)
        best = None
        for instance, spare in spares.items():
            if spare["kind"] != "flop" or not spare["free"]:
                continue
            spare_root, spare_inversions = clock_root(old, old_netlist.instances[instance][1].get("CLK", "$0"))
            if spare_root != root or spare_inversions % 2:
                continue
            x, y = spare["place"]
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, instance)
        if best is None:
            raise MappingError(f"no free spare flop on {root} for {register}")
        spares[best[1]]["free"] = False
        flop_of[register] = best[1]
        output = [pin for pin in cells[spares[best[1]]["cell"]].outputs if pin in old_netlist.instances[best[1]][1]]
        if len(output) != 1:
            raise MappingError(f"spare flop {best[1]} has no single connected output")
        state = values[f"reg:{register}"]
        value = new.evaluate([new_pins[output[0]]], values, mask, new_cache)[0] if output[0] in new_pins else state
        added_candidates.append(Candidate(f"pin:{best[1]}/{output[0]}", value, f"{register} in {best[1]}", spares[best[1]]["place"]))
        print(f"meco: {register} goes into {best[1]} on {root}, {best[0]:.1f} um from its readers")

    def register_output_candidate(key):
        """A source of the new cone as a net of the layout."""
        if key.startswith("reg:") and key[4:] in flop_of:
            return None
        if key.startswith("reg:"):
            instance = key[4:]
            if instance not in old.netlist.instances:
                return None
            cell_name, pins = old.netlist.instances[instance]
            for pin in cells[cell_name].outputs:
                if pin in pins:
                    value = old.evaluate([pins[pin]], values, mask, old_cache)[0]
                    return Candidate(f"pin:{instance}/{pin}", value, key, places.get(instance))
            return None
        if key.startswith("port:"):
            return Candidate(key, values.setdefault(key, random.getrandbits(arguments.patterns)), key, None)
        if key.startswith("pin:"):
            value = values.setdefault(key, random.getrandbits(arguments.patterns))
            return Candidate(key, value, key, places.get(key[4:].split("/")[0]))
        return None

    def distinct(candidates):
        seen = set()
        kept = []
        for candidate in candidates:
            if candidate is None:
                continue
            if candidate.value in seen or candidate.value in (0, mask):
                continue
            seen.add(candidate.value)
            kept.append(candidate)
        return kept

    def old_nets_within(keys):
        """Old points whose cone reads only the given sources."""
        shifted = dict(values)
        for key in list(shifted):
            if key not in keys:
                shifted[key] = random.getrandbits(arguments.patterns)
        found = []
        names = sorted(old.points)
        first = old.evaluate([old.points[name] for name in names], values, mask, old_cache)
        second = old.evaluate([old.points[name] for name in names], shifted, mask, {})
        for name, a, b in zip(names, first, second):
            if a == b and name.startswith("reg:") and not re.match(r"reg:spare_\d+_", name):
                found.append(Candidate(f"pin:{name[4:]}/D", a, f"old D of {name[4:]}", places.get(name[4:])))
        return found

    # new registers' D first, as later points may read them
    order = [(f"reg:{register}", True) for register in new_registers] + [(key, False) for key in changed]
    for key, is_new in order:
        net = new.points[key]
        target = new.evaluate([net], values, mask, new_cache)[0]
        sources = new.support(net)
        nearest = sorted(sources.items(), key=lambda item: (item[1][0], item[0]))
        base = [] if is_new else [Candidate(f"pin:{point_instance(key)}/D" if key.startswith("reg:") else key,
                                            old_values[key], f"old {key}", places.get(point_instance(key)))]
        pool = base + [c for c in added_candidates]
        pool += [register_output_candidate(source) for source, _ in nearest[:24]]
        pool = distinct(pool)
        chosen, table = smallest_support(pool, target, mask, 4, pool[0] if base else None)
        if chosen is None:
            half = arguments.patterns / 2
            here = spares[flop_of[key[4:]]]["place"] if is_new else places.get(point_instance(key), (0.0, 0.0))
            extra = sorted(old_nets_within(set(sources)),
                           key=lambda c: (-abs((~(c.value ^ target) & mask).bit_count() - half),
                                          abs(c.place[0] - here[0]) + abs(c.place[1] - here[1]) if c.place else 0.0))
            pool = distinct(pool + extra)[:32]
            chosen, table = smallest_support(pool, target, mask, 4, pool[0] if base else None)
        if chosen is None:
            raise MappingError(f"{key}: no function of at most four nets of the layout gives its new value")
        # A net whose complement the layout has too may serve in either form.
        network = None
        forms = [[c] + [d for d in pool if d.value == c.value ^ mask][:1] for c in chosen]
        for picked in itertools.product(*[range(len(form)) for form in forms]):
            flip = sum(1 << index for index, choice in enumerate(picked) if choice)
            trial = cheapest_network(gate_kinds, {a ^ flip: v for a, v in table.items()}, len(chosen), 5)
            if trial is not None and (network is None or gates_in(trial) < gates_in(network)):
                network = trial
                flipped = [form[choice] for form, choice in zip(forms, picked)]
                flipped_table = {a ^ flip: v for a, v in table.items()}
        if network is None:
            raise MappingError(f"{key}: no network of at most five spare gates for its table {table}")
        chosen, table = flipped, flipped_table
        anchor_instance = flop_of.get(key[4:]) if is_new else point_instance(key)
        anchor = spares[anchor_instance]["place"] if is_new else place_of(anchor_instance)
        described = ", ".join(f"{c.ref} ({c.label})" for c in chosen)
        lines.append(f"# {key} over {described}")
        lines.append(f"# table {''.join(str(table.get(a, '-')) for a in range(1 << len(chosen)))}")

        def build(node):
            if node[0] == "leaf":
                return tap(chosen[node[1]].ref, anchor), chosen[node[1]].value
            if node[0] == "tie":
                return "tie", 0
            kind = kinds[node[0]]
            operands = [build(child) for child in node[1]]
            spare, distance = take_spare(kind.name, anchor)
            output = f"net:meco_{next(net_count)}"
            pins = [f"{pin}={operand}" for pin, (operand, _) in zip(kind.inputs, operands)]
            lines.append(f"gate {spare} {' '.join(pins)} {kind.output}={output}")
            used.append((spare, distance))
            value = kind.table([value for _, value in operands], mask)
            added_candidates.append(Candidate(output, value, f"{spare} for {key}", spares[spare]["place"]))
            return output, value

        result, _ = build(network)
        if is_new:
            lines.append(f"flop {flop_of[key[4:]]} D={result}")
            added_candidates.append(Candidate(result, target, f"D of {key[4:]}", anchor))
        elif key.startswith("reg:"):
            if result != f"pin:{point_instance(key)}/D":
                lines.append(f"load {point_instance(key)}/D {result}")
        elif key.startswith("pin:"):
            lines.append(f"load {key[4:]} {result}")
        else:
            raise MappingError(f"{key}: an output port cannot take a spare's output")
        print(f"meco: {key} = {network} over {described}")

    # the patched layout against the patched netlist, on fresh values
    patched = {instance: (cell, dict(pins)) for instance, (cell, pins) in old_netlist.instances.items()}
    snapshot = {}

    def ref_net(ref):
        if ref.startswith("pin:"):
            instance, pin = ref[4:].rsplit("/", 1)
            if ref not in snapshot:
                snapshot[ref] = old_netlist.instances[instance][1][pin]
            return snapshot[ref]
        if ref.startswith("port:"):
            return ref[5:]
        if ref.startswith("net:"):
            return ref
        raise MappingError(f"unknown reference {ref}")

    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split()
        for word in words[2:]:
            if "=" in word and not word.split("=", 1)[1].startswith("net:") and word.split("=", 1)[1] != "tie":
                ref_net(word.split("=", 1)[1])
        if words[0] == "load":
            ref_net("pin:" + words[1])
    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("gate", "flop"):
            cell, pins = patched[words[1]]
            for word in words[2:]:
                pin, ref = word.split("=", 1)
                pins[pin] = spares[words[1]]["tie"] if ref == "tie" else ref_net(ref)
        elif words[0] == "load":
            instance, pin = words[1].rsplit("/", 1)
            patched[instance][1][pin] = ref_net(words[2])
    check_netlist = Netlist()
    check_netlist.ports = old_netlist.ports
    check_netlist.widths = old_netlist.widths
    check_netlist.aliases = old_netlist.aliases
    check_netlist.instances = patched
    check = Design(check_netlist, cells, hold, arguments.ignore)
    for register, flop in flop_of.items():
        check.points[f"reg:{register}"] = check.points.pop(f"reg:{flop}")
    fresh = {}
    for register, flop in flop_of.items():
        fresh[f"reg:{flop}"] = fresh.setdefault(f"reg:{register}", random.getrandbits(arguments.patterns))
    keys = sorted(new.points)
    expected = new.evaluate([new.points[key] for key in keys], fresh, mask)
    missing = [key for key in keys if key not in check.points]
    if missing:
        raise MappingError(f"the patched layout lacks points {missing[:10]}")
    got = check.evaluate([check.points[key] for key in keys], fresh, mask)
    wrong = [key for key, a, b in zip(keys, expected, got) if a != b]
    if wrong:
        raise MappingError(f"the patched layout differs from the patched netlist at {len(wrong)} points: {wrong[:10]}")
    print(f"meco: the patched layout matches the patched netlist at all {len(keys)} points on {arguments.patterns} fresh values")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    farthest = max((distance for _, distance in used), default=0.0)
    print(f"meco: {len(used)} spare gates and {len(flop_of)} spare flops, the farthest {farthest:.1f} um from its point")


if __name__ == "__main__":
    try:
        main()
    except MappingError as error:
        print(f"meco: error: {error}", file=sys.stderr)
        sys.exit(1)
