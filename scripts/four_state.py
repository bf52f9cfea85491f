#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import time

from scan_flush import ICG_MODEL, PROJECT, SRAM_MODEL, Failure, run, run_check

BENCH = PROJECT / "scripts/four_state_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=PROJECT, help="folder that holds the RTL named in design.json")
    args = parser.parse_args()
    start = time.time()

    design = json.loads((PROJECT / "design.json").read_text())
    files = [args.root / name for name in design["files"]]
    for path in files + [SRAM_MODEL, BENCH]:
        if not path.is_file():
            raise Failure(f"missing file {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    clock_gate = args.out / "ICGx1_ASAP7_75t_L.v"
    clock_gate.write_text(ICG_MODEL.format(name="ICGx1_ASAP7_75t_L"))

    # Processes are lowered with no optimization pass, so an unknown value is
    # never folded to a constant.
    converted = args.out / f"{design['top']}.v"
    script = [
        f"read_verilog -lib -sv {SRAM_MODEL} {clock_gate}",
        f"read_slang --top {design['top']} " + " ".join(map(str, files)),
        f"hierarchy -top {design['top']}",
        "proc -noopt",
        f"write_verilog -noattr {converted}",
    ]
    run(["yosys", "-q", "-p", "; ".join(script)], args.out / "convert.log")
    if re.search(r"\binitial\b", converted.read_text()):
        raise Failure(f"{converted} gives registers an initial value")

    binary = args.out / "four_state.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb",
         str(clock_gate), str(SRAM_MODEL), str(converted), str(BENCH)], args.out / "build.log")
    log = args.out / "sim.log"
    try:
        run(["vvp", "-n", str(binary)], log)
    finally:
        lines = log.read_text().splitlines() if log.exists() else []
        failed = [line for line in lines if re.match(r"ERROR: \S+:\d+:", line)]
        shown = [line for line in lines if re.match(r"(X:|ERROR|FOUR STATE|SRAM row|\d+ descriptors)", line)
                 and not re.match(r"ERROR: \S+:\d+:", line)]
        print("\n".join(shown[:30] + (["..."] + shown[-3:] if len(shown) > 33 else shown[30:])))
        if failed:
            print(f"{len(failed)} assertion failures in the RTL, first at {failed[0].split()[1]}")
    print(f"four-state run in {time.time() - start:.0f} s")

    verdicts = [line for line in lines if line.startswith("FOUR STATE")]
    if not verdicts:
        raise Failure(f"no verdict in {log}")
    problems = [line for line in lines if re.search(r"error|assert|fatal|^X:", line, re.I)]
    return 0 if verdicts[-1] == "FOUR STATE PASS" and not problems else 1


if __name__ == "__main__":
    run_check(main, "FOUR STATE")
