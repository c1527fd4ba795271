#!/usr/bin/env python3
"""Hold the cells that an ECO swept to the exceptions of its frozen placement."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="the ECO stage's list, a cell name first on each line")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    arguments = parser.parse_args()

    with open(arguments.removed) as handle:
        removed = {line.split()[0] for line in handle if line.strip()}
    with open(arguments.config, "rb") as handle:
        listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))

    unlisted = sorted(removed - listed)
    stale = sorted(listed - removed)
    for name in unlisted:
        print(f"eco-removed: {name} was removed but is not under [frozen] except")
    for name in stale:
        print(f"eco-removed: {name} is under [frozen] except but was not removed")
    if unlisted or stale or not removed:
        print(f"eco-removed: FAIL, {len(removed)} cells removed, {len(listed)} listed")
        sys.exit(1)
    print(f"eco-removed: PASS, the {len(removed)} removed cells are the {len(listed)} listed")


if __name__ == "__main__":
    main()
