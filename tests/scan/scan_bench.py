#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_bench.py
# Cell models and scan-shift bench for a netlist
# -----------------------------------------------------------------------------
import argparse
import random
import re
import sys

# Flip-flops and latches change their outputs 10 ps after the clock, so that a
# zero-delay clock tree cannot race the data.
SEQUENTIAL_TEMPLATES = {
    "DFFHQN": """module {name} (input wire CLK, input wire D, output wire QN);
  reg state;
  always @(posedge CLK) state <= !D;
  assign #0.01 QN = state;
endmodule
""",
    "DFFHQ": """module {name} (input wire CLK, input wire D, output wire Q);
  reg state;
  always @(posedge CLK) state <= D;
  assign #0.01 Q = state;
endmodule
""",
    "DFFASRHQN": """module {name} (input wire CLK, input wire D, input wire RESETN, input wire SETN, output wire QN);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) state <= 1'b1;
    else if (!SETN) state <= 1'b0;
    else state <= !D;
  assign #0.01 QN = state;
endmodule
""",
    "SDFH": """module {name} (input wire CLK, input wire D, input wire SE, input wire SI, output wire QN);
  reg state;
  always @(posedge CLK) state <= !(SE ? SI : D);
  assign #0.01 QN = state;
endmodule
""",
    "DLL": """module {name} (input wire CLK, input wire D, output wire Q);
  reg state;
  always @(CLK or D) if (!CLK) state <= D;
  assign #0.01 Q = state;
endmodule
""",
    "DHL": """module {name} (input wire CLK, input wire D, output wire Q);
  reg state;
  always @(CLK or D) if (CLK) state <= D;
  assign #0.01 Q = state;
endmodule
""",
    "ICG": """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


def sequential_kind(name):
    for kind in ("DFFASRHQN", "DFFHQN", "DFFHQ", "SDFH", "DLL", "DHL", "ICG"):
        if name.startswith(kind):
            return kind
    return None


def verilog_name(odb_name):
    name = odb_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_models(args):
    defined = set()
    for path in args.combinational:
        with open(path) as handle:
            defined.update(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    used = set()
    for path in args.netlists:
        with open(path) as handle:
            used.update(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", handle.read(), re.M))
    missing = []
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            kind = sequential_kind(name)
            if kind:
                out.write(SEQUENTIAL_TEMPLATES[kind].format(name=name))
            elif name.startswith(PHYSICAL_CELLS) and name not in defined:
                out.write(f"module {name} ();\nendmodule\n")
            elif name not in defined:
                missing.append(name)
    if missing:
        print("scan_bench: no model for " + " ".join(missing), file=sys.stderr)
        return 1
    return 0


def read_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + module + r"\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z])", text, re.M | re.S)
    if not match:
        raise SystemExit(f"scan_bench: module {module} not found in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              text[match.start():], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
        if len(ports) >= len(match.group(1).split(",")):
            break
    return ports


def read_order(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                port = int(re.search(r"\[(\d+)\]", fields[2]).group(1))
                chains.append({"port": port, "length": int(fields[4]),
                               "inverting": fields[5] == "inverting", "flops": []})
            elif fields[0] == "flop":
                chains[-1]["flops"].append(fields[1])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"scan_bench: {path} lists {len(chain['flops'])} flip-flops "
                             f"for a chain of {chain['length']}")
    return chains


def write_bench(args):
    ports = read_ports(args.netlist, args.top)
    chains = []
    for chain in read_order(args.order):
        chain["scope"] = "dut"
        chains.append(chain)
    if args.lane_order:
        lane_chains = read_order(args.lane_order)
        for lane in range(4):
            for chain in lane_chains:
                copy = dict(chain)
                copy["port"] = 4 * lane + chain["port"]
                copy["scope"] = f"dut.u_lane{lane}"
                chains.append(copy)
    chains.sort(key=lambda chain: chain["port"])

    generator = random.Random(args.seed)
    shift_cycles = max(2 * chain["length"] + 16 for chain in chains)
    unload_cycles = max(chain["length"] for chain in chains)
    scan_width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1

    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += [f"  {args.top} dut (", connections, "  );", ""]

    # Patterns
    lines.append(f"  localparam SHIFT_CYCLES  = {shift_cycles};")
    lines.append(f"  localparam UNLOAD_CYCLES = {unload_cycles};")
    lines.append(f"  reg [SHIFT_CYCLES-1:0] pattern [0:{scan_width - 1}];")
    lines.append(f"  integer length [0:{scan_width - 1}];")
    lines.append(f"  reg inverting [0:{scan_width - 1}];")
    lines.append(f"  reg used [0:{scan_width - 1}];")
    lines.append("  initial begin")
    for port in range(scan_width):
        lines.append(f"    used[{port}] = 1'b0;")
    for chain in chains:
        bits = "".join(str(generator.getrandbits(1)) for _ in range(shift_cycles))
        port = chain["port"]
        lines.append(f"    pattern[{port}] = {shift_cycles}'b{bits[::-1]};")
        lines.append(f"    length[{port}] = {chain['length']};")
        lines.append(f"    inverting[{port}] = 1'b{int(chain['inverting'])};")
        lines.append(f"    used[{port}] = 1'b1;")
    lines += ["  end", ""]

    # Probes: data, output and clock edge of every chain flip-flop
    total = sum(chain["length"] for chain in chains)
    lines.append(f"  reg [{total - 1}:0] probe_d;")
    lines.append(f"  reg [{total - 1}:0] probe_qn;")
    lines.append(f"  reg [{total - 1}:0] released_d;")
    lines.append(f"  reg [{total - 1}:0] clocked;")
    lines.append("  reg capturing;")
    lines.append(f"  integer first [0:{scan_width - 1}];")
    lines.append("  task sample_probes;")
    lines.append("    begin")
    index = 0
    edges = []
    for chain in chains:
        chain["first"] = index
        for flop in chain["flops"]:
            path = chain["scope"] + "." + verilog_name(flop)
            lines.append(f"      probe_d[{index}] = {path}.D;")
            lines.append(f"      probe_qn[{index}] = {path}.QN;")
            edges.append(f"  always @(posedge {path}.CLK) if (capturing) clocked[{index}] = 1'b1;")
            index += 1
    lines += ["    end", "  endtask", ""]
    lines += edges
    lines.append("  initial begin")
    for chain in chains:
        lines.append(f"    first[{chain['port']}] = {chain['first']};")
    lines += ["  end", ""]

    clock = "clk" if "clk" in ports and "scan_clk" not in ports else "scan_clk"
    level_setup = []
    if "test_mode" in ports:
        level_setup += ["    test_mode = 1'b1;", "    pll_reset = 1'b1;", "    pll_enable = 1'b0;"]
    resets = [name for name in ("rst_n", "axi_rst_n") if name in ports]

    lines.append("  integer cycle, port, position, errors, load_errors, checked, clocked_count, changed, unknown, reset_inputs;")
    lines.append("  reg expected;")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += level_setup
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += ["    scan_enable = 1'b1;", "    capturing = 1'b0;", "    clocked = 0;",
              "    errors = 0;", "    load_errors = 0;", "    checked = 0;", "    #20;", ""]

    lines += [
        "    // Shift",
        "    for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin",
        f"      for (port = 0; port < {scan_width}; port = port + 1)",
        "        scan_in[port] = used[port] ? pattern[port][cycle] : 1'b0;",
        "      #4;",
        f"      for (port = 0; port < {scan_width}; port = port + 1) begin",
        "        if (used[port] && cycle >= length[port]) begin",
        "          expected = pattern[port][cycle - length[port]] ^ inverting[port];",
        "          checked = checked + 1;",
        "          if (scan_out[port] !== expected) begin",
        "            errors = errors + 1;",
        "            if (errors <= 10)",
        "              $display(\"SHIFT MISMATCH scan_out[%0d] cycle %0d: %b, expected %b\", port, cycle, scan_out[port], expected);",
        "          end",
        "        end",
        "      end",
        f"      #1 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        "    end",
        "    $display(\"SHIFT bits %0d mismatches %0d cycles %0d\", checked, errors, SHIFT_CYCLES);",
        "",
        "    // Chain contents by name after the load",
        "    #4;",
        "    sample_probes;",
        f"    for (port = 0; port < {scan_width}; port = port + 1) begin",
        "      if (used[port]) begin",
        "        for (position = 1; position <= length[port]; position = position + 1) begin",
        "          expected = pattern[port][SHIFT_CYCLES - position] ^ (position % 2);",
        "          if (probe_qn[first[port] + position - 1] !== expected) begin",
        "            load_errors = load_errors + 1;",
        "            if (load_errors <= 10)",
        "              $display(\"LOAD MISMATCH scan_in[%0d] position %0d: %b, expected %b\", port, position, probe_qn[first[port] + position - 1], expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "    $display(\"LOAD flops %0d mismatches %0d\", " + str(total) + ", load_errors);",
        "",
        "",
        "    // Capture: one scan_clk pulse with scan_enable low and the resets asserted",
        "    scan_enable = 1'b0;",
        "    #4;",
        "    sample_probes;",
        "    released_d = probe_d;",
    ]
    lines += [f"    {name} = 1'b0;" for name in resets]
    lines += [
        "    #4;",
        "    sample_probes;",
        "    capturing = 1'b1;",
        f"    #1 {clock} = 1'b1;",
        f"    #5 {clock} = 1'b0;",
        "    capturing = 1'b0;",
        "    scan_enable = 1'b1;",
        "    clocked_count = 0;",
        "    changed = 0;",
        "    unknown = 0;",
        "    reset_inputs = 0;",
        f"    for (position = 0; position < {total}; position = position + 1) begin",
        "      if (released_d[position] !== probe_d[position])",
        "        reset_inputs = reset_inputs + 1;",
        "      if (clocked[position] === 1'b1) begin",
        "        clocked_count = clocked_count + 1;",
        "        if (!probe_d[position] !== probe_qn[position])",
        "          changed = changed + 1;",
        "        if (probe_d[position] !== 1'b0 && probe_d[position] !== 1'b1)",
        "          unknown = unknown + 1;",
        "      end",
        "    end",
        "",
        "    // Unload",
        "    checked = 0;",
        "    for (cycle = 0; cycle < UNLOAD_CYCLES; cycle = cycle + 1) begin",
        f"      for (port = 0; port < {scan_width}; port = port + 1)",
        "        scan_in[port] = 1'b0;",
        "      #4;",
        f"      for (port = 0; port < {scan_width}; port = port + 1) begin",
        "        if (used[port] && cycle < length[port]) begin",
        "          position = first[port] + length[port] - 1 - cycle;",
        "          expected = (clocked[position] === 1'b1 ? !probe_d[position] : probe_qn[position]) ^ (cycle % 2);",
        "          checked = checked + 1;",
        "          if (scan_out[port] !== expected) begin",
        "            errors = errors + 1;",
        "            if (errors <= 20)",
        "              $display(\"CAPTURE MISMATCH scan_out[%0d] unload cycle %0d: %b, expected %b\", port, cycle, scan_out[port], expected);",
        "          end",
        "        end",
        "      end",
        f"      #1 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        "    end",
        "    $display(\"CAPTURE flops %0d clocked %0d changed %0d unknown %0d unloaded %0d\", "
        + str(total) + ", clocked_count, changed, unknown, checked);",
        "    $display(\"CAPTURE flops whose data input follows the reset pins: %0d\", reset_inputs);",
        "    if (errors == 0 && load_errors == 0 && clocked_count > 0)",
        "      $display(\"SCAN PASS\");",
        "    else",
        "      $display(\"SCAN FAIL: %0d mismatches, %0d load mismatches, %0d flops clocked in capture\", errors, load_errors, clocked_count);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_bench: {len(chains)} chains, {total} flip-flops, {shift_cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--output", required=True)
    models.add_argument("--combinational", nargs="+", required=True)
    models.add_argument("--netlists", nargs="+", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--output", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--order", required=True)
    bench.add_argument("--lane-order")
    bench.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    return write_models(args) if args.command == "models" else write_bench(args)


if __name__ == "__main__":
    sys.exit(main())
