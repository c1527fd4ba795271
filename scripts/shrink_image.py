#!/usr/bin/env python3
"""Copy a PNG picture, scaled down until the file fits a size limit."""

import subprocess
import sys


def main():
    source, target, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    width = 1400
    while width >= 200:
        subprocess.run(["convert", source, "-resize", f"{width}x", "-strip", "-colors", "128", target], check=True)
        with open(target, "rb") as handle:
            size = len(handle.read())
        if size <= limit:
            print(f"{target}: {width} px wide, {size} bytes")
            return 0
        width = int(width * 0.8)
    sys.exit(f"{target} stays over {limit} bytes")


if __name__ == "__main__":
    sys.exit(main())
