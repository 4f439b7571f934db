#!/usr/bin/env python3
import argparse
import json
import sys

# registers of the gold copy that the invariant reads
INVARIANT_SIGNALS = {
    "dump_wait": "gold_u_input.dump_wait",
    "stage": "gold_u_sequencer.stage",
    "active": "gold_u_result.active",
    "res_valid": "gold_u_result.res_valid",
}
COPIES = ("gold_", "gate_")


def escaped(name):
    return "\\" + name + " "


def read_no_reset(path):
    with open(path) as handle:
        return sorted(line.strip().split("/", 1)[1] for line in handle if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--gold-no-reset", required=True)
    parser.add_argument("--gate-no-reset", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    widths = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}

    # REGISTERS WITHOUT RESET
    no_reset = read_no_reset(args.gold_no_reset)
    if no_reset != read_no_reset(args.gate_no_reset):
        print("proof_top: the copies differ in their registers without reset", file=sys.stderr)
        return 1
    if not no_reset:
        print("proof_top: no register without reset listed", file=sys.stderr)
        return 1

    expected = list(INVARIANT_SIGNALS.values()) + ["trigger"]
    expected += [copy + name for name in no_reset for copy in COPIES]
    missing = [name for name in expected if name not in widths]
    missing += [name for name in ["in_rst_n"] if name not in dict(inputs)]
    if missing:
        print("proof_top: the miter has no port " + ", ".join(missing), file=sys.stderr)
        return 1

    # PORTS AND MITER
    lines = ["module proof_top ("]
    lines += ["  input wire [%d:0] %s," % (width - 1, escaped(name)) for name, width in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", "  wire trigger;"]
    lines += ["  wire [%d:0] %s;" % (widths[name] - 1, local) for local, name in INVARIANT_SIGNALS.items()]
    lines += ["  wire [%d:0] %s;" % (widths[copy + name] - 1, escaped(copy + name))
              for name in no_reset for copy in COPIES]
    lines += ["", "  miter u_miter ("]
    connections = ["    .%s(%s)" % (escaped(name), escaped(name)) for name, _ in inputs]
    connections.append("    .trigger(trigger)")
    connections += ["    .%s(%s)" % (escaped(name), local) for local, name in INVARIANT_SIGNALS.items()]
    connections += ["    .%s(%s)" % (escaped(copy + name), escaped(copy + name))
                    for name in no_reset for copy in COPIES]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # PROPERTIES
    # The copies start in reset, and only their registers without reset are assumed equal at the start,
    # so that a changed reset value still fails. Every port, every input of a cut block and every
    # register must then stay equal, and the gold copy is never active without a valid word while a
    # dump waits with an empty pipeline.
    lines += ["  always @* begin", "    if ($initstate) begin", "      assume (!%s);" % escaped("in_rst_n")]
    lines += ["      assume (%s== %s);" % (escaped("gold_" + name), escaped("gate_" + name)) for name in no_reset]
    lines += [
        "    end",
        "    assert (!trigger);",
        "    assert (!(dump_wait && stage == 8'd0 && active && !res_valid));",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
