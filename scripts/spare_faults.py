import argparse
import json
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w.$]*$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_outputs(path):
    """Output pins of each cell in a LEF."""
    outputs = {}
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return outputs


def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def statement(text, name, start, end):
    """Start and end of the statement '- name ...;' between start and end."""
    found = re.compile(rf"\n\s+- {re.escape(name)}[ \n]").search(text, start, end)
    if found is None:
        sys.exit(f"spare_faults: no statement {name}")
    return found.start() + 1, text.index(";", found.end()) + 1


def remove_connection(text, net, inst, pin, nets):
    begin, finish = statement(text, net, *nets)
    body, count = re.subn(rf"\( {re.escape(inst)} {re.escape(pin)} \) ?", "", text[begin:finish])
    if count != 1:
        sys.exit(f"spare_faults: net {net} holds {inst}/{pin} {count} times")
    return text[:begin] + body + text[finish:]


def add_connection(text, net, inst, pin, nets):
    begin, _ = statement(text, net, *nets)
    head = text.index(net, begin) + len(net)
    return text[:head] + f" ( {inst} {pin} )" + text[head:]


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cluster", help="cluster whose cells are spoilt, by default the first one placed")
    parser.add_argument("--used", help="fix plan that binds spares, which adds faults of the used spares")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    places = [line.split() for line in Path(args.spares).read_text().splitlines() if line.strip()]
    plan = json.loads(Path(args.plan).read_text())
    floorplan = json.loads(Path(args.floorplan).read_text())
    outputs = read_outputs(args.cell_lef)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    fix = json.loads(Path(args.used).read_text()) if args.used else None
    used = {entry["spare"] for entry in list(fix["registers"].values()) + fix["cells"]} if fix else set()

    # CELLS TO SPOIL
    listed = {words[0] for words in places}
    clusters = [cluster for cluster in plan["clusters"]
                if all(cell["name"] in listed for cell in cluster["spares"] + cluster["ties"])
                and not any(cell["name"] in used for cell in cluster["spares"])]
    if args.cluster:
        clusters = [cluster for cluster in clusters if cluster["name"] == args.cluster]
    if not clusters:
        sys.exit("spare_faults: no cluster of the plan is in the spare list")
    cluster = clusters[0]
    tie = cluster["ties"][0]
    floating_inst, floating_pin = tie["loads"][0]
    gate = next(cell for cell in cluster["spares"] if cell["role"] not in ("dff", "clkbuf"))
    flop = next(cell for cell in cluster["spares"] if cell["role"] == "dff")
    flop_tie = next(item for item in cluster["ties"] if [flop["name"], "D"] in item["loads"])

    # FUNCTIONAL NET
    # The first net with one cell output and no port, and plain names, so that the check's message names it.
    components = section(text, "COMPONENTS")
    masters = dict(re.findall(r"\n\s+- (\S+) (\S+) ", text[components[0]:components[1]]))
    nets = section(text, "NETS")
    functional = driver = None
    for found in re.finditer(r"\n\s+- (\S+) ([^;+]*)", text[nets[0]:nets[1]]):
        name = found.group(1)
        if name.startswith("spare_") or not SIMPLE_NAME.match(name) or "( PIN " in found.group(2):
            continue
        pins = CONNECTION.findall(found.group(2))
        drivers = [inst for inst, pin in pins if pin in outputs.get(masters.get(inst), set())]
        if len(pins) >= 2 and len(drivers) == 1 and SIMPLE_NAME.match(drivers[0]):
            functional, driver = name, drivers[0]
            break
    if functional is None:
        sys.exit("spare_faults: no functional net found")

    faults = []

    # FLOATING INPUT
    name = "floating_input"
    Path(out / f"{name}.def").write_text(remove_connection(text, tie["net"], floating_inst, floating_pin, nets))
    faults.append((name, out / f"{name}.def", args.spares, f"input {floating_inst}/{floating_pin} is on no net"))

    # SPARE OUTPUT ON A FUNCTIONAL NET
    name = "output_on_net"
    gate_output = sorted(outputs[gate["master"]])[0]
    Path(out / f"{name}.def").write_text(add_connection(text, functional, gate["name"], gate_output, nets))
    faults.append((name, out / f"{name}.def", args.spares, f"output {gate['name']}/{gate_output} is on net {functional}"))

    # SPARE FLOP DATA FROM A FUNCTIONAL NET
    name = "flop_on_net"
    spoilt = remove_connection(text, flop_tie["net"], flop["name"], "D", nets)
    nets_spoilt = section(spoilt, "NETS")
    Path(out / f"{name}.def").write_text(add_connection(spoilt, functional, flop["name"], "D", nets_spoilt))
    faults.append((name, out / f"{name}.def", args.spares, f"input {flop['name']}/D is driven by {driver}"))

    # SPARE IN A CORRIDOR
    # The spare list moves with the cell, so that the miss is the place and not the list.
    name = "spare_in_corridor"
    corridor = floorplan["corridors"][0]
    x = round((corridor[0] + corridor[2]) / 2 * units) // 480 * 480
    y = round((corridor[1] + corridor[3]) / 2 * units) // 3780 * 3780
    begin, finish = statement(text, gate["name"], *components)
    moved, count = re.subn(r"\( -?\d+ -?\d+ \) \w+", f"( {x} {y} ) N", text[begin:finish])
    if count != 1:
        sys.exit(f"spare_faults: cannot move {gate['name']}")
    Path(out / f"{name}.def").write_text(text[:begin] + moved + text[finish:])
    lines = [" ".join(words[:4] + [f"{x / units:.3f}", f"{y / units:.3f}", "N"]) if words[0] == gate["name"]
             else " ".join(words) for words in places]
    Path(out / f"{name}.spares.txt").write_text("\n".join(lines) + "\n")
    faults.append((name, out / f"{name}.def", out / f"{name}.spares.txt", f"{gate['name']} lies in corridor 0"))

    if fix:
        faults = [(name, path, spares, args.used, expect) for name, path, spares, expect in faults]
        faults += used_faults(text, args, fix, plan, outputs, out, functional, driver)
    with open(out / "faults.txt", "w") as stream:
        for name, *columns in faults:
            stream.write(" ".join([name] + [str(column) for column in columns]) + "\n")
    for name, *columns in faults:
        print(f"spare_faults: {name}: expect '{columns[-1]}'")


