#!/usr/bin/env python3
"""Set the flat timing runs beside the route stage's own figures of each level."""
import pathlib
import re
import sys

LEVELS = ("nst_slice", "nst_top")
RUNS = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def find(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"flat_compare: no line /{pattern}/ in {source}")
    return match.groups()


def level_figures(level):
    path = pathlib.Path(f"build/{level}/route/summary.txt")
    text = path.read_text()
    figures = {}
    for check, corner in (("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")):
        figures[f"{check} {corner}"] = find(rf"^{check} {corner}: wns (-?[\d.]+) ps", text, path)[0]
    low, high = find(r"^clk registers: \d+ pins, latency ([\d.]+) to ([\d.]+) ps", text, path)
    figures["clk registers slow"] = f"{low} to {high}"
    figures["clk skew slow"] = find(r"^clk skew over all sinks: ([\d.]+) ps", text, path)[0]
    return figures


def flat_figures(folder, run):
    path = folder / run / "summary.txt"
    text = path.read_text()
    corner = run.split("_")[1]
    figures = {}
    for check in ("setup", "hold"):
        figures[f"{check} {corner}"] = find(rf"^{check}: wns (-?[\d.]+) ps", text, path)[0]
    low, high, skew = find(r"^clk all sinks: \d+ pins, latency ([\d.]+) to ([\d.]+) ps, mean [\d.]+ ps, skew ([\d.]+) ps",
                           text, path)
    figures[f"clk registers {corner}"] = f"{low} to {high}"
    figures[f"clk skew {corner}"] = skew
    return figures


def main():
    # --flat-only leaves out the level columns, for a build whose levels have no route summaries
    arguments = [argument for argument in sys.argv[1:] if argument != "--flat-only"]
    flat_only = len(arguments) < len(sys.argv) - 1
    folder = pathlib.Path(arguments[0] if arguments else "build/flat")
    columns = {} if flat_only else {level: level_figures(level) for level in LEVELS}
    for mode in ("func", "shift"):
        merged = {}
        for run in RUNS:
            if run.startswith(mode):
                merged.update(flat_figures(folder, run))
        columns[f"flat {mode}"] = merged

    rows = ("setup slow", "hold slow", "setup fast", "hold fast", "clk registers slow", "clk skew slow",
            "clk registers fast", "clk skew fast")
    names = list(columns)
    print(f"{'figure (ps)':22}" + "".join(f"{name:>18}" for name in names))
    for row in rows:
        print(f"{row:22}" + "".join(f"{columns[name].get(row, '-'):>18}" for name in names))
    if not flat_only:
        print("The level columns are the route stage's summaries (functional mode); the top's skew there counts the")
        print("slices' own trees from their views, and its register range covers the top's registers only.")


if __name__ == "__main__":
    main()
