#!/usr/bin/env python3
"""Bounds of the layout ECO's [frozen] figures from the change list and release 1.2's netlists."""

import argparse
import json
import math
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"fill|decap|tap|antenna")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[unescape(name)] = (master, {pin: net for pin, net in PIN.findall(body) if net})
    if not cells:
        sys.exit(f"bounds: {path}: no cell instances found")
    return cells


def logic_count(cells):
    return sum(1 for master, _ in cells.values() if not PHYSICAL.search(master))


def fanin_cone(cells, starts):
    """Combinational cells behind the given nets, up to registers, macros and ports."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    cone = set()
    nets = set(starts)
    work = list(starts)
    while work:
        driver = drivers.get(work.pop())
        if driver is None or driver in cone:
            continue
        master, pins = cells[driver]
        if SEQUENTIAL.match(master) or master.startswith("RM_"):
            continue
        cone.add(driver)
        for pin, net in pins.items():
            nets.add(net)
            if pin not in OUTPUTS:
                work.append(net)
    return cone, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--synth", required=True, help="release 1.2's synthesized netlist")
    parser.add_argument("--final", required=True, help="release 1.2's final netlist")
    args = parser.parse_args()

    changes = json.load(open(args.changes))
    synth = read_netlist(args.synth)
    final = read_netlist(args.final)

    # release 1.2's own growth from synthesis to layout: ties, clock tree, repair and hold cells
    growth = logic_count(final) / logic_count(synth)
    listed = len(changes["cells"]) + len(changes["new_registers"])
    added = math.ceil(listed * growth)

    # only cells of the changed registers' old cones can lose every load
    starts = []
    for register in changes["registers"]:
        if register["name"] not in final:
            sys.exit(f"bounds: changed register {register['name']} is not in {args.final}")
        pins = final[register["name"]][1]
        starts += [pins[pin] for pin in register["pins"] if pin in pins]
    cone, cone_nets = fanin_cone(final, starts)
    removed = len(cone) + len(changes["removed_registers"])

    # a rerouted net is an added cell's net, a net of the old cones, or a scan or clock net of a new flop
    sources = {source for cell in changes["cells"] + changes["new_registers"]
               for source in cell["pins"].values() if not source.startswith("net:")}
    rerouted = 2 * added + len(cone_nets) + len(sources) + 2 * len(changes["new_registers"])

    print(f"release 1.2 logic cells: synthesis {logic_count(synth)}, layout {logic_count(final)}, growth {growth:.3f}")
    print(f"change list: {len(changes['cells'])} cells and {len(changes['new_registers'])} new registers")
    print(f"old cones of {len(changes['registers'])} changed registers: {len(cone)} cells, {len(cone_nets)} nets")
    print(f"existing nets read by the list: {len(sources)}")
    print(f"cells_added at most {added}")
    print(f"cells_removed at most {removed}")
    print(f"nets_rerouted at most {rerouted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
