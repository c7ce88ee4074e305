#!/usr/bin/env python3
"""Scan chains of a placed netlist: cell models for Icarus and chain tracing."""

import argparse
import fnmatch
import os
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP_OUTPUT_DELAY = "0.1"


class NetlistError(Exception):
    pass


# Kit models

def read_kit(kit):
    """Module texts by name, the UDP texts, and each module's pin directions."""
    modules = {}
    primitives = []
    for name in sorted(os.listdir(kit)):
        # dff.v is the flow's own stand-in for Verilator, not a kit model.
        if not name.endswith(".v") or name == "dff.v":
            continue
        text = open(os.path.join(kit, name)).read()
        for match in re.finditer(r"`ifdef\s+_udp_def_\w+.*?endprimitive\s*`endif", text, re.S):
            primitives.append(match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)

    directions = {}
    for name, text in modules.items():
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = kind
        directions[name] = pins
    return modules, primitives, directions


def kit_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def without_timing(text):
    """A model without its timing section, with the delayed pins tied to the pins.

    The simulation runs without timing checks, and in the sequential cells
    the gates that only form the check conditions take about a third of the
    run time.
    """
    if "// Timing" not in text:
        return text
    function, _ = text.split("// Timing", 1)
    inputs = set()
    for names in re.findall(r"^\s*input\s+([^;]*);", function, re.M):
        inputs.update(name.strip() for name in names.split(","))
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", function)) & inputs)
    ties = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in delayed)
    return function.rstrip() + "\n\n" + ties + "endmodule"


def write_models(kit, netlists, output):
    modules, primitives, _ = read_kit(kit)
    used = set()
    for path in netlists:
        text = open(path).read()
        used.update(re.findall(r"^\s+(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    missing = sorted(master for master in used if kit_name(master) not in modules)
    if missing:
        raise NetlistError("no kit model for " + ", ".join(missing))

    with open(output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives:
            out.write(text + "\n\n")
        for master in sorted(used):
            text = modules[kit_name(master)]
            text = re.sub(r"^module\s+\w+", "module " + master, text, count=1)
            # The flop outputs get a small delay in this copy. Everything else
            # is zero delay, so a clock that passes buffers and clock gates
            # would otherwise arrive after the data of the same edge.
            if re.match(r"(SDF|DFF|DHL|DLL)", master):
                text, count = re.subn(r"^(\s*)buf\s*\((QN?),", r"\1buf #%s (\2," % FLOP_OUTPUT_DELAY,
                                      text, flags=re.M)
                if count != 1:
                    raise NetlistError("no output buffer found in the model of " + master)
            text = without_timing(text)
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print("%d cell models written to %s" % (len(used), output))


# Netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_netlist(paths):
    modules = {}
    token = r"\\\S+\s|[\w$]+(?:\s*\[[^\]]*\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{},]"
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            module = Module(body.group(1))
            modules[module.name] = module
            for statement in split_statements(body.group(2)):
                words = statement.split(None, 1)
                if not words:
                    continue
                keyword = words[0]
                if keyword in ("input", "output", "inout", "wire"):
                    match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                    msb = match.group(2)
                    for name in match.group(4).split(","):
                        name = name.strip()
                        if msb is not None:
                            module.widths[name] = (int(msb), int(match.group(3)))
                        if keyword != "wire":
                            module.ports[name] = keyword
                elif keyword == "assign":
                    match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                    left = expand(module, re.findall(token, match.group(1) + " "))
                    right = expand(module, re.findall(token, match.group(2) + " "))
                    if len(left) != len(right):
                        raise NetlistError("%s: assign of unequal widths: %s" % (module.name, statement))
                    module.aliases.extend(zip(left, right))
                elif statement.startswith("("):
                    continue
                else:
                    match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
                    if not match:
                        raise NetlistError("%s: statement not understood: %s" % (module.name, statement[:120]))
                    pins = {}
                    for pin, expression in re.findall(r"\.\s*(\\\S+\s|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)",
                                                      match.group(3)):
                        pins[pin.strip()] = expand(module, re.findall(token, expression + " "))
                    module.instances.append((match.group(1), match.group(2).strip(), pins))
    return modules


def split_statements(text):
    """Statements of a module body, split at semicolons outside escaped names."""
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def expand(module, tokens):
    """Bit names of a connection, most significant first."""
    bits = []
    for item in tokens:
        item = item.strip()
        if item in ("{", "}", ","):
            continue
        if "'" in item:
            size, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            digits = value[1:].replace("_", "")
            if re.search(r"[xzXZ]", digits):
                bits.extend(["1'bx"] * int(size))
            else:
                number = int(digits, base)
                bits.extend("1'b%d" % ((number >> b) & 1) for b in reversed(range(int(size))))
            continue
        if item.startswith("\\"):
            bits.append(item)
            continue
        match = re.match(r"([\w$]+)\s*\[(\d+)(?::(\d+))?\]$", item)
        if match:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (match.group(1), b) for b in range(high, low + step, step))
        elif item in module.widths:
            high, low = module.widths[item]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (item, b) for b in range(high, low + step, step))
        else:
            bits.append(item)
    return bits


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, b) for b in range(high, low + step, step)]
    return [name]


