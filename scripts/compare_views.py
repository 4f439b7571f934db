"""Port slacks at each corner: sign-off's report, the flat routed layout and the hand-off timing model."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = [("slow_1p08V_125C", "slow_1p08V_125C", "rcmax"), ("typ_1p20V_25C", "typ_1p20V_25C", "rcnom"),
           ("fast_1p32V_m40C", "fast_1p32V_m55C", "rcmin")]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOLERANCE_NS = 0.1
OPTIMISM_NS = 0.005  # model slack over flat slack


def wrapper(netlist, path):
    header = re.search(r"module altair_bse\s*\((.*?)\);(.*?)\n\s*(?:wire|sg13g2|RM_|assign)", netlist.read_text(), re.S)
    if not header:
        sys.exit(f"compare_views: no module header in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M)
    if len(declarations) < 10:
        sys.exit(f"compare_views: only {len(declarations)} port declarations read from {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module wrapper ({', '.join(names)});"]
    lines += [f"  {kind} {width or ''}{name};" for kind, width, name in declarations]
    lines += [f"  altair_bse u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule", ""]
    path.write_text("\n".join(lines))


def signoff_slacks(folder):
    """Worst setup and hold slack of each port in sign-off's per-endpoint listing."""
    found = {}
    table = folder / "sta.tsv"
    if not table.is_file():
        return found
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("setup", "hold"):
            continue
        side = "max" if fields[1] == "max" else "min"
        value = float(fields[4])
        for pin in (fields[5], fields[6]):
            if "/" not in pin:
                key = (pin, side)
                found[key] = min(found.get(key, value), value)
    return found


def run(tool, script, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run([tool, "-no_splash", "-exit", script],
                                env={**os.environ, **environment}, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"compare_views: {script} failed, see {log}")


def read_rows(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()]
    if not rows:
        sys.exit(f"compare_views: {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    views, work, platform = Path(args.views), Path(args.work), Path(args.platform)
    work.mkdir(parents=True, exist_ok=True)
    wrapper(views / "altair_bse.v", work / "wrapper.v")
    lefs = " ".join(str(platform / "lef" / name) for name in
                    ["sg13g2_tech.lef", "sg13g2_stdcell.lef", f"{SRAM}.lef"])

    report = Path(args.signoff) / "report.json"
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    misses = []
    print("corner\tport\tside\tsignoff_ns\tflat_ns\tmodel_ns\tmodel_minus_flat_ns")
    for corner, sram_corner, rc in CORNERS:
        libs = f"{platform}/lib/sg13g2_stdcell_{corner}.lib {args.sram_libs}/{SRAM}_{sram_corner}.lib"
        flat = work / f"flat_{corner}.tsv"
        run("openroad", "scripts/compare_views.tcl", {
            "COMPARE_PART": "flat", "COMPARE_LEFS": lefs, "COMPARE_LIBS": libs,
            "COMPARE_DEF": str(views / "altair_bse.def"), "COMPARE_SPEF": str(views / f"altair_bse_{rc}.spef"),
            "COMPARE_SDC": str(views / f"altair_bse_func_{corner}.sdc"), "COMPARE_OUT": str(flat)},
            work / f"flat_{corner}.log")
        rows = read_rows(flat)
        latency = " ".join(f"{row[1]} {row[2]}" for row in rows if row[0] == "latency")
        model = work / f"model_{corner}.tsv"
        run("sta", "scripts/compare_views.tcl", {
            "COMPARE_PART": "model", "COMPARE_LIBS": f"{platform}/lib/sg13g2_stdcell_{corner}.lib",
            "COMPARE_VIEW_LIB": str(views / f"altair_bse_{corner}.lib"), "COMPARE_WRAPPER": str(work / "wrapper.v"),
            "COMPARE_LATENCY": latency, "COMPARE_OUT": str(model)}, work / f"model_{corner}.log")
        signoff = signoff_slacks(Path(args.signoff) / "timing" / "func" / corner)
        modelled = {row[1]: row[2:] for row in read_rows(model) if row[0] == "model"}
        ports = [row[1] for row in rows if row[0] == "flat"]
        if not ports or sorted(ports) != sorted(modelled):
            sys.exit(f"compare_views: {corner}: flat ports {ports} and model ports {sorted(modelled)} differ")
        print(f"# {corner}: mean register arrival {latency}; sign-off setup "
              f"{figures.get(f'setup_slack_func_{corner}_ns', '-')} ns, hold {figures.get(f'hold_slack_func_{corner}_ns', '-')} ns")
        for row in rows:
            if row[0] != "flat":
                continue
            port = row[1]
            for index, side in enumerate(("max", "min")):
                flat_value = float(row[2 + index])
                model_value = float(modelled[port][index])
                known = signoff.get((port, side))
                difference = model_value - flat_value
                if difference > OPTIMISM_NS or abs(difference) > TOLERANCE_NS:
                    misses.append(f"{corner} {port} {side}: model {model_value:.3f} ns, flat {flat_value:.3f} ns")
                print(f"{corner}\t{port}\t{'setup' if side == 'max' else 'hold'}\t"
                      f"{'-' if known is None else f'{known:.3f}'}\t{flat_value:.3f}\t{model_value:.3f}\t"
                      f"{difference:+.3f}")
    for miss in misses:
        print(f"# MISS {miss}")
    print(f"# compare_views: {'FAIL' if misses else 'PASS'}, {len(misses)} port slacks over {OPTIMISM_NS} ns above "
          f"the flat layout's or over {TOLERANCE_NS} ns apart")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
