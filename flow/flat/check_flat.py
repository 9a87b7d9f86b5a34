import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from pending_rows import read_pending  # noqa: E402

FLAT_SESSIONS = [("slow", "func"), ("slow", "shift"), ("fast", "func"), ("fast", "shift"), ("typical", "func")]
ALONE_SESSIONS = [("slow", "func"), ("slow", "shift"), ("fast", "func"), ("fast", "shift")]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
LEVELS = ["all", "top", "crossing"] + [f"inside_{slice}" for slice in SLICES]
LATENCY_GROUPS = [("top", "registers"), ("top", "banks"), ("slices", "registers")] + [
    (slice, kind) for slice in SLICES for kind in ("registers", "macros")]

# Every macro clock pin, 32 at the top and 8 in each slice, is driven by its
# own clock gate.
MACRO_CLOCK_PINS = 64
GATE_SLACK_COLUMN = {"slow": "setup_slack_ps", "fast": "hold_slack_ps"}

INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0
TOLERANCE = 0.15

# Where slack and budgets are judged. Budgets are shares of the slow corner's
# period, so their late side is judged there; the early side (share 0) at
# slow and fast alike.
SLACK_CORNERS = {"slow", "fast"}
LATE_BUDGET_CORNERS = {"slow"}
EARLY_BUDGET_CORNERS = {"slow", "fast"}

# Slice ports with no timed path, and why.
HELD_PORTS = {
    "slice_id[0]": "tied to the slice's number at the top",
    "slice_id[1]": "tied to the slice's number at the top",
    "scan_en": "held by case analysis in both modes",
}

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
NAME = r"\S+"
PATTERNS = {
    "inputs": re.compile(rf"^inputs top_netlist ({NAME}) top_spef ({NAME}) slice_netlist ({NAME}) "
                         rf"slice_spef ({NAME}) sdc ({NAME})$"),
    "alone_inputs": re.compile(rf"^inputs slice_netlist ({NAME}) slice_spef ({NAME}) sdc ({NAME})$"),
    "session": re.compile(rf"^session corner (\w+) mode (\w+) period ({NUMBER})$"),
    "alone_session": re.compile(r"^session corner (\w+) mode (\w+)$"),
    "die_reference": re.compile(rf"^die_reference ({NAME}) cut_clock_pins ([0-9]+)$"),
    "annotation": re.compile(r"^annotation unannotated ([0-9]+) partial ([0-9]+)$"),
    "slack": re.compile(rf"^slack (setup|hold) (\w+) ({NUMBER}) from ({NAME}) to ({NAME})$"),
    "no_slack": re.compile(r"^slack (setup|hold) (\w+) none$"),
    "worst": re.compile(rf"^worst (setup|hold) ({NUMBER})$"),
    "latency": re.compile(rf"^latency (\w+) (registers|banks|macros) pins ([0-9]+) early_min ({NUMBER}) "
                          rf"mid_min ({NUMBER}) mid_mean ({NUMBER}) mid_max ({NUMBER}) late_max ({NUMBER})$"),
    "no_latency": re.compile(r"^latency (\w+) (registers|banks|macros) none$"),
    "insertion": re.compile(rf"^insertion late_max ({NUMBER}) pin ({NAME})$"),
    "skew": re.compile(rf"^skew mid_spread ({NUMBER}) earliest ({NAME}) ({NUMBER}) latest ({NAME}) ({NUMBER})$"),
    "reference": re.compile(rf"^reference (\w+) early ({NUMBER}) mid ({NUMBER}) late ({NUMBER})$"),
    "budget": re.compile(rf"^budget (max|min) (\w+) (\w+) (input|output) share ({NUMBER}) outside ({NUMBER}) "
                         rf"margin ({NUMBER}) pin ({NAME})$"),
    "ports": re.compile(r"^ports (\w+) measured ([0-9]+) untimed ([0-9]+)((?: \S+)*)$"),
    "end": re.compile(r"^end$"),
}


# Misses of a limit may stand open under a row of the pending list. A broken
# or missing report never can.
PENDING_KEYS = {
    "slack": "dsb_flat_slack",
    "clock": "dsb_flat_clock",
    "budget": "dsb_flat_budget",
}


