#!/usr/bin/env python3
# ============================================================================
# stamp.py - content key of a flow stage's inputs
# ============================================================================
"""Write KEY with one line per input, and only when a line changed.

Make compares dates, so a stage that depends on its key file reruns only
when the content of an input or a setting changed.

With --check, compare the inputs that KEY names with their current content
instead, and fail if one differs or is missing: the stage's output is then
stale. Settings lines name make variables, which are not known here, and
are not compared.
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


def check(key):
    """Return 0 when every input that KEY names still has its content."""
    if not key.is_file():
        print(f"stamp.py: missing key {key}")
        return 1
    changed = []
    inputs = 0
    for number, line in enumerate(key.read_text().splitlines(), 1):
        if line.startswith("set "):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"stamp.py: {key}:{number}: unparsed line")
            return 1
        inputs += 1
        path = pathlib.Path(fields[1])
        if not path.is_file():
            changed.append(f"{path} (missing)")
        elif digest(path) != fields[0]:
            changed.append(str(path))
    if inputs == 0:
        print(f"stamp.py: {key} names no input")
        return 1
    for path in changed:
        print(f"stamp.py: {key}: input {path} changed since the stage ran")
    return 1 if changed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", type=pathlib.Path)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the stage reads")
    parser.add_argument("--check", action="store_true",
                        help="compare KEY's inputs with their content; write nothing")
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    if args.check:
        sys.exit(check(args.key))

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
