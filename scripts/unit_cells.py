#!/usr/bin/env python3
import argparse
import ast
import operator
import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OPERATORS = {
    ast.Add: operator.add,
    ast.Sub: operator.sub,
    ast.Mult: operator.mul,
    ast.Div: operator.floordiv,
}

LOOP = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*(\w+)\s*<\s*([^;]+);\s*(\w+)\s*\+\+\s*\)\s*begin\b")
TOKEN = re.compile(
    r"(?P<loop>\bfor\s*\(\s*genvar\b[^)]*\)\s*begin\b)"
    r"|(?P<begin>\bbegin\b)"
    r"|(?P<end>\bend\b)"
    r"|(?P<instance>\b(?P<module>[A-Za-z_]\w*)\s*(?P<parameters>#\s*\((?:[^()]|\([^()]*\))*\))?\s*"
    r"(?P<name>[A-Za-z_]\w*)\s*\()"
)


class Stop(Exception):
    pass


# RTL
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Stop("cannot read %s (%s)" % (path, error.strerror))


def evaluate(expression, names, where):
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        raise Stop("%s: cannot evaluate '%s'" % (where, expression.strip()))

    try:
        tree = ast.parse(expression.strip(), mode="eval")
    except SyntaxError:
        raise Stop("%s: cannot evaluate '%s'" % (where, expression.strip()))
    return value(tree.body)


def package_values(rtl_dir):
    path = os.path.join(rtl_dir, "dsb_pkg.sv")
    names = {}
    for name, expression in re.findall(r"\blocalparam\s+int\s+(\w+)\s*=\s*([^;]+);", strip_comments(read_text(path))):
        names[name] = evaluate(expression, names, path)
    return names


def module_names(rtl_dir):
    names = set()
    for file_name in sorted(os.listdir(rtl_dir)):
        if file_name.endswith(".sv"):
            names.update(re.findall(r"^\s*module\s+(\w+)", read_text(os.path.join(rtl_dir, file_name)), re.M))
    return names


def instances(path, module, package, known):
    """Instances of known modules in one module, each with its count over generate loops."""
    text = strip_comments(read_text(path))
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % module, text, re.S)
    if not body:
        raise Stop("%s: no module %s" % (path, module))
    body = body.group(1)

    # Local parameters that name a loop bound. Those that depend on a genvar
    # stay unknown, and a loop that needs one stops the script.
    names = dict(package)
    for name, expression in re.findall(r"\blocalparam\s+int\s+(\w+)\s*=\s*([^;]+);", body):
        try:
            names[name] = evaluate(expression, names, path)
        except Stop:
            pass

    found = []
    stack = []
    for match in TOKEN.finditer(body):
        if match.group("loop"):
            loop = LOOP.fullmatch(match.group("loop"))
            if not loop or loop.group(1) != loop.group(3) or loop.group(1) != loop.group(5):
                raise Stop("%s: cannot count the loop '%s'" % (path, " ".join(match.group("loop").split())))
            first = evaluate(loop.group(2), names, path)
            bound = evaluate(loop.group(4), names, path)
            stack.append(max(bound - first, 0))
        elif match.group("begin"):
            stack.append(1)
        elif match.group("end"):
            if not stack:
                raise Stop("%s: 'end' without 'begin'" % path)
            stack.pop()
        elif match.group("module") in known:
            count = 1
            for factor in stack:
                count *= factor
            parameters = re.sub(r"\s+", "", match.group("parameters") or "")
            found.append((match.group("module"), match.group("name"), parameters, count))
    if stack:
        raise Stop("%s: 'begin' without 'end'" % path)

    # Every mention of a known module must be one of the instances found.
    for name in known:
        mentions = len(re.findall(r"\b%s\b" % name, body))
        matched = sum(1 for entry in found if entry[0] == name)
        if mentions != matched:
            raise Stop("%s: %s is named %d times, of which %d were read as instances" % (path, name, mentions, matched))
    return found


def counts_by_module(entries, where):
    counts = {}
    parameters = {}
    for module, _, parameter_text, count in entries:
        if module in parameters and parameters[module] != parameter_text:
            raise Stop("%s: %s is placed with different parameters (%s, %s), which one synthesis cannot show"
                       % (where, module, parameters[module] or "none", parameter_text or "none"))
        parameters[module] = parameter_text
        counts[module] = counts.get(module, 0) + count
    return counts, parameters


def synthesized_as(units_dir, unit, parameter_text, package, known):
    """Name of the design that a unit's reports must carry.

    A unit placed with parameters is synthesized inside a wrapper, which must
    place it with the same parameter text as its parent does.
    """
    if not parameter_text:
        return unit
    wrapper = unit + "_unit"
    path = os.path.join(units_dir, unit, wrapper + ".sv")
    placed = [entry for entry in instances(path, wrapper, package, known) if entry[0] == unit]
    if len(placed) != 1 or placed[0][2] != parameter_text:
        raise Stop("%s does not place %s with %s" % (path, unit, parameter_text))
    return wrapper


