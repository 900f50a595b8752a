#!/usr/bin/env python3
# ============================================================================
# make_bad_rtl.py : RTL copy with the col_tlast reset removed
# ============================================================================
"""make_bad_rtl.py OUT

Copies design.json's sources to OUT, drops the reset of col_tlast in the
drain's output register and writes OUT/sources.list for scripts/xcheck.py.
"""

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    out = os.path.abspath(sys.argv[1])
    os.makedirs(out, exist_ok=True)
    sources = []
    for name in json.load(open(os.path.join(ROOT, "design.json")))["files"]:
        text = open(os.path.join(ROOT, name)).read()
        if name.endswith("r2c_drain.sv"):
            text, count = re.subn(r"^\s*col_tlast\s*<=\s*1'b0;\n(?=\s*col_tid\s*<=\s*'0;)", "", text, flags=re.M)
            if count != 1:
                sys.exit("make_bad_rtl.py: the reset of col_tlast was not found once")
        target = os.path.join(out, os.path.basename(name))
        open(target, "w").write(text)
        sources.append(target)
    open(os.path.join(out, "sources.list"), "w").write("\n".join(sources) + "\n")


if __name__ == "__main__":
    main()
