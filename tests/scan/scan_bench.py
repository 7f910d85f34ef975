#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_bench.py
# Cell models, scan bench and trace of unknown capture data
# -----------------------------------------------------------------------------
import argparse
import itertools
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
LANES = 4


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
                               "inverting": fields[5] == "inverting",
                               "flops": [], "domains": [], "latches": []})
            elif fields[0] == "flop":
                chains[-1]["flops"].append(fields[1])
                chains[-1]["domains"].append(fields[2])
            elif fields[0] == "latch":
                chains[-1]["latches"].append((fields[1], len(chains[-1]["flops"])))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"scan_bench: {path} lists {len(chain['flops'])} flip-flops "
                             f"for a chain of {chain['length']}")
    return chains


def domain_label(scope, domain):
    return domain if scope == "dut" else f"lane/{domain}"


def read_chains(order, lane_order):
    chains = []
    for chain in read_order(order):
        chain["scope"] = "dut"
        chains.append(chain)
    if lane_order:
        lane_chains = read_order(lane_order)
        for lane in range(LANES):
            for chain in lane_chains:
                copy = dict(chain)
                copy["port"] = 4 * lane + chain["port"]
                copy["scope"] = f"dut.u_lane{lane}"
                chains.append(copy)
    chains.sort(key=lambda chain: chain["port"])
    return chains


