#!/usr/bin/env python3
"""Deliberately broken abstract: cap_data[0] and cap_data[1] swap places on the north edge."""
import argparse
import re
import sys

SWAPPED = ("cap_data[0]", "cap_data[1]")


def port(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"break_abstract: no pin {name}")
    rects = re.findall(r"^\s*RECT .*;$", match.group(1), re.M)
    if len(rects) != 1:
        sys.exit(f"break_abstract: {name} has {len(rects)} shapes")
    return match, rects[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    (first, first_rect), (second, second_rect) = (port(text, name) for name in SWAPPED)
    blocks = {first.group(0): first.group(0).replace(first_rect, second_rect),
              second.group(0): second.group(0).replace(second_rect, first_rect)}
    for old, new in blocks.items():
        text = text.replace(old, new)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_abstract: swapped the shapes of {' and '.join(SWAPPED)} in {args.out}")


if __name__ == "__main__":
    main()
