#!/usr/bin/env python3
# ============================================================================
# bad_netlist.py : release netlist copy with one wrong connection
# ============================================================================
"""bad_netlist.py gate|mask|reset|masked NETLIST OUT [SRAM]

The copy OUT has one fault:
  gate    the SE pin of SRAM's clock gate (default u_rowbuf.g_bank[5].u_sram)
          takes the scan enable of the sram_clock_on flop, so that gate
          ignores sram_clock_on;
  mask    every pin on the port test_mode is tied low, so that test_mode
          no longer masks the bit;
  reset   the sram_clock_on flop's D is ORed with its own state, so that
          the bit holds through a core reset;
  masked  row bank 0's SRAM gate and the walker 0 register gate swap their
          SE nets, for the scan capture test.

Each release is synthesized and laid out anew in every run, so the
edits are made at cells whose names come from the RTL.
"""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from make_bad_netlist import pin_net, reconnect, statement  # noqa: E402

BIT_FLOP = re.compile(r"^\s*\w+\s+\\(u_ahb\.sram_clock_on_q\$_DFF\w*)\s", flags=re.M)
REGISTER_GATE = "g_walker[0].u_walker.u_clock_gate.u_icg"


def bit_flop(text):
    """Name of the sram_clock_on flop, whose suffix gives its kind."""
    found = BIT_FLOP.search(text)
    if not found:
        sys.exit("bad_netlist.py: no sram_clock_on flop")
    return found.group(1)


def gate_of(sram):
    return f"{sram}.u_clock_gate.u_icg"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    fault, netlist, out = sys.argv[1:4]
    sram = sys.argv[4] if len(sys.argv) == 5 else "u_rowbuf.g_bank[5].u_sram"
    text = open(netlist).read()

    if fault == "gate":
        scan_enable = pin_net(statement(text, bit_flop(text)), "SE")
        text = reconnect(text, statement(text, gate_of(sram)), "SE", scan_enable)
        change = f"{sram} clock gate SE on {scan_enable}"
    elif fault == "mask":
        text, count = re.subn(r"(\.\w+\()\s*test_mode\s*(\))", r"\g<1>1'b0\g<2>", text)
        if count == 0:
            sys.exit("bad_netlist.py: no pin on test_mode")
        change = f"{count} pins on test_mode tied low"
    elif fault == "reset":
        flop_name = bit_flop(text)
        flop = statement(text, flop_name)
        data = pin_net(flop, "D")
        state = pin_net(flop, "QN")
        cells = (f" wire bad_hold_state;\n wire bad_hold_next;\n"
                 f" INVx1_ASAP7_75t_R bad_hold_inverter (.A({state}),\n    .Y(bad_hold_state));\n"
                 f" OR2x2_ASAP7_75t_R bad_hold_or (.A({data}),\n    .B(bad_hold_state),\n    .Y(bad_hold_next));\n")
        text = reconnect(text, flop, "D", "bad_hold_next")
        start = statement(text, flop_name).start()
        start = text.rfind("\n", 0, start + 1) + 1
        text = text[:start] + cells + text[start:]
        change = f"{flop_name} D is {data} ORed with its own state"
    elif fault == "masked":
        bank = gate_of("u_rowbuf.g_bank[0].u_sram")
        bank_enable = pin_net(statement(text, bank), "SE")
        register_enable = pin_net(statement(text, REGISTER_GATE), "SE")
        text = reconnect(text, statement(text, bank), "SE", register_enable)
        text = reconnect(text, statement(text, REGISTER_GATE), "SE", bank_enable)
        change = f"gate {bank}\ngate {REGISTER_GATE}"
    else:
        sys.exit(f"bad_netlist.py: unknown fault {fault} (gate, mask, reset or masked)")

    open(out, "w").write(text)
    print(change)


if __name__ == "__main__":
    main()