def write_bench(args):
    ports = read_ports(args.netlist, args.top)
    chains = read_chains(args.order, args.lane_order)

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

    # Clock domain of every chain position, in runs along each chain
    domains = []
    for chain in chains:
        chain["labels"] = [domain_label(chain["scope"], domain) for domain in chain["domains"]]
        for label in chain["labels"]:
            if label not in domains:
                domains.append(label)
    lines.append(f"  integer domain_of [0:{total - 1}];")
    lines.append("  integer run_position;")
    for counter in ("flops", "clocked", "changed", "unknown", "errors"):
        lines.append(f"  integer domain_{counter} [0:{len(domains) - 1}];")
    lines.append("  initial begin")
    for chain in chains:
        start = 0
        labels = chain["labels"]
        for end in range(1, len(labels) + 1):
            if end == len(labels) or labels[end] != labels[start]:
                lines.append(f"    for (run_position = {chain['first'] + start}; run_position < {chain['first'] + end}; "
                             f"run_position = run_position + 1) domain_of[run_position] = {domains.index(labels[start])};")
                start = end
    lines += ["  end", ""]

    # Lock-up latch output changes in the shift, in all and with the clock high
    latches = []
    for chain in chains:
        for name, after in chain["latches"]:
            target = chain["labels"][after] if after < len(chain["labels"]) else f"scan_out[{chain['port']}]"
            latches.append((chain["scope"] + "." + verilog_name(name), name, chain["labels"][after - 1], target))
    lines.append("  reg shifting;")
    if latches:
        lines.append(f"  integer latch_changes [0:{len(latches) - 1}];")
        lines.append(f"  integer latch_high_changes [0:{len(latches) - 1}];")
    for number, (path, name, source, target) in enumerate(latches):
        lines += [f"  always @({path}.Q) if (shifting) begin",
                  f"    latch_changes[{number}] = latch_changes[{number}] + 1;",
                  f"    if ({path}.CLK !== 1'b0) latch_high_changes[{number}] = latch_high_changes[{number}] + 1;",
                  "  end"]
    lines.append("")

    clock = "clk" if "clk" in ports and "scan_clk" not in ports else "scan_clk"
    level_setup = []
    if "test_mode" in ports:
        level_setup += ["    test_mode = 1'b1;", "    pll_reset = 1'b1;", "    pll_enable = 1'b0;"]
    resets = [name for name in ("rst_n", "axi_rst_n") if name in ports]

    lines.append("  integer cycle, port, position, errors, load_errors, checked, clocked_count, changed, unknown, reset_inputs;")
    lines.append(f"  integer chain_errors [0:{scan_width - 1}];")
    lines.append("  integer domain, domains_captured, latches_working;")
    lines.append("  reg expected;")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += level_setup
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += ["    scan_enable = 1'b1;", "    capturing = 1'b0;", "    shifting = 1'b0;", "    clocked = 0;",
              "    errors = 0;", "    load_errors = 0;", "    checked = 0;"]
    lines += [f"    chain_errors[{port}] = 0;" for port in range(scan_width)]
    for number in range(len(latches)):
        lines += [f"    latch_changes[{number}] = 0;", f"    latch_high_changes[{number}] = 0;"]
    lines += [f"    for (domain = 0; domain < {len(domains)}; domain = domain + 1) begin",
              "      domain_flops[domain] = 0;",
              "      domain_clocked[domain] = 0;",
              "      domain_changed[domain] = 0;",
              "      domain_unknown[domain] = 0;",
              "      domain_errors[domain] = 0;",
              "    end",
              "    #20;", ""]

    lines += [
        "    // Shift",
        "    shifting = 1'b1;",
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
        "            chain_errors[port] = chain_errors[port] + 1;",
        "            if (errors <= 10)",
        "              $display(\"SHIFT MISMATCH scan_out[%0d] cycle %0d: %b, expected %b\", port, cycle, scan_out[port], expected);",
        "          end",
        "        end",
        "      end",
        f"      #1 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        "    end",
        "    shifting = 1'b0;",
        "    $display(\"SHIFT bits %0d mismatches %0d cycles %0d\", checked, errors, SHIFT_CYCLES);",
    ]
    for chain in chains:
        crossings = sum(1 for _, after in chain["latches"] if after < chain["length"])
        order = []
        for label in chain["labels"]:
            if label not in order:
                order.append(label)
        lines.append(f"    $display(\"SHIFT CHAIN scan_out[{chain['port']}] flops {chain['length']} "
                     f"domains {' to '.join(order)} latches {len(chain['latches'])} crossing {crossings} "
                     f"mismatches %0d\", chain_errors[{chain['port']}]);")
    lines.append("    latches_working = 1;")
    for number, (path, name, source, target) in enumerate(latches):
        lines += [f"    $display(\"SHIFT LATCH {name} {source} to {target}: output changes %0d, "
                  f"with the clock high %0d\", latch_changes[{number}], latch_high_changes[{number}]);",
                  f"    if (latch_changes[{number}] == 0 || latch_high_changes[{number}] != 0) latches_working = 0;"]
    lines += [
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
    scopes = ", ".join(["dut"] + [f"dut.u_lane{lane}" for lane in range(LANES) if args.lane_order])
    lines += [
        "    #4;",
        "    sample_probes;",
        f"    $dumpfile(\"{args.snapshot}\");",
        f"    $dumpvars(1, {scopes});",
        "    capturing = 1'b1;",
        "    #1 $dumpoff;",
        f"    {clock} = 1'b1;",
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
        "      domain = domain_of[position];",
        "      domain_flops[domain] = domain_flops[domain] + 1;",
        "      if (clocked[position] === 1'b1) begin",
        "        clocked_count = clocked_count + 1;",
        "        domain_clocked[domain] = domain_clocked[domain] + 1;",
        "        if (!probe_d[position] !== probe_qn[position]) begin",
        "          changed = changed + 1;",
        "          domain_changed[domain] = domain_changed[domain] + 1;",
        "        end",
        "        if (probe_d[position] !== 1'b0 && probe_d[position] !== 1'b1) begin",
        "          unknown = unknown + 1;",
        "          domain_unknown[domain] = domain_unknown[domain] + 1;",
        "          $display(\"CAPTURE UNKNOWN %0d\", position);",
        "        end",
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
        "            domain_errors[domain_of[position]] = domain_errors[domain_of[position]] + 1;",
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
    ]
    lines.append("    domains_captured = 0;")
    for number, label in enumerate(domains):
        lines += [f"    $display(\"CAPTURE DOMAIN {label} flops %0d clocked %0d changed %0d unknown %0d mismatches %0d\",",
                  f"      domain_flops[{number}], domain_clocked[{number}], domain_changed[{number}], "
                  f"domain_unknown[{number}], domain_errors[{number}]);",
                  f"    if (domain_clocked[{number}] > 0 && domain_changed[{number}] > 0)",
                  "      domains_captured = domains_captured + 1;"]
    lines += [
        f"    if (errors == 0 && load_errors == 0 && domains_captured == {len(domains)} && latches_working)",
        "      $display(\"SCAN PASS\");",
        "    else",
        f"      $display(\"SCAN FAIL: %0d mismatches, %0d load mismatches, %0d of {len(domains)} domains captured, "
        "lock-up latches %0s\",",
        "        errors, load_errors, domains_captured, latches_working ? \"working\" : \"failing\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_bench: {len(chains)} chains, {total} flip-flops, {shift_cycles} shift cycles")
    return 0


# -----------------------------------------------------------------------------
# Sources of unknown capture data
# -----------------------------------------------------------------------------
# Sources whose unknown value at capture is accepted, with the reason. Every
# other source fails the trace, so that a new one is seen.
EXPECTED_UNKNOWNS = [
    ("SRAM read data", r".*\.u_ram",
     "SRAM contents are undefined until written, and no test-mode path bypasses or forces the read data"),
]


def net_name(text):
    return text.strip().lstrip("\\").replace("\\", "")


def port_bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in re.findall(r"\d+", width))
    step = 1 if low <= high else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.M | re.S):
            pins = directions.setdefault(module, {})
            for direction, names in re.findall(r"\b(input|output|inout)\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)",
                                               body, re.S):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", names)
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = direction
    return directions


