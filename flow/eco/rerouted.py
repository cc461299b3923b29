#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one block, compared segment by segment."""
import re
import sys


def routing(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        body = match.group(2)
        routed = body.find("+ ROUTED")
        wires = body[routed + len("+ ROUTED"):] if routed >= 0 else ""
        nets[match.group(1)] = sorted(part.strip() for part in re.split(r"\bNEW\b", wires) if part.strip())
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: rerouted.py START_DEF NEW_DEF [NET ...]")
    before = routing(sys.argv[1])
    after = routing(sys.argv[2])
    if not before or not after:
        sys.exit("no nets read")
    names = sys.argv[3:] or sorted(after)
    for name in names:
        if name not in after:
            sys.exit(f"no net {name} in {sys.argv[2]}")
        if before.get(name) != after[name]:
            print(name)


if __name__ == "__main__":
    main()
