#!/usr/bin/env python3
# ============================================================================
# scan_capture.py : scan capture test of the clock gates
# ============================================================================
"""scan_capture.py --netlist V --stitch-log LOG --work DIR --simulate CMD [--seed N]
                 [--used-spares LIST] [--masked-kind KIND]

Exit 0 only when the chains trace clean, every clock gate's SE comes from
scan_en, the loaded state closes at least one ingest staging gate and one
other register gate, and every flop unloads its expected value. With
--masked-kind, the gates of that kind (sram, ingest or register) must
instead take scan_en ORed with a bit that test_mode masks: their SE must
be exactly scan_en once test_mode is 1, and no other gate may need that.
LIST is passed to the chain trace (scan_chains.py).
"""

import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
import scan_flush  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATION_LIMIT = 1800
PRIMITIVES = ("and", "or", "not", "nand", "nor", "xor", "xnor", "buf")
MASKED = "scan_en with test_mode at 1"
CONE_CELLS = 200
CONE_SOURCES = 12


def gate_kind(name):
    if ".u_sram." in name:
        return "sram"
    if name.startswith("u_ingest."):
        return "ingest"
    return "register"


def clock_gate(netlist, flop):
    """The clock gate on a flop's clock path, or None."""
    net = netlist.pin(flop, "CLK")
    for _ in range(64):
        source = netlist.driver(net)
        if source is None or source[0] in ("port", "constant"):
            return None
        cell = netlist.cell(source[0])
        if cell.startswith("ICG"):
            return source[0]
        if not re.match(r"(BUF|INV|HB|CKINV)", cell):
            return None
        net = netlist.pin(source[0], "A")
    return None


def test_enable_source(netlist, gate):
    """The port behind a gate's SE pin. Repair can put the clock inverters
    (CKINVDC) on the scan_en tree too, so they count as inverters here."""
    net = netlist.pin(gate, "SE")
    inverters = 0
    for _ in range(64):
        source = netlist.driver(net)
        if source is None:
            break
        if source[0] == "port":
            return source[1] if inverters % 2 == 0 else f"inverted {source[1]}"
        if source[0] == "constant":
            return f"constant {source[1]}"
        cell = netlist.cell(source[0])
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            return f"{cell} {source[0]}"
        inverters += cell.startswith(("INV", "CKINV"))
        net = netlist.pin(source[0], "A")
    return f"net {netlist.pin(gate, 'SE')}"


