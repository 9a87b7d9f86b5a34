#!/usr/bin/env python3
import argparse
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# READERS
def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, y / scale))

    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError("no COMPONENTS section")
    for statement in statements(components):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ValueError("unparsed component: %s" % statement[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    pins = section(text, "PINS")
    if pins is None:
        raise ValueError("no PINS section")
    for statement in statements(pins):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ValueError("unparsed pin: %s" % statement[:80])
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest or re.search(r"USE\s+(POWER|GROUND)", rest):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    nets = section(text, "NETS")
    if nets is None:
        raise ValueError("no NETS section")
    for statement in statements(nets):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ValueError("unparsed net: %s" % statement[:80])
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+ ROUTED")[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)
        design.setdefault("wire_layers", set()).update(wires)
    return design


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin_name] = {"direction": direction.group(1) if direction else None,
                                  "use": use.group(1) if use else "SIGNAL", "rects": rects}
            masters[name] = {"width": float(size.group(1)) if size else 0.0,
                             "height": float(size.group(2)) if size else 0.0,
                             "class": kind.group(1) if kind else None, "pins": pins}
    return masters


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2)
                if not value.startswith("{"):
                    # Tcl substitutes $name from a setting made earlier in the file.
                    value = re.sub(r"\$(\w+)", lambda ref: values.get(ref.group(1), ref.group(0)), value)
                values[match.group(1)] = value.strip("{}")
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# GEOMETRY
def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def signal_pin_side(master):
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances = {"west": x0, "east": master["width"] - x1, "south": y0, "north": master["height"] - y1}
            edges[min(distances, key=distances.get)] += 1
    return max(edges, key=edges.get)


