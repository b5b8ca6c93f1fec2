#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content hash of a stage's inputs, rewritten on change
# ============================================================================

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP [--text TEXT] FILE...")
    target = sys.argv[1]
    digest = hashlib.sha256()
    arguments = iter(sys.argv[2:])
    for argument in arguments:
        if argument == "--text":
            digest.update(b"text\0" + next(arguments).encode() + b"\0")
            continue
        digest.update(argument.encode() + b"\0")
        with open(argument, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 20), b""):
                digest.update(chunk)
    value = digest.hexdigest() + "\n"

    try:
        with open(target) as old:
            if old.read() == value:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as new:
        new.write(value)


if __name__ == "__main__":
    main()
