#!/usr/bin/env python3
"""Write a digest of files and settings, touching the output only when the digest changes.

Make rules depend on these signatures, so a stage reruns when the content of its inputs
changes, not when a file is merely newer.
"""

import argparse
import hashlib
import os
import sys


def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("items", nargs="*", help="files, or NAME=VALUE settings")
    arguments = parser.parse_args()

    lines = []
    for item in arguments.items:
        if os.path.isfile(item):
            lines.append(f"{digest_file(item)}  {item}")
        elif "=" in item and not os.path.exists(item):
            lines.append(f"setting  {item}")
        else:
            lines.append(f"missing  {item}")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(arguments.output):
        with open(arguments.output) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
