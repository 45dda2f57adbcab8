#!/usr/bin/env python3
"""Read-to-accumulate latency of fdu_top, measured in an RTL simulation."""

import argparse
import os
import random
import re
import shutil
import struct
import subprocess
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOUND = 13
BASIS = 24
TILES = 12
LANES = 3
FLITS = 256
GROUP = 0x2A

# Target and density index pairs of the six updates, as positions in (i, j, k, l)
TARGETS = ((0, 1), (2, 3), (0, 2), (0, 3), (1, 2), (1, 3))

ICG_MODEL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

BENCH = """`timescale 1ns/1ps
module latency_bench;
  import fdu_pkg::*;

  logic clk = 0, cfg_clk = 0, rst_n = 0, cfg_rst_n = 0;
  logic ring_in_valid = 0, ring_in_first = 0, ring_in_last = 0;
  logic [7:0] ring_in_group = 0;
  logic [127:0] ring_in_data = 0;
  logic ring_out_valid, ring_out_first, ring_out_last;
  logic [7:0] ring_out_group;
  logic [127:0] ring_out_data;
  logic dens_valid = 0, dens_ready;
  logic [7:0] dens_addr = 0;
  logic [63:0] dens_data = 0;
  logic drain_valid, drain_ready = 1, drain_last;
  logic [63:0] drain_data;
  logic cfg_req = 0, cfg_we = 0, cfg_ack;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0, cfg_rdata;
  logic scan_en = 0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = 0, scan_out;

  always #0.5 clk = ~clk;
  always #2 cfg_clk = ~cfg_clk;

  fdu_top dut (.*);

  integer cycle = 0;
  integer log;
  always @(posedge clk) cycle <= cycle + 1;

  // Block buffer reads, taken by the macro at this edge
  logic read_pending = 0;
  logic read_buffer;
  integer read_cycle;
  always @(posedge clk) begin
    read_pending <= 0;
    if (dut.u_bbuf0.u_ram.ce_in && !dut.u_bbuf0.u_ram.we_in) begin
      read_pending <= 1; read_buffer <= 0; read_cycle <= cycle;
    end
    if (dut.u_bbuf1.u_ram.ce_in && !dut.u_bbuf1.u_ram.we_in) begin
      read_pending <= 1; read_buffer <= 1; read_cycle <= cycle;
    end
  end
  always @(negedge clk) if (read_pending) begin
    $fdisplay(log, "R %0d %0d %0d %h", read_cycle, dut.tag_record, dut.tag_slot,
              read_buffer ? dut.u_bbuf1.u_ram.rd_out : dut.u_bbuf0.u_ram.rd_out);
  end

  // Accumulator writes
@ACCUMULATOR_MONITORS@
  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we = 1; cfg_addr = addr; cfg_wdata = data; cfg_req = 1;
    do @(negedge cfg_clk); while (!cfg_ack);
    cfg_req = 0;
    do @(negedge cfg_clk); while (cfg_ack);
  endtask

  integer fd, n, v, f, l, count;
  string cmd;
  logic [7:0] a;
  logic [63:0] d64;
  logic [127:0] d128;

  initial begin
    log = $fopen("events.txt", "w");
    fd = $fopen("workload.txt", "r");
    repeat (12) @(negedge clk);
    rst_n = 1; cfg_rst_n = 1;
    repeat (20) @(negedge clk);
    while ($fscanf(fd, "%s", cmd) == 1) begin
      if (cmd == "wr") begin
        n = $fscanf(fd, "%h %h", a, d64);
        cfg_write(a, d64[31:0]);
      end else if (cmd == "dens") begin
        n = $fscanf(fd, "%h %h", a, d64);
        @(negedge clk); dens_valid = 1; dens_addr = a; dens_data = d64;
        do @(posedge clk); while (!dens_ready);
        @(negedge clk); dens_valid = 0;
      end else if (cmd == "flit") begin
        n = $fscanf(fd, "%d %d %h", f, l, d128);
        @(negedge clk);
        ring_in_valid = 1; ring_in_first = f[0]; ring_in_last = l[0]; ring_in_group = 8'h@GROUP@; ring_in_data = d128;
      end else if (cmd == "idle") begin
        n = $fscanf(fd, "%d", count);
        @(negedge clk); ring_in_valid = 0; ring_in_first = 0; ring_in_last = 0;
        repeat (count) @(negedge clk);
      end
    end
    count = 0;
    while (!(drain_valid && drain_last) && count < 100000) begin @(negedge clk); count++; end
    $fdisplay(log, "E %0d %0d", cycle, drain_valid && drain_last);
    $fclose(log);
    $finish;
  end
endmodule
"""

