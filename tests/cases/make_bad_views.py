#!/usr/bin/env python3
# ============================================================================
# make_bad_views.py : hand-off views and pins with planted faults
# ============================================================================
"""make_bad_views.py GOOD BAD DEF

Copies the LEF and the five Liberty files of GOOD into BAD with:
  the pin row_tvalid moved 5.04 um north along the west edge (LEF);
  the ground pin VSS on M8 instead of M9 (LEF);
  the setup of row_tdata[0] to core_clk 15 ps longer (func at SS);
  the port ahb_hrdata[31] left out (shift at FF).
Writes BAD/r2c_pins.def, the outline and pins of DEF with row_tvalid on the
east edge, for the pin order check.
"""

import os
import re
import shutil
import sys

LIBRARIES = ["r2c_func_ss.lib", "r2c_func_tt.lib", "r2c_func_ff.lib", "r2c_shift_ss.lib", "r2c_shift_ff.lib"]


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"make_bad_views: {what} not found")
    return text


def pin_block(text, name):
    """Start and end of a Liberty pin group, braces counted."""
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"make_bad_views: pin {name} not found")
    depth, index = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return text[:start].rfind("\n") + 1, index + 1


def main():
    good, bad, def_file = sys.argv[1:]
    os.makedirs(bad, exist_ok=True)
    for name in LIBRARIES:
        shutil.copy(os.path.join(good, name), bad)

    # LEF: a moved signal pin, the ground pin off the supply layer
    lef = open(os.path.join(good, "r2c.lef")).read()
    lef = replace_once(lef, r"(PIN row_tvalid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                       lambda m: m.group(1) + " ".join([m.group(2), f"{float(m.group(3)) + 5.04:g}",
                                                        m.group(4), f"{float(m.group(5)) + 5.04:g}"]),
                       "row_tvalid in the LEF")
    lef = replace_once(lef, r"(PIN VSS\n.*?LAYER )M9", r"\1M8", "VSS in the LEF")
    open(os.path.join(bad, "r2c.lef"), "w").write(lef)

    # func at SS: a longer setup arc
    path = os.path.join(bad, "r2c_func_ss.lib")
    text = open(path).read()
    start, end = pin_block(text, "row_tdata[0]")
    block = text[start:end]
    setup = block.index("timing_type : setup_rising")
    values = block.index("values(", setup)
    closing = block.index(");", values)
    longer = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) + 15:.2f}", block[values + 7:closing])
    text = text[:start] + block[:values + 7] + longer + block[closing:] + text[end:]
    open(path, "w").write(text)

    # shift at FF: a port left out
    path = os.path.join(bad, "r2c_shift_ff.lib")
    text = open(path).read()
    start, end = pin_block(text, "ahb_hrdata[31]")
    open(path, "w").write(text[:start] + text[end:])

    # DEF: a row input on the column edge
    kept, inside, die_x = [], False, None
    with open(def_file) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                die_x = int(re.findall(r"-?\d+", line)[2])
            if line.startswith("PINS "):
                inside = True
            if inside or line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
                kept.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(kept) + "END DESIGN\n"
    text = replace_once(text, r"(- row_tvalid .*?\+ (?:FIXED|PLACED) \( )-?\d+", lambda m: m.group(1) + str(die_x - 42),
                        "row_tvalid in the DEF")
    open(os.path.join(bad, "r2c_pins.def"), "w").write(text)

    print(f"make_bad_views: four faults planted in the views and one in the pins of {bad}")


if __name__ == "__main__":
    main()
