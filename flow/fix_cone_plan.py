"""A metal-only fix from spare cells that adds no register: binds a mapped cone to the free spares of a
routed layout nearest the pins that it reads and feeds, moves pins onto existing tie-high or tie-low
nets, and writes the edits in the form that flow/spare_fix.tcl applies and a plan that the spare and
goal scripts read, as flow/fix_plan.py does for a fix with registers.

The cut (JSON) names the module, the prefix of the new nets, the cone's inputs (the pin that drives
each and a pin on its net), its outputs (the pins that they take over) and the ties (a pin and the
tie net it moves to, which must be driven by a tie cell of the design, not of a spare cluster)."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import fix_plan  # noqa: E402
import spare_adequacy as adequacy  # noqa: E402

TIE_MASTERS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
TIE_FANOUT = 8


def fail(message):
    sys.exit(f"fix_cone_plan: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    for name in ("--spares", "--cut", "--mapped", "--liberty", "--work", "--edits", "--json"):
        parser.add_argument(name, required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    liberty = adequacy.read_liberty(args.liberty)
    macros = adequacy.read_lef(args.lef)
    cut = json.loads(Path(args.cut).read_text())
    for key in ("module", "prefix", "inputs", "outputs", "ties"):
        if key not in cut:
            fail(f"{args.cut} has no '{key}'")
    if cut.get("registers"):
        fail(f"{args.cut} has registers; flow/fix_plan.py plans those")
    cut["registers"] = {}
    fix_plan.PREFIX = cut["prefix"]
    layout = fix_plan.Layout(args.def_file)
    wanted = set(layout.components) | set(layout.ports)
    places = adequacy.Places(args.def_file, macros, wanted, "spare_")
    spares = [spare for spare in adequacy.list_spares(args.spares, macros, places)
              if spare["name"] not in places.used]
    combinational = [spare for spare in spares if spare["role"] != "dff"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # EXISTING NETS
    inputs = {}
    for port, data in cut["inputs"].items():
        net = layout.net_of.get(fix_plan.split(data["driver"])) or fail(f"no net on {data['driver']}")
        if fix_plan.split(data["near"]) not in layout.nets[net]:
            fail(f"{data['near']} is not on {net}, which {data['driver']} drives")
        inputs[port] = net
    outputs = {}
    for port, data in cut["outputs"].items():
        outputs[port] = [(pin, layout.net_of.get(fix_plan.split(pin)) or fail(f"{pin} is on no net"))
                         for pin in data["loads"]]

    # CONE
    cone, binding = fix_plan.bind_cone(cut, args.mapped, liberty, places, combinational, {}, work)
    nets = fix_plan.new_nets(cut, cone, binding, {}, inputs, outputs, layout, macros)

    # TIES
    # The tie net must be driven by one tie cell of the design, of the value asked for, and keep its
    # fanout within the cells' limit.
    ties = []
    for pin, data in sorted(cut["ties"].items()):
        net = data["net"]
        pins = layout.nets.get(net) or fail(f"no net {net}")
        drivers = [(instance, name) for instance, name in pins
                   if instance != "PIN" and layout.components[instance][0] in TIE_MASTERS]
        if len(drivers) != 1 or drivers[0][0].startswith("spare_"):
            fail(f"{net} is not driven by one tie cell of the design")
        if TIE_MASTERS[layout.components[drivers[0][0]][0]] != str(data["value"]):
            fail(f"{net} does not hold {data['value']}")
        if len(pins) - 1 + 1 > TIE_FANOUT:
            fail(f"{net} would drive {len(pins)} loads")
        if fix_plan.split(pin) not in layout.net_of:
            fail(f"{pin} is on no net")
        reach = min(fix_plan.distance(fix_plan.pin_point(layout, macros, *fix_plan.split(pin)),
                                      fix_plan.pin_point(layout, macros, *end)) for end in pins)
        ties.append({"pin": pin, "net": net, "from_net": layout.net_of[fix_plan.split(pin)], "value": data["value"],
                     "tie": drivers[0][0], "reach_um": round(reach, 1)})

    # EDITS
    # One line an edit: net NAME (created), disconnect INSTANCE PIN, connect INSTANCE PIN NET.
    edits = []
    disconnected = set()

    def rewire(instance, pin, net):
        if (instance, pin) in layout.net_of and (instance, pin) not in disconnected:
            edits.append(("disconnect", instance, pin))
            disconnected.add((instance, pin))
        edits.append(("connect", instance, pin, net))

    for name, data in nets.items():
        if data["new"]:
            edits.append(("net", name))
    for name, data in nets.items():
        for instance, pin in data["pins"]:
            if (instance, pin) not in data.get("existing_pins", set()):
                rewire(instance, pin, name)
    for tie in ties:
        rewire(*fix_plan.split(tie["pin"]), tie["net"])
    touched = [(edit[1], edit[2]) for edit in edits if edit[0] == "connect"]
    twice = sorted({f"{i}/{p}" for i, p in touched if touched.count((i, p)) > 1})
    if twice:
        fail(f"pins connected twice: {', '.join(twice)}")
    Path(args.edits).write_text("".join(" ".join(edit) + "\n" for edit in edits))

    # FIGURES
    bound = []
    for name in cone.order:
        spare = binding[name]
        point = adequacy.target(cone, name, binding, {})
        bound.append({"cell": name, "master": cone.cells[name]["master"], "spare": spare["name"],
                      "cluster": spare["cluster"], "spare_um": [round(v, 2) for v in spare["centre"]],
                      "distance_um": round(fix_plan.distance(spare["centre"], point), 1)})
    logic_um = sum(net["added_um"] for net in nets.values()) + sum(tie["reach_um"] for tie in ties)
    spare_ties = sorted({layout.net_of[(edit[1], edit[2])] for edit in edits
                         if edit[0] == "disconnect" and layout.net_of[(edit[1], edit[2])].startswith("spare_")})
    changed = sorted({edit[3] for edit in edits if edit[0] == "connect"} |
                     {layout.net_of[(edit[1], edit[2])] for edit in edits if edit[0] == "disconnect"})
    summary = {"def": args.def_file, "spares": args.spares, "cut": args.cut, "mapped": args.mapped,
               "registers": {}, "cells": bound, "ties": ties,
               "nets": {name: {key: value for key, value in data.items() if key != "existing_pins"}
                        for name, data in nets.items()},
               "splices": [], "moves": [], "scan_edits": [],
               "wire_um": {"logic": round(logic_um, 1), "scan": 0.0, "clock_and_enable": 0.0,
                           "total": round(logic_um, 1)},
               "changed_nets": changed, "tie_nets_losing_loads": spare_ties, "edits": len(edits)}
    Path(args.json).write_text(json.dumps(summary, indent=1, default=list) + "\n")
    for item in bound:
        print(f"fix_cone_plan: {item['cell']:5s} {item['master']:16s} -> {item['spare']:24s} {item['distance_um']:6.1f} um")
    for tie in ties:
        print(f"fix_cone_plan: {tie['pin']} from {tie['from_net']} to {tie['net']} ({tie['tie']}, {tie['reach_um']} um)")
    print(f"fix_cone_plan: new wire {logic_um:.1f} um; {len(changed)} nets change pins, {len(spare_ties)} of them "
          f"spare tie nets; {len(edits)} edits")


if __name__ == "__main__":
    main()
