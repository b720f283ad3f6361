#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

TARGETS = {
    "slice": {
        "utilization": 47.0,
        "top_layer": "M6",
        "chains": 8,
        "edges": [
            ("west", r"vec_", {"M4", "M6"}),
            ("west", r"stage_", {"M4"}),
            ("west", r"core_clk$", None),
            ("east", r"arr_", {"M4", "M6"}),
            ("east", r"rp_", {"M4"}),
            ("south", r"x[wr]_", {"M5"}),
            ("north", r"", {"M5"}),
        ],
    },
    "top": {
        "utilization": None,
        "top_layer": "M7",
        "chains": 8,
        "edges": [
            ("west", r"vec_", None),
            ("east", r"arr_", None),
            ("north", r"(axil_|scan_|core_clk$|axi_clk$|core_rst_n$|axi_rst_n$)", None),
        ],
    },
}

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = dict(os.environ)
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*)$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), match.group(2))
                settings[match.group(1)] = value.strip()
    return settings


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        with open(path) as stream:
            name = None
            pin = None
            for line in stream:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                    directions[name] = {}
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and name:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    directions[name][pin] = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    directions[name].pop(pin, None)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), words[2], words[5:]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    parse_record(design, section, record)
                    record = ""
    return design


def parse_record(design, section, record):
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if match:
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) if place else None,
                "y": float(place.group(3)) if place else None,
                "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
            }
    elif section == "PINS":
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if match:
            design["pins"][match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) if place else None,
                "y": float(place.group(3)) if place else None,
                "special": "+ SPECIAL" in record,
            }
    elif section == "NETS":
        match = re.match(r"\s*-\s+(\S+)", record)
        # a routed net's wire points follow its first '+', and would read as connections
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split(" + ", 1)[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record):
            design["wire_layers"].add(layer)


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, ok, text):
        print(("ok    " if ok else "MISS  ") + text)
        if not ok:
            self.misses.append(text)


def check_utilization(check, design, sizes, settings, target, path):
    dbu = design["dbu"]
    row_height = sizes[settings["PLACE_SITE"]][1]
    core = 0.0
    for x, y, site, rest in design["rows"]:
        numbers = [float(n) for n in re.findall(r"\d+(?:\.\d+)?", " ".join(rest))]
        core += numbers[0] * numbers[2] / dbu * row_height
    area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in design["components"].values())
    utilization = 100.0 * area / core
    setting = float(settings["CORE_UTILIZATION"])
    check.expect(setting == target, "CORE_UTILIZATION setting %.1f%% is the target %.1f%%" % (setting, target))
    check.expect(abs(utilization - target) <= 0.5,
                 "utilization at start %.2f%% (cells and macros over the core of %s) within 0.5 of %.1f%%"
                 % (utilization, os.path.basename(path), target))


def macros_of(design, sizes, master):
    dbu = design["dbu"]
    found = []
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        width, height = sizes[master]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        found.append((name, component["orient"], (x, y, x + width, y + height)))
    return sorted(found, key=lambda item: (item[2][1], item[2][0]))


