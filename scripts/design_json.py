#!/usr/bin/env python3
# ============================================================================
# design_json.py : design.json for a copy of the RTL
# ============================================================================
"""design_json.py SOURCE COPY OUT [CLOCK=PERIOD_NS ...]

Writes OUT from the design description SOURCE with every RTL and bench file
that COPY holds taken from COPY. Paths stay relative to the checkout. Each
CLOCK=PERIOD_NS sets that clock's period and target.
"""

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    source, copy, out = sys.argv[1:4]
    design = json.load(open(source))

    for setting in sys.argv[4:]:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            sys.exit(f"design_json: no clock {port}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    prefix = os.path.relpath(os.path.abspath(copy), ROOT)
    if prefix.startswith(".."):
        sys.exit(f"design_json: {copy} is outside the checkout")

    def moved(name):
        return os.path.join(prefix, name) if os.path.isfile(os.path.join(copy, name)) else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    missing = [name for name in design["files"] if not name.startswith(prefix)]
    if missing:
        sys.exit(f"design_json: RTL files not in the copy: {' '.join(missing)}")

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
