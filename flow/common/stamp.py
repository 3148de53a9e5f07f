#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py    Content stamp of a stage's inputs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    lines = []
    for path in args.files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"{file_digest(path)}  {path}")
    for setting in sorted(args.setting):
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"

    # Rewrite only on a change, so that make sees the stamp as new exactly
    # when some input's content differs from the last run
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
