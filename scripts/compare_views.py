#!/usr/bin/env python3
"""Compare two sets of a block's views, its LEF pins and the timing arcs of each corner's Liberty.

Exits 1 when the pins differ, or when a view or an arc is found in one set only.
"""
import argparse
import pathlib
import re
import sys

PROCESSES = ("SS", "TT", "FF")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)$")


def lef_macro(path, name):
    """Pins as their text lines, obstructions and size, of one macro."""
    lines = path.read_text().splitlines()
    pins = {}
    obstruction = []
    size = None
    inside = False
    pin = None
    block = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", name]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", name]:
            break
        if pin is not None:
            if words[:2] == ["END", pin]:
                pins[pin] = block
                pin = None
            else:
                block.append(" ".join(words))
        elif words[0] == "PIN":
            pin = words[1]
            block = []
        elif words[0] == "SIZE":
            size = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "OBS":
            obstruction = []
            block = obstruction
        elif block is obstruction and words[0] != "END":
            obstruction.append(" ".join(words))
    if not inside:
        sys.exit(f"compare_views: no macro {name} in {path}")
    return size, pins, obstruction


def liberty_cell(path, name):
    """Pin attributes and timing tables of one cell, keyed by pin and arc."""
    pins = {}
    stack = []
    arcs = {}
    attributes = None
    pending = None
    counts = {}
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for line in text.replace("\\\n", " ").splitlines():
        if pending is not None:
            pending[1].append(line)
            if line.rstrip().endswith(");"):
                record(stack, arcs, attributes, pending[0], " ".join(pending[1]))
                pending = None
            continue
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append([kind, argument, {}])
            if kind == "pin" and len(stack) >= 2 and stack[-2][:2] == ["cell", name]:
                attributes = {}
                pins[argument] = attributes
            continue
        if line.strip() == "}":
            kind, argument, values = stack.pop()
            if kind == "timing" and stack and stack[-1][0] == "pin":
                pin = stack[-1][1]
                key = (values.get("related_pin", ""), values.get("timing_type", "combinational"),
                       "sdf_cond" in values)
                counts[(pin, key)] = counts.get((pin, key), 0) + 1
                arcs[(pin,) + key + (counts[(pin, key)],)] = values.get("tables", {})
            continue
        simple = SIMPLE.match(line)
        if simple and stack:
            key, value = simple.group(1), simple.group(2).strip('"')
            stack[-1][2][key] = value
            if stack[-1][0] == "pin" and attributes is not None and len(stack) >= 2 and stack[-2][:2] == ["cell", name]:
                attributes[key] = value
            continue
        complex_line = COMPLEX.match(line)
        if complex_line and stack:
            if line.rstrip().endswith(");"):
                record(stack, arcs, attributes, complex_line.group(1), complex_line.group(2))
            else:
                pending = (complex_line.group(1), [complex_line.group(2)])
    if not pins:
        sys.exit(f"compare_views: no cell {name} in {path}")
    return pins, arcs


def record(stack, arcs, attributes, key, body):
    """A table's values go to the group above its own, under the table's name."""
    if key != "values" or len(stack) < 2:
        return
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", body)]
    table = stack[-1][0]
    stack[-2][2].setdefault("tables", {})[table] = numbers


def arc_name(key):
    pin, related, kind, conditioned, index = key
    late = "late" if not conditioned else "early"
    return f"{related} to {pin} {kind}" + (f" ({late})" if kind in ("rising_edge", "falling_edge") else "")


