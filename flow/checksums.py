#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# checksums.py    SHA-256 list of the hand-off files
# ----------------------------------------------------------------------------
# checksums.py OUT FILE...
# Written in sha256sum's own format, so that sha256sum -c checks a copy of
# the files in their folder. Links are followed.
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("checksums: usage checksums.py OUT FILE...")
    out_path, paths = sys.argv[1], sys.argv[2:]
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"checksums: {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {os.path.basename(path)}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