# Chain tracing

class Design:
    """Connectivity of one module: the loads on each net, and the driver of each pin."""

    def __init__(self, modules, name, directions, plain=()):
        self.module = modules[name]
        self.plain = plain
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in self.module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = {}
        self.outputs = {}
        for port, kind in self.module.ports.items():
            if kind == "output":
                for bit in port_bits(self.module, port):
                    self.loads.setdefault(find(bit), []).append(("port", bit, None))
        for master, instance, pins in self.module.instances:
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    # a bus pin may be written one bit at a time
                    bit_pin = re.match(r"\\(\w+)\[(\d+)\]$", pin)
                    if bit_pin and bit_pin.group(1) in child.widths:
                        kind = child.ports.get(bit_pin.group(1))
                        names = ["%s[%s]" % bit_pin.groups()]
                    else:
                        kind = child.ports.get(pin)
                        names = port_bits(child, pin)
                    if kind is None:
                        raise NetlistError("%s has no port %s" % (master, pin))
                    if len(names) != len(bits):
                        raise NetlistError("%s.%s: %d bits for %d" % (instance, pin, len(bits), len(names)))
                    for name, bit in zip(names, bits):
                        if kind == "input":
                            self.loads.setdefault(find(bit), []).append(("child", instance, name))
                        else:
                            self.outputs[(instance, name)] = find(bit)
                continue
            pins_of = directions.get(kit_name(master))
            if pins_of is None:
                raise NetlistError("no model for cell %s (%s)" % (master, instance))
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pins_of.get(pin) == "input":
                    self.loads.setdefault(find(bits[0]), []).append(("cell", instance, pin))
                elif pins_of.get(pin) == "output":
                    self.outputs[(instance, pin)] = find(bits[0])
        self.masters = {instance: master for master, instance, _ in self.module.instances}
        self.children = {instance: master for master, instance, _ in self.module.instances if master in modules}

    def flops(self):
        return [instance for instance, master in self.masters.items() if master.startswith("SDFH")]

    def plain_flops(self):
        return [instance for instance, master in self.masters.items()
                if re.match(r"(DFF|DHL|DLL|SDFL)", master)]

    def kept_plain(self, instance):
        """A plain flop that the scan swap leaves as it is, by name."""
        name = instance.lstrip("\\").rstrip()
        return (re.match(r"DFFHQN", self.masters.get(instance, ""))
                and any(fnmatch.fnmatchcase(name, pattern) for pattern in self.plain))

    def scan_ends(self, net):
        """The scan inputs, scan outputs and child scan inputs that a net reaches
        through buffers and inverters, each with the number of inversions. The
        D pin of a flop kept plain is a scan input, since it shifts in both modes."""
        ends = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, where, pin in self.loads.get(net, []):
                if kind == "port":
                    if where.startswith("scan_out["):
                        ends.append((kind, where, None, inversions))
                elif kind == "child":
                    if pin.startswith("scan_in["):
                        ends.append((kind, where, pin, inversions))
                else:
                    master = self.masters[where]
                    if pin == "SI" and master.startswith("SDF"):
                        ends.append((kind, where, pin, inversions))
                    elif pin == "D" and self.kept_plain(where):
                        ends.append((kind, where, pin, inversions))
                    elif pin == "A" and re.match(r"(BUF|HB)", master):
                        queue.append((self.outputs[(where, "Y")], inversions))
                    elif pin == "A" and re.match(r"(INV|CKINV)", master):
                        queue.append((self.outputs[(where, "Y")], inversions + 1))
        return ends


