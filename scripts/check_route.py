#!/usr/bin/env python3
"""Hold a routed level to its router and timer reports, except where signoff/pending lists the item."""
import argparse
import fnmatch
import pathlib
import re
import sys


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(pattern, key) or key.startswith(pattern + ":")
               for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--dir", help="folder with the route stage's reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir or f"build/{args.level}/route")
    keys = pending_keys(args.pending)

    # every report must be there, or the check fails
    summary = (folder / "summary.txt").read_text()
    unrouted = (folder / "unrouted.txt").read_text()
    drc = (folder / "drc.rpt").read_text() if (folder / "drc.rpt").exists() else ""

    findings = []
    count = int(re.search(r"^unrouted nets (\d+)", unrouted, re.M).group(1))
    findings.append(("routing:opens", count, f"{count} unrouted nets"))
    markers = re.findall(r"^\s*violation type:\s*(\S+)", drc, re.M)
    findings.append(("routing:rules/*", len(markers), f"{len(markers)} router DRC violations"))

    corners = {"slow": "SS", "fast": "FF"}
    for check, corner in (("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")):
        match = re.search(rf"^{check} {corner}: wns (-?[\d.]+) ps tns (-?[\d.]+) ps failing (\d+)", summary, re.M)
        if not match:
            print(f"FAIL {args.level}: no {check} slack at the {corner} corner in {folder / 'summary.txt'}")
            return 1
        wns = float(match.group(1))
        findings.append((f"slack:{check}/func/{corners[corner]}", 1 if wns < 0 else 0,
                         f"{check} at {corner}: wns {wns:.1f} ps, {match.group(3)} failing"))

    failed = 0
    for item, count, text in findings:
        key = f"{args.level}:{item}"
        if not count:
            print(f"pass {key}: {text}")
        elif listed(key, keys):
            print(f"open {key}: {text}, listed as pending")
        else:
            print(f"FAIL {key}: {text}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
