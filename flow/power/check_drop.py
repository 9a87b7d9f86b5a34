#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from pending_rows import read_pending  # noqa: E402

NETS = ("VDD", "VSS")
DROP_KEYS = {"level": str, "map": str, "net": str, "supply_v": float, "worst_mv": float,
             "worst_pct": float, "pins": int, "sources": int, "power_mw": float, "at_um": str}
POWER_KEYS = {
    "slice": {"level": str, "activity": float, "cells_mw": float, "macros": int, "macro_mw": float,
              "total_mw": float},
    "top": {"level": str, "activity": float, "cells_mw": float, "banks": int, "bank_mw": float,
            "slices": int, "slice_mw": float, "total_mw": float},
}
PIN_KEYS = {"level": str, "inst": str, "map": str, "net": str, "drop_mv": float, "drop_pct": float}


class ReportError(Exception):
    pass


def parse_fields(text, keys, where):
    fields = dict(item.split("=", 1) for item in text.split() if "=" in item)
    if len(fields) != len(text.split()) or set(fields) != set(keys):
        raise ReportError("%s: fields %s, expected %s" % (where, sorted(fields), sorted(keys)))
    try:
        return {key: kind(fields[key]) for key, kind in keys.items()}
    except ValueError as error:
        raise ReportError("%s: %s" % (where, error))


def read_report(path, level):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError("no report %s (%s)" % (path, error.strerror))
    drops, power, pins = [], None, []
    for number, line in enumerate(lines, 1):
        where = "%s line %d" % (path, number)
        word, _, rest = line.partition(" ")
        if not line.strip() or line.startswith("#"):
            continue
        if word == "drop":
            row = parse_fields(rest, DROP_KEYS, where)
            drops.append(row)
        elif word == "power" and power is None:
            power = parse_fields(rest, POWER_KEYS[level], where)
            row = power
        elif word == "pin":
            row = parse_fields(rest, PIN_KEYS, where)
            pins.append(row)
        else:
            raise ReportError("%s: unparsed line '%s'" % (where, line))
        if row["level"] != level:
            raise ReportError("%s: level %s in the %s report" % (where, row["level"], level))
    if power is None:
        raise ReportError("%s: no power line" % path)
    if not drops:
        raise ReportError("%s: no drop line" % path)

    # Each map must hold both nets once, and its percentage must follow from
    # its millivolts, so that a figure edited by hand or cut short shows.
    maps = {}
    for row in drops:
        if row["net"] not in NETS:
            raise ReportError("%s: drop on unknown net %s" % (path, row["net"]))
        if row["net"] in maps.setdefault(row["map"], {}):
            raise ReportError("%s: two %s lines for map %s" % (path, row["net"], row["map"]))
        if row["pins"] <= 0 or row["sources"] <= 0 or row["supply_v"] <= 0 or row["worst_mv"] < 0:
            raise ReportError("%s: map %s %s has no pins, no sources or no supply" % (path, row["map"], row["net"]))
        if abs(row["worst_pct"] - 100.0 * row["worst_mv"] / 1e3 / row["supply_v"]) > 0.002:
            raise ReportError("%s: map %s %s gives %.3f%% for %.3f mV at %.3f V" % (
                path, row["map"], row["net"], row["worst_pct"], row["worst_mv"], row["supply_v"]))
        maps[row["map"]][row["net"]] = row
    for name, nets in maps.items():
        for net in NETS:
            if net not in nets:
                raise ReportError("%s: map %s has no %s line" % (path, name, net))
    return maps, power, pins


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ReportError("no ir_drop_pct in %s (%s)" % (path, error))


def judge(key, text, value, limit, pending):
    listed = key in pending
    if value <= limit:
        print("PASS %s: %s" % (key, text))
        if listed:
            print("FAIL %s: listed in the open items but nothing fails; remove the row" % key)
            return 1
        return 0
    if listed:
        print("OPEN %s: %s, listed in the open items" % (key, text))
        return 0
    print("FAIL %s: %s" % (key, text))
    return 1