# Combinational cell functions as written by Yosys: one operator per assign
def read_functions(paths):
    functions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.M | re.S):
            assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M)
            if not assigns or re.search(r"\balways\b", body):
                continue

            # Yosys does not write the assigns in evaluation order
            pending = [(target, expression.split()) for target, expression in assigns]
            for target, tokens in pending:
                if not (len(tokens) == 1 or len(tokens) == 3 and tokens[1] in ("&", "|", "^")):
                    raise SystemExit(f"scan_bench: unexpected expression for {target} in {module}")
            targets = {target for target, _ in pending}
            ordered = []
            while pending:
                ready = [entry for entry in pending
                         if all(token.lstrip("~") not in targets for token in entry[1])]
                if not ready:
                    raise SystemExit(f"scan_bench: cannot order the function of {module}")
                ordered += ready
                pending = [entry for entry in pending if entry not in ready]
                targets -= {target for target, _ in ready}
            functions[module] = ordered
    return functions


def evaluate(assigns, values):
    values = dict(values)
    for target, tokens in assigns:
        operands = []
        for token in tokens:
            if token in ("&", "|", "^"):
                operator = token
                continue
            inverted = token.startswith("~")
            name = token.lstrip("~")
            value = {"1'h0": "0", "1'h1": "1", "1'b0": "0", "1'b1": "1"}.get(name, values.get(name, "x"))
            if inverted and value != "x":
                value = "1" if value == "0" else "0"
            operands.append(value)
        if len(operands) == 1:
            values[target] = operands[0]
        elif operator == "&":
            values[target] = "0" if "0" in operands else "1" if operands == ["1", "1"] else "x"
        elif operator == "|":
            values[target] = "1" if "1" in operands else "0" if operands == ["0", "0"] else "x"
        else:
            values[target] = "x" if "x" in operands else str(int(operands[0] != operands[1]))
    return values


def read_netlist(path, module):
    ports = read_ports(path, module)
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for cell, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$",
                                       text, re.M | re.S):
        if cell == "module":
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body):
            pins[pin] = [net_name(net) for net in nets.strip("{}").split(",")][::-1]
        instances[net_name(name)] = (cell, pins)
    return ports, instances


# Values of every net of the design scopes, from the dump taken just before
# the capture edge
def read_snapshot(path):
    values = {}
    codes = {}
    scope = []
    dumping = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                name = net_name(fields[4])
                width = fields[5] if len(fields) > 6 else ""
                nets = values.setdefault(".".join(scope[1:]), {})
                codes.setdefault(fields[3], []).append((nets, port_bits(name, width)))
            elif fields[0] == "$dumpvars":
                dumping = True
            elif fields[0] in ("$dumpoff", "$end") and dumping:
                break
            elif dumping:
                if fields[0][0] in "bB":
                    code, bits = fields[1], fields[0][1:].lower()
                else:
                    code, bits = fields[0][1:], fields[0][0].lower()
                for nets, names in codes.get(code, []):
                    fill = bits[0] if bits[0] in "xz" else "0"
                    for name, bit in zip(names, bits.rjust(len(names), fill)[::-1]):
                        nets[name] = bit
    if not dumping:
        raise SystemExit(f"scan_bench: no capture snapshot in {path}")
    return values


# Test pins in the capture cycle
CAPTURE_PINS = {"test_mode": "1", "scan_enable": "0"}


