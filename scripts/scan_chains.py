#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 9
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
SCAN_ENABLE_PORT = "scan_en"
CLOCK_PIN = "CLK"
GATE_CELL = re.compile(r"^sg13g2_(slgcp|lgcp)")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


# LIBERTY

def read_liberty(paths):
    # Pin directions and whether a cell holds state, by cell name.
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        for found in re.finditer(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*([^;]*);", text):
            if found.group(1):
                kind, name = found.group(1), found.group(2).strip()
                depth += 1
                if kind == "cell":
                    cell, cell_depth = name, depth
                    cells[cell] = {"pins": {}, "state": False}
                elif kind in ("pin", "bus") and cell:
                    pin, pin_depth = name, depth
                elif kind in ("ff", "latch", "statetable") and cell:
                    cells[cell]["state"] = True
            elif found.group(0) == "{":
                depth += 1
            elif found.group(0) == "}":
                if depth == pin_depth:
                    pin, pin_depth = None, -1
                if depth == cell_depth:
                    cell, cell_depth = None, -1
                depth -= 1
            elif found.group(3) == "direction" and cell and pin:
                cells[cell]["pins"][pin] = found.group(4).strip().strip('"')
    return cells


# NETLIST

def net_name(tokens, index):
    # A net reference at tokens[index]: a name with an optional bit, or a constant.
    name = tokens[index]
    index += 1
    if name.startswith("\\"):
        name = name[1:]
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    ports = {}
    instances = {}
    assigns = []
    inside = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            inside = tokens[index + 1].lstrip("\\") == top
            index = tokens.index(";", index) + 1
            continue
        if word == "endmodule":
            inside = False
            index += 1
            continue
        end = tokens.index(";", index)
        if not inside:
            index = end + 1
            continue
        if word in ("input", "output", "inout"):
            statement = tokens[index + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
        elif word == "assign":
            left, position = net_name(tokens, index + 1)
            right, position = net_name(tokens, position + 1)
            assigns.append((left, right))
        elif word in ("wire", "supply0", "supply1", "tri"):
            pass
        else:
            cell = word
            name, position = net_name(tokens, index + 1)
            pins = {}
            while position < end:
                if tokens[position] == "." and tokens[position + 2] == "(":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    net, position = net_name(tokens, position + 3)
                    pins[pin] = net
                position += 1
            instances[name] = (cell, pins)
        index = end + 1
    return ports, instances, assigns


class Nets:
    def __init__(self, assigns):
        self.parent = {}
        for left, right in assigns:
            self.join(left, right)

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# CHAIN TRACE

def trace(ports, instances, assigns, library):
    nets = Nets(assigns)
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = library.get(cell, {}).get("pins", {})
        for pin, net in pins.items():
            net = nets.find(net)
            if directions.get(pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    port_of = {}
    for port, direction in ports.items():
        if direction == "output":
            port_of.setdefault(nets.find(port), []).append(port)

    def pass_through(cell):
        # A buffer or inverter: one input, one output. Returns the inversion, or None.
        pins = library.get(cell, {}).get("pins", {})
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or library[cell]["state"]:
            return None
        if re.match(r"^sg13g2_(buf|clkbuf|dlygate|dlyg)", cell):
            return (inputs[0], outputs[0], 0)
        if re.match(r"^sg13g2_(inv|clkinv)", cell):
            return (inputs[0], outputs[0], 1)
        return None

    def successors(net):
        # Scan data pins and output ports reached from a net through buffers and inverters.
        found = []
        stack = [(nets.find(net), 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of.get(current, []):
                found.append(("port", port, inversion))
            for name, pin in loads.get(current, []):
                cell = instances[name][0]
                if pin == SCAN_DATA_PIN:
                    found.append(("flop", name, inversion))
                    continue
                through = pass_through(cell)
                if through and pin == through[0]:
                    output = instances[name][1].get(through[1])
                    if output:
                        stack.append((nets.find(output), inversion ^ through[2]))
        return found

    def clock_port(name):
        # The input port that clocks a flop, through buffers, inverters and clock gates.
        net = nets.find(instances[name][1].get(CLOCK_PIN, ""))
        for _ in range(64):
            if ports.get(net) == "input":
                return net
            for port, direction in ports.items():
                if direction == "input" and nets.find(port) == net:
                    return port
            if net not in drivers:
                return None
            driver = drivers[net][0]
            cell, pins = instances[driver]
            if GATE_CELL.match(cell):
                net = nets.find(pins.get("CLK", ""))
            elif pass_through(cell):
                net = nets.find(pins.get(pass_through(cell)[0], ""))
            else:
                return None
        return None

    def enable_port(name):
        # The input port behind a flop's scan enable, through buffers and inverters, with its inversion.
        net = nets.find(instances[name][1].get(SCAN_ENABLE_PIN, ""))
        inversion = 0
        for _ in range(64):
            for port, direction in ports.items():
                if direction == "input" and nets.find(port) == net:
                    return port, inversion
            if net not in drivers:
                return None
            cell, pins = instances[drivers[net][0]]
            through = pass_through(cell)
            if not through:
                return None
            inversion ^= through[2]
            net = nets.find(pins.get(through[0], ""))
        return None

    def wiring(name):
        # Pins of a spare flop that reach more than a tie: inputs off tie nets and loaded outputs.
        cell, pins = instances[name]
        wired = []
        for pin, direction in sorted(library[cell]["pins"].items()):
            net = nets.find(pins[pin]) if pin in pins else None
            if direction == "input":
                driver = drivers.get(net)
                if net is None or net in port_of or ports.get(net) or driver is None \
                        or not TIE_CELL.match(instances[driver[0]][0]):
                    wired.append(f"{pin} on {net or 'no net'}")
            elif direction == "output" and net is not None and (loads.get(net) or net in port_of):
                wired.append(f"{pin} drives {net}")
        return wired

    flops = {name for name, (cell, pins) in instances.items() if library.get(cell, {}).get("state")
             and not GATE_CELL.match(cell) and CLOCK_PIN in pins}
    spares = set()
    miswired = {}
    for name in sorted(flops):
        if name.startswith(SPARE_PREFIX):
            wired = wiring(name)
            if wired:
                miswired[name] = wired
            else:
                spares.add(name)
    flops -= spares
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "clocks": set(), "inversion": 0, "complete": False,
                 "problem": ""}
        net = f"scan_in[{index}]"
        inversion = 0
        while True:
            reached = successors(net)
            flops_reached = [item for item in reached if item[0] == "flop"]
            ports_reached = [item for item in reached if item[0] == "port"]
            if len(flops_reached) > 1:
                names = ", ".join(item[1] for item in flops_reached[:4])
                chain["problem"] = f"forks into {len(flops_reached)} scan inputs ({names})"
                break
            if flops_reached:
                flop = flops_reached[0][1]
                if flop in on_chain:
                    chain["problem"] = f"reaches {flop} a second time"
                    break
                on_chain.add(flop)
                inversion ^= flops_reached[0][2]
                chain["flops"].append(flop)
                chain["clocks"].add(clock_port(flop))
                q_pins = [pin for pin, direction in library[instances[flop][0]]["pins"].items()
                          if direction == "output"]
                if len(q_pins) != 1:
                    chain["problem"] = f"{flop} has {len(q_pins)} outputs"
                    break
                if q_pins[0] not in instances[flop][1]:
                    chain["problem"] = f"{flop} drives nothing"
                    break
                net = instances[flop][1][q_pins[0]]
                continue
            wanted = [item for item in ports_reached if item[1] == f"scan_out[{index}]"]
            if wanted:
                chain["inversion"] = inversion ^ wanted[0][2]
                chain["complete"] = True
            elif chain["flops"]:
                chain["problem"] = f"ends at {chain['flops'][-1]}, which reaches no scan input and not scan_out[{index}]"
            else:
                chain["problem"] = f"scan_in[{index}] reaches no scan input"
            break
        chains.append(chain)

    # WIRED SPARES
    # A wired spare flop counts as a scan flop when a chain reaches its scan input and its enable and
    # clock come from the ports. Any other wired spare stays a fault.
    used = {}
    for name, wired in list(miswired.items()):
        chain = next((chain["index"] for chain in chains if name in chain["flops"]), None)
        problems = []
        if chain is None:
            problems.append("on no chain")
        if enable_port(name) != (SCAN_ENABLE_PORT, 0):
            problems.append(f"{SCAN_ENABLE_PIN} not from {SCAN_ENABLE_PORT}")
        if clock_port(name) not in ("clk", "ring_clk"):
            problems.append(f"{CLOCK_PIN} from no clock port")
        if problems:
            miswired[name] = problems + wired
        else:
            used[name] = chain
            del miswired[name]
    return chains, flops - on_chain, spares, miswired, used


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Find the scan chains of a netlist and their lengths.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="altair_bse")
    parser.add_argument("--args", help="write the testbench's plusargs here")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    ports, instances, assigns = read_netlist(options.netlist, options.top)
    if not instances:
        print(f"scan_chains.py: no instances of {options.top} in {options.netlist}", file=sys.stderr)
        return 1
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    chains, off_chain, spares, miswired, used = trace(ports, instances, assigns, library)

    failed = False
    words = []
    for chain in chains:
        clocks = sorted(str(clock) for clock in chain["clocks"])
        clock = clocks[0] if len(clocks) == 1 else "mixed"
        line = (f"chain {chain['index']}: {len(chain['flops'])} flops, clock {clock}, "
                f"{'inverting' if chain['inversion'] else 'not inverting'}")
        if not chain["complete"]:
            line += f", broken: {chain['problem']}"
            failed = True
        elif clock not in ("clk", "ring_clk"):
            line += ", clocked from more than one port or none"
            failed = True
        print(line)
        words += [str(len(chain["flops"]) if chain["complete"] else 0),
                  "1" if clock == "ring_clk" else "0", str(chain["inversion"])]
    print(f"{len(instances)} cells, {sum(len(chain['flops']) for chain in chains)} flops on chains, "
          f"{len(off_chain)} flops off them")
    for name in sorted(off_chain)[:10]:
        print(f"  off every chain: {name}")
    if off_chain:
        failed = True
    if spares:
        print(f"{len(spares)} spare flops left out")
    if used:
        print(f"{len(used)} spare flops used on chains: "
              + ", ".join(f"{name} (chain {chain})" for name, chain in sorted(used.items())))
    for name, wired in sorted(miswired.items()):
        print(f"  spare prefix but wired: {name} ({', '.join(wired)})")
    if miswired:
        failed = True
    if unknown:
        print(f"cells without Liberty: {', '.join(unknown[:10])}")
    if options.args:
        Path(options.args).write_text(f"+chains={','.join(words)}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
