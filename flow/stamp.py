#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the inputs' content or the settings change.")
    parser.add_argument("stamp")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for name in sorted(set(args.files)):
        if not os.path.isfile(name):
            sys.exit(f"stamp: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    line = digest.hexdigest() + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(line)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
