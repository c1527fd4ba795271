#!/usr/bin/env python3

import argparse
import hashlib
import struct
import sys

# record types whose payload starts with two creation and modification dates
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    records = 0
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        payload = data[position + 4:position + length]
        if kind in DATED_RECORDS:
            payload = bytes(24) + payload[24:]
        hasher.update(struct.pack(">HH", length, kind) + payload)
        records += 1
        position += length
        if kind == 0x0400:
            break
    return hasher.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files with their library and cell dates left out")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first, first_records = digest(arguments.first)
    second, second_records = digest(arguments.second)
    if first == second:
        print(f"compare-gds: PASS, {first_records} records equal apart from dates (sha256 {first[:16]})")
        return 0
    print(f"compare-gds: FAIL, {first_records} and {second_records} records, sha256 {first[:16]} and {second[:16]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
