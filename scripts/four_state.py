#!/usr/bin/env python3
"""Four-state reset check of a netlist in Icarus: after the shortest reset, no control output is X or Z."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_flush import NetlistError, kit_models, macro_model, parse_netlist, run, write_netlist  # noqa: E402


def testbench(module, clocks, resets, holds, controls, cycles):
    """Clocks run from time 0 with every reset low; each reset rises after its count of its clock's edges."""
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        declared = "[%d:0] " % (width - 1) if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, declared, port))
        connections.append("    .%s(%s)" % (port, port))
    lines.append("  integer released = 0;")
    lines.append("  integer sample;")
    lines.append("  %s dut (\n%s\n  );" % (module.name, ",\n".join(connections)))

    # Inputs
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        if port in clocks or port in resets:
            value = "1'b0"
        else:
            value = holds.get(port, "0")
        lines.append("    %s = %s;" % (port, value))
    lines.append("  end")
    for clock, period in clocks.items():
        lines.append("  always #%g %s = ~%s;" % (period / 2.0, clock, clock))

    # Resets, released at a falling edge of their clock
    for reset, (count, clock) in resets.items():
        lines.append("  initial begin")
        lines.append("    repeat (%d) @(posedge %s);" % (count, clock))
        lines.append("    @(negedge %s);" % clock)
        lines.append("    %s = 1'b1;" % reset)
        lines.append("    released = released + 1;")
        lines.append("  end")

    # Samples just before each rising edge of the first clock, once every reset has ended
    first = next(iter(clocks))
    names = ", ".join(controls)
    lines.append("  initial begin")
    lines.append("    wait (released == %d);" % len(resets))
    lines.append("    for (sample = 0; sample < %d; sample = sample + 1) begin" % cycles)
    lines.append("      @(posedge %s);" % first)
    lines.append("      #(%g);" % (clocks[first] * 0.9))
    lines.append("      $display(\"sample %%0d %s\", sample, %s);" % (" ".join(["%b"] * len(controls)), names))
    lines.append("    end")
    lines.append("    $display(\"four_state done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist, repeated for child blocks")
    parser.add_argument("--odb", help="OpenROAD database to write the top netlist from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="PORT:PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="PORT:CYCLES:CLOCK, active low")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input other than 0")
    parser.add_argument("--control", action="append", default=[], help="output that must be known")
    parser.add_argument("--cycles", type=int, default=32, help="samples after the resets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        clocks = {}
        for item in args.clock or ["clk:1.0"]:
            name, period = item.split(":")
            clocks[name] = float(period)
        resets = {}
        for item in args.reset:
            name, count, clock = item.split(":")
            resets[name] = (int(count), clock)
        holds = dict(item.split("=", 1) for item in args.hold)
        if not resets:
            raise NetlistError("no reset given")
        if not args.control:
            raise NetlistError("no control output given")

        netlists = list(args.netlist)
        if args.odb:
            netlists.insert(0, write_netlist(args.odb, args.out))
        if not netlists:
            raise NetlistError("no netlist given")
        models = kit_models(os.path.join(args.out, "cells"))
        models += [macro_model(model, os.path.join(args.out, "cells")) for model in args.model]
        top = parse_netlist(netlists).get(args.top)
        if top is None:
            raise NetlistError("module %s is not in the netlists" % args.top)
        for port in list(clocks) + list(resets) + list(holds):
            if top.directions.get(port) != "input":
                raise NetlistError("%s has no input %s" % (args.top, port))
        for _, clock in resets.values():
            if clock not in clocks:
                raise NetlistError("reset clock %s is not among the clocks" % clock)
        for port in args.control:
            if top.directions.get(port) != "output":
                raise NetlistError("%s has no output %s" % (args.top, port))

        bench = os.path.join(args.out, "four_state_tb.v")
        with open(bench, "w") as handle:
            handle.write(testbench(top, clocks, resets, holds, args.control, args.cycles))
        image = os.path.join(args.out, "four_state.vvp")
        compile_log = os.path.join(args.out, "compile.log")
        if run(["iverilog", "-g2005", "-o", image, "-s", "four_state_tb", bench] + netlists + models,
               compile_log) != 0:
            raise NetlistError("iverilog failed, see %s" % compile_log)
        sim_log = os.path.join(args.out, "four_state.log")
        if run(["vvp", "-n", image], sim_log) != 0:
            raise NetlistError("vvp failed, see %s" % sim_log)

        samples = []
        done = False
        with open(sim_log) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["sample"] and len(words) == 2 + len(args.control):
                    samples.append(words[2:])
                elif words == ["four_state", "done"]:
                    done = True
        if not done or len(samples) != args.cycles:
            raise NetlistError("the simulation did not finish, see %s" % sim_log)
    except (NetlistError, OSError, ValueError) as error:
        print("four_state: FAIL %s" % error)
        return 1

    failures = 0
    for index, port in enumerate(args.control):
        unknown = [n for n, values in enumerate(samples) if set(values[index].lower()) & {"x", "z"}]
        width = len(top.bits(port))
        if unknown:
            failures += 1
            print("four_state: %-16s %3d bits  FAIL, unknown in %d of %d samples, first %s at sample %d" % (
                port, width, len(unknown), len(samples), samples[unknown[0]][index], unknown[0]))
        else:
            print("four_state: %-16s %3d bits  known in all %d samples" % (port, width, len(samples)))
    print("four_state: %s, resets %s, %d cycles after the last release: %s" % (
        args.top, ", ".join("%s %d %s cycles" % (name, count, clock) for name, (count, clock) in resets.items()),
        args.cycles, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
