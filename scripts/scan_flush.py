#!/usr/bin/env python3
"""Scan flush test of a netlist with stitched chains, in Icarus with the kit's cell models."""

import argparse
import os
import re
import subprocess
import sys

STDCELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

# The kit has models for the RVT cells only. The other threshold flavours have
# the same function, so the run-time copy adds each module under their names.
THRESHOLD_SUFFIXES = ("_L", "_SL")

PATTERN_SPAN = 64


class NetlistError(Exception):
    pass


# Run-time models

def kit_models(folder):
    """Writes the kit's cell models with every threshold flavour into folder; returns the file list."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in STDCELL_FILES:
        path = os.path.join(source, name)
        if not os.path.exists(path):
            raise NetlistError("missing cell model %s" % path)
        with open(path) as handle:
            text = handle.read()
        cells = r"(?:`celldefine\s*)?\bmodule\b.*?\bendmodule\b(?:\s*`endcelldefine)?"
        modules = "\n".join(re.findall(cells, text, re.S))
        copy = [text]
        for suffix in THRESHOLD_SUFFIXES:
            copy.append("`timescale 1ns/10ps\n" + re.sub(r"(\bmodule\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t" + suffix,
                                                       modules))
        target = os.path.join(folder, name)
        with open(target, "w") as handle:
            handle.write("\n".join(copy))
        files.append(target)
    return files


def macro_model(path, folder):
    """A run-time copy of a macro model without its specify block, which Icarus cannot read."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    target = os.path.join(folder, os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(text)
    return target


def cell_directions(files):
    """Pin directions of every module in the model files."""
    directions = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
                for pin in re.findall(r"\w+", names):
                    pins[pin] = direction
            directions[name] = pins
    return directions


# Netlist reading

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(1)
        if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            module, position = parse_module(stream, position + 1)
            modules[module.name] = module
    return modules


def parse_module(stream, position):
    module = Module(stream[position])
    position += 1
    while stream[position] != ";":
        position += 1
    position += 1
    while stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            position = parse_declaration(module, stream, position)
        elif word == "assign":
            end = stream.index(";", position)
            equals = stream.index("=", position)
            left = expand(module, stream[position + 1:equals])
            right = expand(module, stream[equals + 1:end])
            module.assigns += list(zip(left, right))
            position = end + 1
        else:
            position = parse_instance(module, stream, position)
    return module, position + 1


def parse_declaration(module, stream, position):
    kind = stream[position]
    end = stream.index(";", position)
    words = stream[position + 1:end]
    bus = None
    if words and words[0] == "[":
        bus = (int(words[1]), int(words[3]))
        words = words[5:]
    for name in words:
        if name == ",":
            continue
        name = net_name(name)
        if bus:
            module.ranges[name] = bus
        if kind != "wire":
            module.directions[name] = kind
            module.ports.append(name)
    return end + 1


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