class UnknownTracer:
    def __init__(self, args):
        self.directions = read_directions(args.models)
        self.functions = read_functions(args.models)
        self.netlists = {"dut": read_netlist(args.netlist, args.top)}
        if args.lane_netlist:
            lane = read_netlist(args.lane_netlist, "wme_lane")
            self.directions["wme_lane"] = {name: port[0] for name, port in lane[0].items()}
            for index in range(LANES):
                self.netlists[f"dut.u_lane{index}"] = lane

        # Drivers of every net, shared by the lanes
        self.drivers = {}
        lane_drivers = None
        for scope, netlist in self.netlists.items():
            if scope != "dut" and lane_drivers is not None:
                self.drivers[scope] = lane_drivers
                continue
            self.drivers[scope] = self.find_drivers(*netlist)
            if scope != "dut":
                lane_drivers = self.drivers[scope]

        self.values = read_snapshot(args.snapshot)
        self.chained = set()
        for chain in read_chains(args.order, args.lane_order):
            for flop in chain["flops"]:
                self.chained.add((chain["scope"], net_name(flop)))
        self.memo = {}
        self.structural = False
        self.test_values = {}

    def find_drivers(self, ports, instances):
        drivers = {}
        for name, (direction, width) in ports.items():
            if direction == "input":
                for bit in port_bits(name, width):
                    drivers[bit] = ("port", name)
        for name, (cell, pins) in instances.items():
            cell_pins = self.directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"scan_bench: no pin directions for {cell}")
            for pin, nets in pins.items():
                if cell_pins.get(pin) == "output":
                    for bit, net in enumerate(nets):
                        drivers[net] = (name, pin, bit)
        return drivers

    def value(self, scope, net):
        constant = re.fullmatch(r"1'[bh]([01])", net)
        if constant:
            return constant.group(1)
        if self.structural:
            return self.test_value(scope, net)
        value = self.values.get(scope, {}).get(net)
        if value is None:
            raise SystemExit(f"scan_bench: {scope}.{net} is not in the capture snapshot")
        return value if value in "01" else "x"

    # Value in the capture cycle from the test pins alone, with every register,
    # SRAM and other input unknown
    def test_value(self, scope, net):
        key = (scope, net)
        if key in self.test_values:
            return self.test_values[key]
        self.test_values[key] = "x"
        value = "x"
        driver = self.drivers[scope].get(net)
        if driver is not None and driver[0] == "port":
            if scope == "dut":
                value = CAPTURE_PINS.get(net, "x")
            else:
                pin_name, _, bit = net.partition("[")
                pins = self.netlists["dut"][1][scope[4:]][1]
                value = self.value("dut", pins[pin_name][int(bit.rstrip("]") or 0)])
        elif driver is not None:
            name, pin, bit = driver
            cell, pins = self.netlists[scope][1][name]
            if cell == "wme_lane":
                lane = self.netlists[f"dut.{name}"][0]
                value = self.value(f"dut.{name}", port_bits(pin, lane[pin][1])[bit])
            elif cell in self.functions:
                inputs = {pin_name: self.value(scope, nets[0]) for pin_name, nets in pins.items()
                          if self.directions[cell].get(pin_name) != "output"}
                value = evaluate(self.functions[cell], inputs).get(pin, "x")
        self.test_values[key] = value
        return value

    def unknown(self, scope, net):
        return self.value(scope, net) == "x"

    def sources(self, scope, net):
        key = (scope, net)
        if key not in self.memo:
            self.memo[key] = frozenset()
            self.memo[key] = frozenset(self.find_sources(scope, net))
        return self.memo[key]

    # Walks back through combinational cells with an unknown input, and
    # through the lane boundary, to the first sequential or memory element
    def find_sources(self, scope, net):
        place = scope[4:] + "." if scope != "dut" else ""
        driver = self.drivers[scope].get(net)
        if driver is None:
            return {("undriven net", place + net)}
        if driver[0] == "port":
            if scope == "dut":
                return {("input port", net)}
            pin_name, _, bit = net.partition("[")
            pins = self.netlists["dut"][1][scope[4:]][1]
            return self.sources("dut", pins[pin_name][int(bit.rstrip("]") or 0)])
        name, pin, bit = driver
        cell, pins = self.netlists[scope][1][name]
        if cell == "wme_lane":
            lane = self.netlists[f"dut.{name}"][0]
            return self.sources(f"dut.{name}", port_bits(pin, lane[pin][1])[bit])
        if cell.startswith("fakeram"):
            return {("SRAM read data", place + name)}
        if cell == "wme_pll":
            return {("PLL output", f"{place}{name}.{pin}")}
        kind = sequential_kind(cell)
        if kind == "ICG":
            return {("clock gate", place + name)}
        if kind in ("DLL", "DHL"):
            return {("latch", place + name)}
        if kind:
            chained = (scope, name) in self.chained
            return {("chain flip-flop" if chained else "flip-flop outside the chains", place + name)}
        inputs = {pin: nets[0] for pin, nets in pins.items() if self.directions[cell].get(pin) != "output"}
        unknown = [pin_name for pin_name, input_net in inputs.items() if self.unknown(scope, input_net)]
        if not unknown:
            return {("cell with known inputs", place + name)}

        # Follow an unknown input only where the output depends on it for
        # some values of the other unknown inputs, with the known ones fixed
        deciding = unknown
        if cell in self.functions:
            values = {pin_name: self.value(scope, input_net) for pin_name, input_net in inputs.items()}
            deciding = []
            for pin_name in unknown:
                others = [other for other in unknown if other != pin_name]
                for setting in itertools.product("01", repeat=len(others)):
                    trial = {**values, **dict(zip(others, setting))}
                    low = evaluate(self.functions[cell], {**trial, pin_name: "0"}).get(pin, "x")
                    high = evaluate(self.functions[cell], {**trial, pin_name: "1"}).get(pin, "x")
                    if low != high:
                        deciding.append(pin_name)
                        break
            deciding = deciding or unknown
        found = set()
        for pin_name in deciding:
            found |= self.sources(scope, inputs[pin_name])
        return found


