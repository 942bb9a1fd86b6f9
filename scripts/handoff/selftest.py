#!/usr/bin/env python3
"""Hand-off selftest"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PACK = [sys.executable, str(HERE / "pack.py")]
README = HERE / "README.md.in"


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, label, command, should_pass, want="", cwd=None, env=None):
        result = subprocess.run(command, capture_output=True, text=True, cwd=cwd, env=env)
        text = result.stdout + result.stderr
        lines = [line for line in text.splitlines() if line.strip()]
        said = next((line for line in reversed(lines) if "FAIL" in line or "rror" in line), lines[-1] if lines else "")
        if should_pass:
            ok = result.returncode == 0
        else:
            ok = result.returncode != 0 and want in text
        verdict = "pass" if ok else "FAIL"
        expectation = "passes" if should_pass else "stops"
        print(f"{verdict}  {label} {expectation}: {said.strip()[:150]}")
        if not ok:
            print(text[-2000:])
        self.passed += ok
        self.failed += not ok
        return ok


def spoil(path, old, new, within="", pattern=False, every=False):
    # Replace the first match on the first line that holds all of within,
    # or on every such line
    lines = path.read_text().splitlines(keepends=True)
    search = re.compile(old if pattern else re.escape(old))
    found = False
    for number, line in enumerate(lines):
        if search.search(line) and all(word in line for word in within.split("|") if word):
            lines[number] = search.sub(lambda match: new, line, count=1)
            found = True
            if not every:
                break
    if not found:
        raise SystemExit(f"selftest: {path} has no {old!r} to spoil")
    path.write_text("".join(lines))


def write_views(folder, views, scales):
    for view in views:
        path = folder / view
        path.parent.mkdir(parents=True, exist_ok=True)
        corner = view.rsplit("_", 1)[-1].removesuffix(".spef") if view.endswith(".spef") else None
        if corner:
            path.write_text(f'*SPEF "IEEE 1481-1998"\n*C_UNIT {scales[corner]} PF\n')
        else:
            path.write_text("view\n")


def write_reports(folder, reports):
    for report in reports:
        path = folder / report
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("report\n\npass  stand-in\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scales", required=True)
    parser.add_argument("--view", action="append", required=True)
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flatten-partition", required=True)
    parser.add_argument("--flatten-top", required=True)
    parser.add_argument("--sta-partition", required=True)
    parser.add_argument("--sta-top", required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    words = args.scales.split()
    scales = dict(zip(words[0::2], words[1::2]))
    tally = Tally()

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    collect = PACK + ["collect", "--scales", args.scales] + [f"--view={v}" for v in args.view] \
        + [f"--report={r}" for r in args.report]

    # Collect a complete set of stand-in views and reports
    print(f"selftest: stand-in views and reports in {out}/views")
    views = out / "views"
    write_views(views, args.view, scales)
    write_reports(views, args.report)
    handoff = out / "handoff"
    tally.run("complete views", collect + ["--from", str(views), "--out", str(handoff)], True)

    # Spoil one view at a time
    partition_lib = next(v for v in args.view if v.endswith("_typ.lib"))
    top_gds = next(v for v in args.view if v.endswith(".gds") and not v.startswith(args.partition))
    slow_spef = next(v for v in args.view if v.startswith(args.partition) and v.endswith("_slow.spef"))
    for label, view, action, want in (
            ("missing view " + partition_lib, partition_lib, lambda p: p.unlink(), "is missing"),
            ("empty view " + top_gds, top_gds, lambda p: p.write_text(""), "is empty"),
            ("unscaled " + slow_spef, slow_spef, lambda p: spoil(p, f"*C_UNIT {scales['slow']} PF", "*C_UNIT 1 PF"), "not the slow scale")):
        spoiled = out / ("views_" + "_".join(label.split()[:2]))
        shutil.copytree(views, spoiled)
        action(spoiled / view)
        tally.run(label, collect + ["--from", str(spoiled), "--out", str(out / "spoiled")], False, want)

    # Spoil one report at a time: gone, cut short, or older than the views
    first, last = args.report[0], args.report[-1]
    stale = max((views / v).stat().st_mtime for v in args.view) - 3600
    for label, report, action, want in (
            ("missing report " + last, last, lambda p: p.unlink(), "is missing"),
            ("unfinished report " + first, first, lambda p: p.write_text("report\n"), "without a verdict"),
            ("stale report " + first, first, lambda p: os.utime(p, (stale, stale)), "older than the views")):
        spoiled = out / ("views_" + "_".join(label.split()[:2]))
        shutil.copytree(views, spoiled)
        action(spoiled / report)
        tally.run(label, collect + ["--from", str(spoiled), "--out", str(out / "spoiled")], False, want)

    # List the folder at a commit of a scratch repository, then outside any
    repository = out / "repository"
    repository.mkdir()
    git = ["git", "-c", "user.name=selftest", "-c", "user.email=selftest@localhost"]
    for step in (["init", "-q"], ["commit", "-q", "--allow-empty", "-m", "selftest"]):
        subprocess.run(git + step, cwd=repository, check=True, capture_output=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=repository, check=True, capture_output=True, text=True).stdout.strip()
    manifest = PACK + ["manifest", "--out", str(handoff), "--readme", str(README)]
    for label, extra in (("manifest at a commit", []), ("manifest at a short commit", ["--commit", commit[:7]])):
        if tally.run(label, manifest + extra, True, cwd=repository):
            if f"commit {commit}" not in (handoff / "MANIFEST").read_text():
                print(f"FAIL  {label} does not name commit {commit}")
                tally.failed += 1
    outside = out / "outside"
    outside.mkdir()
    tally.run("manifest outside a repository", manifest, False, "cannot read the commit", cwd=outside,
              env=dict(os.environ, GIT_CEILING_DIRECTORIES=str(out)))
    tally.run("manifest at a short commit outside a repository", manifest + ["--commit", commit[:7]], False,
              "cannot read commit", cwd=outside, env=dict(os.environ, GIT_CEILING_DIRECTORIES=str(out)))
    tally.run("manifest lacking a view", manifest + ["--commit", commit, "--expect", "sdc_check.txt"], False, "lacks")

    # Flatten SDCs on the real layout into a folder of the real netlists,
    # then once from project SDCs that source a file that is gone
    source = Path(args.source).resolve()
    readback = out / "readback"
    for view in (f"{args.partition}/final.v", f"{args.top}/final.v", f"{args.partition}/final/{args.partition}_slow.lib"):
        (readback / view).parent.mkdir(parents=True, exist_ok=True)
        (readback / view).symlink_to(source / view)
    scratch = out / "scratch"
    scratch.mkdir()
    flatten = {args.partition: shlex.split(args.flatten_partition), args.top: shlex.split(args.flatten_top)}
    set_one = f"{args.partition}/sdc/{args.partition}_func_set1.sdc"
    set_two = f"{args.partition}/sdc/{args.partition}_func_set2.sdc"
    top_func = f"{args.top}/sdc/{args.top}_func.sdc"
    print(f"selftest: flattening in OpenROAD on the layouts in {source}, about a minute each")
    gone = out / "sdc_gone"
    shutil.copytree("sdc", gone / "sdc")
    spoil(gone / "sdc" / f"{args.partition}.sdc", f"source sdc/{args.partition}_budgets.tcl", f"source sdc/{args.partition}_gone.tcl")
    for label, level, mode, budget_set, flat, cwd, should_pass, want in (
            ("flattening of set 1", args.partition, "func", "1", set_one, None, True, ""),
            ("flattening of set 2", args.partition, "func", "2", set_two, None, True, ""),
            ("flattening of the top", args.top, "func", "none", top_func, None, True, ""),
            ("flattening of an SDC sourcing a file that is gone", args.partition, "func", "1",
             f"{args.partition}/sdc/{args.partition}_func_gone.sdc", gone, False, f"{args.partition}_gone.tcl")):
        env = dict(os.environ, HANDOFF_SDC=f"sdc/{level}_{mode}.sdc", HANDOFF_SET=budget_set, HANDOFF_TITLE=label,
                   HANDOFF_FLAT=str(readback / flat), HANDOFF_SCRATCH=str(scratch))
        command = [str(HERE / "flatten.sh"), str(scratch / "flatten.log")] + flatten[level]
        tally.run(label, command, should_pass, want, cwd=cwd, env=env)
    if not all((readback / flat).is_file() for flat in (set_one, set_two, top_func)):
        print(f"selftest: {tally.passed} passed, {tally.failed} failed, and the readback cannot run without its SDCs")
        sys.exit(1)

    # Read back each SDC as made and spoiled copies of them, each against
    # the project SDC as flattening read it
    project_one = scratch / f"{args.partition}_func_set1.project.sdc"
    project_two = scratch / f"{args.partition}_func_set2.project.sdc"
    project_top = scratch / f"{args.top}_func.project.sdc"
    spoils = (
        ("delay", set_one, "5.270000", "5.170000", "get_ports {rx_valid}]|-max", False, False),
        ("reference", set_one, "-reference_pin", "-clock_fall -reference_pin", "get_ports {tap_wr}]|-max", False, False),
        ("unreferenced", set_one, r"-reference_pin \[get_pins \{[^}]*\}\] ", "", "get_ports {cfg_enable}]", True, True),
        ("derate", set_one, "set_timing_derate -late 1.050000", "set_timing_derate -late 1.000000", "", False, False),
        ("case", set_one, "set_case_analysis 0 [get_ports {scan_en}]", "set_case_analysis 1 [get_ports {scan_en}]", "", False, False),
        ("helper", set_one, "set_units", "source /opt/signoff/sdc.tcl\nset_units", "", False, False),
        ("units", set_one, "-capacitance pF", "-capacitance fF", "", False, False),
        ("port", top_func, "current_design", "set_load 0.01 [get_ports no_such_port]\ncurrent_design", "", False, False))
    spoiled = {}
    for name, original, old, new, within, pattern, every in spoils:
        copy = original.replace("_func", f"_func_{name}")
        shutil.copyfile(readback / original, readback / copy)
        spoil(readback / copy, old, new, within, pattern, every)
        spoiled[name] = copy
    print(f"selftest: reading back in OpenSTA from {readback}")
    bare = out / "bare"
    shutil.copytree(readback / args.partition / "sdc", bare / args.partition / "sdc")
    for label, folder, sdc, project, check, budget_set, sta, should_pass, want in (
            ("readback of set 1", readback, set_one, project_one, "budget", "1", args.sta_partition, True, ""),
            ("readback of set 2", readback, set_two, project_two, "budget", "2", args.sta_partition, True, ""),
            ("readback of the top", readback, top_func, project_top, "load", "none", args.sta_top, True, ""),
            ("readback of set 2 taken for set 1", readback, set_two, project_two, "budget", "1", args.sta_partition, False,
             "expected 7.270 - 2.000"),
            ("readback of set 2 against set 1", readback, set_two, project_one, "budget", "1", args.sta_partition, False,
             "port delays differ"),
            ("readback of an rx delay changed", readback, spoiled["delay"], project_one, "budget", "1", args.sta_partition, False,
             "differ from the project SDC in groups rx"),
            ("readback of a tap delay on the falling edge", readback, spoiled["reference"], project_one, "budget", "1",
             args.sta_partition, False, "differ from the project SDC in groups tap"),
            ("readback of cfg_enable without its reference pin", readback, spoiled["unreferenced"], project_one, "budget",
             "1", args.sta_partition, False, "differ from the project SDC in groups cfg"),
            ("readback of a late derate dropped to 1", readback, spoiled["derate"], project_one, "budget", "1",
             args.sta_partition, False, "holds other constraints"),
            ("readback of scan_en tied the other way", readback, spoiled["case"], project_one, "budget", "1",
             args.sta_partition, False, "holds other constraints"),
            ("readback of an SDC sourcing the sign-off helper", readback, spoiled["helper"], project_one, "budget", "1",
             args.sta_partition, False, "sources /opt/signoff/sdc.tcl"),
            ("readback of an SDC in other units", readback, spoiled["units"], project_one, "budget", "1",
             args.sta_partition, False, "warned"),
            ("readback of a port the top lacks", readback, spoiled["port"], project_top, "load", "none", args.sta_top, False,
             "warned"),
            ("readback without a netlist", bare, set_one, project_one, "budget", "1", args.sta_partition, False, "final.v")):
        env = dict(os.environ, HANDOFF_SDC=sdc, HANDOFF_PROJECT=str(project), HANDOFF_CHECK=check, HANDOFF_SET=budget_set,
                   HANDOFF_SCRATCH=str(scratch))
        command = [str(HERE / "readback.sh"), str(folder), str(scratch / "read.log")] + shlex.split(sta)
        tally.run(label, command, should_pass, want, env=env)

    print(f"selftest: {tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
