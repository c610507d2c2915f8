#!/usr/bin/env python3
"""Copy the 1.0 sources, apply an ECO's patch, and write its design file."""

import argparse
import filecmp
import os
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SOURCES = ["rtl", "model", "tests", "tb", "design.json"]


def sync(source: Path, target: Path) -> int:
    """Make target equal to source, rewriting only files whose content differs."""
    changed = 0
    wanted = {path.relative_to(source) for path in source.rglob("*") if path.is_file()}
    if target.exists():
        for path in sorted(target.rglob("*"), reverse=True):
            relative = path.relative_to(target)
            if path.is_file() and relative not in wanted:
                path.unlink()
                changed += 1
            elif path.is_dir() and not any(path.iterdir()):
                path.rmdir()
    for relative in sorted(wanted):
        new = source / relative
        old = target / relative
        if old.is_file() and filecmp.cmp(new, old, shallow=False):
            continue
        old.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(new, old)
        changed += 1
    return changed


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="the ECO's build folder, under the project")
    args = parser.parse_args()

    # the build folder is often a link, so paths are not resolved
    project = Path(os.path.abspath(Path(__file__).parent.parent))
    out = Path(os.path.abspath(args.out))
    prefix = out.relative_to(project) / "src"

    # patched copy, built aside and synced so that unchanged files keep their dates
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "src"
        for name in SOURCES:
            source = project / name
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if source.is_dir():
                shutil.copytree(source, target)
            else:
                shutil.copy2(source, target)
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(args.patch.resolve())],
            cwd=copy, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco_source: {args.patch} does not apply to the 1.0 sources", file=sys.stderr)
            return 1
        changed = sync(copy, out / "src")

    # The sign-off command and the bench run from the project's root, so the
    # ECO's design file names the copy's files from there.
    design = json.loads((out / "src" / "design.json").read_text())
    design["files"] = [str(prefix / name) for name in design["files"]]
    design["model"] = str(prefix / design["model"])
    bench = design["bench"]
    bench["files"] = [str(prefix / name) for name in bench["files"]]
    bench["data"] = [str(prefix / name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +case_dir={prefix}/tests/cases" for entry in bench["plusargs"]]
    text = json.dumps(design, indent=2) + "\n"
    design_path = out / "design.json"
    if not design_path.exists() or design_path.read_text() != text:
        design_path.write_text(text)
        changed += 1
    print(f"eco_source: {prefix} patched by {args.patch}, {changed} files written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