def expand(module, words):
    """Bits of a connection expression, most significant first."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif re.match(r"\d+'", word):
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            for index in range(int(width) - 1, -1, -1):
                bits.append("1'b%d" % ((number >> index) & 1) if number is not None else "1'bx")
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "[":
            name = net_name(word)
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                bits += ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
                position += 6
            else:
                bits.append("%s[%s]" % (name, words[position + 2]))
                position += 4
        else:
            bits += module.bits(net_name(word))
            position += 1
    return bits


def parse_instance(module, stream, position):
    cell = stream[position]
    name = net_name(stream[position + 1])
    position += 2
    if stream[position] == "#":
        raise NetlistError("parameterised instance %s in %s" % (name, module.name))
    if stream[position] != "(":
        raise NetlistError("cannot read the statement at %s %s in %s" % (cell, name, module.name))
    position += 1
    pins = {}
    while stream[position] != ")":
        if stream[position] == ",":
            position += 1
            continue
        if stream[position] != ".":
            raise NetlistError("%s %s in %s is connected by order, which this script does not read"
                               % (cell, name, module.name))
        pin = stream[position + 1]
        depth = 0
        start = position + 3
        position = start
        while True:
            if stream[position] == "(":
                depth += 1
            elif stream[position] == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        pins[pin] = expand(module, stream[start:position])
        position += 1
    end = stream.index(";", position)
    module.instances.append((cell, name, pins))
    return end + 1


# Chain discovery

# A plain flop on a chain, such as the top's head and tail registers, shifts through D. A
# lock-up latch passes the bit on within the cycle, so it adds no flop to the chain.
def cell_kind(cell):
    if re.match(r"SDF", cell):
        return "scan_flop"
    if re.match(r"DFF", cell):
        return "plain_flop"
    if re.match(r"DLL|DHL", cell):
        return "latch"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"INV", cell):
        return "inverter"
    return "other"


class Tracer:
    """Follows chains from scan inputs to scan outputs, through the chains of child blocks."""

    def __init__(self, modules, directions, scan_in, scan_out):
        self.modules = modules
        self.directions = directions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.outputs = {}
        self.paths = {}

    def module_loads(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        outputs = {}
        for instance in module.instances:
            cell, name, pins = instance
            pin_directions = self.pin_directions(cell)
            for pin, bits in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise NetlistError("%s has no pin %s (instance %s in %s)" % (cell, pin, name, module.name))
                for index, bit in enumerate(bits):
                    if direction == "input":
                        loads.setdefault(bit, []).append((instance, pin, len(bits) - 1 - index))
                    else:
                        outputs[(name, pin, len(bits) - 1 - index)] = bit
        for left, right in module.assigns:
            loads.setdefault(right, []).append((("assign", left, {}), "A", 0))
        self.loads[module.name] = loads
        self.outputs[module.name] = outputs
        return loads

    def pin_directions(self, cell):
        if cell in self.modules:
            child = self.modules[cell]
            return {port: child.directions[port] for port in child.ports}
        if cell in self.directions:
            return self.directions[cell]
        raise NetlistError("no model or netlist for cell %s" % cell)

    def follow(self, module, net, seen):
        """Scan terminals reached from net through buffers, inverters and child modules.

        Returns (kind, item, flops, inversions) tuples, kind being flop or port.
        """
        if net in seen:
            raise NetlistError("scan path loops at %s in %s" % (net, module.name))
        seen = seen | {net}
        loads = self.module_loads(module)
        found = []
        if net in module.bits(self.scan_out) and module.directions.get(self.scan_out) == "output":
            found.append(("port", net, 0, 0))
        for instance, pin, index in loads.get(net, []):
            cell, name, pins = instance
            if cell == "assign":
                found += self.follow(module, name, seen)
                continue
            kind = cell_kind(cell)
            if cell in self.modules:
                if pin != self.scan_in:
                    continue
                child = self.modules[cell]
                port_bit = child.bits(pin)[len(child.bits(pin)) - 1 - index]
                path = self.child_path(child, port_bit)
                if path is None:
                    continue
                out_port, flops, inversions = path
                out_name = out_port.split("[")[0]
                out_bits = child.bits(out_name)
                out_index = len(out_bits) - 1 - out_bits.index(out_port)
                parent_net = self.outputs[module.name].get((name, out_name, out_index))
                if parent_net is None:
                    raise NetlistError("output %s of %s is not connected in %s" % (out_port, name, module.name))
                for item in self.follow(module, parent_net, seen):
                    found.append((item[0], item[1], item[2] + flops, item[3] + inversions))
            elif (kind == "scan_flop" and pin == "SI") or (kind == "plain_flop" and pin == "D"):
                found.append(("flop", instance, 0, 0))
            elif kind in ("buffer", "inverter", "latch") and pin in ("A", "D"):
                output = self.cell_output(module, instance)
                for item in self.follow(module, output, seen):
                    found.append((item[0], item[1], item[2], item[3] + (kind == "inverter")))
        return found

    def cell_output(self, module, instance):
        cell, name, pins = instance
        outputs = [bits[0] for pin, bits in pins.items() if self.pin_directions(cell).get(pin) == "output"]
        if len(outputs) != 1:
            raise NetlistError("%s %s in %s has %d outputs" % (cell, name, module.name, len(outputs)))
        return outputs[0]

    def flop_output(self, module, instance):
        cell, name, pins = instance
        for pin in ("QN", "Q"):
            if pin in pins:
                return pins[pin][0], pin == "QN"
        raise NetlistError("scan flop %s in %s has no Q or QN connected" % (name, module.name))

    def chain(self, module, start):
        """Follows one chain from the net start to an output port: (port, flops, inversions, first, last)."""
        net = start
        flops = 0
        inversions = 0
        first = last = None
        while True:
            found = self.follow(module, net, frozenset())
            if not found:
                where = "flop %s" % last if last else net
                raise NetlistError("chain from %s ends at %s without reaching an output" % (start, where))
            if len(found) > 1:
                raise NetlistError("chain from %s forks after %s into %d scan loads" % (
                    start, last or start, len(found)))
            kind, item, more_flops, more_inversions = found[0]
            flops += more_flops
            inversions += more_inversions
            if kind == "port":
                return item, flops, inversions, first, last
            cell, name, pins = item
            first = first or name
            last = name
            flops += 1
            net, inverting = self.flop_output(module, item)
            inversions += inverting
            if flops > 1000000:
                raise NetlistError("chain from %s does not end" % start)

    def child_path(self, child, port_bit):
        key = (child.name, port_bit)
        if key not in self.paths:
            try:
                port, flops, inversions, _, _ = self.chain(child, port_bit)
                self.paths[key] = (port, flops, inversions)
            except NetlistError:
                self.paths[key] = None
        return self.paths[key]


# Simulation

def testbench(module, clocks, scan_enable, scan_in, scan_out, holds, length, period):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        declared = "[%d:0] " % (width - 1) if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, declared, port))
        connections.append("    .%s(%s)" % (port, port))
    lines.append("  reg [%d:0] pattern;" % (length - 1))
    lines.append("  integer cycle;")
    lines.append("  %s dut (\n%s\n  );" % (module.name, ",\n".join(connections)))
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        if port in clocks:
            value = "1'b0"
        elif port == scan_enable:
            value = "1'b1"
        elif port in holds:
            value = holds[port]
        elif port == scan_in:
            continue
        else:
            value = "0"
        lines.append("    %s = %s;" % (port, value))
    lines.append("    if (!$value$plusargs(\"pattern=%b\", pattern)) $finish;")
    lines.append("    %s = {%d{pattern[0]}};" % (scan_in, len(module.bits(scan_in))))
    lines.append("    for (cycle = 1; cycle < %d; cycle = cycle + 1) begin" % length)
    half = period / 2.0
    lines.append("      #%g %s" % (half, " ".join("%s = 1'b1;" % clock for clock in clocks)))
    lines.append("      #%g %s" % (half, " ".join("%s = 1'b0;" % clock for clock in clocks)))
    lines.append("      $display(\"shift %%0d %%b\", cycle, %s);" % scan_out)
    lines.append("      %s = {%d{pattern[cycle]}};" % (scan_in, len(module.bits(scan_in))))
    lines.append("    end")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def shift_pattern(length):
    """0011 repeated, with a run of five ones early on, so that a chain one flop too long or too short fails."""
    bits = [(index // 2) % 2 for index in range(length)]
    for index in range(20, 25):
        bits[index] = 1
    return bits


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist, repeated for child blocks")
    parser.add_argument("--odb", help="OpenROAD database to write the top netlist from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro or of a cell the kit lacks")
    parser.add_argument("--clock", action="append", default=[], help="clock port, shifted together with the others")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input held during the shift")
    parser.add_argument("--period", type=float, default=5.0, help="shift clock period in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    clocks = args.clock or ["clk"]
    os.makedirs(args.out, exist_ok=True)

    try:
        netlists = list(args.netlist)
        if args.odb:
            netlists.insert(0, write_netlist(args.odb, args.out))
        if not netlists:
            raise NetlistError("no netlist given")
        models = kit_models(os.path.join(args.out, "cells"))
        models += [macro_model(model, os.path.join(args.out, "cells")) for model in args.model]
        modules = parse_netlist(netlists)
        if args.top not in modules:
            raise NetlistError("module %s is not in the netlists" % args.top)
        top = modules[args.top]
        tracer = Tracer(modules, cell_directions(models), args.scan_in, args.scan_out)
        for port in [args.scan_enable, args.scan_in, args.scan_out] + clocks:
            if port not in top.directions:
                raise NetlistError("%s has no port %s" % (args.top, port))

        # Chains
        outputs = top.bits(args.scan_out)
        chains = []
        failures = 0
        for start in reversed(top.bits(args.scan_in)):
            try:
                port, flops, inversions, first, last = tracer.chain(top, start)
                chains.append((start, port, flops, inversions, first, last))
            except NetlistError as error:
                print("scan_flush: %s  FAIL %s" % (start, error))
                failures += 1
        if not chains:
            raise NetlistError("no chain reaches a scan output")
        ends = [chain[1] for chain in chains]
        for port in outputs:
            if ends.count(port) > 1:
                print("scan_flush: %s ends %d chains" % (port, ends.count(port)))
                failures += 1
        for start, port, flops, inversions, first, last in chains:
            if port.split("[")[-1] != start.split("[")[-1] or port not in outputs:
                print("scan_flush: chain from %s ends at %s, not at the output of the same index" % (start, port))
                failures += 1
            if flops == 0:
                print("scan_flush: chain from %s to %s holds no flop" % (start, port))
                failures += 1

        # Shift
        longest = max(chain[2] for chain in chains)
        length = longest + PATTERN_SPAN + 2
        pattern = shift_pattern(length)
        bench = os.path.join(args.out, "scan_flush_tb.v")
        holds = dict(item.split("=", 1) for item in args.hold)
        with open(bench, "w") as handle:
            handle.write(testbench(top, clocks, args.scan_enable, args.scan_in, args.scan_out, holds, length,
                                   args.period))
        image = os.path.join(args.out, "scan_flush.vvp")
        compile_log = os.path.join(args.out, "compile.log")
        if run(["iverilog", "-g2005", "-o", image, "-s", "scan_flush_tb", bench] + netlists + models,
               compile_log) != 0:
            raise NetlistError("iverilog failed, see %s" % compile_log)
        sim_log = os.path.join(args.out, "shift.log")
        bits = "".join(str(bit) for bit in reversed(pattern))
        if run(["vvp", "-n", image, "+pattern=" + bits], sim_log) != 0:
            raise NetlistError("vvp failed, see %s" % sim_log)
        samples = {}
        done = False
        with open(sim_log) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["shift"] and len(words) == 3:
                    samples[int(words[1])] = words[2]
                elif words == ["shift", "done"]:
                    done = True
        if not done or len(samples) != length - 1:
            raise NetlistError("the shift did not finish, see %s" % sim_log)

        for start, port, flops, inversions, first, last in chains:
            position = outputs.index(port)
            errors = []
            for cycle in range(flops, flops + PATTERN_SPAN):
                seen = samples[cycle][position]
                expected = str(pattern[cycle - flops] ^ (inversions & 1))
                if seen != expected:
                    errors.append((cycle, seen, expected))
            verdict = "pass" if not errors else "FAIL"
            failures += bool(errors)
            print("scan_flush: %s -> %s  %5d flops  %5d inversions  %s" % (start, port, flops, inversions, verdict))
            for cycle, seen, expected in errors[:4]:
                print("scan_flush:   shift %d: %s shows %s, expected %s" % (cycle, port, seen, expected))
    except (NetlistError, OSError) as error:
        print("scan_flush: FAIL %s" % error)
        return 1

    print("scan_flush: %d of %d chains traced, longest %d flops, shifted %d cycles at %g ns: %s" % (
        len(chains), len(top.bits(args.scan_in)), longest, length - 1, args.period, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


def write_netlist(odb, out):
    netlist = os.path.join(out, "netlist.v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (odb, netlist))
    if run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out, "write_netlist.log")) != 0:
        raise NetlistError("openroad could not write the netlist of %s" % odb)
    return netlist


if __name__ == "__main__":
    sys.exit(main())
