# ============================================================================
# check_model.py
# Timing model at a small top level against flat timing
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

CHECKS = ("setup", "hold", "latest", "earliest")


def read_ports(netlist):
    text = open(netlist).read()
    module = re.search(r"module\s+payload_verifier\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise SystemExit(f"{netlist}: no module payload_verifier")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))
    if not ports:
        raise SystemExit(f"{netlist}: no ports")
    return ports


def write_top(ports, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as top:
        top.write(f"module view_top ({', '.join(names)});\n")
        for direction, width, name in ports:
            top.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        top.write(f"  payload_verifier u_block (\n    {connections});\nendmodule\n")


# ----------------------------------------------------------------------------
# Top-level constraints
# ----------------------------------------------------------------------------

def sdc_commands(path):
    command = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        command += line.rstrip("\\") + " "
        if not line.endswith("\\"):
            if command.strip():
                yield command.strip()
            command = ""


def port_budgets(limits_path, mode):
    budgets = []
    for entry in tomllib.load(open(limits_path, "rb")).get("timing", {}).get("port", []):
        if mode in entry.get("modes", [mode]):
            budgets.append(entry)
    return budgets


def budget_for(budgets, port, kind, side):
    bare = port.split("[")[0]
    for entry in budgets:
        if f"{kind}_ns" in entry and (fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(bare, entry["name"])):
            return entry[f"{kind}_ns"][0 if side == "-min" else 1] * 1000.0
    return None


def asynchronous_inputs(mode_sdc):
    ports = set()
    for command in sdc_commands(mode_sdc):
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            ports.update(re.findall(r"-from \[get_ports \{([^}]*)\}\]", command))
    return ports


def write_top_sdc(mode_sdc, limits_path, mode, path):
    budgets = port_budgets(limits_path, mode)
    kept = 0
    with open(path, "w") as sdc:
        for command in sdc_commands(mode_sdc):
            name = command.split()[0]
            if name in ("set_input_delay", "set_output_delay"):
                command = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", command)
                port = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", command).group(1)
                side = "-min" if " -min " in command else "-max"
                kind = "input" if name == "set_input_delay" else "output"
                budget = budget_for(budgets, port, kind, side)
                if budget is not None:
                    command = re.sub(r"^(\S+) \S+", rf"\g<1> {budget:.3f}", command)
            elif name in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                          "set_driving_cell", "set_load", "set_max_delay", "set_false_path", "set_timing_derate"):
                if re.search(r"get_(pins|cells|nets|lib_cells)", command):
                    continue
            else:
                continue
            sdc.write(command + "\n")
            kept += 1
    if not kept:
        raise SystemExit(f"{mode_sdc}: no constraints for the top level")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_timing(path):
    values = {}
    for line in open(path):
        port, check, clock, value = line.rstrip("\n").split("\t")
        values[(port, check)] = (clock, float(value))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--driver-lib", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--mode-sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.reference):
        raise SystemExit(f"no flat timing in {args.reference}")
    os.makedirs(args.work, exist_ok=True)
    top_netlist = os.path.join(args.work, "view_top.v")
    top_sdc = os.path.join(args.work, "view_top.sdc")
    model_timing = os.path.join(args.work, "model.tsv")
    write_top(read_ports(args.netlist), top_netlist)
    write_top_sdc(args.mode_sdc, args.limits, args.mode, top_sdc)

    environment = dict(os.environ, PLATFORM_DIR=args.platform, CORNER=args.corner,
                       TOP_LIBS=f"{args.driver_lib} {args.model}", TOP_NETLIST=top_netlist,
                       TOP_NAME="view_top", TOP_SDC=top_sdc, PORT_TIMING=model_timing)
    with open(os.path.join(args.work, "model.log"), "w") as log:
        run = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit",
                              os.path.join(os.path.dirname(__file__), "port_timing.tcl")],
                             env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    if run.returncode or not os.path.isfile(model_timing):
        raise SystemExit(f"top-level timing failed, see {args.work}/model.log")

    model = read_timing(model_timing)
    flat = read_timing(args.reference)
    rows = []
    failures = []
    notes = []

    # A max delay that ignores clock latency has no clock-relative arc to
    # stand for it, so the model's arc is later by the synchronizer's own
    # clock latency. Those inputs are shown, not judged.
    for port in sorted(asynchronous_inputs(args.mode_sdc)):
        key = (port, "setup")
        if key in model and key in flat:
            notes.append(f"{port} setup not compared (asynchronous, max delay without clock latency): "
                         f"model {model[key][1]:.1f} ps, flat {flat[key][1]:.1f} ps")
            del model[key], flat[key]

    for key in sorted(set(model) | set(flat)):
        if key not in model:
            failures.append(f"{key[0]} {key[1]}: timed flat, no arc in the model")
            continue
        if key not in flat:
            failures.append(f"{key[0]} {key[1]}: arc in the model, not timed flat")
            continue
        difference = model[key][1] - flat[key][1]
        rows.append((key[0], key[1], flat[key][0], model[key][1], flat[key][1], difference))
        if abs(difference) > args.tolerance_ps:
            failures.append(f"{key[0]} {key[1]}: model {model[key][1]:.1f} ps, flat {flat[key][1]:.1f} ps")

    with open(os.path.join(args.work, "compare.tsv"), "w") as table:
        table.write("port\tcheck\tclock\tmodel_ps\tflat_ps\tdifference_ps\n")
        for row in rows:
            table.write("%s\t%s\t%s\t%.3f\t%.3f\t%.3f\n" % row)

    print(f"{args.mode} at {args.corner}: {len(rows)} port checks compared, tolerance {args.tolerance_ps:g} ps")
    print(f"{'Check':<10} {'Count':>6} {'Worst port':<28} {'Model ps':>10} {'Flat ps':>10} {'Diff ps':>8}")
    for check in CHECKS:
        chosen = [row for row in rows if row[1] == check]
        if not chosen:
            print(f"{check:<10} {0:>6}")
            continue
        worst = max(chosen, key=lambda row: abs(row[5]))
        print(f"{check:<10} {len(chosen):>6} {worst[0]:<28} {worst[3]:>10.1f} {worst[4]:>10.1f} {worst[5]:>8.1f}")
    for note in notes:
        print(f"note: {note}")
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    print(f"model check of {args.mode} at {args.corner} {'failed' if failures else 'passed'}: {len(failures)} beyond tolerance or unmatched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
