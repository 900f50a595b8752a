#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces the scan chains of a flat netlist
# ============================================================================
"""scan_chains.py --netlist V --models F... --stitch-log LOG --out DIR [--used-spares LIST]

Walks each chain back from scan_out[k] to scan_in[k] over SI pins, buffers
and inverters, and checks its length, clock and end flop. Writes
DIR/chains.json and the testbench's plusargs in DIR/chains.args. With
LIST, the spare cells that a metal-only change connects, the spare flops
named there are the functional flops allowed off the chains, and every
other spare flop must keep its D on a tie cell.
"""

import argparse
import json
import re
import sys

CHAINS = 8
CHAIN_CLOCK = ["core_clk"] * 7 + ["hclk"]
STAGE_NAME = re.compile(r"\.stage([12])_q\b")
SPARE_PREFIX = "spare_"


def read_directions(files):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for name in files:
        text = open(name, errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*?)(?=;|\binput\b|\)\s*;)", body):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                pins.update(re.findall(r"[A-Za-z_]\w*", declaration))
            outputs[module] = pins
    return outputs


def read_netlist(path):
    """Instances (name -> cell, pins), assigns and the top's ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    instances = {}
    assigns = {}
    ports = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(identifier + r"\s+" + identifier + r"\s*\((.*)\)$", statement, flags=re.S)
        if match and match.group(1) not in ("module", "wire", "reg", "input", "output"):
            cell, name, body = match.groups()
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
            instances[name.lstrip("\\")] = (cell, pins)
    return instances, assigns, ports


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.assigns, self.ports = read_netlist(path)
        self.drivers = {}
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                if pin in outputs[cell] and net:
                    self.drivers[net.strip()] = (name, pin)
        self.missing_models = sorted(missing)

    def driver(self, net):
        """(instance, pin), ('port', name) or None for a net."""
        for _ in range(16):
            if net in self.ports and self.ports[net] == "input":
                return ("port", net)
            if net in self.drivers:
                return self.drivers[net]
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                return ("constant", net)
            return None
        return None

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin, "").strip()

    def clock_root(self, name):
        """The clock port behind a flop's CLK, through buffers and clock gates."""
        net = self.pin(name, "CLK")
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            cell = self.cell(source[0])
            if re.match(r"(BUF|INV|HB)", cell):
                net = self.pin(source[0], "A")
            elif cell.startswith("ICG"):
                net = self.pin(source[0], "CLK")
            else:
                return None
        return None


def from_port(netlist, net, port):
    """Whether net is the port itself or comes from it through buffers and
    an even number of inverters (repair can pair inverters on a long net)."""
    inverters = 0
    for _ in range(64):
        source = netlist.driver(net)
        if source is None:
            return False
        if source[0] == "port":
            return source[1] == port and inverters % 2 == 0
        if source[0] == "constant" or not re.match(r"(BUF|HB|INV)", netlist.cell(source[0])):
            return False
        if netlist.cell(source[0]).startswith("INV"):
            inverters += 1
        net = netlist.pin(source[0], "A")
    return False


def trace(netlist, index):
    """Flops of chain index from scan_in to scan_out, inverter count, faults."""
    faults = []
    flops = []
    inverters = 0
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        source = netlist.driver(net)
        if source is None:
            faults.append(f"net {net} has no driver")
            break
        if source[0] in ("port", "constant"):
            if source[1] != f"scan_in[{index}]":
                faults.append(f"chain starts at {source[1]}, not scan_in[{index}]")
            break
        name, pin = source
        if name in seen:
            faults.append(f"loop at {name}")
            break
        seen.add(name)
        cell = netlist.cell(name)
        if re.match(r"(BUF|HB)", cell):
            net = netlist.pin(name, "A")
        elif cell.startswith("INV"):
            inverters += 1
            net = netlist.pin(name, "A")
        elif cell.startswith("AND2") and from_port(netlist, netlist.pin(name, "B"), "scan_en"):
            # The gate that holds scan_out at 0 in functional mode passes
            # the chain while scan_en is 1.
            net = netlist.pin(name, "A")
        elif cell.startswith("AND2") and from_port(netlist, netlist.pin(name, "A"), "scan_en"):
            net = netlist.pin(name, "B")
        elif cell.startswith("SDF") and pin == "QN":
            flops.append(name)
            inverters += 1
            net = netlist.pin(name, "SI")
        else:
            faults.append(f"path passes through {cell} {name}.{pin}")
            break
    flops.reverse()
    return flops, inverters, faults


def stitch_lengths(log):
    """The chain lengths that the stitch step printed."""
    lengths = None
    for line in open(log):
        match = re.search(r"scan_stitch: chain lengths ([\d ]+)", line)
        if match:
            lengths = [int(word) for word in match.group(1).split()]
    return lengths


def read_used_spares(path):
    """Spare cell names of a used-spares list, one a line, # for comments."""
    names = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


def tied_low(netlist, name, pin):
    source = netlist.driver(netlist.pin(name, pin))
    return source is not None and source[0] not in ("port", "constant") \
        and netlist.cell(source[0]).startswith("TIELO")