class Check:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = []
        self.open = []
        self.lines = []
        self.pending = set(pending)
        self.missed = set()

    def judge(self, ok, text, kind=None):
        key = PENDING_KEYS.get(kind)
        if ok:
            self.passed += 1
            self.lines.append(f"PASS {text}")
            return
        if key:
            self.missed.add(key)
        if key in self.pending:
            self.open.append(text)
            self.lines.append(f"OPEN {text} [listed as {key}]")
        else:
            self.failed.append(text)
            self.lines.append(f"FAIL {text}")

    def close(self):
        for key in sorted(self.pending & set(PENDING_KEYS.values()) - self.missed):
            self.fail(f"{key} is listed as pending but nothing under it misses; remove the row")

    def fail(self, text):
        self.judge(False, text)

    def note(self, text):
        self.lines.append(text)


def slice_ports(netlist):
    """Bit names and directions of dsb_slice's ports, from its netlist."""
    text = Path(netlist).read_text()
    start = text.index("module dsb_slice")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def toml_share(config, mode, bus, direction, side):
    """The share in ps that the first [[timing.port]] entry for this port gives."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in config["timing"]["port"]:
        if mode in entry.get("modes", [mode]) and key in entry and fnmatch.fnmatchcase(bus, entry["name"]):
            return 1000.0 * entry[key][1 if side == "max" else 0]
    return None


def allowed_untimed(config):
    allowed = dict(HELD_PORTS)
    for entry in config.get("allow", []):
        if entry["what"] in ("unread_input", "constant_output"):
            for name in entry["names"]:
                allowed[name] = entry["reason"]
    return allowed


def parse(path, check, kinds):
    """Parsed lines of one report by kind; an unknown line or a missing end fails."""
    found = {}
    if not path.is_file():
        check.fail(f"{path.name}: report missing")
        return None
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        for kind in kinds:
            match = PATTERNS[kind].match(line)
            if match:
                found.setdefault(kind, []).append(match.groups())
                break
        else:
            check.fail(f"{path.name}:{number}: unparsed line: {line[:120]}")
    if not lines or lines[-1] != "end":
        check.fail(f"{path.name}: report does not close with 'end' (cut short)")
    return found


def single(found, kind, path, check):
    rows = found.get(kind, [])
    if len(rows) != 1:
        check.fail(f"{path.name}: {len(rows)} '{kind}' lines, expected one")
        return None
    return rows[0]


def check_macro_gates(path, corner, mode, check, table):
    """Every macro clock pin has its gate, and the gate's enable meets its check."""
    name = path.name
    if not path.is_file():
        check.fail(f"{name}: table missing")
        return
    try:
        rows = list(csv.DictReader(path.read_text().splitlines()))
    except csv.Error as error:
        check.fail(f"{name}: unreadable: {error}")
        return
    check.judge(len(rows) == MACRO_CLOCK_PINS, f"{name}: {len(rows)} macro clock pins, {MACRO_CLOCK_PINS} expected")
    ungated = [row["pin"] for row in rows if row.get("gate") in (None, "", "none")]
    check.judge(not ungated, f"{name}: {len(ungated)} macro clock pins without a gate {' '.join(ungated[:4])}")
    column = GATE_SLACK_COLUMN.get(corner)
    if column is None or mode != "func":
        return
    worst = None
    for row in rows:
        if row["pin"] in ungated:
            continue
        try:
            slack = float(row[column])
        except (KeyError, TypeError, ValueError):
            check.fail(f"{name}: no {column} for {row['pin']}")
            continue
        if worst is None or slack < worst[0]:
            worst = (slack, row["gate"])
    if worst is not None:
        check.judge(worst[0] >= 0.0, f"{name}: worst gate enable {column} {worst[0]:.1f} at {worst[1]}")
        table["gates"][f"{corner} {mode}"] = f"{column} {worst[0]:.1f} at {worst[1]}"


