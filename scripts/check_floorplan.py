#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import subprocess
import sys
import tomllib

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE_UM = 0.001


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_index(name):
    if name not in LAYER_ORDER:
        raise ValueError(f"unknown layer {name!r}")
    return LAYER_ORDER.index(name)


def read_facts(odb, out_dir):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_facts.tcl")
    log = os.path.join(out_dir, "facts.log")
    facts_file = os.path.join(out_dir, "facts.txt")
    if os.path.exists(facts_file):
        os.remove(facts_file)
    env = dict(os.environ, FACTS_ODB=odb, FACTS_OUT=facts_file)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(f"openroad failed ({result.returncode}), see {log}")
    facts = {}
    with open(facts_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in FACT_KINDS:
                facts.setdefault(words[0], []).append(words[1:])
    for kind in ("die", "core", "pin", "inst", "chain"):
        if kind not in facts:
            raise RuntimeError(f"no '{kind}' lines in {facts_file}")
    return facts


FACT_KINDS = {"die", "core", "pin", "inst", "floating_supply", "placement_blockage",
              "routing_blockage", "supply_wire", "signal_wire", "chain"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the block's config.mk")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--out", required=True, help="folder for the facts and the report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = []

    def check(name, passed, detail):
        results.append((name, bool(passed), detail))

    settings = read_settings(args.config)
    design = settings["DESIGN"]
    with open(f"signoff/{design}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits["routing"]["top_layer"]
    top_supply_layer = limits["routing"]["top_supply_layer"]

    # Settings: no signal, clock or pin above the block's top layer
    for key in ("MAX_ROUTING_LAYER", "SIGNAL_PIN_LAYER", "CLOCK_WIRE_LAYER"):
        value = settings.get(key)
        check(f"settings/{key}", value and layer_index(value) <= layer_index(top_layer),
              f"{value}, top layer {top_layer}")

    facts = read_facts(args.odb, args.out)
    die = [float(v) for v in facts["die"][0]]
    core = [float(v) for v in facts["core"][0]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization: cells and taps over the core, as placed
    target = float(settings["UTILIZATION_TARGET"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    cell_area = 0.0
    outside = []
    unplaced = []
    for name, kind, master, orient, status, *box in facts["inst"]:
        x0, y0, x1, y1 = (float(v) for v in box)
        if kind != "macro":
            cell_area += (x1 - x0) * (y1 - y0)
        if status not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
        if x0 < core[0] - EDGE_TOLERANCE_UM or y0 < core[1] - EDGE_TOLERANCE_UM or \
                x1 > core[2] + EDGE_TOLERANCE_UM or y1 > core[3] + EDGE_TOLERANCE_UM:
            outside.append(name)
    utilization = 100.0 * cell_area / core_area
    check("utilization", abs(utilization - target) <= tolerance,
          f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f} +/- {tolerance:.0f}")
    check("placement/placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    check("placement/inside_core", not outside, f"{len(outside)} outside the core {outside[:5]}")

    # Pins: signals on the stated edge and layer, supplies on straps of the supply layer
    edge = settings["SIGNAL_PIN_EDGE"]
    pin_layer = settings["SIGNAL_PIN_LAYER"]
    wrong_edge = []
    wrong_layer = []
    supply_layers = set()
    for name, sig_type, layer, *box in facts["pin"]:
        x0, y0, x1, y1 = (float(v) for v in box)
        if sig_type in ("POWER", "GROUND"):
            supply_layers.add(layer)
            continue
        on_edge = {"south": y0 <= die[1] + EDGE_TOLERANCE_UM, "north": y1 >= die[3] - EDGE_TOLERANCE_UM,
                   "west": x0 <= die[0] + EDGE_TOLERANCE_UM, "east": x1 >= die[2] - EDGE_TOLERANCE_UM}[edge]
        if not on_edge:
            wrong_edge.append(name)
        if layer != pin_layer:
            wrong_layer.append(f"{name} on {layer}")
    signal_pins = sum(1 for pin in facts["pin"] if pin[1] not in ("POWER", "GROUND"))
    check("pins/edge", signal_pins and not wrong_edge,
          f"{signal_pins} signal pins, {len(wrong_edge)} off the {edge} edge {wrong_edge[:5]}")
    check("pins/layer", not wrong_layer, f"{len(wrong_layer)} off {pin_layer} {wrong_layer[:5]}")
    check("pins/supply", supply_layers == {settings["SUPPLY_PIN_LAYER"]},
          f"supply pins on {sorted(supply_layers)}")

    # Routing layers in the database
    high_signal = {net for net, layer in facts.get("signal_wire", [])
                   if layer_index(layer) > layer_index(top_layer)}
    high_supply = {layer for net, layer in facts.get("supply_wire", [])
                   if layer_index(layer) > layer_index(top_supply_layer)}
    check("layers/signal", not high_signal, f"{len(high_signal)} nets above {top_layer}")
    check("layers/supply", not high_supply, f"supply wires on {sorted(high_supply)} above {top_supply_layer}")
    floating = facts.get("floating_supply", [])
    check("supply/connected", not floating, f"{len(floating)} supply pins on no net {floating[:5]}")

    # Keep-outs and macros
    allowed_keepouts = int(settings.get("KEEPOUTS", "0"))
    keepouts = len(facts.get("placement_blockage", [])) + len(facts.get("routing_blockage", []))
    check("keepouts", keepouts == allowed_keepouts, f"{keepouts} blockages, {allowed_keepouts} planned")
    macros = [inst for inst in facts["inst"] if inst[1] == "macro"]
    orientations = settings.get("MACRO_ORIENTATIONS", "").split()
    wrong_orient = [f"{m[0]} {m[3]}" for m in macros if m[3] not in orientations]
    check("macros/count", len(macros) == int(settings.get("MACROS", "0")),
          f"{len(macros)} macros, {settings.get('MACROS', '0')} planned")
    check("macros/orientation", not wrong_orient, f"{wrong_orient[:5]}")

    # Scan chains
    chains = facts["chain"]
    flops = {inst[0] for inst in facts["inst"] if re.match(settings["SCAN_FLOP_PATTERN"], inst[2])}
    plain = [inst[0] for inst in facts["inst"]
             if re.match(settings["PLAIN_FLOP_PATTERN"], inst[2])]
    expected = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    chained = set()
    for port, end, length, unique, *names in chains:
        members = names[0].split(",") if names else []
        chained.update(members)
        partner = port.replace("scan_in", "scan_out")
        check(f"scan/{port}", end == partner and int(length) == int(unique) and 0 < int(length) <= longest,
              f"{length} flops ({unique} distinct), ends at {end}, limit {longest}")
    check("scan/count", len(chains) == expected, f"{len(chains)} chains, {expected} planned")
    check("scan/coverage", flops and chained == flops,
          f"{len(chained & flops)} of {len(flops)} scan flops chained, {len(chained - flops)} others")
    check("scan/plain_flops", not plain, f"{len(plain)} flops without scan {plain[:5]}")

    failed = [r for r in results if not r[1]]
    with open(os.path.join(args.out, "check.txt"), "w") as report:
        for name, passed, detail in results:
            line = f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}"
            print(line)
            report.write(line + "\n")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
