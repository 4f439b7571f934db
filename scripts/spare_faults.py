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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cluster", help="cluster whose cells are spoilt, by default the first one placed")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    places = [line.split() for line in Path(args.spares).read_text().splitlines() if line.strip()]
    plan = json.loads(Path(args.plan).read_text())
    floorplan = json.loads(Path(args.floorplan).read_text())
    outputs = read_outputs(args.cell_lef)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # CELLS TO SPOIL
    listed = {words[0] for words in places}
    clusters = [cluster for cluster in plan["clusters"]
                if all(cell["name"] in listed for cell in cluster["spares"] + cluster["ties"])]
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
    faults.append((name, args.spares, f"input {floating_inst}/{floating_pin} is on no net"))

    # SPARE OUTPUT ON A FUNCTIONAL NET
    name = "output_on_net"
    gate_output = sorted(outputs[gate["master"]])[0]
    Path(out / f"{name}.def").write_text(add_connection(text, functional, gate["name"], gate_output, nets))
    faults.append((name, args.spares, f"output {gate['name']}/{gate_output} is on net {functional}"))

    # SPARE FLOP DATA FROM A FUNCTIONAL NET
    name = "flop_on_net"
    spoilt = remove_connection(text, flop_tie["net"], flop["name"], "D", nets)
    nets_spoilt = section(spoilt, "NETS")
    Path(out / f"{name}.def").write_text(add_connection(spoilt, functional, flop["name"], "D", nets_spoilt))
    faults.append((name, args.spares, f"input {flop['name']}/D is driven by {driver}"))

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
    faults.append((name, str(out / f"{name}.spares.txt"), f"{gate['name']} lies in corridor 0"))

    with open(out / "faults.txt", "w") as stream:
        for name, spares, expect in faults:
            stream.write(f"{name} {out / (name + '.def')} {spares} {expect}\n")
    for name, _, expect in faults:
        print(f"spare_faults: {name}: expect '{expect}'")


if __name__ == "__main__":
    main()
