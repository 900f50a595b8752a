#!/usr/bin/env python3
# ============================================================================
# make_bad_netlist.py : netlist copy with one wrong connection
# ============================================================================
"""make_bad_netlist.py gate|mask|reset|unknown|revision NETLIST OUT [SRAM]

The copy OUT has one fault:
  gate      the SE pin of SRAM's clock gate (default u_rowbuf.g_bank[5].u_sram)
            is back on its scan-enable net, so that gate ignores sram_clock_on;
  mask      test_mode no longer masks the bit;
  reset     the bit holds through a core reset;
  unknown   the output buffer of ahb_hresp takes an unknown input;
  revision  metal revision bit 0 is flipped, its buffer moved to the tie-high.

mask and reset edit spare cells by name, so they apply to release 1.2.1's
netlist only.
"""

import re
import sys

MASK_GATE = "spare_c2r7_nor2x1_r_12"
NEXT_GATE = "spare_c2r7_ao22x1_r_19"
REVISION_BIT = "u_ahb.g_metal_revision[0].u_bit"


def statement(text, instance):
    """The instance statement, as one match with the cell name in group 1."""
    name = r"\\" + re.escape(instance) + r" " if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\b"
    match = re.search(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"make_bad_netlist.py: no instance {instance}")
    return match


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(2))
    if not found:
        sys.exit(f"make_bad_netlist.py: no pin {pin} in {match.group(0)[:80]}")
    return found.group(1).strip()


def driver(text, net):
    """The statement of the cell whose Y pin drives net."""
    match = re.search(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*?)\.Y\(" + re.escape(net) + r"\)", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"make_bad_netlist.py: no driver of {net}")
    return statement(text, match.group(2).lstrip("\\"))


def reconnect(text, match, pin, net):
    """text with one pin of the matched statement moved to net."""
    body, count = re.subn(r"(\." + pin + r"\()[^()]*(\))", lambda found: found.group(1) + net + found.group(2),
                          match.group(0), count=1)
    if count != 1:
        sys.exit(f"make_bad_netlist.py: pin {pin} not changed")
    return text[:match.start()] + body + text[match.end():]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    fault, netlist, out = sys.argv[1:4]
    sram = sys.argv[4] if len(sys.argv) == 5 else "u_rowbuf.g_bank[5].u_sram"
    text = open(netlist).read()

    if fault == "gate":
        # The OR is an AO22 with both pins of a pair joined, or a NOR2 and an
        # inverter. Its A1 or A pin holds the scan-enable net.
        icg = statement(text, f"{sram}.u_clock_gate.u_icg")
        or_gate = driver(text, pin_net(icg, "SE"))
        if or_gate.group(1).startswith("INV"):
            or_gate = driver(text, pin_net(or_gate, "A"))
        if not re.match(r"(AO22|NOR2)x", or_gate.group(1)):
            sys.exit(f"make_bad_netlist.py: {sram} clock gate SE is driven by a {or_gate.group(1)}, not an OR")
        scan_enable = pin_net(or_gate, "A1" if or_gate.group(1).startswith("AO22") else "A")
        text = reconnect(text, icg, "SE", scan_enable)
        change = f"{sram} clock gate SE on {scan_enable}"
    elif fault == "mask":
        text = reconnect(text, statement(text, MASK_GATE), "B", "1'b0")
        change = f"{MASK_GATE} B (test_mode) tied low"
    elif fault == "reset":
        text = reconnect(text, statement(text, NEXT_GATE), "B2", "1'b1")
        change = f"{NEXT_GATE} B2 (the reset qualifier) tied high"
    elif fault == "unknown":
        text = reconnect(text, driver(text, "ahb_hresp"), "A", "1'bx")
        change = "ahb_hresp output buffer A unknown"
    elif fault == "revision":
        # The open tie-high may have no net of its own, so one is added.
        high = statement(text, f"{REVISION_BIT}.u_tie_high")
        high_net = pin_net(high, "H")
        if not high_net:
            high_net = "bad_revision_high"
            text = reconnect(text, high, "H", high_net)
            start = text.rfind("\n", 0, statement(text, f"{REVISION_BIT}.u_tie_high").start() + 1) + 1
            text = text[:start] + f" wire {high_net};\n" + text[start:]
        text = reconnect(text, statement(text, f"{REVISION_BIT}.u_keep"), "A", high_net)
        change = f"{REVISION_BIT}.u_keep A on {high_net} (tie-high), metal revision bit 0 flipped"
    else:
        sys.exit(f"make_bad_netlist.py: unknown fault {fault} (gate, mask, reset, unknown or revision)")

    open(out, "w").write(text)
    print(change)


if __name__ == "__main__":
    main()
