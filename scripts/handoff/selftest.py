#!/usr/bin/env python3
"""Hand-off selftest"""

import argparse
import os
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


def spoil(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"selftest: {path} has no {old!r} to spoil")
    path.write_text(text.replace(old, new, 1))


def write_views(folder, views, scales):
    for view in views:
        path = folder / view
        path.parent.mkdir(parents=True, exist_ok=True)
        corner = view.rsplit("_", 1)[-1].removesuffix(".spef") if view.endswith(".spef") else None
        if corner:
            path.write_text(f'*SPEF "IEEE 1481-1998"\n*C_UNIT {scales[corner]} PF\n')
        else:
            path.write_text("view\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scales", required=True)
    parser.add_argument("--keep", action="append", default=[])
    parser.add_argument("--view", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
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
    collect = PACK + ["collect", "--scales", args.scales] + [f"--keep={k}" for k in args.keep] \
        + [f"--view={v}" for v in args.view] + [f"--sdc={s}" for s in args.sdc]

    # Collect a complete set of stand-in views
    print(f"selftest: stand-in views in {out}/views")
    views = out / "views"
    write_views(views, args.view, scales)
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
        spoiled = out / ("views_" + label.split()[0])
        shutil.copytree(views, spoiled)
        action(spoiled / view)
        tally.run(label, collect + ["--from", str(spoiled), "--out", str(out / "spoiled")], False, want)

    # Spoil the partition SDC's sources
    for label, folder, new, want in (
            ("SDC sourcing a file that is gone", "sdc_gone", f"source sdc/{args.partition}_gone.tcl", "is missing"),
            ("SDC sourcing a computed path", "sdc_computed", f"source [file join sdc {args.partition}_budgets.tcl]", "cannot follow"),
            ("SDC sourcing an installed file", "sdc_installed", "source /opt/elsewhere/budgets.tcl", "cannot carry")):
        root = out / folder
        shutil.copytree("sdc", root / "sdc")
        spoil(root / "sdc" / f"{args.partition}.sdc", f"source sdc/{args.partition}_budgets.tcl", new)
        tally.run(label, collect + ["--from", str(views), "--out", str(out / "spoiled"), "--sdc-root", str(root)], False, want)

    # List the folder at a commit of a scratch repository, then outside any
    repository = out / "repository"
    repository.mkdir()
    git = ["git", "-c", "user.name=selftest", "-c", "user.email=selftest@localhost"]
    for step in (["init", "-q"], ["commit", "-q", "--allow-empty", "-m", "selftest"]):
        subprocess.run(git + step, cwd=repository, check=True, capture_output=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=repository, check=True, capture_output=True, text=True).stdout.strip()
    manifest = PACK + ["manifest", "--out", str(handoff), "--readme", str(README)]
    if tally.run("manifest at a commit", manifest, True, cwd=repository):
        if f"commit {commit}" not in (handoff / "MANIFEST").read_text():
            print(f"FAIL  manifest does not name commit {commit}")
            tally.failed += 1
    outside = out / "outside"
    outside.mkdir()
    tally.run("manifest outside a repository", manifest, False, "cannot read the commit", cwd=outside,
              env=dict(os.environ, GIT_CEILING_DIRECTORIES=str(out)))
    tally.run("manifest lacking a view", manifest + ["--commit", commit, "--expect", "sdc_check.txt"], False, "lacks")

    # Read SDCs back from a folder of the real netlists: as made, with the
    # other set's budgets, with a port that is not there, and with no netlist
    source = Path(args.source).resolve()
    readback = out / "readback"
    for view in (f"{args.partition}/final.v", f"{args.top}/final.v", f"{args.partition}/final/{args.partition}_slow.lib"):
        (readback / view).parent.mkdir(parents=True, exist_ok=True)
        (readback / view).symlink_to(source / view)
    shutil.copytree(handoff / args.partition / "sdc", readback / args.partition / "sdc")
    shutil.copytree(handoff / args.top / "sdc", readback / args.top / "sdc")
    set_one = f"{args.partition}/sdc/{args.partition}_func_set1.sdc"
    top_func = f"{args.top}/sdc/{args.top}_func.sdc"
    wrong_set = f"{args.partition}/sdc/{args.partition}_func_wrong.sdc"
    shutil.copyfile(readback / set_one, readback / wrong_set)
    spoil(readback / wrong_set, "set budget_set 1\n", "set budget_set 2\n")
    wrong_port = f"{args.top}/sdc/{args.top}_func_wrong.sdc"
    shutil.copyfile(readback / top_func, readback / wrong_port)
    with open(readback / wrong_port, "a") as stream:
        stream.write("set_load 0.01 [get_ports no_such_port]\n")
    bare = out / "bare"
    shutil.copytree(readback / args.partition / "sdc", bare / args.partition / "sdc")
    scratch = out / "scratch"
    scratch.mkdir()
    for label, folder, sdc, check, sta, should_pass, want in (
            ("readback of set 1", readback, set_one, "budget", args.sta_partition, True, ""),
            ("readback of set 2 budgets as set 1", readback, wrong_set, "budget", args.sta_partition, False, "read_sdc: FAIL"),
            ("readback of the top", readback, top_func, "load", args.sta_top, True, ""),
            ("readback of a port the top lacks", readback, wrong_port, "load", args.sta_top, False, "warned"),
            ("readback without a netlist", bare, set_one, "budget", args.sta_partition, False, "final.v")):
        env = dict(os.environ, HANDOFF_SDC=sdc, HANDOFF_CHECK=check, HANDOFF_SET="1", HANDOFF_SCRATCH=str(scratch))
        command = [str(HERE / "readback.sh"), str(folder), str(scratch / "read.log")] + shlex.split(sta)
        tally.run(label, command, should_pass, want, env=env)

    print(f"selftest: {tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
