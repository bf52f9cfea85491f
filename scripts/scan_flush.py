#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys
import time

WINDOW = 256
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"
PROJECT = pathlib.Path(__file__).resolve().parent.parent
SRAM_MODEL = PROJECT / "model/fakeregfile_128x64.sv"

TOKEN = re.compile(r"\\(\S+)|(\d+'[bhd][0-9a-fxz_]+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\[\d+:\d+\])|([(){},;.=])|(\S)", re.I)
CONSTANT = re.compile(r"\d+'[bhd][0-9a-fxz_]+", re.I)

# The liberty reader leaves out clock gates, so this one is written by hand.
# Its latch is open while the clock is low.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


class Failure(Exception):
    pass


def run_check(main, name):
    try:
        sys.exit(main())
    except Failure as error:
        print(f"{name} ERROR: {error}")
        sys.exit(2)


def run(command, log):
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode:
            raise Failure(f"{command[0]} failed, see {log}")


# netlist reading

def tokens(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, constant, name, bus, punct, other = match.groups()
        if other:
            raise Failure(f"{path}: unparsed character {other!r}")
        yield escaped or constant or name or bus or punct


def parse_netlist(path, modules):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Failure(f"{path}: unexpected end")
        token = stream[position]
        position += 1
        if expected and token != expected:
            raise Failure(f"{path}: expected {expected!r}, found {token!r}")
        return token

    def expression():
        if stream[position] != "{":
            return [take()]
        take("{")
        nets = expression()
        while take() == ",":
            nets += expression()
        return nets

    while position < len(stream):
        take("module")
        module = {"name": take(), "ports": {}, "insts": [], "assigns": []}
        modules[module["name"]] = module
        while take() != ";":
            pass
        while (word := take()) != "endmodule":
            if word in ("input", "output", "inout", "wire"):
                width = 1
                if stream[position].startswith("["):
                    high, low = map(int, take()[1:-1].split(":"))
                    width = abs(high - low) + 1
                while True:
                    name = take()
                    if word != "wire":
                        module["ports"][name] = (word, width)
                    if take() == ";":
                        break
            elif word == "assign":
                target = take()
                take("=")
                module["assigns"].append((target, take()))
                take(";")
            else:
                pins = {}
                inst = take()
                take("(")
                while stream[position] == ".":
                    take(".")
                    pin = take()
                    take("(")
                    nets = expression() if stream[position] != ")" else []
                    take(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    for bit, net in enumerate(reversed(nets) if len(nets) > 1 else []):
                        pins[f"{pin}[{bit}]"] = net
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                module["insts"].append((word, inst, pins))


def is_flop(master):
    return master.startswith("SDFH")


def base(name):
    return name.split("[")[0]


def loads_of(module):
    loads = {}
    for master, inst, pins in module["insts"]:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, inst, pin, pins))
    for target, source in module["assigns"]:
        loads.setdefault(source, []).append(("assign", target, "", {}))
    return loads


def buffered(loads, net, inverted=0):
    for master, inst, pin, pins in loads.get(net, []):
        if master == "assign":
            yield inst, inverted
        elif re.match(r"(BUF|HB)", master) and pin == "A":
            yield pins["Y"], inverted
        elif re.match(r"(INV|CKINV)", master) and pin == "A":
            yield pins["Y"], inverted ^ 1


# chain tracing

# Every scan element reached from a net, through buffers, inverters and
# assigns, with the inversions on the way.
def chain_sinks(module, loads, net, modules):
    sinks, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out") and module["ports"].get(base(net), ("",))[0] == "output":
            sinks.append(("port", net, inverted))
        for master, inst, pin, pins in loads.get(net, []):
            if is_flop(master) and pin == "SI":
                sinks.append(("flop", inst, inverted))
            elif master in modules and pin.startswith("scan_in"):
                sinks.append(("block", (master, inst, pin, pins), inverted))
        pending += buffered(loads, net, inverted)
    return sinks