def trace(modules, top, directions, plain=(), edge_flops=None, cache=None):
    """Every chain of a module, as (input port, output port, flops, inversions, flop names).

    A chain that runs through a child must hold edge_flops flops of this
    module, unless that is None."""
    if cache is None:
        cache = {}
    if top in cache:
        return cache[top]
    design = Design(modules, top, directions, plain)
    owner = {}
    chains = []
    problems = []
    traced_children = set()
    for bit in port_bits(design.module, "scan_in"):
        net = design.find(bit)
        flops = 0
        inversions = 0
        names = []
        own = 0
        through_child = False
        while True:
            ends = design.scan_ends(net)
            if len(ends) != 1:
                where = names[-1] if names else bit
                if not ends:
                    problems.append("%s: the chain stops after %s (%d flops)" % (bit, where, flops))
                else:
                    problems.append("%s: %s forks to %s" % (bit, where, ", ".join(e[1] for e in ends[:4])))
                break
            kind, where, pin, path_inversions = ends[0]
            inversions += path_inversions
            if kind == "port":
                if through_child and edge_flops is not None and own != edge_flops:
                    problems.append("%s: %d flops of %s beside the hardened block, expected %d"
                                    % (bit, own, top, edge_flops))
                chains.append((bit, where, flops, inversions, names))
                break
            if kind == "child":
                through_child = True
                child = design.children[where]
                inner_chains, inner_problems = trace(modules, child, directions, cache=cache)
                if child not in traced_children:
                    traced_children.add(child)
                    problems.extend(inner_problems)
                inner = {chain[0]: chain for chain in inner_chains}
                if pin not in inner:
                    problems.append("%s: %s.%s starts no chain" % (bit, where, pin))
                    break
                _, inner_out, inner_flops, inner_inversions, inner_names = inner[pin]
                flops += inner_flops
                inversions += inner_inversions
                names.extend(where + "/" + name for name in inner_names)
                net = design.outputs[(where, inner_out)]
                continue
            if where in owner:
                problems.append("%s: %s is already on chain %s" % (bit, where, owner[where]))
                break
            owner[where] = bit
            names.append(where)
            flops += 1
            own += 1
            # the flop's only output is QN
            inversions += 1
            net = design.outputs[(where, "QN")]

    outside = [flop for flop in design.flops() if flop not in owner]
    if outside:
        problems.append("%s: %d scan flops on no chain (%s)" % (top, len(outside), ", ".join(outside[:5])))
    plain = [flop for flop in design.plain_flops() if not design.kept_plain(flop)]
    if plain:
        problems.append("%s: %d flops without scan (%s)" % (top, len(plain), ", ".join(plain[:5])))
    kept = [flop for flop in design.plain_flops() if design.kept_plain(flop)]
    stray = [flop for flop in kept if flop not in owner]
    if stray:
        problems.append("%s: %d flops kept plain on no chain (%s)" % (top, len(stray), ", ".join(stray[:5])))
    if plain or kept:
        print("%s: %d flops kept plain, %d on chains" % (top, len(kept), len(kept) - len(stray)))
    cache[top] = (chains, problems)
    return chains, problems