def check_flat_report(path, corner, mode, args, config, ports, allowed, check, table):
    kinds = ["inputs", "session", "die_reference", "annotation", "slack", "no_slack", "worst", "latency", "no_latency", "insertion",
             "skew", "reference", "budget", "ports", "end"]
    found = parse(path, check, kinds)
    if found is None:
        return
    name = path.name

    inputs = single(found, "inputs", path, check)
    if inputs:
        expected = list(args.inputs) + ["constraints/dsb_top.sdc"]
        check.judge(list(inputs) == expected, f"{name}: made from {' '.join(inputs)}")
    session = single(found, "session", path, check)
    if session:
        check.judge(session[:2] == (corner, mode), f"{name}: session {session[0]} {session[1]}")

    reference = single(found, "die_reference", path, check)
    if reference:
        check.judge(int(reference[1]) >= len(SLICES) and not reference[0].startswith("u_slice")
                    and reference[0] != "none",
                    f"{name}: die ports count from the top's register {reference[0]}")

    annotation = single(found, "annotation", path, check)
    if annotation:
        check.judge(annotation == ("0", "0"),
                    f"{name}: loaded nets without parasitics {annotation[0]}, partly annotated {annotation[1]}")

    # Slack by level
    judged = corner in SLACK_CORNERS
    for check_type in ("setup", "hold"):
        for level in LEVELS:
            rows = [row for row in found.get("slack", []) if row[:2] == (check_type, level)]
            empty = [row for row in found.get("no_slack", []) if row == (check_type, level)]
            if len(rows) + len(empty) != 1:
                check.fail(f"{name}: {len(rows) + len(empty)} lines for {check_type} slack of {level}")
                continue
            if empty:
                check.fail(f"{name}: no {check_type} path found for {level}")
                continue
            slack = float(rows[0][2])
            table["slack"][(corner, mode, check_type, level)] = slack
            text = f"{name}: {check_type} slack {level} {slack:.1f} ps ({rows[0][3]} to {rows[0][4]})"
            if judged:
                check.judge(slack >= 0.0, text, "slack")
            else:
                check.note(f"INFO {text}, not judged at this corner")

        worst = [float(row[1]) for row in found.get("worst", []) if row[0] == check_type]
        lowest = [slack for key, slack in table["slack"].items() if key[:3] == (corner, mode, check_type)]
        if len(worst) != 1 or not lowest:
            check.fail(f"{name}: no worst {check_type} slack of the whole design")
        else:
            check.judge(abs(worst[0] - min(lowest)) <= TOLERANCE,
                        f"{name}: worst {check_type} slack {worst[0]:.1f} ps lies in the level groups")

    # Clock insertion and skew
    for place, kind in LATENCY_GROUPS:
        rows = [row for row in found.get("latency", []) if row[:2] == (place, kind)]
        if len(rows) != 1:
            check.fail(f"{name}: {len(rows)} latency lines for {place} {kind}")
            continue
        table["latency"][(corner, mode, place, kind)] = rows[0][2:]
    for place, kind in found.get("no_latency", []):
        check.fail(f"{name}: no clock arrival at {place} {kind}")
    insertion = single(found, "insertion", path, check)
    if insertion:
        value = float(insertion[0])
        table["insertion"][(corner, mode)] = value
        check.judge(value <= INSERTION_LIMIT,
                    f"{name}: clock insertion {value:.1f} ps, limit {INSERTION_LIMIT:.0f} ({insertion[1]})", "clock")
    skew = single(found, "skew", path, check)
    if skew:
        value = float(skew[0])
        table["skew"][(corner, mode)] = value
        check.judge(value <= SKEW_LIMIT,
                    f"{name}: clock skew {value:.1f} ps, limit {SKEW_LIMIT:.0f} ({skew[1]} to {skew[3]})", "clock")

    # Partition budgets
    references = {row[0]: row for row in found.get("reference", [])}
    for slice in SLICES:
        if slice not in references:
            check.fail(f"{name}: no clock reference for {slice}")
    buses = {}
    for port, direction in ports.items():
        if port != "clk" and port not in allowed:
            buses[re.sub(r"\[\d+\]$", "", port)] = direction
    budgets = {}
    for row in found.get("budget", []):
        side, slice, bus, direction, share, outside, margin, pin = row
        key = (slice, bus, side)
        if key in budgets:
            check.fail(f"{name}: budget of {slice} {bus} {side} given twice")
        budgets[key] = row
    for slice in SLICES:
        for bus, direction in sorted(buses.items()):
            for side in ("max", "min"):
                row = budgets.pop((slice, bus, side), None)
                if row is None:
                    check.fail(f"{name}: no {side} budget line for {slice} {bus}")
                    continue
                share, outside, margin = map(float, row[4:7])
                expected = toml_share(config, mode, bus, direction, side)
                if expected is None or abs(share - expected) > TOLERANCE or row[3] != direction:
                    check.fail(f"{name}: {slice} {bus} {side} share {share:.1f} ps, {direction} share in "
                               f"signoff/dsb_slice.toml is {expected}")
                    continue
                computed = share - outside if side == "max" else outside - share
                if abs(computed - margin) > TOLERANCE:
                    check.fail(f"{name}: {slice} {bus} {side} margin {margin:.1f} does not follow from "
                               f"share {share:.1f} and outside {outside:.1f}")
                    continue
                table["budget"][(corner, mode, slice, bus, side)] = (share, outside, margin, row[7])
                text = (f"{name}: {slice} {bus} {side} outside {outside:.1f} ps against {share:.0f}, "
                        f"margin {margin:.1f} ({row[7]})")
                judged = corner in (LATE_BUDGET_CORNERS if side == "max" else EARLY_BUDGET_CORNERS)
                if judged:
                    check.judge(margin >= 0.0, text, "budget")
                else:
                    check.note(f"INFO {text}, not judged at this corner")
    for slice, bus, side in budgets:
        check.fail(f"{name}: budget line for unknown port {slice} {bus} {side}")

    # Every slice pin measured or held
    expected_count = len([port for port in ports if port != "clk"])
    counts = {row[0]: row for row in found.get("ports", [])}
    for slice in SLICES:
        row = counts.get(slice)
        if row is None:
            check.fail(f"{name}: no port count for {slice}")
            continue
        measured, untimed = int(row[1]), int(row[2])
        names = row[3].split()
        check.judge(measured + untimed == expected_count and len(names) == untimed,
                    f"{name}: {slice} {measured} pins measured and {untimed} untimed of {expected_count}")
        for port in names:
            if port not in allowed:
                check.fail(f"{name}: {slice} {port} has no timed path")
        held = sorted(port for port in names if port in allowed)
        if held:
            check.note(f"INFO {name}: {slice} untimed as listed: {' '.join(held)}")