def main():
    parser = argparse.ArgumentParser(
        description="hold the static drop of the slice and the top to their shares and their sum to the whole")
    parser.add_argument("slice_report", help="the slice's drop report")
    parser.add_argument("top_report", help="the top's drop report")
    parser.add_argument("--slice-limits", default="signoff/dsb_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/dsb_top.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        slice_maps, slice_power, _ = read_report(args.slice_report, "slice")
        top_maps, top_power, top_pins = read_report(args.top_report, "top")
        slice_limit = read_limit(args.slice_limits)
        top_limit = read_limit(args.top_limits)
    except ReportError as error:
        print("FAIL dsb_ir_drop: %s" % error)
        return 1
    pending = read_pending(args.pending)

    supplies = {row["supply_v"] for maps in (slice_maps, top_maps) for nets in maps.values() for row in nets.values()}
    if len(supplies) != 1:
        print("FAIL dsb_ir_drop: the reports take different supplies %s" % sorted(supplies))
        return 1
    if set(top_maps) != {"bumps"}:
        print("FAIL dsb_ir_drop: the top report has maps %s, not the bumps alone" % sorted(top_maps))
        return 1

    # The top must carry at least the current that the slice's own run drew,
    # or the two figures would not describe one supply.
    failed = 0
    if top_power["slice_mw"] < slice_power["total_mw"]:
        print("FAIL dsb_ir_drop: the top takes %.2f mW a slice, below the slice's own %.2f mW" % (
            top_power["slice_mw"], slice_power["total_mw"]))
        failed += 1

    # The limit in all is the sum of the two shares. Each rail is judged on its
    # own, as the worst drop on the slice under any of its feed maps added to
    # the worst drop anywhere on the top.
    total_limit = slice_limit + top_limit
    rails = {}
    for net in NETS:
        slice_row = max((nets[net] for nets in slice_maps.values()), key=lambda row: row["worst_pct"])
        top_row = top_maps["bumps"][net]
        total = slice_row["worst_pct"] + top_row["worst_pct"]
        failed += judge("dsb_slice_ir_drop_%s" % net, "%.3f%% (%.3f mV, map %s, at %s um), limit %.2f%%" % (
            slice_row["worst_pct"], slice_row["worst_mv"], slice_row["map"], slice_row["at_um"], slice_limit),
            slice_row["worst_pct"], slice_limit, pending)
        failed += judge("dsb_top_ir_drop_%s" % net, "%.3f%% (%.3f mV, at %s um), limit %.2f%%" % (
            top_row["worst_pct"], top_row["worst_mv"], top_row["at_um"], top_limit),
            top_row["worst_pct"], top_limit, pending)
        failed += judge("dsb_ir_drop_%s" % net, "%.3f%% slice and %.3f%% top, %.3f%% in all, limit %.2f%%" % (
            slice_row["worst_pct"], top_row["worst_pct"], total, total_limit), total, total_limit, pending)
        for pin in top_pins:
            if pin["net"] == net and pin["map"] in slice_maps:
                slice_pct = slice_maps[pin["map"]][net]["worst_pct"]
                print("note %s at %s (%s): top %.3f%% at its supply pin, %.3f%% with the slice's own" % (
                    net, pin["inst"], pin["map"], pin["drop_pct"], pin["drop_pct"] + slice_pct))
            elif pin["net"] == net:
                print("FAIL dsb_ir_drop: slice %s stands in map %s, which the slice report lacks" % (
                    pin["inst"], pin["map"]))
                failed += 1
        rails[net] = total
    print("note rail to rail: %.3f%% (VDD drop and VSS bounce of both levels, not judged)" % sum(rails.values()))
    print("note power: slice %.2f mW (cells at activity %s), top %.2f mW with %d slices at %.2f mW" % (
        slice_power["total_mw"], slice_power["activity"], top_power["total_mw"], top_power["slices"],
        top_power["slice_mw"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
