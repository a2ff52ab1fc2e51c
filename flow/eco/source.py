#!/usr/bin/env python3
"""Copy of rtl/ and tb/ with the ECO's patches applied, rewritten only where the content changes."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--rtl-patch", nargs="*", default=[], type=Path)
    parser.add_argument("--tb-patch", nargs="*", default=[], type=Path)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=args.out.parent if args.out.parent.is_dir() else None) as scratch:
        scratch = Path(scratch)
        for folder in ("rtl", "tb"):
            shutil.copytree(args.root / folder, scratch / folder)

        # Each patch names its files as a/rtl/... or a/tb/..., so it applies from the copy's root.
        for patch in args.rtl_patch + args.tb_patch:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-i", str(patch.resolve())], cwd=scratch, capture_output=True, text=True)
            if result.returncode != 0 or list(scratch.rglob("*.rej")):
                sys.exit(f"source: {patch} does not apply\n{result.stdout}{result.stderr}")
            print(f"source: applied {patch}")

        # Unchanged files keep their dates, so the synthesis that reads them is not redone.
        written = 0
        kept = set()
        for path in sorted(scratch.rglob("*")):
            if not path.is_file() or path.suffix == ".orig":
                continue
            relative = path.relative_to(scratch)
            target = args.out / relative
            kept.add(relative)
            if target.is_file() and filecmp.cmp(path, target, shallow=False):
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, target)
            written += 1
        removed = 0
        if args.out.is_dir():
            for path in sorted(args.out.rglob("*")):
                if path.is_file() and path.relative_to(args.out) not in kept:
                    path.unlink()
                    removed += 1
        if written or removed:
            print(f"source: {written} files written, {removed} removed in {args.out}")


if __name__ == "__main__":
    main()
