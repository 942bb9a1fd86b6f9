#!/usr/bin/env python3
"""Hand-off folder"""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

VERDICT = re.compile(r"^(PASS|pass|FAIL)\b")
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


def parse_pairs(text, what):
    words = text.split()
    if not words or len(words) % 2:
        raise Broken(f"{what} is not a list of name and value pairs: {text!r}")
    return dict(zip(words[0::2], words[1::2]))


def collect(args):
    source = Path(args.source)
    out = Path(args.out)
    scales = parse_pairs(args.scales, "--scales")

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

    # Check each report is finished and newer than every view
    print(f"handoff: checking {len(args.report)} reports in {source}")
    newest = max((source / view).stat().st_mtime for view in args.view)
    verdicts = {}
    for report in args.report:
        path = source / report
        check_view(path)
        if path.stat().st_mtime < newest:
            raise Broken(f"{path} is older than the views, so it is not a report of this build; run it again")
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
        if not lines or not VERDICT.match(lines[-1]):
            raise Broken(f"{path} ends without a verdict, so the run that wrote it did not finish")
        verdicts[report] = lines[-1]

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
    for report, verdict in verdicts.items():
        target = out / report
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / report, target)
        print(f"handoff: copied {report}, which ends: {verdict}")


def commit_of(args):
    # Take a named commit in full, or resolve a short one in the checkout
    if args.commit and re.fullmatch(r"[0-9a-f]{40}", args.commit):
        return args.commit
    name = f"{args.commit}^{{commit}}" if args.commit else "HEAD"
    try:
        commit = subprocess.run(["git", "rev-parse", "--verify", name], check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        what = f"commit {args.commit!r}" if args.commit else "the commit of the checkout"
        raise Broken(f"cannot read {what}: {error}") from None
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
    gather.add_argument("--scales", required=True)
    gather.add_argument("--view", action="append", required=True)
    gather.add_argument("--report", action="append", default=[])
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
