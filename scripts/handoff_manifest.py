#!/usr/bin/env python3
# ===========================================================================
# handoff_manifest.py   Size and SHA-256 of every hand-off file
# ===========================================================================
#
#   handoff_manifest.py FOLDER

import hashlib
import os
import sys

NAME = "MANIFEST.tsv"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    folder = sys.argv[1]
    paths = []
    for here, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(here, name), folder)
            if path != NAME:
                paths.append(path)
    if not paths:
        print(f"ERROR {folder} holds no files")
        sys.exit(1)

    rows = ["path\tbytes\tsha256"]
    for path in sorted(paths):
        full = os.path.join(folder, path)
        rows.append(f"{path}\t{os.path.getsize(full)}\t{digest(full)}")
    with open(os.path.join(folder, NAME), "w") as stream:
        stream.write("# Written by scripts/handoff_manifest.py\n")
        stream.write("\n".join(rows) + "\n")
    print(f"manifest: {len(paths)} files in {folder}/{NAME}")


if __name__ == "__main__":
    main()
