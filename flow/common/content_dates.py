#!/usr/bin/env python3
"""Give every committed flow input back the date of its content's first build."""

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

FOLDERS = ("rtl", "constraints", "designs", "flow")

# A fresh checkout dates every file now, and the stock flow's date-based rules would redo every
# stage. A file whose content matches the record gets the recorded date back. A changed or new file
# keeps its own date and goes into the record, so make redoes exactly the stages that read it.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", type=Path)
    parser.add_argument("--root", type=Path, required=True)
    args = parser.parse_args()

    try:
        record = json.loads(args.record.read_text()) if args.record.is_file() else {}
    except ValueError as error:
        sys.exit(f"content_dates: {args.record}: {error}")

    restored = 0
    changed = []
    for folder in FOLDERS:
        for directory, subfolders, files in os.walk(args.root / folder):
            subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
            for name in sorted(files):
                path = Path(directory) / name
                key = str(path.relative_to(args.root))
                digest = hashlib.sha256(path.read_bytes()).hexdigest()
                date = path.stat().st_mtime_ns
                known = record.get(key)
                if known and known["sha256"] == digest:
                    if known["mtime_ns"] != date:
                        os.utime(path, ns=(date, known["mtime_ns"]))
                        restored += 1
                else:
                    record[key] = {"sha256": digest, "mtime_ns": date}
                    changed.append(key)

    args.record.parent.mkdir(parents=True, exist_ok=True)
    # A temporary file of its own for each process, since make may read the makefiles in parallel.
    temporary = args.record.with_suffix(f".{os.getpid()}.tmp")
    temporary.write_text(json.dumps(record, indent=0, sort_keys=True) + "\n")
    temporary.replace(args.record)
    if restored or changed:
        listed = " ".join(changed[:6]) + (" ..." if len(changed) > 6 else "")
        print(f"content_dates: {restored} dates restored, {len(changed)} new or changed {listed}".rstrip())


if __name__ == "__main__":
    main()
