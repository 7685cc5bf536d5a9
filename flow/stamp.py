#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py    Content hash of a stage's inputs
# ----------------------------------------------------------------------------
# stamp.py STAMP FILE[:SECTION]... -- VALUE...
# The stamp is rewritten only when the hash changes, so make sees a new date
# only when the content of an input or a setting has changed. FILE:SECTION
# hashes the file only up to the end of that ruled section, so that settings
# of later stages leave earlier stages alone.
import hashlib
import os
import sys


def content(path, section):
    with open(path, "rb") as handle:
        data = handle.read()
    if section is None:
        return data
    lines = data.decode().splitlines(keepends=True)
    for index in range(1, len(lines) - 1):
        if lines[index].strip() == "# " + section and lines[index - 1].startswith("# ====="):
            for end in range(index + 2, len(lines)):
                if lines[end].startswith("# ====="):
                    return "".join(lines[:end]).encode()
            return data
    sys.exit(f"stamp: {path} has no section {section}")


def main():
    stamp = sys.argv[1]
    arguments = sys.argv[2:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    files, values = arguments[:split], arguments[split + 1:]

    # Stamps of earlier stages go by name alone, so that a build folder can
    # be moved or renamed without making its stages stale
    stamp_folder = os.path.dirname(os.path.abspath(stamp))
    digest = hashlib.sha256()
    for argument in files:
        path, _, section = argument.partition(":")
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        name = argument
        if os.path.dirname(os.path.abspath(path)) == stamp_folder:
            name = os.path.basename(argument)
        digest.update(name.encode() + b"\0")
        digest.update(content(path, section or None))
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