# REPORTS
def read_cells(folder, design_name):
    """Cell count of one synthesis, split into standard cells and macros or blocks."""
    path = os.path.join(folder, "cells.rpt")
    design = None
    total = None
    standard = 0
    other = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        heading = re.fullmatch(r"=== (\S+) ===", text)
        total_line = re.fullmatch(r"(\d+)\s+[\d.]+\s+cells", text)
        cell_line = re.fullmatch(r"(\d+)\s+[\d.]+\s+(\S+)", text)
        if not text or re.fullmatch(r"\d+\s+-\s+(ports|port bits)", text):
            continue
        if re.match(r"Chip area for module |of which used for sequential elements: ", text):
            continue
        if heading:
            if design is not None:
                raise Stop("%s:%d: a second design, %s" % (path, number, heading.group(1)))
            design = heading.group(1)
        elif total_line:
            total = int(total_line.group(1))
        elif cell_line:
            if STANDARD_CELL.search(cell_line.group(2)):
                standard += int(cell_line.group(1))
            else:
                other += int(cell_line.group(1))
        else:
            raise Stop("%s:%d: cannot read '%s'" % (path, number, text))

    if design != design_name:
        raise Stop("%s: the report is of %s, not of %s" % (path, design, design_name))
    if total is None:
        raise Stop("%s: no cell total" % path)
    if standard + other != total:
        raise Stop("%s: the cell rows add up to %d, not to the total %d" % (path, standard + other, total))

    results_path = os.path.join(folder, "results.rpt")
    results = re.search(r"^cells (\d+)$", read_text(results_path), re.M)
    if not results:
        raise Stop("%s: no cells line" % results_path)
    if int(results.group(1)) != total:
        raise Stop("%s: %s cells, where %s has %d" % (results_path, results.group(1), path, total))
    return standard, other


# TABLE
def main():
    parser = argparse.ArgumentParser(description="cells of the top's units, each synthesized alone, against the flat synthesis")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="dsb_top")
    parser.add_argument("--block", action="append", default=[], help="hardened block, not counted as the top's own")
    parser.add_argument("--expand", action="append", default=[], help="unit whose own units get rows too")
    parser.add_argument("--units", default="build/units")
    parser.add_argument("--flat", default="build/synth/dsb_top")
    parser.add_argument("--out")
    args = parser.parse_args()

    known = module_names(args.rtl)
    package = package_values(args.rtl)
    top_path = os.path.join(args.rtl, args.top + ".sv")
    top_counts, top_parameters = counts_by_module(instances(top_path, args.top, package, known), top_path)
    for block in args.block:
        if block not in top_counts:
            raise Stop("%s places no %s" % (args.top, block))
    for unit in args.expand:
        if unit not in top_counts:
            raise Stop("%s places no %s" % (args.top, unit))

    def unit_cells(unit, parameter_text):
        design = synthesized_as(args.units, unit, parameter_text, package, known)
        standard, _ = read_cells(os.path.join(args.units, unit), design)
        return standard

    flat_standard, flat_other = read_cells(args.flat, args.top)
    if flat_standard <= 0:
        raise Stop("%s: no standard cells" % args.flat)

    rows = []
    units_total = 0
    for unit, count in top_counts.items():
        if unit in args.block:
            continue
        each = unit_cells(unit, top_parameters[unit])
        rows.append((unit, count, each, count * each))
        units_total += count * each
        if unit not in args.expand:
            continue
        unit_path = os.path.join(args.rtl, unit + ".sv")
        children, child_parameters = counts_by_module(instances(unit_path, unit, package, known), unit_path)
        rest = each
        for child, child_count in children.items():
            child_each = unit_cells(child, child_parameters[child])
            rows.append(("  %s in %s" % (child, unit), count * child_count, child_each, count * child_count * child_each))
            rest -= child_count * child_each
        rows.append(("  rest of %s, by difference" % unit, count, rest, count * rest))

    def share(cells):
        return "%.1f%%" % (100.0 * cells / flat_standard)

    header = ("unit", "instances", "cells per instance", "cells in all", "share of flat")
    body = [(name, str(count), "{:,}".format(each), "{:,}".format(cells), share(cells)) for name, count, each, cells in rows]
    body.append(("units in all", "", "", "{:,}".format(units_total), share(units_total)))
    body.append(("flat synthesis, top's own cells", "", "", "{:,}".format(flat_standard), share(flat_standard)))
    body.append(("flat less units", "", "", "{:,}".format(flat_standard - units_total), share(flat_standard - units_total)))
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]

    blocks = "".join(", %s at %d placements" % (block, top_counts[block]) for block in args.block)
    lines = [
        "Standard cells of %s by unit, each unit synthesized alone in %s, against the flat synthesis in %s."
        % (args.top, args.units, args.flat),
        "Macros and blocks are left out: %d in the flat synthesis%s." % (flat_other, blocks),
        "",
    ]
    for index, row in enumerate([header] + body):
        cells = [row[0].ljust(widths[0])] + [row[column].rjust(widths[column]) for column in range(1, len(row))]
        lines.append("  ".join(cells).rstrip())
        if index == 0 or index == len(rows):
            lines.append("  ".join("-" * width for width in widths))
    table = "\n".join(lines) + "\n"

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print("unit_cells: %s" % error, file=sys.stderr)
        sys.exit(1)
