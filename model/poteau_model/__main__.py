# ============================================================================
# __main__.py : recompute case folders from their input files
# ============================================================================

import argparse
import sys

from .casefile import check_folder, read_case, render_case


def main():
    parser = argparse.ArgumentParser(prog="poteau_model",
                                     description="Run the model on the inputs of each case "
                                                 "folder and compare every file.")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for folder in arguments.folders:
        problems = check_folder(folder, render_case(read_case(folder)))
        for problem in problems:
            print(problem)
        print(f"{folder}: {'FAIL' if problems else 'PASS'}")
        failed |= bool(problems)
    return 1 if failed else 0


sys.exit(main())