def check_macros(check, design, sizes, settings, level):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    halo_x, halo_y = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    all_macros = []
    for master in {c["master"] for c in design["components"].values()}:
        if master.startswith("fakeram"):
            all_macros += macros_of(design, sizes, master)
    for name, orient, box in all_macros:
        inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
        check.expect(inside and design["components"][name]["status"] in ("FIXED", "FIRM"),
                     "macro %s %s fixed inside the die" % (unescape(name), orient))
    for index, (name, orient, box) in enumerate(all_macros):
        for other, other_orient, other_box in all_macros[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            check.expect(not overlap, "macros %s and %s apart" % (unescape(name), unescape(other)))

    intruders = []
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram") or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x, y = component["x"] / dbu, component["y"] / dbu
        for macro, orient, box in all_macros:
            if x < box[2] + halo_x and box[0] - halo_x < x + width and y < box[3] + halo_y and box[1] - halo_y < y + height:
                intruders.append(unescape(name))
    check.expect(not intruders, "no cell within the %.2f x %.2f um halo of a macro (%d found%s)"
                 % (halo_x, halo_y, len(intruders), ", such as " + intruders[0] if intruders else ""))

    if level == "slice":
        banks = sorted(macros_of(design, sizes, settings["BANK_MACRO"]), key=lambda item: item[2][0])
        check.expect(len(banks) == 8, "8 bank macros (%d found)" % len(banks))
        check.expect(len({round(box[1], 3) for _, _, box in banks}) == 1, "bank macros in one row")
        check.expect(max((box[3] for _, _, box in banks), default=0) >= die[3] - 2.0,
                     "bank row along the north edge, away from the exchange edge")
        for left, right in zip(banks[0::2], banks[1::2]):
            facing = left[1] == "MY" and right[1] == "R0" and right[2][0] - left[2][2] > 2 * halo_x
            check.expect(facing, "%s %s and %s %s face a shared pin channel of %.2f um (MY beside R0)"
                         % (unescape(left[0]), left[1], unescape(right[0]), right[1], right[2][0] - left[2][2]))
    else:
        for name, orient, box in macros_of(design, sizes, "fakeram7_64x256"):
            check.expect(orient in ("MY", "R180"), "staging macro %s %s with its pins to the east" % (unescape(name), orient))


def edge_of(design, pin):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get), distances


def check_pins(check, design, level):
    dbu = design["dbu"]
    counts = {}
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["x"] is None:
            if not pin["special"]:
                wrong.append(name + " unplaced")
            continue
        edge, distances = edge_of(design, pin)
        for want, prefix, layers in TARGETS[level]["edges"]:
            if re.match(prefix, unescape(name)):
                if edge != want or distances[edge] > 1.0 * dbu:
                    wrong.append("%s on the %s edge, not %s" % (unescape(name), edge, want))
                elif layers and pin["layer"] not in layers:
                    wrong.append("%s on %s, not %s" % (unescape(name), pin["layer"], "/".join(sorted(layers))))
                counts[(want, pin["layer"])] = counts.get((want, pin["layer"]), 0) + 1
                break
    for (edge, layer), count in sorted(counts.items()):
        print("      %s edge, %s: %d pins" % (edge, layer, count))
    check.expect(not wrong, "pins on their edges and layers (%d misses%s)"
                 % (len(wrong), ", such as " + wrong[0] if wrong else ""))

    positions = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        positions.setdefault((pin["layer"], round(pin["x"]), round(pin["y"])), []).append(name)
    stacked = [names for names in positions.values() if len(names) > 1]
    check.expect(not stacked, "no two pins on one spot (%d found)" % len(stacked))