def check(netlist_path, models, stitch_log, out, used_spares=None):
    """Traces and checks every chain; returns the chains, the scan flop
    count and the faults, and writes the files for the testbench to out.
    used_spares is the path of a used-spares list, or None."""
    netlist = Netlist(netlist_path, read_directions(models))
    faults = []
    if netlist.missing_models:
        faults.append(f"cells without a model: {' '.join(netlist.missing_models)}")

    try:
        expected = stitch_lengths(stitch_log)
    except OSError as error:
        expected = None
        faults.append(f"no stitch report: {error}")
    if expected is None or len(expected) != CHAINS:
        faults.append(f"no line of {CHAINS} chain lengths in {stitch_log}")
        expected = [0] * CHAINS

    # Trace and check each chain
    chains = []
    owner = {}
    for index in range(CHAINS):
        flops, inverters, chain_faults = trace(netlist, index)
        wanted_clock = CHAIN_CLOCK[index]
        for position, name in enumerate(flops):
            clock = netlist.clock_root(name)
            if clock != wanted_clock:
                chain_faults.append(f"flop {position} {name} is clocked by {clock}, not {wanted_clock}")
            if STAGE_NAME.search(name):
                chain_faults.append(f"flop {position} {name} is a synchronizer stage")
            if name in owner:
                chain_faults.append(f"flop {name} is also on chain {owner[name]}")
            owner[name] = index
        if flops and STAGE_NAME.search(flops[-1]):
            chain_faults.append(f"chain ends on synchronizer stage {flops[-1]}")
        if inverters % 2 != expected[index] % 2:
            chain_faults.append(f"{inverters} inversions on the path, an odd number more than the stitch "
                                f"report's {expected[index]} flops")
        if len(flops) != expected[index]:
            chain_faults.append(f"{len(flops)} flops, the stitch report gives {expected[index]}")
        chains.append({
            "index": index,
            "clock": wanted_clock,
            "length": len(flops),
            "expected": expected[index],
            "inverting": inverters % 2,
            "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None,
            "faults": chain_faults,
            "flops": flops,
        })
        shown = chain_faults[:5]
        if len(chain_faults) > len(shown):
            shown.append(f"and {len(chain_faults) - len(shown)} more")
        faults += [f"chain {index}: {fault}" for fault in shown]

    # Scan flops left off every chain
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    # Flops without scan: the synchronizer stages and the spare flops only,
    # and no spare on a chain
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("DFF")]
    spares = [name for name in plain_flops if name.startswith(SPARE_PREFIX)]
    others = [name for name in plain_flops if not name.startswith(SPARE_PREFIX) and not STAGE_NAME.search(name)]
    if others:
        faults.append(f"{len(others)} flops without scan that are neither synchronizer stages nor spares, "
                      f"first {others[0]}")
    chained_spares = [name for name in owner if name.startswith(SPARE_PREFIX)]
    if chained_spares:
        faults.append(f"spare flop {chained_spares[0]} is on chain {owner[chained_spares[0]]}")

    # Spare flops in use: exactly the listed ones, each off the tie cells
    functional = []
    if used_spares is not None:
        try:
            listed = read_used_spares(used_spares)
        except OSError as error:
            listed = []
            faults.append(f"no used-spares list: {error}")
        for name in listed:
            if name not in netlist.instances:
                faults.append(f"listed spare {name} is not in the netlist")
        functional = [name for name in spares if name in listed]
        for name in functional:
            if tied_low(netlist, name, "D"):
                faults.append(f"spare flop {name} is listed as used, but its D is tied low")
        for name in spares:
            if name not in listed and not tied_low(netlist, name, "D"):
                faults.append(f"spare flop {name} is in use (D on {netlist.pin(name, 'D') or 'nothing'}), "
                              f"but not listed")

    with open(f"{out}/chains.json", "w") as handle:
        json.dump({"netlist": netlist_path, "scan_flops": len(scan_flops), "spare_flops": len(spares),
                   "functional_spare_flops": functional, "chains": chains, "faults": faults}, handle, indent=2)

    # The testbench shifts the stitch report's lengths, not the traced ones,
    # so that a netlist that disagrees with the report also fails in simulation.
    with open(f"{out}/chains.args", "w") as handle:
        for chain in chains:
            handle.write(f"+length{chain['index']}={chain['expected']}\n")
        inversions = "".join(str(chain["expected"] % 2) for chain in reversed(chains))
        handle.write(f"+inverts={inversions}\n")

    print(f"{'chain':>5}  {'clock':<8}  {'traced':>6}  {'report':>6}  {'inverts':>7}  last flop")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['clock']:<8}  {chain['length']:>6}  {chain['expected']:>6}  "
              f"{chain['inverting']:>7}  {chain['last']}")
    stages = len(plain_flops) - len(spares) - len(others)
    if used_spares is None:
        print(f"{len(spares)} spare flops and {stages} synchronizer stages off the chains")
    else:
        print(f"off the chains: {len(spares) - len(functional)} unused spare flops, {stages} synchronizer stages "
              f"and {len(functional)} used ({' '.join(functional) or 'none listed'})")
    for fault in faults:
        print(f"fault: {fault}")
    return chains, len(scan_flops), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-spares")
    options = parser.parse_args()
    chains, scan_flops, faults = check(options.netlist, options.models, options.stitch_log, options.out,
                                       options.used_spares)
    total = sum(chain["length"] for chain in chains)
    verdict = "FAIL" if faults else "PASS"
    print(f"scan_chains: {verdict} {total} of {scan_flops} scan flops on {CHAINS} chains, "
          f"{sum(len(chain['faults']) for chain in chains)} chain faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
