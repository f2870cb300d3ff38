#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: header, each pin's text and the obstructions, pin order aside."""

import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)
OBS = re.compile(r"^  OBS\n(.*?)^  END\n", re.S | re.M)


def parts(path):
    text = open(path).read()
    if "\n  PIN " not in text:
        sys.exit(f"lef_compare: {path}: no PIN section")
    pins = {}
    for name, body in PIN.findall(text):
        if name in pins:
            sys.exit(f"lef_compare: {path}: pin {name} twice")
        pins[name] = body
    obs = OBS.findall(text)
    rest = OBS.sub("", PIN.sub("", text))
    return rest, pins, obs, [name for name, _ in PIN.findall(text)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py A.lef B.lef")
    first, second = (parts(path) for path in sys.argv[1:])
    problems = []
    if first[0] != second[0]:
        problems.append("the text outside the pins and obstructions differs")
    for name in sorted(set(first[1]) | set(second[1])):
        if first[1].get(name) != second[1].get(name):
            problems.append(f"pin {name} differs or is missing")
    if first[2] != second[2]:
        problems.append("the obstructions differ")
    for problem in problems:
        print(f"lef_compare: {problem}")
    order = "the same" if first[3] == second[3] else "different"
    if problems:
        print(f"lef_compare: FAIL, {len(problems)} differences")
        return 1
    print(f"lef_compare: PASS, {len(first[1])} pins and the obstructions equal, pin order {order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