def expected_reason(kind, source):
    for expected_kind, pattern, reason in EXPECTED_UNKNOWNS:
        if kind == expected_kind and re.fullmatch(pattern, source):
            return reason
    return None


# Every chain flip-flop with an unknown data input is traced, whether or not
# the capture edge reached it, because another pattern can open its clock gate.
def trace_unknowns(args):
    sys.setrecursionlimit(100000)
    tracer = UnknownTracer(args)
    with open(args.log) as handle:
        clocked = {int(line.split()[2]) for line in handle if line.startswith("CAPTURE UNKNOWN")}

    position = 0
    unknown = []
    for chain in read_chains(args.order, args.lane_order):
        for flop in chain["flops"]:
            name = net_name(flop)
            cell, pins = tracer.netlists[chain["scope"]][1][name]
            if tracer.unknown(chain["scope"], pins["D"][0]):
                unknown.append((position, chain["scope"], name, pins["D"][0]))
            position += 1
    missing = clocked - {entry[0] for entry in unknown}
    if missing:
        raise SystemExit(f"scan_bench: {len(missing)} unknown capture inputs of the log are known in the snapshot")

    groups = {}
    unexpected = []
    with open(args.output, "w") as out:
        for position, scope, name, data in unknown:
            flop = (scope[4:] + "." if scope != "dut" else "") + name
            sources = tracer.sources(scope, data)
            out.write(f"{flop} {'clocked' if position in clocked else 'held'}\n")
            for kind, source in sorted(sources):
                out.write(f"  {kind:30s} {source}\n")
                members = groups.setdefault((kind, source), [0, 0])
                members[0] += 1
                members[1] += position in clocked
            if not sources or any(expected_reason(*source) is None for source in sources):
                unexpected.append(flop)
        out.write("\n")
        for kind, pattern, reason in EXPECTED_UNKNOWNS:
            out.write(f"accepted {kind} {pattern}: {reason}\n")

    for (kind, source), (count, count_clocked) in sorted(groups.items()):
        verdict = "expected" if expected_reason(kind, source) else "UNEXPECTED"
        print(f"UNKNOWN {kind}: {source}  flip-flops {count} clocked {count_clocked}  {verdict}")
    print(f"UNKNOWN flip-flops {len(unknown)} clocked {len(clocked)} sources {len(groups)} "
          f"unexpected {len(unexpected)}")
    for flop in unexpected[:20]:
        print(f"UNKNOWN UNEXPECTED {flop}")

    # Chain flip-flops that each SRAM reaches through logic that the test pins
    # leave open, whatever the pattern. For information only.
    tracer.structural = True
    tracer.memo = {}
    cones = {}
    for chain in read_chains(args.order, args.lane_order):
        for flop in chain["flops"]:
            cell, pins = tracer.netlists[chain["scope"]][1][net_name(flop)]
            for kind, source in tracer.sources(chain["scope"], pins["D"][0]):
                if kind == "SRAM read data":
                    cones[source] = cones.get(source, 0) + 1
    for source, count in sorted(cones.items()):
        print(f"UNKNOWN CONE {source} reaches {count} chain flip-flops")
    print("UNKNOWN PASS" if not unexpected else "UNKNOWN FAIL")
    return 0 if not unexpected else 1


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
    bench.add_argument("--snapshot", required=True)
    bench.add_argument("--seed", type=int, default=1)
    trace = commands.add_parser("trace")
    trace.add_argument("--output", required=True)
    trace.add_argument("--log", required=True)
    trace.add_argument("--snapshot", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--order", required=True)
    trace.add_argument("--lane-netlist")
    trace.add_argument("--lane-order")
    args = parser.parse_args()
    commands = {"models": write_models, "bench": write_bench, "trace": trace_unknowns}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