def placed_side(side, orient):
    """Edge of the placed instance that a master edge ends up on."""
    width, height = 2.0, 1.0
    x, y = {"west": (0, 0.5), "east": (2, 0.5), "south": (1, 0), "north": (1, 1)}[side]
    x, y = {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]
    new_width, new_height = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
    distances = {"west": x, "east": new_width - x, "south": y, "north": new_height - y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(pin, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else None


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# SCAN CHAINS
def scan_sinks(design, masters, loads, pin_net, net):
    """Scan inputs, block scan inputs and scan ports that a net reaches through buffers and inverters."""
    sinks, queue, seen = [], [net], set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in loads.get(current, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    sinks.append((owner, pin))
                continue
            component = design["components"].get(owner)
            if component is None:
                continue
            master = masters[component["master"]]
            outputs = [name for name, p in master["pins"].items() if p["direction"] == "OUTPUT"]
            if master["class"] == "BLOCK" and re.fullmatch(r"scan_in\[\d+\]", pin):
                sinks.append((owner, pin))
            elif pin == "SI" and outputs:
                sinks.append((owner, pin))
            elif pin == "A" and len(outputs) == 1 and re.match(r"(BUF|INV|HB)", component["master"]):
                queue.append(pin_net.get((owner, outputs[0])))
    return sinks


def trace_chains(design, masters):
    """Follow each scan_in port through scan flops and blocks to a scan_out port.

    Returns, by chain index, whether the chain ends on its own scan_out, the
    number of scan flops on it, the block chains (instance, index) it passes
    and a fault, if any.
    """
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            loads.setdefault(net, []).append((owner, pin))
            pin_net[(owner, pin)] = net
    chains = {}
    for port, info in design["pins"].items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        net, flops, blocks, ended, fault, seen = info["net"], 0, [], False, None, set()
        while net is not None and not ended and fault is None:
            if net in seen:
                fault = "loops"
                break
            seen.add(net)
            sinks = scan_sinks(design, masters, loads, pin_net, net)
            if len(sinks) != 1:
                fault = "reaches %d scan inputs after %d flops" % (len(sinks), flops)
                break
            owner, pin = sinks[0]
            if owner == "PIN":
                ended = pin == "scan_out[%d]" % index
                if not ended:
                    fault = "ends on %s" % pin
            elif pin == "SI":
                master = masters[design["components"][owner]["master"]]
                output = [name for name, p in master["pins"].items() if p["direction"] == "OUTPUT"][0]
                net = pin_net.get((owner, output))
                flops += 1
            else:
                chain = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                blocks.append((owner, chain))
                net = pin_net.get((owner, "scan_out[%d]" % chain))
        chains[index] = (ended, flops, blocks, fault)
    return chains


# CHECKS
def check(level, design, masters, settings, failures, notes):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    pins = design["pins"]

    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        failures.append("%d instances are unplaced, such as %s" % (len(unplaced), unplaced[0]))
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if missing:
        failures.append("no LEF for masters %s" % ", ".join(missing[:5]))
        return
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}

    # keep-outs
    # A macro keeps cells off either by a halo or by rows cut back from its
    # edges; rows must clear the halo, and at least the least keep-out.
    least_keepout = 0.5
    for name, macro in sorted(macros.items()):
        halo = macro["halo"] or (0.0, 0.0, 0.0, 0.0)
        margin = [max(least_keepout, side) for side in halo]
        outline = box(macro, masters)
        grown = (outline[0] - margin[0], outline[1] - margin[1], outline[2] + margin[2], outline[3] + margin[3])
        for row in design["rows"]:
            if overlaps((row[0], row[1], row[2], row[1] + 0.27), grown):
                failures.append("a placement row at (%.3f, %.3f) runs into the keep-out of %s" % (row[0], row[1], name))
                break
        if macro["status"] != "FIXED":
            failures.append("macro %s is %s, not fixed, so a later step may move it" % (name, macro["status"]))
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(box(macros[a], masters), box(macros[b], masters)):
                failures.append("macros %s and %s overlap" % (a, b))

    # routing layers
    if "routing_layers" in settings:
        low_layer, _, top_layer = settings["routing_layers"].partition("-")
    else:
        low_layer, top_layer = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    limit = "M7" if level == "top" else "M6"
    if top_layer != limit:
        failures.append("settings give the top routing layer as %s, the limit is %s" % (top_layer, limit))
    if low_layer is None or not 0 <= layer_index(low_layer) <= layer_index(limit):
        failures.append("settings give no valid lowest routing layer")
    for name, pin in sorted(pins.items()):
        if pin["layer"] is None or layer_index(pin["layer"]) > layer_index(limit):
            failures.append("pin %s is on %s, above %s" % (name, pin["layer"], limit))
    high_wires = sorted(l for l in design.get("wire_layers", set()) if layer_index(l) > layer_index(limit))
    if high_wires:
        failures.append("signal wiring on %s, above %s" % (", ".join(high_wires), limit))

    # pins placed on an edge
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            failures.append("pin %s is not placed" % name)
        elif edge_of(pin, die) is None:
            failures.append("pin %s at (%.3f, %.3f) is not on the die edge" % (name, pin["x"], pin["y"]))

    if level == "top":
        check_top(design, masters, settings, macros, failures, notes)
    else:
        check_slice(design, masters, settings, macros, failures, notes)


def check_top(design, masters, settings, macros, failures, notes):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    pins = design["pins"]
    aspect = float(settings.get("aspect_ratio", "0"))
    if abs(die_width / die_height - 2.0) > 0.005 or abs(aspect - 2.0) > 1e-9:
        failures.append("die %.3f x %.3f um is not a 2:1 rectangle" % (die_width, die_height))
    notes.append("die %.3f x %.3f um" % (die_width, die_height))

    # slices
    slice_master = settings.get("slice_master", "dsb_slice")
    bank_master = settings.get("bank_master", "fakeregfile_128x64")
    slices = {name: c for name, c in macros.items() if c["master"] == slice_master}
    banks = {name: c for name, c in macros.items() if c["master"] == bank_master}
    expected = {"u_slice0": ("north", "west", "N"), "u_slice1": ("north", "east", "FN"),
                "u_slice2": ("south", "west", "N"), "u_slice3": ("south", "east", "FN")}
    if sorted(slices) != sorted(expected):
        failures.append("slice instances are %s, not u_slice0 to u_slice3" % sorted(slices))
        return
    boxes = {}
    for name, (row, side, orient) in expected.items():
        component = slices[name]
        outline = box(component, masters)
        boxes[(row, side)] = outline
        if component["orient"] != orient:
            failures.append("%s is %s, should be %s" % (name, component["orient"], orient))
        if side == "west" and outline[0] - die[0] > 0.5 or side == "east" and die[2] - outline[2] > 0.5:
            failures.append("%s does not stand at the %s edge" % (name, side))
        if row == "north" and die[3] - outline[3] > 0.5:
            failures.append("%s does not stand at the north edge" % name)
    limit = float(settings.get("channel_limit", "12"))
    for side in ("west", "east"):
        channel = boxes[("north", side)][1] - boxes[("south", side)][3]
        notes.append("%s channel %.3f um" % (side, channel))
        if channel > limit + 1e-6 or channel <= 0:
            failures.append("%s channel is %.3f um, limit %.1f" % (side, channel, limit))
    strip = min(boxes[("south", "west")][1], boxes[("south", "east")][1]) - die[1]
    notes.append("south strip %.3f um" % strip)
    if strip > limit + 1e-6 or strip <= 0:
        failures.append("south strip is %.3f um, limit %.1f" % (strip, limit))
    for key in ("slice_channel", "south_strip"):
        if float(settings.get(key, "99")) > limit:
            failures.append("setting %s is above %.1f um" % (key, limit))
    column = (boxes[("north", "west")][2], boxes[("north", "east")][0])

    # banks
    if len(banks) != 16:
        failures.append("%d banks, not 16" % len(banks))
    bank_side = signal_pin_side(masters[bank_master])
    bank_boxes = {name: box(c, masters) for name, c in banks.items()}
    for name, component in sorted(banks.items()):
        outline = bank_boxes[name]
        if outline[0] < column[0] or outline[2] > column[1]:
            failures.append("bank %s lies outside the centre column" % name)
        if component["orient"] not in ("N", "FN", "S", "FS"):
            failures.append("bank %s is turned (%s), its pin edge no longer runs along the column" % (name, component["orient"]))
            continue
        side = placed_side(bank_side, component["orient"])
        face = (outline[0] - 3.0, outline[1], outline[0], outline[3]) if side == "west" else \
               (outline[2], outline[1], outline[2] + 3.0, outline[3])
        for other, other_box in macros.items():
            if other != name and overlaps(face, box(other_box, masters)):
                failures.append("bank %s has its pin edge within 3 um of %s" % (name, other))
    groups = []
    for name in sorted(bank_boxes):
        grown = tuple(v + d for v, d in zip(bank_boxes[name], (-10, -10, 10, 10)))
        joined = [g for g in groups if any(overlaps(grown, bank_boxes[other]) for other in g)]
        merged = {name}.union(*joined) if joined else {name}
        groups = [g for g in groups if g not in joined] + [merged]
    sizes = sorted(len(g) for g in groups)
    notes.append("bank groups of %s" % sizes)
    if sizes != [8, 8]:
        failures.append("banks form groups of %s, not two groups of eight" % sizes)

    # pin sides
    mouth = (boxes[("south", "west")][3], boxes[("north", "west")][1])
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            continue
        edge = edge_of(pin, die)
        if name.startswith("tok_"):
            if edge != "north" or not column[0] <= pin["x"] <= column[1]:
                failures.append("token pin %s is not on the north edge of the centre column" % name)
        elif name.startswith("cmd_"):
            if edge != "west" or not mouth[0] <= pin["y"] <= mouth[1]:
                failures.append("command pin %s is not at the west mouth of the channel" % name)
            elif pin["layer"] not in ("M4", "M6"):
                failures.append("command pin %s is on %s, not M4 or M6" % (name, pin["layer"]))
        elif name.startswith("iss_"):
            under = pin["x"] <= boxes[("south", "west")][2] or pin["x"] >= boxes[("south", "east")][0]
            if edge != "south" or not under:
                failures.append("issue pin %s is not on the south edge under a southern slice" % name)
        elif name == "clk":
            if edge not in ("west", "south") or pin["y"] > strip or pin["x"] > column[0]:
                failures.append("clock pin is not at the southwest corner")

    # scan chains
    chains = trace_chains(design, masters)
    top_chains = [int(c) for c in settings.get("top_scan_chains", "").split()]
    if top_chains != [16, 17]:
        failures.append("settings give the top chains as %s, not 16 and 17" % top_chains)
    for index in range(16):
        ended, flops, blocks, fault = chains.get(index, (False, 0, [], "is missing"))
        wanted = [("u_slice%d" % (index // 4), index % 4)]
        if not ended or blocks != wanted:
            failures.append("scan chain %d does not run from scan_in[%d] through %s chain %d to scan_out[%d]"
                            % (index, index, wanted[0][0], wanted[0][1], index))
    for index in (16, 17):
        ended, flops, blocks, fault = chains.get(index, (False, 0, [], "is missing"))
        if not ended or flops == 0 or blocks:
            failures.append("top scan chain %d does not run through the top's own flops from scan_in[%d] to scan_out[%d]"
                            % (index, index, index))
        else:
            notes.append("top chain %d has %d scan flops" % (index, flops))


def check_slice(design, masters, settings, macros, failures, notes):
    die = design["die"]
    pins = design["pins"]
    components = design["components"]

    # utilization
    # The outline is sized to the target from the synthesized cells, their
    # scan twins and the taps. Placement repair then adds buffers (2.3 points
    # on the first placed slice), so the placed figure may lie up to 5 points
    # above the target, and 1 below it for the rounding of the die to its grid.
    setting = float(settings.get("core_utilization", "0"))
    target = setting * 100 if setting <= 1 else setting
    rows = design["rows"]
    if not rows:
        failures.append("no placement rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + 0.27)
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components.values())
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    notes.append("utilization %.1f%% of the core, cells, taps and macros" % utilization)
    if abs(target - 62.0) > 1e-6:
        failures.append("settings give a utilization of %g%%, the target is 62%%" % target)
    if not 61.0 <= utilization <= 67.0:
        failures.append("placed utilization %.1f%% lies outside 61%% to 67%% (target 62%%)" % utilization)

    # backlog macros face the window
    for name, macro in sorted(macros.items()):
        side = placed_side(signal_pin_side(masters[macro["master"]]), macro["orient"])
        if side != "east":
            failures.append("macro %s has its pins on its %s edge, not toward the window" % (name, side))

    # pin sides
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            continue
        edge = edge_of(pin, die)
        wanted = "south" if name.startswith("iss_") else "east"
        if edge != wanted:
            failures.append("pin %s is on the %s edge, not the %s edge" % (name, edge, wanted))

    # scan chains
    chains = trace_chains(design, masters)
    for index in range(4):
        ended, flops, blocks, fault = chains.get(index, (False, 0, [], "is missing"))
        if not ended or flops == 0:
            failures.append("scan chain %d does not run from scan_in[%d] to scan_out[%d]: %s"
                            % (index, index, index, fault or "no scan flops"))
        else:
            notes.append("chain %d has %d scan flops" % (index, flops))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=["top", "slice"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", default=[], required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        design = read_def(args.def_file)
        masters = read_lefs(args.lef)
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        check(args.level, design, masters, settings, failures, notes)
    except (OSError, ValueError) as error:
        failures.append("cannot read the inputs: %s" % error)

    for note in notes:
        print("NOTE %s: %s" % (args.level, note))
    for failure in failures:
        print("FAIL %s: %s" % (args.level, failure))
    print("%s %s floorplan check: %d failures" % ("PASS" if not failures else "FAIL", args.level, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