def check_alone_report(path, corner, mode, args, check, table):
    found = parse(path, check, ["alone_inputs", "alone_session", "slack", "no_slack", "end"])
    if found is None:
        return
    inputs = single(found, "alone_inputs", path, check)
    if inputs:
        expected = [args.inputs[2], args.inputs[3], "constraints/dsb_slice.sdc"]
        check.judge(list(inputs) == expected, f"{path.name}: made from {' '.join(inputs)}")
    session = single(found, "alone_session", path, check)
    if session:
        check.judge(session == (corner, mode), f"{path.name}: session {session[0]} {session[1]}")
    for check_type in ("setup", "hold"):
        rows = [row for row in found.get("slack", []) if row[:2] == (check_type, "inside")]
        if len(rows) != 1:
            check.fail(f"{path.name}: no {check_type} slack inside the slice alone")
            continue
        table["alone"][(corner, mode, check_type)] = float(rows[0][2])


def summary(table):
    lines = ["", "WORST SLACK (ps) BY LEVEL", f"{'session':14} {'check':6} " + " ".join(f"{level:>16}" for level in LEVELS)]
    for corner, mode in FLAT_SESSIONS:
        for check_type in ("setup", "hold"):
            values = [table["slack"].get((corner, mode, check_type, level)) for level in LEVELS]
            lines.append(f"{corner + '_' + mode:14} {check_type:6} "
                         + " ".join(f"{value:16.1f}" if value is not None else f"{'-':>16}" for value in values))

    lines += ["", "SLICE INSIDE, FLAT AGAINST ALONE (ps)",
              f"{'session':14} {'check':6} {'alone':>8} " + " ".join(f"{slice:>16}" for slice in SLICES)]
    for corner, mode in ALONE_SESSIONS:
        for check_type in ("setup", "hold"):
            alone = table["alone"].get((corner, mode, check_type))
            cells = []
            for slice in SLICES:
                flat = table["slack"].get((corner, mode, check_type, f"inside_{slice}"))
                if flat is None or alone is None:
                    cells.append(f"{'-':>16}")
                else:
                    cells.append(f"{flat:8.1f} ({flat - alone:+5.1f})")
            alone_text = f"{alone:8.1f}" if alone is not None else f"{'-':>8}"
            lines.append(f"{corner + '_' + mode:14} {check_type:6} {alone_text} " + " ".join(cells))

    lines += ["", "CLOCK ARRIVAL (ps): pins, earliest early, midway min/mean/max, latest late"]
    for corner, mode in FLAT_SESSIONS:
        if mode != "func":
            continue
        for place, kind in LATENCY_GROUPS:
            row = table["latency"].get((corner, mode, place, kind))
            if row:
                lines.append(f"{corner:8} {place:9} {kind:10} {row[0]:>6} {float(row[1]):8.1f} "
                             f"{float(row[2]):8.1f} {float(row[3]):8.1f} {float(row[4]):8.1f} {float(row[5]):8.1f}")
        insertion = table["insertion"].get((corner, mode))
        skew = table["skew"].get((corner, mode))
        if insertion is not None and skew is not None:
            lines.append(f"{corner:8} insertion {insertion:.1f} (limit {INSERTION_LIMIT:.0f}), "
                         f"skew {skew:.1f} (limit {SKEW_LIMIT:.0f})")

    lines += ["", "MACRO CLOCK GATES: worst enable slack (ps)"]
    for session, text in table["gates"].items():
        lines.append(f"{session:12} {text}")

    lines += ["", "PARTITION BUDGETS: worst pin of each port group, outside / share, margin (ps)"]
    for corner, mode, side in (("slow", "func", "max"), ("slow", "shift", "max"),
                               ("slow", "func", "min"), ("fast", "func", "min")):
        lines.append(f"{corner}_{mode} {side}")
        buses = sorted({key[3] for key in table["budget"] if key[:2] == (corner, mode) and key[4] == side})
        for bus in buses:
            cells = []
            for slice in SLICES:
                entry = table["budget"].get((corner, mode, slice, bus, side))
                cells.append(f"{entry[1]:7.1f}/{entry[0]:<4.0f} {entry[2]:+7.1f}" if entry else f"{'-':>20}")
            lines.append(f"  {bus:16} " + " ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Holds the flat timing reports to the limits and the slice's port budgets.")
    parser.add_argument("dir", type=Path)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--inputs", nargs=4, required=True,
                        metavar=("TOP_NETLIST", "TOP_SPEF", "SLICE_NETLIST", "SLICE_SPEF"))
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    check = Check(read_pending(args.pending))
    table = {name: {} for name in ("slack", "latency", "insertion", "skew", "budget", "alone", "gates")}
    try:
        config = tomllib.loads(Path(args.toml).read_text())
        ports = slice_ports(args.inputs[2])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the budgets or the slice's ports: {error}")
        print("flat-check: 0 passed, 1 failed")
        return 1
    allowed = allowed_untimed(config)

    for corner, mode in FLAT_SESSIONS:
        check_flat_report(args.dir / f"{corner}_{mode}.rpt", corner, mode, args, config, ports, allowed, check, table)
        check_macro_gates(args.dir / f"{corner}_{mode}_macro_gates.csv", corner, mode, check, table)
    for corner, mode in ALONE_SESSIONS:
        check_alone_report(args.dir / f"alone_{corner}_{mode}.rpt", corner, mode, args, check, table)

    check.close()
    lines = [line for line in check.lines if not line.startswith("PASS")]
    lines += summary(table)
    lines.append("")
    lines.append(f"flat-check: {check.passed} passed, {len(check.open)} open, {len(check.failed)} failed")
    text = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.write_text(text)
    print(text, end="")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
