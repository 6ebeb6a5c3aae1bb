#!/usr/bin/env python3
"""Reads CAPABILITY from a bench log and fails unless its metal revision field (bits 11:8),
and with --revision its revision field (bits 7:4), has the expected value."""

import argparse
import re
import sys

CAPABILITY = re.compile(r"^(ok|FAIL)\s+[0-9.]+ ns\s+CAPABILITY (\S+):")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="bench log of a run, such as the workload's")
    parser.add_argument("metal_revision", type=int, help="expected value of bits 11:8")
    parser.add_argument("--revision", type=int, help="expected value of bits 7:4")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f"capability field: {error}")

    words = [match.group(2) for match in map(CAPABILITY.match, lines) if match]
    if len(words) != 1:
        sys.exit(f"capability field: {arguments.log} holds {len(words)} CAPABILITY lines, not one")
    if not re.fullmatch(r"[0-9a-fA-F]{8}", words[0]):
        sys.exit(f"capability field: CAPABILITY '{words[0]}' in {arguments.log} is not 8 hex digits")

    value = int(words[0], 16)
    metal_revision = (value >> 8) & 0xF
    revision = (value >> 4) & 0xF
    print(f"capability field: CAPABILITY {words[0]}, metal revision {metal_revision}, revision {revision} "
          f"({arguments.log})")
    if metal_revision != arguments.metal_revision:
        sys.exit(f"capability field: metal revision {metal_revision}, expected {arguments.metal_revision}")
    if arguments.revision is not None and revision != arguments.revision:
        sys.exit(f"capability field: revision {revision}, expected {arguments.revision}")


if __name__ == "__main__":
    main()
