#!/usr/bin/env python3
import argparse
import gzip
import sys
from pathlib import Path

# A platform folder laid out like the installed kit, with hand-written
# cells, rules and layers, and at most one fault.
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import kit_update  # noqa: E402

SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# cells of each Liberty part: name, input pins, function, drive in kohm
PARTS = {
    "AO": [("AOI222xp33", ["A1", "A2", "B1", "B2", "C1", "C2"], "!((A1 * A2) + (B1 * B2) + (C1 * C2))", 6.0),
           ("AOI21xp5", ["A1", "A2", "B"], "(!A1 * !B) + (!A2 * !B)", 4.0)],
    "OA": [("OAI33xp33", ["A1", "A2", "A3", "B1", "B2", "B3"], "!((A1 + A2 + A3) * (B1 + B2 + B3))", 6.0),
           ("OA21x2", ["A1", "A2", "B"], "(A1 + A2) * B", 1.5)],
    "INVBUF": [("BUFx2", ["A"], "A", 1.5), ("BUFx4", ["A"], "A", 0.75),
               ("HB1xp67", ["A"], "A", 4.3), ("INVx1", ["A"], "!A", 2.0)],
    "SIMPLE": [("NAND2x1", ["A", "B"], "!(A * B)", 2.0)],
    "SEQ": [],
}

TEMPLATE = """  lu_table_template (delay_template_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 20, 80");
    index_2 ("1, 10, 20");
  }
"""


def cell_text(name, inputs, function, drive):
    pins = "".join(f"    pin ({pin}) {{\n      direction : input;\n      capacitance : 0.5;\n    }}\n" for pin in inputs)
    rows = ", \\\n".join(f'"{10 + slew / 4:.1f}, {10 + slew / 4 + 9 * drive:.1f}, {10 + slew / 4 + 19 * drive:.1f}"'
                         for slew in (5, 20, 80))
    tables = "".join(f"""        {kind} (delay_template_3x3) {{
          values ( \\
{rows} \\
          );
        }}
""" for kind in ("cell_rise", "cell_fall"))
    return f"""  cell ({name}) {{
area : 0.1
{pins}    pin (Y) {{
      direction : output;
      function : "{function}";
      timing () {{
        related_pin : "{inputs[0]}";
{tables}      }}
    }}
  }}
"""


def liberty(part, flavor, corner, fault):
    cells = ""
    for name, inputs, function, drive in PARTS[part]:
        if fault == "function" and name.startswith("AOI222") and flavor == "RVT" and corner == "FF":
            function = "!((A1 * A2) + (B1 * B2) + (C1 * C2)"
        cells += cell_text(f"{name}_ASAP7_75t_{SUFFIX[flavor]}", inputs, function, drive)
    if part == "SEQ":
        cells += f"""  cell (DFFHQNx1_ASAP7_75t_{SUFFIX[flavor]}) {{
    area : 0.3
    ff (IQN, IQNN) {{
      clocked_on : "CLK";
      next_state : "!D";
    }}
    pin (CLK) {{
      direction : input;
    }}
    pin (D) {{
      direction : input;
    }}
    pin (QN) {{
      direction : output;
      function : "IQN";
    }}
  }}
"""
    return f"/* {part} {flavor} {corner}, made for the kit update's test */\nlibrary (test_{part}_{flavor}_{corner}) {{\n  capacitive_load_unit (1,ff);\n{TEMPLATE}{cells}}}\n"


SET_RC = "".join(f"set_layer_rc -layer M{index} -resistance 1.00000E-02 -capacitance {cap}\n"
                 for index, cap in ((1, "1e-10"), (2, "1.84542E-01"), (3, "1.53955E-01"), (4, "1.89434E-01"),
                                    (5, "1.71593E-01"), (6, "1.76146E-01"), (7, "1.47030E-01")))


def rules(fault):
    text = "Extraction Rules for OpenRCX\n\nDIAGMODEL ON\n\nLayerCount 10\nDensityRate 1  0\n\nDensityModel 0\n"
    for index in range(1, 8):
        if fault == "rules" and index == 5:
            continue
        text += (f"\nMetal {index} RESOVER\nWIDTH Table 1 entries:  0.02\n\nMetal {index} RESOVER 0\n"
                 "DIST count 1 width 0.02\n0 0.02 0 0.03\nEND DIST\n"
                 f"\nMetal {index} OVER\nWIDTH Table 1 entries:  0.02\n\nMetal {index} OVER 0\n"
                 "DIST count 2 width 0.02\n0.02 1e-04 2e-05 0.03\n0.04 5e-05 3e-05 0.03\nEND DIST\n")
    return text + "END DensityModel 0\n"


LEF = "".join(f"LAYER {name}\n  TYPE {kind} ;\nEND {name}\n\n" for name, kind in
              [("M1", "ROUTING"), ("V1", "CUT"), ("M2", "ROUTING"), ("V2", "CUT"), ("M3", "ROUTING"),
               ("M4", "ROUTING"), ("M5", "ROUTING"), ("M6", "ROUTING"), ("M7", "ROUTING"),
               ("M8", "ROUTING"), ("M9", "ROUTING"), ("Pad", "ROUTING")])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lib-tcl", type=Path, required=True)
    parser.add_argument("--fault", choices=["none", "liberty", "function", "set_rc", "rules"], default="none")
    args = parser.parse_args()

    for corner, flavor, path in kit_update.flow_libraries(args.lib_tcl, args.out):
        if args.fault == "liberty" and flavor == "SLVT" and corner == "SS" and "_OA_" in path.name:
            continue
        part = path.name.split("_")[1]
        path.parent.mkdir(parents=True, exist_ok=True)
        text = liberty(part, flavor, corner, args.fault)
        if path.suffix == ".gz":
            with gzip.open(path, "wt") as file:
                file.write(text)
        else:
            path.write_text(text)
    set_rc = SET_RC
    if args.fault == "set_rc":
        set_rc = "".join(line for line in set_rc.splitlines(keepends=True) if "-layer M4 " not in line)
    (args.out / "setRC.tcl").write_text(set_rc)
    (args.out / "rcx_patterns.rules").write_text(rules(args.fault))
    (args.out / "lef").mkdir(exist_ok=True)
    (args.out / "lef/asap7_tech_1x_201209.lef").write_text(LEF)


if __name__ == "__main__":
    main()
