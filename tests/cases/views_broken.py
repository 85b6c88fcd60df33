#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views_broken.py  :  hand-off views with one fault each
# ----------------------------------------------------------------------
# doris_chip.lef       pin spi_miso removed
# doris_chip_slow.lib  pin tuna_sd renamed tuna_sx
# report.json          sign-off's func setup slack at the slow corner 0.5 ns higher

import argparse
import json
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for name in ("doris_chip.v", "doris_chip_func.sdc", "doris_chip_slow.spef"):
        target = os.path.join(arguments.out, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(arguments.views, name)), target)

    with open(os.path.join(arguments.views, "doris_chip.lef")) as lef:
        text = lef.read()
    cut, count = re.subn(r"\n  PIN spi_miso\n.*?\n  END spi_miso", "", text, flags=re.S)
    if count != 1:
        sys.exit("views_broken: no pin spi_miso in the LEF")
    with open(os.path.join(arguments.out, "doris_chip.lef"), "w") as lef:
        lef.write(cut)

    with open(os.path.join(arguments.views, "doris_chip_slow.lib")) as lib:
        text = lib.read()
    renamed, count = re.subn(r'pin\("tuna_sd"\)', 'pin("tuna_sx")', text)
    if count != 1:
        sys.exit("views_broken: no pin tuna_sd in the Liberty model")
    with open(os.path.join(arguments.out, "doris_chip_slow.lib"), "w") as lib:
        lib.write(renamed)

    with open(arguments.report) as report:
        content = json.load(report)
    figure = "setup_slack_func_slow_1p08V_125C_ns"
    value = content["figures"][figure]
    if isinstance(value, dict):
        value["value"] += 0.5
    else:
        content["figures"][figure] = value + 0.5
    with open(os.path.join(arguments.out, "report.json"), "w") as report:
        json.dump(content, report)
    print(f"views_broken: doris_chip.lef, doris_chip_slow.lib and report.json in {arguments.out}")


if __name__ == "__main__":
    main()
