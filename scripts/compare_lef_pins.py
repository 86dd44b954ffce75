#!/usr/bin/env python3
"""LEF pin comparison"""
import re
import sys


def read_pins(path):
    """Each PIN block of the first MACRO, without its comments, by pin name."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef_pins: FAIL cannot read {path}: {error}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = [line.split("#")[0].strip() for line in match.group(2).splitlines()]
        pins[match.group(1)] = [line for line in body if line]
    if not pins:
        sys.exit(f"compare_lef_pins: FAIL no PIN in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py BASE.lef ECO.lef")
    base = read_pins(sys.argv[1])
    eco = read_pins(sys.argv[2])
    print(f"compare_lef_pins: {len(base)} pins in {sys.argv[1]}, {len(eco)} in {sys.argv[2]}")
    problems = [f"{name} only in the base" for name in sorted(set(base) - set(eco))]
    problems += [f"{name} only in the ECO" for name in sorted(set(eco) - set(base))]
    problems += [f"{name} differs" for name in sorted(set(base) & set(eco)) if base[name] != eco[name]]
    for problem in problems[:20]:
        print(f"compare_lef_pins: {problem}")
    if problems:
        sys.exit(f"compare_lef_pins: FAIL {len(problems)} pins differ")
    print("compare_lef_pins: PASS every pin has the same shapes")


if __name__ == "__main__":
    main()