def trace(name, start, modules, blocks):
    module = modules[name]
    if "loads" not in module:
        module["loads"] = loads_of(module)
        module["flop_outputs"] = {inst: pins.get("QN") for master, inst, pins in module["insts"] if is_flop(master)}
    loads, outputs = module["loads"], module["flop_outputs"]
    end = start.replace("scan_in", "scan_out")
    net, length, inverted, flops = start, 0, 0, set()
    while True:
        sinks = chain_sinks(module, loads, net, modules)
        if len(sinks) != 1:
            raise Failure(f"{name} {start}: net {net} after {length} flops reaches {len(sinks)} scan elements, not one")
        kind, item, flip = sinks[0]
        inverted ^= flip
        if kind == "port":
            if item != end:
                raise Failure(f"{name} {start}: ends at {item}, not {end}")
            return length, inverted
        if kind == "flop":
            if item in flops:
                raise Failure(f"{name} {start}: loops at {item}")
            flops.add(item)
            length += 1
            inverted ^= 1
            net = outputs[item]
        else:
            master, inst, pin, pins = item
            if (inst, pin) in blocks:
                raise Failure(f"{name} {start}: passes {inst} {pin} twice")
            blocks.add((inst, pin))
            block_length, block_inverted = trace(master, pin, modules, set())
            length += block_length
            inverted ^= block_inverted
            net = pins.get(pin.replace("scan_in", "scan_out"))


def scan_ports(module):
    found = []
    for port, (direction, width) in module["ports"].items():
        if direction == "input" and port.startswith("scan_in"):
            found += [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]
    return sorted(found, key=lambda port: int(re.findall(r"\d+", port)[-1]))


def flop_count(name, modules, kind=is_flop):
    count = 0
    for master, inst, pins in modules[name]["insts"]:
        if kind(master):
            count += 1
        elif master in modules:
            count += flop_count(master, modules, kind)
    return count


# shift-mode netlist

