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

    with open(options.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
