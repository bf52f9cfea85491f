#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
RAISED_LAYERS = ["M2", "M3", "M4", "M5", "M6"]
CAPACITANCE_FACTOR = 1.08
BANNED_INPUTS = 6


class KitError(Exception):
    pass


# liberty files that flow/lib.tcl loads

def flow_libraries(lib_tcl, platform):
    text = lib_tcl.read_text()
    body = re.search(r"^proc kit_libraries \{corner\} \{\n(.*?)^\}", text, re.M | re.S)
    if not body:
        raise KitError(f"{lib_tcl}: no proc kit_libraries")
    folder = re.search(r"set dir \$::platform/(\S+)", body[1])
    flavors = re.search(r"foreach vt \{([^}]*)\}", body[1])
    names = re.findall(r"\$dir/(\S+)", body[1])
    if not (folder and flavors and names):
        raise KitError(f"{lib_tcl}: kit_libraries names no folder, flavors or files")
    files = []
    for corner in CORNERS:
        for flavor in flavors[1].split():
            for name in names:
                name = name.replace("${vt}", flavor).replace("${corner}", corner)
                files.append((corner, flavor, platform / folder[1] / name))
    return files


# liberty reader

STATEMENT = re.compile(r"""
    (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<end>\})
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)[ \t]*(?:;|(?=\n)|$)
  | (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^)"])*)\)[ \t]*;?
""", re.X)
SPACE = re.compile(r"\s*")


