#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py    Content hash of a stage's inputs
# ----------------------------------------------------------------------------
# stamp.py STAMP FILE... -- VALUE...
# The stamp is rewritten only when the hash changes, so make sees a new date
# only when the content of an input or a setting has changed.
import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    arguments = sys.argv[2:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    files, values = arguments[:split], arguments[split + 1:]

    digest = hashlib.sha256()
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
    for value in values:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    old = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