def read_functions(files):
    """The primitives of every combinational cell model, by module name. A
    model with any other instance (a UDP) or an always block is sequential
    and left out, so that its outputs count as free sources."""
    functions = {}
    for name in files:
        text = open(name, errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            body = body.split("specify")[0]
            gates = []
            for statement in body.split(";")[1:]:
                words = statement.split()
                if not words or words[0] in ("input", "output", "wire", "reg"):
                    continue
                match = re.fullmatch(r"\s*(\w+)\s*\(([^()]*)\)\s*", statement)
                if not match or match.group(1) not in PRIMITIVES:
                    gates = None
                    break
                gates.append((match.group(1), [word.strip() for word in match.group(2).split(",")]))
            if gates:
                functions[module] = gates
    return functions


def primitive(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
    elif kind in ("and", "nand"):
        value = all(values)
    elif kind in ("or", "nor"):
        value = any(values)
    else:
        value = sum(values) % 2 == 1
    return int(value) ^ (kind in ("not", "nand", "nor", "xnor"))


class Cone:
    """The logic cone of a net back to ports, constants and the outputs of
    sequential cells and macros, which are its free sources."""

    def __init__(self, netlist, functions, net):
        self.netlist = netlist
        self.functions = functions
        self.net = net
        self.sources = set()
        self.cells = set()
        self.problem = None
        self._collect(net)

    def _collect(self, net):
        pending = [net]
        seen = set()
        while pending and self.problem is None:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.netlist.driver(net)
            if source is None:
                self.problem = f"undriven net {net or '(open pin)'}"
            elif source[0] == "port":
                self.sources.add(source[1])
            elif source[0] != "constant":
                name, pin = source
                if self.netlist.cell(name) not in self.functions:
                    self.sources.add(f"{name}.{pin}")
                    continue
                self.cells.add(name)
                if len(self.cells) > CONE_CELLS:
                    self.problem = f"more than {CONE_CELLS} cells"
                pending += [self.netlist.pin(name, input_pin) for input_pin in self._inputs(name)]
        if self.problem is None and len(self.sources) > CONE_SOURCES:
            self.problem = f"{len(self.sources)} sources, more than {CONE_SOURCES}"

    def _inputs(self, name):
        gates = self.functions[self.netlist.cell(name)]
        outputs = {gate[1][0] for gate in gates}
        return sorted({word for gate in gates for word in gate[1][1:]
                       if word not in outputs and not re.fullmatch(r"1'b[01]", word)})

    def value(self, assignment):
        memo = {}

        def net_value(net):
            if net not in memo:
                source = self.netlist.driver(net)
                if source[0] == "port":
                    memo[net] = assignment[source[1]]
                elif source[0] == "constant":
                    memo[net] = int(source[1][-1])
                elif source[0] not in self.cells:
                    memo[net] = assignment[f"{source[0]}.{source[1]}"]
                else:
                    memo[net] = cell_value(*source)
            return memo[net]

        def cell_value(name, pin):
            wires = {word: net_value(self.netlist.pin(name, word)) for word in self._inputs(name)}
            wires.update({"1'b0": 0, "1'b1": 1})
            gates = list(self.functions[self.netlist.cell(name)])
            while gates:
                ready = [gate for gate in gates if all(word in wires for word in gate[1][1:])]
                if not ready:
                    raise ValueError(f"cell {self.netlist.cell(name)}: primitives form a loop")
                for kind, words in ready:
                    wires[words[0]] = primitive(kind, [wires[word] for word in words[1:]])
                    gates.remove((kind, words))
            return wires[pin]

        return net_value(self.net)

    def equals_port(self, port, fixed):
        """Whether the cone is port for every value of its sources, with
        the sources in fixed held at their values."""
        free = sorted(source for source in self.sources if source not in fixed)
        if port not in free:
            return False
        for number in range(1 << len(free)):
            assignment = dict(fixed)
            assignment.update({source: (number >> bit) & 1 for bit, source in enumerate(free)})
            if self.value(assignment) != assignment[port]:
                return False
        return True


def masked_test_enable(netlist, functions, gate):
    """MASKED when the gate's SE is scan_en once test_mode is 1, else what
    stands in the way."""
    cone = Cone(netlist, functions, netlist.pin(gate, "SE"))
    if cone.problem:
        return f"SE cone: {cone.problem}"
    if cone.equals_port("scan_en", {}):
        return "scan_en whatever test_mode"
    if cone.equals_port("scan_en", {"test_mode": 1}):
        return MASKED
    return f"not scan_en with test_mode at 1, {len(cone.cells)} cells, sources {' '.join(sorted(cone.sources))}"


def gate_list(chosen):
    names = ", ".join(f"{gate['name']} ({gate['test_enable']})" for gate in chosen[:3])
    return names + (f" and {len(chosen) - 3} more" if len(chosen) > 3 else "")


def unload_parity(netlist, index):
    """Inversions from each flop's stored value to scan_out, as the chain
    unloads it. The walk follows scan_chains.trace."""
    parity = {}
    inverters = 0
    net = f"scan_out[{index}]"
    for _ in range(100000):
        source = netlist.driver(net)
        if source is None or source[0] in ("port", "constant"):
            break
        name, pin = source
        cell = netlist.cell(name)
        if re.match(r"(BUF|HB)", cell):
            net = netlist.pin(name, "A")
        elif cell.startswith("INV"):
            inverters += 1
            net = netlist.pin(name, "A")
        elif cell.startswith("AND2") and scan_chains.from_port(netlist, netlist.pin(name, "B"), "scan_en"):
            net = netlist.pin(name, "A")
        elif cell.startswith("AND2") and scan_chains.from_port(netlist, netlist.pin(name, "A"), "scan_en"):
            net = netlist.pin(name, "B")
        elif cell.startswith("SDF") and pin == "QN" and name not in parity:
            inverters += 1
            parity[name] = inverters % 2
            net = netlist.pin(name, "SI")
        else:
            break
    return parity


def escaped(name):
    return "\\" + name + " "


def write_probes(path, flops, gates):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py from one netlist. Not to be edited.\n")
        handle.write(f"localparam int FLOPS = {len(flops)};\n")
        handle.write(f"localparam int GATES = {len(gates)};\n")
        handle.write("wire [FLOPS-1:0] flop_d;\nwire [FLOPS-1:0] flop_qn;\nwire [GATES-1:0] gate_enable;\n")
        for index, flop in enumerate(flops):
            handle.write(f"assign flop_d[{index}] = dut.{escaped(flop['name'])}.D;\n")
            handle.write(f"assign flop_qn[{index}] = dut.{escaped(flop['name'])}.QN;\n")
        for index, gate in enumerate(gates):
            handle.write(f"assign gate_enable[{index}] = dut.{escaped(gate['name'])}.ENA;\n")


def read_results(path, flop_count, gate_count):
    """The bit strings of the results file, index 0 first."""
    results = {"out": {}}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("enable", "qn", "d"):
            results[words[0]] = words[1][::-1]
        elif len(words) == 3 and words[0] == "out":
            results["out"][int(words[1])] = words[2]
        elif words:
            raise ValueError(f"unparsed line in {path}: {line.strip()[:80]}")
    for key, width in (("enable", gate_count), ("qn", flop_count), ("d", flop_count)):
        if len(results.get(key, "")) != width:
            raise ValueError(f"{key} has {len(results.get(key, ''))} bits, not {width}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares")
    parser.add_argument("--masked-kind", choices=("ingest", "register", "sram"))
    options = parser.parse_args()

    start = time.time()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    try:
        models = scan_flush.cell_models(work)
    except SystemExit as error:
        print(f"scan-capture: FAIL {error}")
        return 1
    macros = sorted(glob.glob(f"{ROOT}/tb/models/*.v"))

    # Chains
    chains, _, faults = scan_chains.check(options.netlist, models + macros, options.stitch_log, work,
                                          options.used_spares)
    netlist = scan_chains.Netlist(options.netlist, scan_chains.read_directions(models + macros))

    # Clock gates and the flops behind them
    gates = [{"name": name, "kind": gate_kind(name)} for name, (cell, _) in sorted(netlist.instances.items())
             if cell.startswith("ICG")]
    gate_index = {gate["name"]: index for index, gate in enumerate(gates)}
    for gate in gates:
        gate["test_enable"] = test_enable_source(netlist, gate["name"])
        gate["flops"] = []
    if options.masked_kind:
        functions = read_functions(models)
        for gate in gates:
            if gate["test_enable"] != "scan_en":
                gate["test_enable"] = masked_test_enable(netlist, functions, gate["name"])

    flops = []
    for chain in chains:
        parity = unload_parity(netlist, chain["index"])
        for position, name in enumerate(chain["flops"]):
            if name not in parity:
                faults.append(f"chain {chain['index']}: no unload path from flop {position} {name}")
            gate = clock_gate(netlist, name)
            flop = {"name": name, "chain": chain["index"], "position": position, "parity": parity.get(name, 0),
                    "clock": netlist.clock_root(name), "gate": gate}
            if gate is not None:
                gates[gate_index[gate]]["flops"].append(len(flops))
            flops.append(flop)
    plain = [gate for gate in gates if gate["kind"] != options.masked_kind]
    masked = [gate for gate in gates if gate["kind"] == options.masked_kind]
    wrong = [gate for gate in plain if gate["test_enable"] != "scan_en"]
    if wrong:
        faults.append(f"SE not from scan_en on {len(wrong)} of {len(gates)} gates: {gate_list(wrong)}")
    unmasked = [gate for gate in masked if gate["test_enable"] != MASKED]
    if unmasked:
        faults.append(f"SE not scan_en ORed with a bit that test_mode masks on {len(unmasked)} of {len(masked)} "
                      f"{options.masked_kind} gates: {gate_list(unmasked)}")
    kinds = {kind: sum(1 for gate in gates if gate["kind"] == kind) for kind in ("ingest", "register", "sram")}
    summary = (f"clock gates: {len(gates)} (ingest {kinds['ingest']}, register {kinds['register']}, "
               f"sram {kinds['sram']}), SE from scan_en on "
               f"{sum(1 for gate in gates if gate['test_enable'] == 'scan_en')}")
    if options.masked_kind:
        summary += (f", scan_en once test_mode is 1 on {sum(1 for gate in gates if gate['test_enable'] == MASKED)} "
                    f"(planned: the {len(masked)} {options.masked_kind} gates)")
    print(summary)

    # Simulation
    probes = os.path.join(work, "capture_probes.svh")
    write_probes(probes, flops, gates)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{work}\n")
        for name in [f"{ROOT}/tests/scan/scan_capture_tb.sv", os.path.abspath(options.netlist)] + models + macros:
            handle.write(name + "\n")
    lengths = [line for line in open(os.path.join(work, "chains.args")).read().split()
               if line.startswith("+length")]
    log = os.path.join(work, "simulation.log")
    result_file = os.path.join(work, "capture.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    command = [options.simulate, "netlist", file_list, "scan_capture_tb", log, f"+seed={options.seed}",
               f"+results={result_file}"] + lengths
    process = subprocess.Popen(command, start_new_session=True)
    try:
        status = process.wait(timeout=SIMULATION_LIMIT)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        status = f"time-out after {SIMULATION_LIMIT} s"
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    done = re.search(r"^scan_capture: DONE .*$", text, flags=re.M)
    results = None
    if status != 0 or not done:
        faults.append(f"simulation: simulator exit {status}, see {log}")
        for line in text.splitlines():
            if re.search(r"error|fatal", line, flags=re.I):
                print(f"  {line}")
                break
    else:
        try:
            results = read_results(result_file, len(flops), len(gates))
        except (OSError, ValueError) as error:
            faults.append(f"simulation: {error}")

    if results is None:
        print(f"scan-capture: FAIL no capture results, {len(faults)} faults, {time.time() - start:.0f} s")
        for fault in faults[:40]:
            print(f"fault: {fault}")
        return 1

    # Gate states before the capture edge
    for index, gate in enumerate(gates):
        gate["enable"] = results["enable"][index]
    for kind in ("ingest", "register", "sram"):
        states = [gate["enable"] for gate in gates if gate["kind"] == kind]
        print(f"enables before capture, {kind}: {states.count('1')} open, {states.count('0')} closed, "
              f"{len(states) - states.count('1') - states.count('0')} unknown")
    for gate in gates:
        if gate["enable"] not in "01" and gate["flops"]:
            faults.append(f"gate {gate['name']}: enable unknown ({gate['enable']}) before capture")

    # Expected and unloaded values
    counts = {"compared": 0, "captured": 0, "held": 0, "unknown_d": 0, "mismatches": 0, "unknown_out": 0}
    shown = 0
    for index, flop in enumerate(flops):
        qn = results["qn"][index]
        d = results["d"][index]
        unloaded = results["out"].get(flop["chain"], "")
        length = chains[flop["chain"]]["length"]
        out = unloaded[length - 1 - flop["position"]] if len(unloaded) == length else "x"
        held = {"0": "1", "1": "0"}.get(qn, "x")
        gate = gates[gate_index[flop["gate"]]] if flop["gate"] else None
        clocked = flop["clock"] == "core_clk" and (gate is None or gate["enable"] == "1")
        expected = d if clocked else held
        flop["held"], flop["d"], flop["clocked"] = held, d, clocked
        if held == "x":
            faults.append(f"flop {flop['name']} unknown after load")
        if expected not in "01":
            counts["unknown_d"] += 1
            flop["result"] = "unknown D"
            continue
        counts["compared"] += 1
        if out not in "01":
            counts["unknown_out"] += 1
            flop["result"] = "unknown out"
        elif str(int(out) ^ flop["parity"]) != expected:
            counts["mismatches"] += 1
            flop["result"] = "mismatch"
        else:
            flop["result"] = "ok"
            counts["captured" if clocked else "held"] += 1
            continue
        shown += 1
        if shown <= 10:
            value = str(int(out) ^ flop["parity"]) if out in "01" else out
            print(f"chain {flop['chain']} flop {flop['position']} {flop['name']}: unloaded {value}, "
                  f"expected {expected} ({'D' if clocked else 'held'}; loaded {held}, D {d}, "
                  f"gate {flop['gate'] or 'none'} enable {gate['enable'] if gate else '-'})")

    # Closed gates
    closed_seen = {"ingest": 0, "register": 0}
    open_seen = {"ingest": 0, "register": 0}
    for gate in gates:
        members = [flops[index] for index in gate["flops"]]
        differing = [flop for flop in members if flop["d"] in "01" and flop["held"] in "01"
                     and flop["d"] != flop["held"]]
        failed = [flop for flop in members if flop["result"] in ("mismatch", "unknown out")]
        gate["differing"] = len(differing)
        gate["failed"] = len(failed)
        if gate["enable"] == "0" and gate["kind"] in closed_seen and differing:
            closed_seen[gate["kind"]] += 1
        if gate["enable"] == "1" and gate["kind"] in open_seen and differing:
            open_seen[gate["kind"]] += 1
        if failed:
            state = {"0": "closed", "1": "open"}.get(gate["enable"], "unknown")
            verb = "not held" if state == "closed" else "not captured"
            faults.append(f"gate {gate['name']} {state}, {len(failed)} of {len(members)} flops {verb} "
                          f"({len(differing)} with D unlike the loaded value)")
    ungated_failed = [flop for flop in flops if flop["gate"] is None and flop["result"] in ("mismatch", "unknown out")]
    if ungated_failed:
        faults.append(f"{len(ungated_failed)} flops without a clock gate unload the wrong value, "
                      f"first {ungated_failed[0]['name']}")
    for kind, label in (("ingest", "ingest staging gate"), ("register", "other register gate")):
        if closed_seen[kind] == 0:
            faults.append(f"pattern: no closed {label} with a flop whose D differs from its loaded value")
        print(f"{label}s with a flop whose D differs from its loaded value: {closed_seen[kind]} closed, "
              f"{open_seen[kind]} open, of {kinds[kind]}")
    for kind in ("ingest", "register"):
        if not any(gate["enable"] == "1" for gate in gates if gate["kind"] == kind):
            faults.append(f"pattern: no open {kind} gate")

    unknown_units = {}
    for flop in flops:
        if flop.get("result") == "unknown D":
            unit = re.sub(r"\[\d+\]", "", ".".join(flop["name"].split(".")[:2]))
            unknown_units[unit] = unknown_units.get(unit, 0) + 1
    if unknown_units:
        print("D unknown before capture, not compared: " +
              ", ".join(f"{unit} {count}" for unit, count in sorted(unknown_units.items())))

    # SRAM gates
    sram = [gate for gate in gates if gate["kind"] == "sram"]
    print(f"note: the {len(sram)} SRAM gates clock macros, not flops, so this test does not observe them. "
          f"Their enables are read ({sum(gate['enable'] == '1' for gate in sram)} open, "
          f"{sum(gate['enable'] == '0' for gate in sram)} closed), and their SE is traced in the netlist, "
          f"but a gate that opens or stays closed against its enable leaves every chain unchanged.")

    with open(os.path.join(work, "gates.json"), "w") as handle:
        json.dump({"netlist": options.netlist, "seed": options.seed,
                   "gates": [{key: gate[key] for key in ("name", "kind", "test_enable", "enable", "differing",
                                                          "failed")} | {"flops": len(gate["flops"])}
                             for gate in gates]}, handle, indent=1)

    # Verdict
    verdict = "FAIL" if faults else "PASS"
    for fault in faults[:150]:
        print(f"fault: {fault}")
    if len(faults) > 150:
        print(f"fault: and {len(faults) - 150} more")
    print(f"scan-capture: {verdict} {len(flops)} flops, {counts['compared']} compared "
          f"({counts['captured']} captured, {counts['held']} held), {counts['mismatches']} mismatches, "
          f"{counts['unknown_out']} unknown, {counts['unknown_d']} not compared (D unknown), "
          f"{len(faults)} faults, {time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
