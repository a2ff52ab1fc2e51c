#!/usr/bin/env python3
"""Manifest of the hand-off set: commit, runs, sources, ECOs, clock latency and a checksum of every file."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    return subprocess.run(["git", "-C", str(root), *words], check=True, capture_output=True, text=True).stdout.strip()


def clock_tree_paths(library):
    """{clock pin: {min or max: [rise, fall]}} from the clock pins of a timing model."""
    found = {}
    text = library.read_text()
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for kind, rise, fall in re.findall(
            r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}'
            r'\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);', body):
            found.setdefault(pin, {})[kind] = [float(rise), float(fall)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    parser.add_argument("--source", action="append", default=[], help="LEVEL=DATABASE")
    parser.add_argument("--eco", action="append", default=[], help="LEVEL=BASE_DATABASE of a functional ECO")
    parser.add_argument("--eco-base-commit", help="commit of the release that the ECO starts from")
    args = parser.parse_args()

    runs = dict(item.split("=", 1) for item in args.run)
    sources = dict(item.split("=", 1) for item in args.source)
    ecos = dict(item.split("=", 1) for item in args.eco)
    if ecos and not args.eco_base_commit:
        sys.exit("manifest: an ECO needs --eco-base-commit")
    manifest = {
        "commit": git(args.root, "rev-parse", "HEAD"),
        "uncommitted_changes": bool(git(args.root, "status", "--porcelain", "--untracked-files=no")),
        "levels": {},
    }
    for level in sorted(runs):
        folder = args.handoff / level
        if not folder.is_dir():
            sys.exit(f"manifest: {folder} is missing")
        database = Path(sources[level])
        files = {path.name: {"bytes": path.stat().st_size, "sha256": sha256(path)}
                 for path in sorted(folder.iterdir()) if path.is_file()}
        latency = {corner: clock_tree_paths(folder / f"{level}_{corner}.lib") for corner in ("ss", "tt", "ff")}
        manifest["levels"][level] = {
            "run": runs[level],
            "database": {"path": str(database.relative_to(args.root)), "sha256": sha256(database)},
            "clock_tree_path_ps": latency,
            "files": files,
        }
        if level in ecos:
            base = Path(ecos[level])
            patches = sorted((args.root / "eco").glob("*.patch"))
            manifest["levels"][level]["eco"] = {
                "base_release_commit": git(args.root, "rev-parse", args.eco_base_commit),
                "eco_commit": manifest["commit"],
                "base_database": {"path": str(base.relative_to(args.root)), "sha256": sha256(base)},
                "patches": {str(path.relative_to(args.root)): sha256(path) for path in patches},
            }
    (args.handoff / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"manifest: {sum(len(level['files']) for level in manifest['levels'].values())} files at {manifest['commit'][:12]}")


if __name__ == "__main__":
    main()
