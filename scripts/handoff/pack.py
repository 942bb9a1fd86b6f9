#!/usr/bin/env python3
"""Hand-off folder"""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
SOURCE_WORD = re.compile(r"(^|[\s;\[{])source\s")
NOT_STANDALONE = re.compile(r"::env\(|\[info script\]|\bglob\b")
C_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+PF\s*$")
CORNER_SPEF = re.compile(r"_(?P<corner>[a-z]+)\.spef$")


class Broken(Exception):
    pass


def check_view(path):
    if not path.is_file():
        raise Broken(f"{path} is missing")
    if path.stat().st_size == 0:
        raise Broken(f"{path} is empty")


def check_spef_unit(path, corner, scales):
    # Compare the unit line with the corner's capacitance scale
    if corner not in scales:
        raise Broken(f"{path} is for corner {corner}, which has no capacitance scale")
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, start=1):
            match = C_UNIT.match(line)
            if match:
                if float(match.group(1)) != float(scales[corner]):
                    raise Broken(f"{path}:{number} has *C_UNIT {match.group(1)} PF, not the {corner} scale {scales[corner]}")
                return
            if number > 200:
                break
    raise Broken(f"{path} has no *C_UNIT line in its header")


def flatten(path, root, keep, chain=()):
    # Inline every project file an SDC sources, keep the tool's own helpers
    check_view(path)
    if path in chain:
        raise Broken(f"{path} sources itself through {' '.join(str(p) for p in chain)}")
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            code = line.lstrip()
            if code.startswith("#"):
                lines.append(line)
                continue
            if NOT_STANDALONE.search(code):
                raise Broken(f"{path}:{number} depends on the session it is read in: {line.strip()}")
            match = SOURCE.match(line)
            if match:
                target = match.group(1)
                if target in keep:
                    lines.append(line)
                    continue
                if target.startswith("/") or "$" in target or "[" in target:
                    raise Broken(f"{path}:{number} sources {target}, which the hand-off cannot carry")
                lines.append(f"# from {target}\n")
                lines.extend(flatten(root / target, root, keep, chain + (path,)))
                continue
            if SOURCE_WORD.search(code):
                raise Broken(f"{path}:{number} reads a file in a way the hand-off cannot follow: {line.strip()}")
            lines.append(line)
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n"
    return lines


def parse_pairs(text, what):
    words = text.split()
    if not words or len(words) % 2:
        raise Broken(f"{what} is not a list of name and value pairs: {text!r}")
    return dict(zip(words[0::2], words[1::2]))


def collect(args):
    source = Path(args.source)
    out = Path(args.out)
    root = Path(args.sdc_root)
    scales = parse_pairs(args.scales, "--scales")
    keep = set(args.keep)

    # Check every view before the folder is touched
    print(f"handoff: checking {len(args.view)} views in {source}")
    problems = []
    for view in args.view:
        path = source / view
        try:
            check_view(path)
            match = CORNER_SPEF.search(view)
            if match:
                check_spef_unit(path, match.group("corner"), scales)
        except Broken as error:
            print(f"handoff: {error}")
            problems.append(view)
    if problems:
        raise Broken(f"{len(problems)} of {len(args.view)} views missing, empty or wrong: {' '.join(problems)}")

    # Flatten each mode's SDC, once per budget set for the partition
    sdcs = {}
    for spec in args.sdc:
        fields = spec.split(":")
        if len(fields) not in (2, 3) or not all(fields):
            raise Broken(f"SDC {spec!r} is not level:mode or level:mode:set")
        level, mode = fields[:2]
        top_file = root / "sdc" / f"{level}_{mode}.sdc"
        body = flatten(top_file, root, keep)
        name = f"{level}_{mode}.sdc"
        header = [f"# {level} {mode} mode, flattened from sdc/{level}_{mode}.sdc\n"]
        if len(fields) == 3:
            budget_set = fields[2]
            if not any("budget_set" in line for line in body if not line.lstrip().startswith("#")):
                raise Broken(f"{top_file} never reads budget_set, so set {budget_set} cannot be chosen")
            name = f"{level}_{mode}_set{budget_set}.sdc"
            header = [f"# {level} {mode} mode, port budget set {budget_set}, flattened from sdc/{level}_{mode}.sdc\n",
                      f"set budget_set {budget_set}\n"]
        sdcs[Path(level) / "sdc" / name] = header + ["\n"] + body
    print(f"handoff: flattened {len(sdcs)} SDC files")

    # Write the folder afresh
    if out.resolve() in (Path.cwd().resolve(), *Path.cwd().resolve().parents) or out.resolve() == source.resolve():
        raise Broken(f"{out} would remove the checkout or the views")
    if out.exists():
        shutil.rmtree(out)
    for view in args.view:
        target = out / view
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / view, target)
        print(f"handoff: copied {view}")
    for name, lines in sdcs.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("".join(lines))
        print(f"handoff: wrote {name}")


def commit_of(args):
    if args.commit:
        commit = args.commit
    else:
        try:
            commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError) as error:
            raise Broken(f"cannot read the commit of the checkout: {error}") from None
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        raise Broken(f"{commit!r} is not a commit")
    return commit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(args):
    out = Path(args.out)
    commit = commit_of(args)

    # Fill the README template
    template = Path(args.readme).read_text()
    if "@COMMIT@" not in template:
        raise Broken(f"{args.readme} has no @COMMIT@ to fill")
    (out / "README.md").write_text(template.replace("@COMMIT@", commit))

    # List every file but the manifest itself
    files = sorted(p for p in out.rglob("*") if p.is_file() and p != out / "MANIFEST")
    missing = [name for name in args.expect if not (out / name).is_file()]
    if missing:
        raise Broken(f"{out} lacks {' '.join(missing)}")
    rows = [f"# Kyoto-GDE hand-off, commit {commit}\n", "# bytes sha256 path\n"]
    for path in files:
        rows.append(f"{path.stat().st_size} {sha256(path)} {path.relative_to(out)}\n")
    (out / "MANIFEST").write_text("".join(rows))
    print(f"handoff: MANIFEST lists {len(files)} files at commit {commit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect")
    gather.add_argument("--from", dest="source", required=True)
    gather.add_argument("--out", required=True)
    gather.add_argument("--sdc-root", default=".")
    gather.add_argument("--scales", required=True)
    gather.add_argument("--keep", action="append", default=[])
    gather.add_argument("--view", action="append", required=True)
    gather.add_argument("--sdc", action="append", required=True)
    listing = commands.add_parser("manifest")
    listing.add_argument("--out", required=True)
    listing.add_argument("--readme", required=True)
    listing.add_argument("--commit", default="")
    listing.add_argument("--expect", action="append", default=[])
    args = parser.parse_args()
    try:
        collect(args) if args.command == "collect" else manifest(args)
    except (Broken, OSError) as error:
        sys.stdout.flush()
        print(f"handoff: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
