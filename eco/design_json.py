#!/usr/bin/env python3
# ==============================================================================
# design_json.py    Design description of a patched copy
# ==============================================================================
"""Write the design description of the patched copy, with its own files.

The copy stands in a folder below the project's root, so every file, include
folder and data folder of the RTL, the testbench and the model is prefixed
with that folder, and each testbench run reads its cases from there.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="design.json of the patched copy")
    parser.add_argument("--folder", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--period-ns", type=float,
                        help="core clock period of a speed grade; cfg_clk runs at twice it")
    options = parser.parse_args()

    with open(options.source) as source:
        design = json.load(source)
    folder = options.folder.rstrip("/") + "/"

    def moved(paths):
        return [folder + path for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = moved(bench[key])
    bench["plusargs"] = [f"{plusargs} +cases={folder}tests/cases" for plusargs in bench["plusargs"]]
    design["model"] = folder + design["model"]

    # The testbench takes the core clock's period from the first clock.
    if options.period_ns is not None:
        periods = {"clk": options.period_ns, "cfg_clk": 2 * options.period_ns}
        for clock in design["clocks"]:
            if clock["port"] not in periods:
                sys.exit(f"design_json: no period for clock {clock['port']}")
            period = round(periods.pop(clock["port"]), 6)
            clock["period_ns"] = period
            clock["target_ns"] = period
        if periods:
            sys.exit(f"design_json: clocks {sorted(periods)} missing from {options.source}")

    with open(options.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