def used_faults(text, args, fix, plan, outputs, out, functional, driver):
    """Faults of a layout whose fix plan binds spares: name, DEF, spare list, fix plan and the miss."""
    ties = {tuple(load): tie for cluster in plan["clusters"] for tie in cluster["ties"] for load in tie["loads"]}
    spares = {cell["name"]: (cell, cluster) for cluster in plan["clusters"] for cell in cluster["spares"]}
    gates = [entry["spare"] for entry in fix["cells"]]
    gate, pin, net = next((inst, pin, net) for net, entry in fix["nets"].items() for inst, pin in entry["pins"]
                          if inst in gates and pin not in outputs[spares[inst][0]["master"]])
    cluster = spares[gate][1]
    used = gates + [register["spare"] for register in fix["registers"].values()]
    free = next(cell for cell in cluster["spares"] if cell["name"] not in used and cell["role"] not in ("dff", "clkbuf"))
    free_pin, free_tie = next((load[1], tie) for load, tie in ties.items() if load[0] == free["name"])
    nets = section(text, "NETS")
    faults = []

    # USED INPUT LEFT ON ITS TIE
    name = "used_input_on_tie"
    spoilt = remove_connection(text, def_name(net), gate, pin, nets)
    spoilt = add_connection(spoilt, ties[(gate, pin)]["net"], gate, pin, section(spoilt, "NETS"))
    Path(out / f"{name}.def").write_text(spoilt)
    faults.append((name, out / f"{name}.def", args.spares, args.used,
                   f"input {gate}/{pin} of a used spare is still on tie net {ties[(gate, pin)]['net']}"))

    # FREE SPARE WIRED
    name = "free_spare_wired"
    spoilt = remove_connection(text, free_tie["net"], free["name"], free_pin, nets)
    spoilt = add_connection(spoilt, def_name(net), free["name"], free_pin, section(spoilt, "NETS"))
    Path(out / f"{name}.def").write_text(spoilt)
    faults.append((name, out / f"{name}.def", args.spares, args.used,
                   f"{free['name']} is wired but the fix plan does not use it"))

    # USED FLOP RESET OFF ITS TIE
    # Only where the plan uses a spare flop.
    if fix["registers"]:
        name = "used_reset_on_net"
        flop = next(iter(fix["registers"].values()))["spare"]
        reset_tie = ties[(flop, "RESET_B")]
        spoilt = remove_connection(text, reset_tie["net"], flop, "RESET_B", nets)
        spoilt = add_connection(spoilt, functional, flop, "RESET_B", section(spoilt, "NETS"))
        Path(out / f"{name}.def").write_text(spoilt)
        faults.append((name, out / f"{name}.def", args.spares, args.used,
                       f"input {flop}/RESET_B is driven by {driver}, not by a tiehi of {spares[flop][1]['name']}"))

    # FIX PLAN WITHOUT A WIRED SPARE
    # The layout is left as it is and the plan is spoilt.
    name = "plan_misses_spare"
    dropped = fix["cells"][-1]["spare"]
    spoilt_plan = dict(fix, cells=fix["cells"][:-1])
    Path(out / f"{name}.plan.json").write_text(json.dumps(spoilt_plan, indent=1))
    faults.append((name, args.def_file, args.spares, out / f"{name}.plan.json",
                   f"{dropped} is wired but the fix plan does not use it"))

    # FIX PLAN WITH A TIED SPARE
    name = "plan_binds_tied_spare"
    spoilt_plan = dict(fix, cells=fix["cells"] + [{"cell": "unbound", "master": free["master"], "spare": free["name"],
                                                   "cluster": cluster["name"]}])
    Path(out / f"{name}.plan.json").write_text(json.dumps(spoilt_plan, indent=1))
    faults.append((name, args.def_file, args.spares, out / f"{name}.plan.json",
                   f"input {free['name']}/{free_pin} of a used spare is still on tie net {free_tie['net']}"))
    return faults


if __name__ == "__main__":
    main()
