#!/usr/bin/env python3
"""Write the reference, the netlist copy and the eqcheck job for one level.

With --golden the reference is an earlier netlist of the level instead of the RTL, and the
registers are compared one to one by name."""
import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

KIT_LIBS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
VTS = ("RVT", "LVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def fail(message):
    sys.exit(f"equiv_job: {message}")


def libraries(macros, blocks):
    found = []
    for vt in VTS:
        for group in GROUPS:
            matches = sorted(KIT_LIBS.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not matches:
                fail(f"no SS library for {group} {vt} in {KIT_LIBS}")
            found.append(matches[0])
    for macro in macros:
        path = KIT_LIBS / f"{macro}.lib"
        if not path.is_file():
            fail(f"no library for the macro {macro}")
        found.append(path)
    for name, path in blocks.items():
        if not path.is_file():
            fail(f"no timing view for the block {name}: {path}")
        found.append(path)
    return [str(path) for path in found]


def copy_netlist(source, target, removed_ports, case):
    text = source.read_text()

    # fill and tap cells have no pins and no Liberty entry
    text, dropped = re.subn(r"^[ \t]*(?:FILLER|TAPCELL)\w*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", "", text, flags=re.M)

    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{source}: no module header")
    ports = [name.strip() for name in header.group(2).split(",")]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        inputs.add(match.group(1))
    for port in removed_ports:
        if port not in ports:
            fail(f"{source}: no port {port}")
        ports.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"{source}: {port} is not declared as an output")
    text = text[:header.start()] + f"module {header.group(1)} (" + ",\n    ".join(ports) + ");" + text[header.end():]

    mutated = None
    if case:
        for line in case.read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "swap" or len(words) != 4:
                fail(f"{case}: cannot read '{line}'")
            prefix, old, new = words[1:]
            pattern = re.compile(rf"^([ \t]*){re.escape(old)}([ \t]+\\?{re.escape(prefix)}\S*)", re.M)
            match = pattern.search(text)
            if not match:
                fail(f"{case}: no {old} under {prefix} in {source}")
            text = text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]
            mutated = f"{match.group(2).strip()} {old} -> {new}"

    target.write_text(text)
    return dropped, inputs, mutated


def needed_keys(hints):
    keys = {}
    for line in (hints / "hints.lec").read_text().splitlines():
        match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if match:
            keys[match.group(1)] = match.group(2)
    return keys