class Group:
    __slots__ = ("kind", "name", "line", "simple", "complex", "groups")

    def __init__(self, kind, name, line):
        self.kind, self.name, self.line = kind, name, line
        self.simple, self.complex, self.groups = {}, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    # comments and continuations become blanks, so that line numbers hold
    text = re.sub(r"/\*.*?\*/", lambda comment: re.sub(r"[^\n]", " ", comment[0]), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("file", path.name, 1)
    stack = [root]
    position = SPACE.match(text).end()
    line, counted = 1, 0
    while position < len(text):
        line += text.count("\n", counted, position)
        counted = position
        match = STATEMENT.match(text, position)
        if not match:
            raise KitError(f"{path}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        if match["group"]:
            group = Group(match["group"], unquote(match["group_args"]), line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["end"]:
            stack.pop()
            if not stack:
                raise KitError(f"{path}:{line}: unbalanced braces")
        elif match["simple"]:
            stack[-1].simple[match["simple"]] = unquote(match["value"])
        else:
            stack[-1].complex[match["complex"]] = match["complex_args"]
        position = SPACE.match(text, match.end()).end()
    libraries = root.children("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise KitError(f"{path}: not one complete library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text.replace("\\", " "))]


# boolean functions as truth tables: a variable's column is an integer whose
# bit k is its value in row k

class Function:
    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<constant>[01])|(?P<operator>[()!'&*|+^]))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match or match.end() == position:
                if not text[position:].strip():
                    break
                raise KitError(f"function '{text}': cannot read '{text[position:]}'")
            self.tokens.append(match["name"] or match["constant"] or match["operator"])
            position = match.end()
        self.variables = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})
        self.at = 0
        self.tree = self.parse_or()
        if self.at != len(self.tokens):
            raise KitError(f"function '{text}': cannot read past '{' '.join(self.tokens[:self.at])}'")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("|", tree, self.parse_and())
        return tree

    # a blank between two operands is an and
    def parse_and(self):
        tree = self.parse_xor()
        while self.peek() in ("&", "*") or (self.peek() is not None and self.peek() not in ("|", "+", ")", "^", "'")):
            if self.peek() in ("&", "*"):
                self.take()
            tree = ("&", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_not()
        while self.peek() == "^":
            self.take()
            tree = ("^", tree, self.parse_not())
        return tree

    def parse_not(self):
        token = self.take() if self.peek() is not None else None
        if token == "!":
            tree = ("!", self.parse_not())
        elif token == "(":
            tree = self.parse_or()
            closing = self.take() if self.peek() is not None else None
            if closing != ")":
                raise KitError(f"function '{self.text}': unbalanced parentheses")
        elif token is not None and token not in ("&", "*", "|", "+", "^", ")", "'"):
            tree = token
        else:
            raise KitError(f"function '{self.text}': operand missing")
        while self.peek() == "'":
            self.take()
            tree = ("!", tree)
        return tree

    def table(self, order):
        rows = 1 << len(order)
        ones = (1 << rows) - 1
        columns = {name: sum(1 << row for row in range(rows) if row >> index & 1) for index, name in enumerate(order)}

        def value(tree):
            if isinstance(tree, str):
                if tree in ("0", "1"):
                    return ones * int(tree)
                if tree not in columns:
                    raise KitError(f"function '{self.text}': {tree} is no input pin")
                return columns[tree]
            if tree[0] == "!":
                return ones ^ value(tree[1])
            left, right = value(tree[1]), value(tree[2])
            return {"&": left & right, "|": left | right, "^": left ^ right}[tree[0]]

        return value(self.tree)


# an AOI is the complement of an or of disjoint and-terms, an OAI that of an
# and of disjoint or-clauses: the minimal true sets of the complement, or its
# minimal false sets, are then pairwise disjoint

def minimal_sets(count, holds):
    found = []
    for subset in sorted(range(1 << count), key=lambda bits: bin(bits).count("1")):
        if holds(subset) and not any(subset & smaller == smaller for smaller in found):
            found.append(subset)
    return found


def gate_form(inputs, table):
    count = len(inputs)
    full = (1 << count) - 1
    complement = ~table & ((1 << (1 << count)) - 1)
    for index in range(count):
        for row in range(1 << count):
            if not row >> index & 1 and complement >> row & 1 and not complement >> (row | 1 << index) & 1:
                return None
    for subset in (1 << index for index in range(count)):
        if all(complement >> row & 1 == complement >> (row ^ subset) & 1 for row in range(1 << count)):
            return None
    terms = minimal_sets(count, lambda subset: complement >> subset & 1)
    clauses = minimal_sets(count, lambda subset: not complement >> (full ^ subset) & 1)

    def disjoint(groups):
        return sum(bin(group).count("1") for group in groups) == count and all(
            a & b == 0 for index, a in enumerate(groups) for b in groups[index + 1:])

    for kind, groups in (("AOI", terms), ("OAI", clauses)):
        sizes = sorted((bin(group).count("1") for group in groups), reverse=True)
        if len(groups) > 1 and sizes[0] > 1 and disjoint(groups):
            return kind + "".join(str(size) for size in sizes)
    return None


# one cell of one file

class Cell:
    def __init__(self, group, templates, path):
        self.name = group.name
        self.inputs, self.outputs = [], {}
        self.sequential = any(group.children(kind) for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"))
        where = f"{path}:{group.line}: cell {self.name}"
        for pin in group.children("pin"):
            direction = pin.simple.get("direction")
            if direction == "input":
                self.inputs.append(pin.name)
            elif direction == "output":
                self.outputs[pin.name] = pin
            elif direction not in ("inout", "internal"):
                raise KitError(f"{where}: pin {pin.name} has no direction")
        if not self.outputs:
            raise KitError(f"{where}: no output pin")
        self.functions = {}
        for name, pin in self.outputs.items():
            if "function" in pin.simple:
                try:
                    self.functions[name] = Function(pin.simple["function"])
                except KitError as error:
                    raise KitError(f"{where}: output {name}: {error}")
            elif not self.sequential:
                raise KitError(f"{where}: output {name} has no function")
        if not self.sequential:
            for name, function in self.functions.items():
                unknown = set(function.variables) - set(self.inputs) - {"0", "1"}
                if unknown:
                    raise KitError(f"{where}: output {name} reads {', '.join(sorted(unknown))}, which are no input pins")
        self.form = None
        self.identity = False
        if not self.sequential and len(self.outputs) == 1 and self.inputs:
            output = next(iter(self.outputs))
            try:
                table = self.functions[output].table(self.inputs)
            except KitError as error:
                raise KitError(f"{where}: {error}")
            if len(self.inputs) == 1:
                self.identity = table == 0b10
            else:
                self.form = gate_form(self.inputs, table)
            if self.identity:
                self.drive_resistance, self.intrinsic_delay = drive_resistance(self.outputs[output], templates, where)

    def signature(self):
        return (tuple(sorted(self.inputs)), tuple(sorted((name, function.text) for name, function in self.functions.items())))


# Drive is taken as the output's resistance, the slope of delay over load
# between the two largest loads at the fastest input slew, the weaker of
# rise and fall (ps/fF, so kohm). There the delay is linear in the load, and
# what is left of the input stage drops out.
def drive_resistance(pin, templates, where):
    arcs = pin.children("timing")
    if len(arcs) != 1:
        raise KitError(f"{where}: {len(arcs)} timing arcs at a one-input buffer")
    slopes, intrinsic = [], []
    for kind in ("cell_rise", "cell_fall"):
        tables = arcs[0].children(kind)
        if len(tables) != 1:
            raise KitError(f"{where}: no {kind} table")
        table = tables[0]
        template = templates.get(table.name)
        if template is None:
            raise KitError(f"{where}: {kind} names an unknown template {table.name}")
        axes = [template.simple.get("variable_1"), template.simple.get("variable_2")]
        if "total_output_net_capacitance" not in axes:
            raise KitError(f"{where}: {kind} has no load axis")
        load_axis = axes.index("total_output_net_capacitance")
        index = {key: numbers(table.complex.get(key) or template.complex.get(key, "")) for key in ("index_1", "index_2")}
        values = numbers(table.complex.get("values", ""))
        rows, columns = len(index["index_1"]), len(index["index_2"])
        if rows * columns != len(values) or min(rows, columns) < 2:
            raise KitError(f"{where}: {kind} has {len(values)} values for a {rows} x {columns} table")
        grid = [values[row * columns:(row + 1) * columns] for row in range(rows)]
        loads = index[f"index_{load_axis + 1}"]
        if load_axis == 1:
            delays = grid[0]
        else:
            delays = [grid[row][0] for row in range(rows)]
        slopes.append((delays[-1] - delays[-2]) / (loads[-1] - loads[-2]))
        intrinsic.append(delays[0])
    return max(slopes), max(intrinsic)


def read_cells(path):
    library = read_liberty(path)
    templates = {group.name: group for group in library.groups if group.kind.endswith("_template")}
    cells = {}
    for group in library.children("cell"):
        cells[group.name] = Cell(group, templates, path)
    if not cells:
        raise KitError(f"{path}: no cells")
    return cells


# every cell in every corner, with one set of pins and functions

def read_kit(files):
    kit = {}
    for corner, flavor, path in files:
        if not path.is_file():
            raise KitError(f"{path}: missing")
        for name, cell in read_cells(path).items():
            kit.setdefault(name, {"flavor": flavor, "corners": {}})
            entry = kit[name]
            if entry["flavor"] != flavor:
                raise KitError(f"{path}: cell {name} is also in a {entry['flavor']} file")
            if corner in entry["corners"]:
                raise KitError(f"{path}: cell {name} is defined twice at {corner}")
            first = next(iter(entry["corners"].values()), None)
            if first and first.signature() != cell.signature():
                raise KitError(f"{path}: cell {name} has other pins or functions than at {next(iter(entry['corners']))}")
            entry["corners"][corner] = cell
    for name, entry in kit.items():
        missing = [corner for corner in CORNERS if corner not in entry["corners"]]
        if missing:
            raise KitError(f"cell {name} ({entry['flavor']}) is missing at {', '.join(missing)}")
    return kit


def banned_gates(kit):
    patterns = {}
    for name, entry in sorted(kit.items()):
        cell = entry["corners"]["TT"]
        if cell.form and len(cell.inputs) >= BANNED_INPUTS:
            patterns.setdefault(cell.form, []).append(name)
    return patterns


# The HB cells have the function of a buffer too, but they are the kit's
# hold (delay) cells. The four share one output stage and differ only in
# delay, so no drive ranking can single one out, and the flow frees them
# for hold repair alone. They are set apart here, once the Liberty shows
# that they still share one drive.
DELAY_CELL = re.compile(r"HB\d")


def weakest_buffer(kit, flavor):
    ranking, delay_cells = {}, {}
    for corner in CORNERS:
        identity = [entry["corners"][corner] for name, entry in kit.items()
                    if entry["flavor"] == flavor and entry["corners"][corner].identity]
        delay_cells[corner] = [cell for cell in identity if DELAY_CELL.match(cell.name)]
        buffers = [cell for cell in identity if not DELAY_CELL.match(cell.name)]
        if not buffers:
            raise KitError(f"no {flavor} buffer at {corner}")
        ranking[corner] = sorted(buffers, key=lambda cell: -cell.drive_resistance)
        drives = [cell.drive_resistance for cell in delay_cells[corner]]
        if drives and max(drives) > 1.01 * min(drives):
            raise KitError(f"the {flavor} delay cells no longer share one drive at {corner} "
                           f"({min(drives):.3f} to {max(drives):.3f} kohm), so setting them apart needs review")
    return ranking, delay_cells


# layer RC of the flow

def raise_set_rc(text):
    found = {}

    def raised(match):
        layer = match["layer"]
        if layer not in RAISED_LAYERS:
            return match[0]
        if layer in found:
            raise KitError(f"setRC.tcl: {layer} is set twice")
        old = match["value"]
        mantissa = re.split("[eE]", old)[0]
        digits = len(mantissa.split(".")[1]) if "." in mantissa else 5
        new = f"{float(old) * CAPACITANCE_FACTOR:.{digits}E}"
        found[layer] = (old, new)
        return match[0][:match.start("value") - match.start()] + new + match[0][match.end("value") - match.start():]

    pattern = re.compile(r"^set_layer_rc -layer (?P<layer>\S+) .*-capacitance (?P<value>\S+)", re.M)
    text = pattern.sub(raised, text)
    missing = [layer for layer in RAISED_LAYERS if layer not in found]
    if missing:
        raise KitError(f"setRC.tcl: no set_layer_rc -capacitance for {', '.join(missing)}")
    return text, found


# OpenRCX rules number the routing layers of the technology LEF from 1. Each
# table under 'Metal N OVER ...', 'Metal N UNDER ...' (also 'OVER i UNDER j')
# and 'Metal N DIAGUNDER ...' holds rows of spacing, coupling capacitance,
# fringe capacitance and resistance, per um of wire on layer N. The second
# and third fields of those rows are raised. RESOVER tables hold two
# spacings, a zero and a resistance, and are left as they are.

def routing_layers(tech_lef):
    layers, current = [], None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current and current not in layers:
            layers.append(current)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
            current = None
    if not layers:
        raise KitError(f"{tech_lef}: no routing layers")
    return layers


def raise_rules(text, layers):
    count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not count:
        raise KitError("rcx rules: no LayerCount")
    if int(count[1]) != len(layers):
        raise KitError(f"rcx rules: LayerCount {count[1]}, the technology LEF has {len(layers)} routing layers")
    numbers_of = {layer: str(index + 1) for index, layer in enumerate(layers)}
    missing = [layer for layer in RAISED_LAYERS if layer not in numbers_of]
    if missing:
        raise KitError(f"technology LEF: no routing layer {', '.join(missing)}")
    raised = {numbers_of[layer]: layer for layer in RAISED_LAYERS}
    changes = {layer: {"tables": 0, "rows": 0, "first": None} for layer in RAISED_LAYERS}
    out, layer, in_table, title = [], None, False, None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"]:
            layer = None
            if len(words) >= 4 and words[2] in ("OVER", "UNDER", "DIAGUNDER") and words[1] in raised:
                layer = raised[words[1]]
                title = " ".join(words)
        elif words[:1] == ["DIST"] and layer:
            in_table = True
            changes[layer]["tables"] += 1
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and layer and len(words) == 4:
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise KitError(f"rcx rules: cannot read the row '{line.strip()}'")
            new = [values[1] * CAPACITANCE_FACTOR, values[2] * CAPACITANCE_FACTOR]
            if changes[layer]["first"] is None:
                changes[layer]["first"] = (title, values[0], values[1] + values[2], new[0] + new[1])
            changes[layer]["rows"] += 1
            line = f"{words[0]} {new[0]:.6g} {new[1]:.6g} {words[3]}\n"
        elif in_table and layer:
            raise KitError(f"rcx rules: cannot read the row '{line.strip()}'")
        out.append(line)
    empty = [layer for layer in RAISED_LAYERS if not changes[layer]["tables"]]
    if empty:
        raise KitError(f"rcx rules: no capacitance table for {', '.join(empty)}")
    return "".join(out), changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7")
    parser.add_argument("--lib-tcl", type=Path, default=Path(__file__).resolve().parent.parent / "flow/lib.tcl")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    platform = args.platform

    try:
        files = flow_libraries(args.lib_tcl, platform)
        flavors = sorted({flavor for _, flavor, _ in files})
        print(f"kit: {len(files)} Liberty files, corners {' '.join(CORNERS)}, flavors {' '.join(flavors)}")
        kit = read_kit(files)
        print(f"kit: {len(kit)} cells, each at every corner with one set of pins and functions")

        # banned gates
        patterns = banned_gates(kit)
        for pattern, names in sorted(patterns.items()):
            inputs = len(kit[names[0]]["corners"]["TT"].inputs)
            print(f"banned {pattern} ({inputs} inputs): {len(names)} cells: {' '.join(names)}")
        gates = sorted(name for names in patterns.values() for name in names)
        if not gates:
            raise KitError("no AOI or OAI cell with six or more inputs")

        # banned buffer
        if "SLVT" not in flavors:
            raise KitError("the flow loads no SLVT Liberty")
        ranking, delay_cells = weakest_buffer(kit, "SLVT")
        for corner in CORNERS:
            print(f"SLVT buffers at {corner}, drive resistance in kohm: " +
                  ", ".join(f"{cell.name} {cell.drive_resistance:.3f}" for cell in ranking[corner]))
            print(f"SLVT delay cells set apart at {corner}, drive resistance and least delay: " +
                  ", ".join(f"{cell.name} {cell.drive_resistance:.3f} kohm {cell.intrinsic_delay:.1f} ps"
                            for cell in delay_cells[corner]))
        chosen = {corner: ranking[corner][0].name for corner in CORNERS}
        if len(set(chosen.values())) != 1:
            raise KitError(f"the weakest SLVT buffer differs between corners: {chosen}")
        buffer = chosen["TT"]
        print(f"banned buffer: {buffer}, the highest drive resistance of the SLVT buffers at every corner")

        # layer RC
        set_rc, layer_changes = raise_set_rc((platform / "setRC.tcl").read_text())
        for layer, (old, new) in layer_changes.items():
            print(f"setRC.tcl {layer}: capacitance {old} -> {new}")
        layers = routing_layers(platform / "lef/asap7_tech_1x_201209.lef")
        rules, rule_changes = raise_rules((platform / "rcx_patterns.rules").read_text(), layers)
        for layer, change in rule_changes.items():
            title, spacing, old, new = change["first"]
            print(f"rcx_patterns.rules {layer}: coupling and fringe of {change['rows']} rows in {change['tables']} tables; "
                  f"'{title}' at {spacing:g} um: coupling plus fringe {old:.6g} -> {new:.6g} pF/um")
    except (KitError, OSError, EOFError, ValueError) as error:
        print(f"kit update: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    outputs = {"banned.txt": "".join(f"{name}\n" for name in gates + [buffer]),
               "setRC.tcl": set_rc, "rcx_patterns.rules": rules}
    for name, text in outputs.items():
        temporary = args.out / f".{name}.new"
        temporary.write_text(text)
        temporary.replace(args.out / name)
        print(f"wrote {args.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
