#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_chains import TOKEN, net_name, read_liberty  # noqa: E402

DATA_PIN = "D"
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
FANOUT_BUFFER = "sg13g2_buf_1"
PREFIX = "eco_"


# NETLIST
def read_netlist(path, top):
    # Ports and instances of a flat netlist; a concatenation on a pin is split into its bits, MSB first.
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports, instances = {}, {}
    inside = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        end = tokens.index(";", index) if word != "endmodule" else index
        if word == "module":
            inside = tokens[index + 1].lstrip("\\") == top
        elif word == "endmodule":
            inside = False
        elif not inside or word in ("wire", "supply0", "supply1", "tri"):
            pass
        elif word == "assign":
            sys.exit(f"eco_cones: {path} has assign statements, which this script does not follow")
        elif word in ("input", "output", "inout"):
            statement = tokens[index + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = sorted((int(statement[1]), int(statement[3])))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)] if width else [name]
                for bit in bits:
                    ports[bit] = word
        else:
            name, position = net_name(tokens, index + 1)
            pins = {}
            while position < end:
                if tokens[position] == "." and tokens[position + 2] == "(":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        continue
                    if tokens[position] == "{":
                        nets = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net, position = net_name(tokens, position)
                            nets.append(net)
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    else:
                        net, position = net_name(tokens, position)
                        pins[pin] = net
                position += 1
            instances[name] = (word, pins)
        index = end + 1
    return ports, instances


# NETLIST GRAPH

