#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(files, values):
    hasher = hashlib.sha256()
    for path in files:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    for value in values:
        hasher.update(value.encode() + b"\0")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a stamp file only when the content of its inputs changed, so make "
        "redoes a stage on content rather than on dates.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"stamp: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    new = digest(args.files, args.value) + "\n"
    old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
    if new != old:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(new)
    return 0


if __name__ == "__main__":
    sys.exit(main())
