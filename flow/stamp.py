#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a flow stage's inputs
# ============================================================================
# The stamp file is rewritten only when the hash changes, so make reruns a
# stage on a change of content and never on a change of date alone.

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a stage's input hash if it changed.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--text", action="append", default=[], help="setting that belongs to the inputs")
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    lines = []
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
        lines.append(f"text {hashlib.sha256(text.encode()).hexdigest()[:16]} {text}")

    if not args.files:
        sys.exit(f"stamp: {args.stamp}: no input files")
    for path in args.files:
        try:
            content = path.read_bytes()
        except OSError as error:
            sys.exit(f"stamp: {args.stamp}: cannot read input {path}: {error.strerror}")
        file_hash = hashlib.sha256(content).hexdigest()
        digest.update(b"file\0" + str(path).encode() + b"\0" + file_hash.encode() + b"\0")
        lines.append(f"file {file_hash[:16]} {path}")

    record = f"inputs {digest.hexdigest()}\n" + "\n".join(lines) + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == record:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.stamp.with_suffix(args.stamp.suffix + ".tmp")
    temporary.write_text(record)
    temporary.replace(args.stamp)


if __name__ == "__main__":
    main()