class Netlist:
    def __init__(self, path, top, library):
        self.ports, self.instances = read_netlist(path, top)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                sys.exit(f"eco_cones: {path}: cell {cell} of {name} is in no library")
            directions = library[cell]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    sys.exit(f"eco_cones: {path}: {cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def boundary(self, name):
        # Registers, clock gates and macros end a cone; so do the ports.
        cell = self.instances[name][0]
        return self.library[cell]["state"] or not self.library[cell]["combinational"]

    def cone(self, register):
        # The combinational cells behind a register's data pin and the register or port pins they start from.
        cells, leaves = set(), set()
        start = self.instances[register][1].get(DATA_PIN)
        if start is None:
            sys.exit(f"eco_cones: register {register} has no data pin")
        todo = [start]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                sys.exit(f"eco_cones: net {net} in the cone of {register} has no driver")
            name, pin = self.driver[net]
            if name == "port" or self.boundary(name):
                leaves.add((name, pin, net))
                continue
            cells.add(name)
            cell, pins = self.instances[name]
            directions = self.library[cell]["pins"]
            todo.extend(net for pin, net in pins.items() if directions[pin] != "output")
        return cells, leaves

    def output_nets(self, name):
        cell, pins = self.instances[name]
        directions = self.library[cell]["pins"]
        return [net for pin, net in pins.items() if directions[pin] == "output"]


def read_macros(paths):
    # Pin directions of macros from their LEF, which is complete where their Liberty has buses.
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"pins": {}, "state": False, "combinational": False}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                macros[macro]["pins"][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return macros


# CHANGED REGISTERS
def read_changed(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        sys.exit(f"eco_cones: {path} names no changed register")
    return names


# EDIT SCRIPT
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, as edits of the routed design")
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--synth", required=True, help="netlist of the patched design")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--top", default="altair_bse")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--edits", required=True, help="Tcl edits of the routed database")
    parser.add_argument("--summary", required=True, help="JSON of the cells removed and added")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    for cell in library.values():
        cell["combinational"] = True
    library.update(read_macros(options.macro_lef))
    new = Netlist(options.synth, options.top, library)
    old = Netlist(options.routed, options.top, library)
    registers = read_changed(options.changed)
    for register in registers:
        for netlist, label in ((new, "patched"), (old, "routed")):
            if register not in netlist.instances:
                sys.exit(f"eco_cones: register {register} is not in the {label} netlist")

    # NEW CONES
    added, leaves = set(), set()
    for register in registers:
        cells, ends = new.cone(register)
        added |= cells
        leaves |= ends
    for name, pin, net in sorted(leaves):
        if name == "port":
            sys.exit(f"eco_cones: the new cone starts at port {pin}, which this script does not join")
        if name not in old.instances or pin not in old.instances[name][1]:
            sys.exit(f"eco_cones: the new cone starts at {name}/{pin}, which the routed design lacks")

    # OLD CONES
    # A cell of an old cone goes only if all that it drives goes too, or is a changed register's data pin.
    removed = set()
    cone_of = {}
    for register in registers:
        cells = old.cone(register)[0]
        removed |= cells
        for name in cells:
            cone_of.setdefault(name, []).append(register)
    data_pins = {(register, DATA_PIN) for register in registers}
    changed = True
    while changed:
        changed = False
        for name in sorted(removed):
            for net in old.output_nets(name):
                for load in old.loads.get(net, []):
                    if load[0] not in removed and load not in data_pins:
                        removed.discard(name)
                        changed = True
                        break
                if name not in removed:
                    break

    # NETS
    # Each net inside a new cone gets a new name; its leaves are the routed design's own nets. Where a
    # leaf would then drive more pins than the fanout limit, the cone takes the same signal from a
    # buffer that the routed design already drives from that leaf and that has pins to spare.
    leaf_net = {net: old.instances[name][1][pin] for name, pin, net in leaves}

    def loads_after(net):
        return [load for load in old.loads.get(net, []) if load[0] not in removed and load not in data_pins]

    fanout_buffers = []
    extra_touched = set()
    for net in sorted(leaf_net):
        need = sum(1 for name in added for connected in new.instances[name][1].values() if connected == net)
        need += sum(1 for register in registers if new.instances[register][1][DATA_PIN] == net)
        routed = leaf_net[net]
        if len(loads_after(routed)) + need <= options.max_fanout:
            continue
        branches = []
        for name, pin in loads_after(routed):
            if name == "port" or not BUFFER.match(old.instances[name][0]) or pin != "A":
                continue
            branch = old.instances[name][1]["X"]
            spare = options.max_fanout - len(loads_after(branch))
            if spare >= need:
                branches.append((-spare, branch))
        if branches:
            leaf_net[net] = sorted(branches)[0][1]
            print(f"eco_cones: the cone takes {routed} from {leaf_net[net]}, which has room for {need} more pins")
            continue
        if len(loads_after(routed)) + 1 > options.max_fanout:
            sys.exit(f"eco_cones: {routed} would drive over {options.max_fanout} pins, even through a buffer")
        buffer = f"{PREFIX}fanout_{len(fanout_buffers)}"
        leaf_net[net] = f"{buffer}_out"
        fanout_buffers.append((buffer, FANOUT_BUFFER, {"A": routed, "X": leaf_net[net]}))
        extra_touched.add(routed)
        print(f"eco_cones: the cone takes {routed} through a new buffer {buffer}, since it would drive "
              f"{len(loads_after(routed)) + need} pins")
    inner = set()
    for name in added:
        inner.update(new.output_nets(name))

    def routed_net(net):
        return leaf_net[net] if net in leaf_net else PREFIX + net

    old_nets = set()
    for name in removed:
        old_nets.update(net for net in old.instances[name][1].values())
    old_nets.update(old.instances[register][1][DATA_PIN] for register in registers)

    lines = ["# Edits of the routed design, written by flow/eco_cones.py.",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "proc eco_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
             "  return $net",
             "}",
             "proc eco_inst {name} {",
             "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
             "  return $inst",
             "}",
             "",
             "# DATA PINS"]
    for register in registers:
        lines.append(f"[[eco_inst {tcl_word(register)}] findITerm {DATA_PIN}] disconnect")
    lines += ["", "# OLD CONES"]
    for name in sorted(removed):
        lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(name)}]")
    lines += ["", "# NETS LEFT WITHOUT PINS", "set ::eco_emptied {}"]
    for net in sorted(old_nets):
        lines.append(f"set net [$block findNet {tcl_word(net)}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} "
                     "{ lappend ::eco_emptied [$net getName]; odb::dbNet_destroy $net }")
    created = [(PREFIX + name, new.instances[name][0],
                {pin: routed_net(net) for pin, net in new.instances[name][1].items()}) for name in sorted(added)]
    created += fanout_buffers
    created_nets = {PREFIX + net for net in inner} | {pins["X"] for name, cell, pins in fanout_buffers}
    lines += ["", "# NEW CONES", "set ::eco_added {}"]
    for net in sorted(created_nets):
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    for name, cell, pins in created:
        lines.append(f"set master [$db findMaster {cell}]")
        lines.append(f"set inst [odb::dbInst_create $block $master {tcl_word(name)}]")
        lines.append("lappend ::eco_added $inst")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl_word(net)}]")
    for register in registers:
        net = routed_net(new.instances[register][1][DATA_PIN])
        lines.append(f"[[eco_inst {tcl_word(register)}] findITerm {DATA_PIN}] connect [eco_net {tcl_word(net)}]")
    # A net of an old cone is emptied if all its pins go with the cone.
    gone_pins = {(name, pin) for name in removed for pin in old.instances[name][1]} | data_pins
    emptied = set()
    for net in old_nets:
        pins = [(name, pin) for name, (cell, connections) in ((n, old.instances[n]) for n in
                {load[0] for load in old.loads.get(net, [])} | {old.driver[net][0]} if n != "port")
                for pin, connected in connections.items() if connected == net]
        if net not in old.ports and all(pin in gone_pins for pin in pins):
            emptied.add(net)
    touched = (old_nets - emptied) | set(leaf_net.values()) | created_nets | extra_touched
    Path(options.edits).write_text("\n".join(lines) + "\n")

    summary = {
        "registers": registers,
        "removed": {name: {"cell": old.instances[name][0], "cone_of": cone_of[name]} for name in sorted(removed)},
        "added": {name: cell for name, cell, pins in created},
        "leaves": sorted(f"{name}/{pin}" for name, pin, net in leaves),
        "nets_emptied": len(emptied),
        "nets_new": len(created_nets),
        "nets_with_new_pins": len(touched) + len(emptied),
    }
    Path(options.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_cones: {len(registers)} registers, {len(removed)} cells removed, {len(created)} added, "
          f"{len(leaves)} leaves, {len(touched) + len(emptied)} nets whose pins change")
    for name in sorted(removed):
        print(f"  remove {name} ({old.instances[name][0]})")
    for name, cell, pins in created:
        print(f"  add {name} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
