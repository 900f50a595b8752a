#!/usr/bin/env python3
# ============================================================================
# make_bad_netlist.py : netlist copy with one scan chain broken
# ============================================================================
"""make_bad_netlist.py si|se|clock|sync WORK OUT

WORK is the folder of a scan-flush run (r2c.v and chains.json). The copy
OUT has one fault:
  si     chain 3 skips a flop: the SI pin of flop 1000 takes the SI net of
         flop 999, so the chain is one flop short;
  se     the SE pin of flop 1500 of chain 5 is tied low, so that flop
         captures its functional input in shift;
  clock  flop 50 of chain 7 takes its clock from the core_clk net of
         flop 0 of chain 0;
  sync   the last flop of chain 7 is renamed as the first stage of a
         synchronizer.
"""

import json
import re
import sys


def pin_pattern(instance, pin):
    """The connection of pin in the instance statement, as one match."""
    return re.compile(r"((?<=\s)\\?" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\()([^()]*)(\))", re.S)


def main():
    fault, work, out = sys.argv[1:]
    text = open(f"{work}/r2c.v").read()
    chains = json.load(open(f"{work}/chains.json"))["chains"]

    if fault == "si":
        flops = chains[3]["flops"]
        skipped, target = flops[999], flops[1000]
        source = pin_pattern(skipped, "SI").search(text)
        if not source:
            sys.exit(f"make_bad_netlist.py: no SI pin on {skipped}")
        text, count = pin_pattern(target, "SI").subn(lambda match: match.group(1) + source.group(2) + match.group(3),
                                                      text, count=1)
    elif fault == "se":
        target = chains[5]["flops"][1500]
        text, count = pin_pattern(target, "SE").subn(lambda match: match.group(1) + "1'b0" + match.group(3),
                                                      text, count=1)
    elif fault == "clock":
        target = chains[7]["flops"][50]
        source = pin_pattern(chains[0]["flops"][0], "CLK").search(text)
        if not source:
            sys.exit("make_bad_netlist.py: no CLK pin on the first flop of chain 0")
        text, count = pin_pattern(target, "CLK").subn(lambda match: match.group(1) + source.group(2) + match.group(3),
                                                       text, count=1)
    elif fault == "sync":
        target = chains[7]["flops"][-1]
        text, count = re.subn(r"(?<=\s)\\?" + re.escape(target) + r"(?=\s+\()",
                              lambda match: "\\u_ahb.u_spare_sync.stage1_q ", text, count=1)
    else:
        sys.exit(f"make_bad_netlist.py: unknown fault {fault} (si, se, clock or sync)")
    if count != 1:
        sys.exit(f"make_bad_netlist.py: no pin changed on {target}")
    open(out, "w").write(text)
    print(f"{fault}: changed {target}")


if __name__ == "__main__":
    main()