def staged_hints(source, target, stages):
    # hints.lec names the middle stages and the guide through them; only the chosen ones are copied,
    # with the register record that the ladder reads
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    lines = []
    found = set()
    for line in (source / "hints.lec").read_text().splitlines():
        words = line.split()
        if words[:1] == ["middle"]:
            if words[1] not in stages:
                continue
            found.add(words[1])
            shutil.copyfile(source / words[2], target / words[2])
        elif words[:1] == ["guide"]:
            line = " ".join(["guide"] + [stage for stage in words[1:] if stage in stages])
        lines.append(line)
    missing = [stage for stage in stages if stage not in found]
    if missing:
        fail(f"{source / 'hints.lec'} names no stage {' '.join(missing)}")
    shutil.copyfile(source / "ladder.txt", target / "ladder.txt")
    (target / "hints.lec").write_text("\n".join(lines) + "\n")
    return target


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", help="design file, designs/LEVEL.json by default")
    parser.add_argument("--hints")
    parser.add_argument("--hint-stage", action="append", default=[], metavar="STAGE")
    parser.add_argument("--golden", metavar="NETLIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=VIEW")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--case")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget-s", type=int, default=1800)
    parser.add_argument("--budget-gb", type=int, default=16)
    args = parser.parse_args()

    # the checker refuses paths through a link, so every path is resolved
    out = pathlib.Path(os.path.realpath(args.out))
    inputs_dir = out / "in"
    inputs_dir.mkdir(parents=True, exist_ok=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "run.log", "time.txt", "status", "in/net.v", "in/ref.v", "in/ref.v.boxes", "in/golden.v"):
        (out / name).unlink(missing_ok=True)
    netlist = pathlib.Path(os.path.realpath(args.netlist))
    if not netlist.is_file():
        fail(f"no netlist {args.netlist}")
    if args.golden:
        if args.hints or args.hint_stage or args.golden_x != "free":
            fail("a netlist reference takes no hints or golden_x")
    else:
        if not args.hints:
            fail("the RTL reference needs --hints")
        hints = pathlib.Path(os.path.realpath(args.hints))
        if not (hints / "hints.lec").is_file():
            fail(f"no hints.lec in {args.hints}")
        if args.hint_stage:
            hints = staged_hints(hints, inputs_dir / "hints", args.hint_stage)
    case = pathlib.Path(args.case) if args.case else None

    design = json.loads(pathlib.Path(args.design or f"designs/{args.level}.json").read_text())
    blocks = {}
    for item in args.block:
        name, view = item.split("=", 1)
        blocks[name] = pathlib.Path(os.path.realpath(view))
    sources = [os.path.realpath(path) for path in design["files"] if not path.startswith("rtl/macros/")]
    clocks = [clock["port"] for clock in design["clocks"]]
    macros = [macro for macro in design.get("macros", []) if macro not in blocks]
    libs = libraries(macros, blocks)

    # reference: an earlier netlist, or the RTL written out by synthesis
    if args.golden:
        golden = pathlib.Path(os.path.realpath(args.golden))
        if not golden.is_file():
            fail(f"no netlist {args.golden}")
        copy_netlist(golden, inputs_dir / "golden.v", args.remove_port, None)
    else:
        command = shlex.split(args.synth) + ["ref", "--top", args.level]
        for name in blocks:
            command += ["--blackbox", name]
        for lib in libs:
            command += ["--lib", lib]
        for port in args.remove_port:
            command += ["--remove-port", port]
        command += ["--findings", str(inputs_dir / "findings.txt"), "-o", str(inputs_dir / "ref.v")] + sources
        with open(inputs_dir / "ref.log", "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                fail(f"synthesis could not run: {error}")
        if status != 0 or not (inputs_dir / "ref.v").is_file():
            fail(f"the reference was not written (exit {status}), see {inputs_dir / 'ref.log'}")
        findings = (inputs_dir / "findings.txt").read_text().splitlines()
        if any(line.startswith("stop") for line in findings):
            fail(f"the reference stopped, see {inputs_dir / 'findings.txt'}")

    dropped, netlist_inputs, mutated = copy_netlist(netlist, inputs_dir / "net.v", args.remove_port, case)

    constants = {}
    for item in args.constant:
        name, value = item.split("=", 1)
        if name not in netlist_inputs:
            fail(f"{name} is not an input of {args.level}")
        constants[name] = value

    if args.golden:
        # both are netlists of cells that keep the register names, so the claim is one to one
        job = [
            "input_paths: ['in/golden.v', 'in/net.v']",
            f"verilog_design1_top: '{args.level}'",
            f"verilog_design2_top: '{args.level}'",
            f"liberty_files: {quoted(libs)}",
            "registers: paired",
            f"clock: {quoted(clocks)}",
        ]
    else:
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{args.level}'",
            f"verilog_design2_top: '{args.level}'",
            f"liberty_files: {quoted(libs)}",
            "mode: replace",
            f"golden_x: {args.golden_x}",
            "coarse_cells: true",
            f"clock: {quoted(clocks)}",
        ]
    # two clocks, so the crossings between them stay unchecked
    if len(clocks) > 1:
        job.append("control_rule: off")
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.golden:
        job.append("clock_gates: as_enables")
    else:
        for key, value in needed_keys(hints).items():
            job.append(f"{key}: {value}")
        job.append(f"hints: ['{hints}']")
    job += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_s}",
        f"budget_rss_gb: {args.budget_gb}",
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    print(f"{args.level}: {dropped} fill and tap cells left out, ports {' '.join(args.remove_port) or 'none'} "
          f"removed, constants {' '.join(args.constant) or 'none'}")
    if mutated:
        print(f"{args.level}: {case.name} changes {mutated}")


if __name__ == "__main__":
    main()
