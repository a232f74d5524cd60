#!/usr/bin/env python3
# ============================================================================
# stamp.py - content key of a flow stage's inputs
# ============================================================================
"""Write KEY with one line per input, and only when a line changed.

Make compares dates, so a stage that depends on its key file reruns only
when the content of an input or a setting changed.
"""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", type=pathlib.Path)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the stage reads")
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    for setting in args.set:
        lines.append("set " + " ".join(setting.split()))
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    if args.key.is_file() and args.key.read_text() == text:
        return
    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.write_text(text)
    print(f"stamp.py: {args.key} changed")


if __name__ == "__main__":
    main()