MONITOR = """  always @(posedge clk) for (int lane = 0; lane < LANES; lane++) begin
    if (dut.u_tile_{tile:02d}.{valid}[lane]) begin
      for (int e = 0; e < ENTRIES; e++) if (dut.u_tile_{tile:02d}.{select}[lane][e]) $fdisplay(log, "A %0d {tile} %0d", cycle, e);
    end
  end
"""


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def make_record(rng):
    i, j, k, l = (rng.randrange(BASIS) for _ in range(4))
    draw = rng.random()
    code = 7 if draw < 0.04 else rng.randrange(4)
    if 0.04 <= draw < 0.06:
        i = BASIS + rng.randrange(8)
    value = f32(rng.choice((-1, 1)) * rng.uniform(0.01, 8.0))
    return value | i << 32 | j << 37 | k << 42 | l << 47 | code << 52


def owner_entry(a, b):
    row, column = max(a, b), min(a, b)
    if row <= 11:
        return row, column
    return 23 - row, 24 - row + column


def expected_targets(record, slot):
    """Distinct (tile, entry) pairs that one read of a record and slot writes."""
    indices = [(record >> shift) & 31 for shift in (32, 37, 42, 47)]
    code = (record >> 52) & 7
    if code >= 4 or max(indices) >= BASIS:
        return set()
    targets = set()
    for lane in range(LANES):
        update = slot * LANES + lane
        if update < len(TARGETS):
            a, b = TARGETS[update]
            targets.add(owner_entry(indices[a], indices[b]))
    return targets


def write_workload(path, blocks, seed):
    rng = random.Random(seed)
    lines = ["wr 1 %x" % GROUP, "wr 2 %x" % blocks]
    for word in range(150):
        lines.append("dens %x %x" % (word, f32(rng.uniform(-2, 2)) | f32(rng.uniform(-2, 2)) << 32))
    lines += ["wr 0 1", "idle 20"]
    for _ in range(blocks):
        for flit in range(FLITS):
            data = make_record(rng) | make_record(rng) << 64
            lines.append("flit %d %d %x" % (flit == 0, flit == FLITS - 1, data))
        # One block per 1,024 issue cycles never drops
        lines.append("idle %d" % (4 * FLITS - FLITS + 40))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def add_column_stages(source, stages, lane=None):
    """Delay the update outputs of the column register by extra register stages,
    all of them or only those of one lane."""
    text = open(source).read()
    names = ("upd_valid", "upd_value", "upd_factor", "upd_owner", "upd_entry", "upd_scale")
    if lane is not None:
        names = names[:1] + names[2:]
    extra = []
    for name in names:
        pattern = re.compile(r"  assign %s = (\w+);\n" % name)
        match = pattern.search(text)
        if not match:
            raise SystemExit("latency: cannot find the %s output in %s" % (name, source))
        register = match.group(1)
        delayed = "%s_extra[%d]" % (register, stages - 1)
        extra.append("  logic [$bits(%s)-1:0] %s_extra [%d];\n" % (register, register, stages))
        extra.append("  always_ff @(posedge clk) begin\n    %s_extra[0] <= %s;\n" % (register, register))
        extra.append("    for (int s = 1; s < %d; s++) %s_extra[s] <= %s_extra[s-1];\n  end\n" % (stages, register, register))
        if lane is not None:
            width = "($bits(%s) / LANES)" % register
            extra.append("  logic [$bits(%s)-1:0] %s_skew;\n" % (register, register))
            extra.append("  always_comb begin\n    %s_skew = %s;\n" % (register, register))
            extra.append("    %s_skew[%d * %s +: %s] = %s[%d * %s +: %s];\n  end\n"
                         % (register, lane, width, width, delayed, lane, width, width))
            delayed = "%s_skew" % register
        text = pattern.sub("  assign %s = %s;\n" % (name, delayed), text)
    return text.replace("\nendmodule", "\n" + "".join(extra) + "\nendmodule")


def build(work, args):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
    models = []
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        source = os.path.join(kit, macro + ".v")
        if not os.path.isfile(source):
            raise SystemExit("latency: kit model %s not found" % source)
        text = open(source).read()
        # The kit model ORs a write into the old word, which a real write does not do
        text, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if count != 1:
            raise SystemExit("latency: write statement not found in %s" % source)
        target = os.path.join(work, macro + ".v")
        open(target, "w").write(text)
        models.append(target)
    icg = os.path.join(work, "icg_model.sv")
    open(icg, "w").write(ICG_MODEL)

    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(rtl, "fdu_pkg.sv")]
    sources += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                      if name.endswith(".sv") and name != "fdu_pkg.sv")
    if args.extra_stages:
        column = os.path.join(rtl, "fdu_column.sv")
        edited = os.path.join(work, "fdu_column.sv")
        open(edited, "w").write(add_column_stages(column, args.extra_stages, args.extra_lane))
        sources = [edited if path == column else path for path in sources]

    monitors = "".join(MONITOR.format(tile=t, valid=args.acc_valid, select=args.acc_select) for t in range(TILES))
    bench = BENCH.replace("@ACCUMULATOR_MONITORS@", monitors).replace("@GROUP@", "%02x" % GROUP)
    bench_path = os.path.join(work, "latency_bench.sv")
    open(bench_path, "w").write(bench)

    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--top-module", "latency_bench", "-Mdir", os.path.join(work, "obj")]
    command += [icg] + models + sources + [bench_path]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("latency: Verilator build failed, see %s" % os.path.join(work, "build.log"))
    return os.path.join(work, "obj", "Vlatency_bench")