def check_layers(check, design, settings, level):
    target = TARGETS[level]["top_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    check.expect(setting == target, "MAX_ROUTING_LAYER %s is the target %s" % (setting, target))
    limit = LAYERS.index(target)
    high = {pin["layer"] for pin in design["pins"].values() if not pin["special"] and pin["layer"]}
    high |= design["wire_layers"]
    above = sorted(layer for layer in high if layer in LAYERS and LAYERS.index(layer) > limit)
    if design["wire_layers"]:
        print("      signal wires on %s" % " ".join(sorted(design["wire_layers"], key=LAYERS.index)))
    else:
        print("      no signal wires in the DEF, so the layers rest on the setting")
    check.expect(not above, "no signal pin or wire above %s (%s)" % (target, ", ".join(above) or "none"))


def check_chains(check, design, directions, settings, level):
    chains = int(settings.get("SCAN_CHAINS", 0))
    target = TARGETS[level]["chains"]
    check.expect(chains == target, "SCAN_CHAINS %d is the target %d" % (chains, target))
    scan_masters = {pair.split(":")[1] for pair in settings.get("SCAN_FLOP_MAP", "").split()}
    scan_in_pin = settings.get("SCAN_IN_PIN", "SI")
    scan_in_port = settings.get("SCAN_IN_PORT", "scan_in")
    scan_out_port = settings.get("SCAN_OUT_PORT", "scan_out")

    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            if instance != "PIN":
                master = design["components"][instance]["master"]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    outputs.setdefault(instance, {})[pin] = net
    # a scan flop in another threshold flavour, as a slew repair may leave it, is the same flop of its chain
    scan_stems = {re.sub(r"_ASAP7_75t_[A-Z]+$", "", master) for master in scan_masters}
    flops = {name for name, c in design["components"].items()
             if re.sub(r"_ASAP7_75t_[A-Z]+$", "", c["master"]) in scan_stems}
    blocks = {name for name, c in design["components"].items() if c["master"] == "lcu_slice"}
    repeaters = {name for name, c in design["components"].items()
                 if len([d for d in directions.get(c["master"], {}).values() if d == "INPUT"]) == 1
                 and len([d for d in directions.get(c["master"], {}).values() if d == "OUTPUT"]) == 1
                 and name not in flops}
    port_nets = {unescape(name): pin["net"] for name, pin in design["pins"].items()}

    def successors(net, chain):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and unescape(pin) == "%s[%d]" % (scan_out_port, chain):
                    found.append(("end", None))
                elif instance in flops and pin == scan_in_pin:
                    found.append((instance, next(iter(outputs.get(instance, {}).values()), None)))
                elif instance in blocks and unescape(pin) == "%s[%d]" % (scan_in_port, chain):
                    found.append((instance, outputs.get(instance, {}).get("%s[%d]" % (scan_out_port, chain))))
                elif instance in repeaters:
                    pending.extend(outputs.get(instance, {}).values())
        return found

    seen = set()
    complete = 0
    lengths = []
    for chain in range(target):
        net = port_nets.get("%s[%d]" % (scan_in_port, chain))
        length = 0
        while net is not None:
            found = successors(net, chain)
            # a hardened block carries one segment of every chain, so it is visited once a chain
            key = (found[0][0], chain) if len(found) == 1 and found[0][0] in blocks else found[0][0] if found else None
            if len(found) != 1 or key in seen:
                break
            instance, net = found[0]
            if instance == "end":
                complete += 1 if length else 0
                break
            seen.add(key)
            length += 1
        lengths.append(length)
    check.expect(complete == target, "%d of %d scan chains run from %s to %s (lengths %s)"
                 % (complete, target, scan_in_port, scan_out_port, " ".join(str(n) for n in lengths)))
    exempt = [pattern for pattern in settings.get("SCAN_EXCLUDE", "").split()]
    left = [name for name in flops - seen if not any(re.fullmatch(p.replace("*", ".*"), unescape(name)) for p in exempt)]
    check.expect(not left, "every scan flop on a chain (%d left over)" % len(left))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--floorplan", help="DEF of the floorplan before any cell is added, for the utilization at start")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a hardened block's")
    parser.add_argument("placed", help="placed DEF")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    lefs = " ".join([settings.get("TECH_LEF", ""), settings.get("SC_LEF", ""), settings.get("ADDITIONAL_LEFS", ""),
                     settings.get("STAGE_MACRO_LEF", "")]).split() + arguments.lef
    sizes, directions = read_lef(path for path in lefs if path.endswith(".lef") and os.path.exists(path))
    check = Check()
    target = TARGETS[arguments.level]

    if target["utilization"] is not None:
        if arguments.floorplan:
            check_utilization(check, read_def(arguments.floorplan), sizes, settings, target["utilization"], arguments.floorplan)
        else:
            check.expect(False, "utilization at start needs --floorplan")

    design = read_def(arguments.placed)
    check_macros(check, design, sizes, settings, arguments.level)
    check_pins(check, design, arguments.level)
    check_layers(check, design, settings, arguments.level)
    check_chains(check, design, directions, settings, arguments.level)

    if check.misses:
        print("%d misses" % len(check.misses))
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