# The instances that can reach a scan output while scan_en is held at 1: a
# scan flop's D pin and a clock gate's ENA pin drop out where their SE pin is
# on scan_en or a buffered copy of it. Returns the input ports that the kept
# logic reads.
def shift_cone(module, modules, outputs, needs):
    loads = module.get("loads") or loads_of(module)
    held, pending = {"scan_en"}, ["scan_en"]
    while pending:
        for net, inverted in buffered(loads, pending.pop()):
            if not inverted and net not in held:
                held.add(net)
                pending.append(net)

    driver = {}
    for index, (master, inst, pins) in enumerate(module["insts"]):
        for pin, net in pins.items():
            if base(pin) in outputs.get(master, ()):
                driver[net] = index
    for target, source in module["assigns"]:
        driver[target] = source

    kept, assigns, inputs, seen = set(), set(), set(), set()
    pending = [chain.replace("scan_in", "scan_out") for chain in scan_ports(module)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if module["ports"].get(base(net), ("",))[0] == "input":
            inputs.add(net)
        source = driver.get(net)
        if isinstance(source, str):
            assigns.add(net)
            pending.append(source)
        elif source is not None and source not in kept:
            kept.add(source)
            master, inst, pins = module["insts"][source]
            if master in modules:
                if "scan_en" in needs[master] and pins.get("scan_en") not in held:
                    raise Failure(f"{inst}: scan_en is not held at 1")
                pending += [net for pin, net in pins.items() if pin in needs[master]]
                continue
            dropped = set()
            if pins.get("SE") in held:
                dropped = {"D", "ENA"}
            pending += [net for pin, net in pins.items() if base(pin) not in outputs[master] and pin not in dropped]
    return kept, assigns, inputs


# A hardened block is built once as a library of its own, so its copies do
# not multiply the build time.
def write_module(module, kept, assigns, block, output):
    ports = module["ports"]

    def ref(net):
        return net if CONSTANT.fullmatch(net) or base(net) in ports else f"\\{net} "

    lines = [f"module {module['name']} ({', '.join(ports)});{' /*verilator hier_block*/' if block else ''}"]
    for port, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
    nets = set(assigns)
    for target, source in module["assigns"]:
        if target in assigns:
            nets.add(source)
    for index in kept:
        nets.update(module["insts"][index][2].values())
    lines += [f"  wire {ref(net)};" for net in sorted(nets) if not CONSTANT.fullmatch(net) and base(net) not in ports]
    for index in sorted(kept):
        master, inst, pins = module["insts"][index]
        grouped = {}
        for pin, net in pins.items():
            grouped.setdefault(base(pin), []).append((pin, net))
        connections = []
        for pin, bits in grouped.items():
            if len(bits) == 1 and bits[0][0] == pin:
                connections.append(f".{pin}({ref(bits[0][1])})")
            else:
                ordered = sorted(bits, key=lambda bit: -int(bit[0][len(pin) + 1:-1]))
                connections.append(f".{pin}({{{', '.join(ref(net) for _, net in ordered)}}})")
        lines.append(f"  {master} \\{inst} ({', '.join(connections)});")
    for target, source in module["assigns"]:
        if target in assigns:
            lines.append(f"  assign {ref(target)} = {ref(source)};")
    output.write("\n".join(lines + ["endmodule", ""]))


# simulation

def cell_models(work, masters):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libraries += sorted(KIT.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
    if len(libraries) != 15:
        raise Failure(f"found {len(libraries)} of the 15 Liberty files under {KIT}")
    models = work / "cells.v"
    if not models.exists():
        reads = []
        for library in libraries:
            copy = work / library.name.removesuffix(".gz")
            opener = gzip.open if library.suffix == ".gz" else open
            with opener(library, "rt") as source:
                copy.write_text(source.read())
            reads.append(f"read_liberty -ignore_miss_func {copy}")
        script = reads + ["opt_clean -purge", f"write_verilog -noattr {models}"]
        run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log")
    text = models.read_text()
    for master in masters:
        if master.startswith("ICG") and f"module {master}(" not in text:
            text += ICG_MODEL.format(name=master)
    outputs = {}
    for chunk in re.split(r"^module ", text + SRAM_MODEL.read_text(), flags=re.M)[1:]:
        name = re.match(r"\w+", chunk).group()
        outputs[name] = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", chunk))
    missing = sorted(set(masters) - set(outputs))
    if missing:
        raise Failure(f"no model for cells {', '.join(missing[:5])}")
    (work / "models.v").write_text(text)
    return work / "models.v", outputs


def bench(work, top, module, chains):
    connections = []
    for port, (direction, width) in module["ports"].items():
        if port in ("core_clk", "ring_clk"):
            value = "clock"
        elif port == "scan_en" or port.endswith("_rst_n"):
            value = "1'b1"
        elif port.endswith("_rst"):
            value = "1'b0"
        elif port.startswith("scan_in") or port.startswith("scan_out"):
            bus = "pattern" if direction == "input" else "observed"
            name = port.replace("scan_out", "scan_in")
            bits = [chains.index(name)] if width == 1 else [chains.index(f"{name}[{bit}]") for bit in range(width)]
            value = "{" + ", ".join(f"{bus}[{bit}]" for bit in reversed(bits)) + "}"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    text = f"""`timescale 1ns/1ps
module scan_flush_tb;
  logic clock = 0;
  logic [{len(chains) - 1}:0] pattern = '0;
  wire [{len(chains) - 1}:0] observed;
  int cycles;

  always #5 clock = ~clock;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no cycle count");
    repeat (cycles) begin
      @(negedge clock);
      pattern = $urandom;
      $display("%b %b", pattern, observed);
    end
    $finish;
  end
endmodule
"""
    path = work / "scan_flush_tb.sv"
    path.write_text(text)
    return path


# The polarity at which the output repeats the input a given number of cycles
# later, over the whole observed window, or None.
def follows(sent, seen, lag):
    for inverted in (0, 1):
        if all(seen[t] == sent[t - lag] ^ inverted for t in range(lag, len(seen))):
            return inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    start_time = time.time()

    modules = {}
    for path in args.netlists:
        if not path.is_file():
            raise Failure(f"missing netlist {path}")
        parse_netlist(path, modules)
    if args.top not in modules:
        raise Failure(f"no module {args.top}")
    top = modules[args.top]
    chains = scan_ports(top)
    if not chains:
        raise Failure(f"{args.top} has no scan inputs")

    traced, failures, blocks, on_chains = {}, 0, set(), 0
    for chain in chains:
        try:
            traced[chain] = trace(args.top, chain, modules, blocks)
            on_chains += traced[chain][0]
        except Failure as error:
            print(f"chain {chain}: {error}")
    total = flop_count(args.top, modules)
    other = flop_count(args.top, modules, lambda master: master.startswith("DFF"))
    print(f"{args.top}: {total} scan flops, {on_chains} on the traced chains, {other} flops without scan")
    if len(traced) == len(chains) and on_chains != total:
        print(f"FAIL: {total - on_chains} scan flops on no chain")
        failures += 1

    args.out.mkdir(parents=True, exist_ok=True)
    masters = {master for module in modules.values() for master, _, pins in module["insts"] if pins} - set(modules)
    models, outputs = cell_models(args.out, masters)
    for name, module in modules.items():
        outputs[name] = {port for port, (direction, _) in module["ports"].items() if direction == "output"}
    netlist = args.out / "shift_mode.v"
    needs, cells = {}, 0
    with open(netlist, "w") as output:
        for name in sorted(modules, key=lambda name: name == args.top):
            kept, assigns, needs[name] = shift_cone(modules[name], modules, outputs, needs)
            write_module(modules[name], kept, assigns, name != args.top, output)
            cells += len(kept)
    print(f"shift mode keeps {cells} of {sum(len(module['insts']) for module in modules.values())} instances")

    tb = bench(args.out, args.top, top, chains)
    longest = max([length for length, _ in traced.values()] + [total // len(chains)])
    cycles = longest + WINDOW
    # The C++ optimizer would take most of the build time and gain little over
    # a few thousand cycles.
    run(["verilator", "--binary", "--timing", "--hierarchical", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
         "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--top-module", "scan_flush_tb", "-j", "4", "--Mdir", str(args.out / "obj"), "-o", "scan_flush_tb",
         str(models), str(SRAM_MODEL), str(netlist), str(tb)], args.out / "build.log")
    built = time.time()
    run([str(args.out / "obj/scan_flush_tb"), f"+cycles={cycles}"], args.out / "sim.log")
    print(f"built in {built - start_time:.0f} s, {cycles} shift cycles in {time.time() - built:.0f} s")

    rows = [line.split() for line in (args.out / "sim.log").read_text().splitlines() if re.fullmatch(r"[01]+ [01]+", line)]
    if len(rows) != cycles:
        raise Failure(f"the simulation printed {len(rows)} cycles of {cycles}")
    for index, chain in enumerate(chains):
        bit = len(chains) - 1 - index
        sent = [int(row[0][bit]) for row in rows]
        seen = [int(row[1][bit]) for row in rows]
        length, inverted = traced.get(chain, (None, None))
        if length is not None and follows(sent, seen, length) == inverted:
            polarity = "inverted" if inverted else "not inverted"
            print(f"chain {chain}: {length} flops, scan_out repeats scan_in {length} cycles later, {polarity}: PASS")
            continue
        failures += 1
        found = [lag for lag in range(1, cycles - WINDOW // 4) if follows(sent, seen, lag) is not None]
        measured = f"at a lag of {found[0]} cycles" if found else "never"
        expected = f"traced length {length}" if length is not None else "no traced length"
        print(f"chain {chain}: {expected}, scan_out follows scan_in {measured}: FAIL")
    print(f"SCAN FLUSH {'FAIL' if failures else 'PASS'} {args.top}")
    return 1 if failures else 0


if __name__ == "__main__":
    run_check(main, "SCAN FLUSH")
