#!/usr/bin/env python3
"""Final netlists and cell models for a Verilator gate-level run."""

import argparse
import os
import re
import sys

from scan_chains import NetlistError, kit_name, read_kit, without_timing

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|[\w$\[\]]+)\s*\(", re.M)
EMPTY_INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(\s*\)\s*;\s*$")


# Netlists

def strip_netlist(path, output):
    """A copy without fillers, taps and decaps, which have no pins."""
    modules = []
    kept = {}
    dropped = 0
    with open(path) as source, open(output, "w") as out:
        for line in source:
            match = re.match(r"module\s+(\w+)", line)
            if match:
                modules.append(match.group(1))
            match = EMPTY_INSTANCE.match(line)
            if match and PHYSICAL.match(match.group(1)):
                dropped += 1
                continue
            out.write(line)
    text = open(output).read()
    for master, _ in INSTANCE.findall(text):
        if PHYSICAL.match(master):
            raise NetlistError("%s: a %s instance has pins" % (path, master))
        kept[master] = kept.get(master, 0) + 1
    if not modules:
        raise NetlistError("%s: no module" % path)
    return modules, kept, dropped, text


# Cell models

def verilator_model(master, text):
    """The kit's model of a cell with the timing dropped and each UDP replaced.

    Verilator reads no UDP tables. The flops and latches of the kit are one
    UDP instance each, so that instance becomes a state variable, which
    --x-initial then sets at the start.
    """
    text = without_timing(text)
    text = re.sub(r"^module\s+\w+", "module " + master, text, count=1)
    text = re.sub(r"^\s*altos_dff_err\s*\([^;]*\);\n", "", text, flags=re.M)

    def flop(match):
        output, _, clock, data, _ = [pin.strip() for pin in match.group(1).split(",")]
        return ("\tlogic state;\n\talways @(posedge %s) state <= %s;\n\tassign %s = state;\n"
                % (clock, data, output))

    def latch(match):
        output, _, enable, data = [pin.strip() for pin in match.group(1).split(",")]
        # A flop on the edge that opens a latch would take the latch's new
        # value in Verilator, so only latches open while the clock is low
        # (the clock gates' own) are modelled.
        if not re.search(r"^\s*not\s*\(%s,\s*delayed_CLK\)" % re.escape(enable), text, re.M):
            raise NetlistError("%s is a latch open while its clock is high" % master)
        return ("\tlogic state;\n\talways_latch if (%s) state = %s;\n\tassign %s = state;\n"
                % (enable, data, output))

    text, flops = re.subn(r"^\s*altos_dff\s*\(([^;]*)\);\n", flop, text, flags=re.M)
    text, latches = re.subn(r"^\s*altos_latch\s*\(([^;]*)\);\n", latch, text, flags=re.M)
    if flops + latches > 1:
        raise NetlistError("%s holds more than one state element" % master)
    left = re.search(r"^\s*(altos_\w+)\s*\(", text, re.M)
    if left:
        raise NetlistError("%s uses %s, which has no model here" % (master, left.group(1)))
    return text


def write_models(kit, used, output):
    modules, _, _ = read_kit(kit)
    missing = sorted(master for master in used if kit_name(master) not in modules)
    if missing:
        raise NetlistError("no kit model for " + ", ".join(missing))
    with open(output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for master in sorted(used):
            out.write(verilator_model(master, modules[kit_name(master)]) + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--tile", required=True, help="the tile's netlist")
    arguments = parser.parse_args()

    try:
        used = set()
        counts = {}
        texts = {}
        for module, path in (("gemm_top", arguments.top), ("gemm_tile", arguments.tile)):
            output = os.path.join(arguments.folder, module + ".v")
            modules, kept, dropped, text = strip_netlist(path, output)
            if modules != [module]:
                raise NetlistError("%s holds %s, expected %s alone" % (path, " ".join(modules), module))
            used.update(kept)
            counts[module] = sum(kept.values())
            texts[module] = text
            print("%s: %d cells, %d fillers, taps and decaps left out (%s)"
                  % (module, counts[module], dropped, path))

        tiles = len(re.findall(r"^\s+gemm_tile\s", texts["gemm_top"], re.M))
        if tiles != 16:
            raise NetlistError("the top places %d tiles, not 16" % tiles)
        print("%d cells in all with 16 tiles" % (counts["gemm_top"] + 16 * counts["gemm_tile"]))

        write_models(arguments.kit, used, os.path.join(arguments.folder, "cells.v"))
        print("%d cell models" % len(used))
        return 0
    except (NetlistError, OSError) as error:
        print("error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