def analyse(events_path):
    reads = []
    writes = []
    end = None
    with open(events_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "R":
                cycle, record_index, slot, data = int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)
                record = (data >> (64 * record_index)) & ((1 << 64) - 1)
                reads.append((cycle, record, slot))
            elif fields[0] == "A":
                writes.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "E":
                end = int(fields[2])
            else:
                raise SystemExit("latency: unreadable event line: %s" % line.strip())

    pending = defaultdict(deque)
    expected = []
    for cycle, record, slot in reads:
        for target in expected_targets(record, slot):
            expected.append((cycle, target))
    expected.sort()

    distances = []
    problems = []
    position = 0
    for cycle, tile, entry in sorted(writes):
        while position < len(expected) and expected[position][0] < cycle:
            pending[expected[position][1]].append(expected[position][0])
            position += 1
        queue = pending[(tile, entry)]
        if not queue:
            problems.append("accumulator write at cycle %d to tile %d entry %d matches no read" % (cycle, tile, entry))
            continue
        distances.append((cycle - queue.popleft(), cycle, tile, entry))
    while position < len(expected):
        pending[expected[position][1]].append(expected[position][0])
        position += 1
    for target, queue in pending.items():
        for cycle in queue:
            problems.append("read at cycle %d never reached tile %d entry %d" % (cycle, target[0], target[1]))
    return reads, distances, problems, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=16, help="full blocks in the workload (at least 16)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "latency"))
    parser.add_argument("--acc-valid", default="sum_valid", help="tile signal, per lane, that writes an accumulator")
    parser.add_argument("--acc-select", default="write_select", help="tile signal, per lane, one-hot entry of the write")
    parser.add_argument("--extra-stages", type=int, default=0,
                        help="registers added behind each column register at run time, to see the check fail")
    parser.add_argument("--extra-lane", type=int, choices=range(LANES), default=None,
                        help="add the extra registers to this lane only, to see the equal-latency check fail")
    args = parser.parse_args()
    if args.blocks < 16:
        raise SystemExit("latency: the workload needs at least 16 full blocks")
    if args.extra_lane is not None and not args.extra_stages:
        raise SystemExit("latency: --extra-lane needs --extra-stages")

    work = os.path.abspath(args.out)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    binary = build(work, args)
    write_workload(os.path.join(work, "workload.txt"), args.blocks, args.seed)
    with open(os.path.join(work, "sim.log"), "w") as log:
        # Assertion failures are counted below instead of stopping the run
        result = subprocess.run([binary, "+verilator+error+limit+1000000"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT, timeout=3600)
    sim_log = open(os.path.join(work, "sim.log")).read()
    assertions = sim_log.count("Assertion failed")
    if result.returncode != 0 and not assertions:
        raise SystemExit("latency: simulation failed, see %s" % os.path.join(work, "sim.log"))

    reads, distances, problems, end = analyse(os.path.join(work, "events.txt"))
    full_reads = args.blocks * FLITS * 2 * 2
    print("block buffer reads       %d (workload %d full blocks, %d reads)" % (len(reads), args.blocks, full_reads))
    print("accumulator writes       %d" % len(distances))
    if distances:
        worst = max(distances)
        print("read to accumulate       %d to %d cycles" % (min(distances)[0], worst[0]))
        print("largest distance         %d cycles, write at cycle %d, tile %d entry %d" % worst)
    failed = False
    if assertions:
        print("FAIL: %d assertion failures in the simulation, see %s" % (assertions, os.path.join(work, "sim.log")))
        failed = True
    if end != 1:
        print("FAIL: the drain did not reach its last sum")
        failed = True
    if len(reads) != full_reads:
        print("FAIL: expected %d block buffer reads" % full_reads)
        failed = True
    if not distances:
        print("FAIL: no accumulator write was seen")
        failed = True
    for problem in problems[:10]:
        print("FAIL: " + problem)
    if problems:
        print("FAIL: %d unmatched reads or writes" % len(problems))
        failed = True
    if distances and min(distances)[0] != max(distances)[0]:
        print("FAIL: the read-to-accumulate distance is not the same for every update")
        failed = True
    if distances and max(distances)[0] > BOUND:
        print("FAIL: largest read-to-accumulate distance %d is over the bound of %d" % (max(distances)[0], BOUND))
        failed = True
    print("LATENCY %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