def write_bench(modules, top, chains, folder):
    """The setup file that the bench reads and a wrapper with the inputs tied."""
    module = modules[top]
    with open(os.path.join(folder, "chains.mem"), "w") as out:
        for _, _, flops, inversions, _ in chains:
            out.write("%08x\n" % ((inversions % 2) << 31 | flops))

    lines = ["module scan_shift_dut #(parameter int CHAINS = %d) (" % len(chains),
             "  input  logic              clk,",
             "  input  logic              scan_en,",
             "  input  logic [CHAINS-1:0] scan_in,",
             "  output logic [CHAINS-1:0] scan_out",
             ");",
             "",
             "  %s dut (" % top]
    connections = []
    for port, kind in module.ports.items():
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (port, port))
        elif kind == "input":
            connections.append("    .%s('0)" % port)
        else:
            connections.append("    .%s()" % port)
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(os.path.join(folder, "scan_shift_dut.sv"), "w") as out:
        out.write("\n".join(lines))


def cut(netlist, output, position):
    """A copy of a netlist with the scan input of one scan flop left open."""
    text = open(netlist).read()
    flops = list(re.finditer(r"^ SDFH\w+ (\\\S+ |\S+) \((?:[^;]*?)(\.SI\([^)]*\))", text, re.M))
    if not 0 < position <= len(flops):
        raise NetlistError("%d scan flops, no flop %d to cut" % (len(flops), position))
    flop = flops[position - 1]
    print("scan input of %s left open" % flop.group(1).strip())
    start, end = flop.span(2)
    with open(output, "w") as out:
        out.write(text[:start] + ".SI()" + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="cell models for the cells that the netlists use")
    models.add_argument("--output", required=True)
    models.add_argument("netlists", nargs="+")
    broken = commands.add_parser("cut", help="copy a netlist with one scan input left open")
    broken.add_argument("--flop", type=int, required=True, help="position of the flop in the netlist")
    broken.add_argument("netlist")
    broken.add_argument("output")
    chains = commands.add_parser("trace", help="trace every chain and write the bench setup")
    chains.add_argument("--top", required=True)
    chains.add_argument("--folder", required=True)
    chains.add_argument("--plain", action="append", default=[],
                        help="name pattern of the top's flops that the scan swap leaves plain")
    chains.add_argument("--edge-flops", type=int,
                        help="flops of the top on each chain that runs through a hardened block")
    chains.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "models":
            write_models(arguments.kit, arguments.netlists, arguments.output)
            return 0
        if arguments.command == "cut":
            cut(arguments.netlist, arguments.output, arguments.flop)
            return 0

        _, _, directions = read_kit(arguments.kit)
        modules = parse_netlist(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
        found, problems = trace(modules, arguments.top, directions, arguments.plain, arguments.edge_flops)
        found.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain[0]).group(1)))
        for scan_in, scan_out, flops, inversions, _ in found:
            print("chain %-12s -> %-13s %5d flops, %5d inversions" % (scan_in, scan_out, flops, inversions))
            if scan_in.replace("scan_in", "") != scan_out.replace("scan_out", ""):
                problems.append("%s ends at %s" % (scan_in, scan_out))
        ports = port_bits(modules[arguments.top], "scan_in")
        print("%d chains of %d scan inputs, %d flops in all, lengths %s" % (
            len(found), len(ports), sum(chain[2] for chain in found),
            " ".join(str(chain[2]) for chain in found)))
        if len(found) != len(ports):
            problems.append("%d of %d scan inputs start a complete chain" % (len(found), len(ports)))
        # the bench pairs scan_in[n] with scan_out[n]
        numbers = [int(re.search(r"\[(\d+)\]", chain[0]).group(1)) for chain in found]
        if not problems and numbers != list(range(len(found))):
            problems.append("the chains are not numbered from 0 without gaps")
        with open(os.path.join(arguments.folder, "chains.txt"), "w") as out:
            for scan_in, scan_out, flops, inversions, names in found:
                out.write("chain %s %s %d %d\n" % (scan_in, scan_out, flops, inversions))
                out.writelines(name + "\n" for name in names)
        for problem in problems:
            print("error: " + problem)
        if problems:
            return 1
        write_bench(modules, arguments.top, found, arguments.folder)
        return 0
    except (NetlistError, OSError) as error:
        print("error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
