#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : removes output ports from a flat netlist
# ============================================================================
"""drop_ports.py NETLIST_IN NETLIST_OUT PORT...

The ports become internal wires, and their assigns are removed.
"""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    head_end = text.index(");") + 2
    head, body = text[:head_end], text[head_end:]
    found = set()
    for port in ports:
        pattern = rf",\s*\\?{re.escape(port)}\b(?=\s*[,)])|\b{re.escape(port)}\s*,\s*"
        head, count = re.subn(pattern, "", head, count=1)
        if count:
            found.add(port)
        body = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;\s*\n", "", body, flags=re.M)
        body = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=[^;]*;\s*\n", "", body, flags=re.M)
    missing = set(ports) - found
    if missing:
        sys.exit(f"drop_ports.py: no port {', '.join(sorted(missing))} in {source}")
    open(target, "w").write(head + body)


if __name__ == "__main__":
    main()
