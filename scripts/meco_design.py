#!/usr/bin/env python3
"""Writes a level's design JSON with its RTL and bench taken from a patched copy."""
import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the level's design JSON")
parser.add_argument("copy", help="the patched copy of rtl/ and tb/, relative to the project")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return f"{arguments.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