def compare_liberty(old, new, name, threshold):
    old_pins, old_arcs = liberty_cell(old, name)
    new_pins, new_arcs = liberty_cell(new, name)
    problems = []
    if set(old_pins) != set(new_pins):
        problems.append(f"pins in one view only: {sorted(set(old_pins) ^ set(new_pins))}")
    if set(old_arcs) != set(new_arcs):
        problems.append(f"arcs in one view only: {sorted(arc_name(key) for key in set(old_arcs) ^ set(new_arcs))}")
    differing = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        worst = 0.0
        worst_table = None
        for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            before = old_arcs[key].get(table)
            after = new_arcs[key].get(table)
            if before is None or after is None or len(before) != len(after):
                problems.append(f"{arc_name(key)}: table {table} differs in shape")
                continue
            delta = max((b - a for a, b in zip(before, after)), key=abs, default=0.0)
            if abs(delta) > abs(worst):
                worst = delta
                worst_table = table
        if abs(worst) > threshold:
            differing.append((key, worst_table, worst))
    capacitance = []
    for pin in sorted(set(old_pins) & set(new_pins)):
        before = old_pins[pin].get("capacitance")
        after = new_pins[pin].get("capacitance")
        if before != after:
            capacitance.append((pin, before, after))
    return len(old_arcs), differing, capacitance, problems


def insertion(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4:
            rows[words[0]] = [float(value) for value in words[1:]]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=pathlib.Path, help="folder of the reference views")
    parser.add_argument("new", type=pathlib.Path, help="folder of the views to compare")
    parser.add_argument("--cell", default="nst_slice")
    parser.add_argument("--threshold", type=float, default=0.005, help="smallest difference reported, in ps or fF")
    args = parser.parse_args()
    failed = False

    old_size, old_pins, old_obstruction = lef_macro(args.old / f"{args.cell}.lef", args.cell)
    new_size, new_pins, new_obstruction = lef_macro(args.new / f"{args.cell}.lef", args.cell)
    changed = sorted(pin for pin in set(old_pins) & set(new_pins) if old_pins[pin] != new_pins[pin])
    alone = sorted(set(old_pins) ^ set(new_pins))
    if old_size != new_size:
        print(f"FAIL lef size: {old_size} against {new_size}")
        failed = True
    if changed or alone:
        print(f"FAIL lef pins: {len(changed)} pins changed {changed[:10]}, {len(alone)} in one view only {alone[:10]}")
        failed = True
    else:
        print(f"pass lef pins: {len(old_pins)} pins identical in name, direction, use, layer and shape, size {old_size}")
    same = "identical" if old_obstruction == new_obstruction else "different"
    print(f"info lef obstructions: {len(old_obstruction)} and {len(new_obstruction)} lines, {same}")

    for process in PROCESSES:
        old_lib = args.old / f"{args.cell}_{process}.lib"
        new_lib = args.new / f"{args.cell}_{process}.lib"
        arcs, differing, capacitance, problems = compare_liberty(old_lib, new_lib, args.cell, args.threshold)
        for problem in problems:
            print(f"FAIL liberty {process}: {problem}")
            failed = True
        print(f"info liberty {process}: {arcs} arcs, {len(differing)} differ, {len(capacitance)} pin capacitances differ")
        for key, table, delta in differing:
            print(f"  {process} {arc_name(key)}: {table} {delta:+.2f} at most")
        for pin, before, after in capacitance:
            print(f"  {process} {pin} capacitance: {before} to {after} fF")

        old_file = args.old / f"insertion_{process}.txt"
        new_file = args.new / f"insertion_{process}.txt"
        if old_file.exists() and new_file.exists():
            old_rows = insertion(old_file)
            new_rows = insertion(new_file)
            for clock in sorted(set(old_rows) | set(new_rows)):
                before = old_rows.get(clock)
                after = new_rows.get(clock)
                if before is None or after is None:
                    print(f"FAIL insertion {process} {clock}: in one file only")
                    failed = True
                    continue
                shift = " ".join(f"{b - a:+.1f}" for a, b in zip(before, after))
                print(f"info insertion {process} {clock}: low, high and mean "
                      f"{' '.join(f'{value:.1f}' for value in after)} ps, {shift} ps against the reference")
        else:
            print(f"FAIL insertion {process}: {old_file} or {new_file} is missing")
            failed = True

    print("views: FAIL" if failed else "views: the pins match")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
