#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_kit"
KIT_VT = "R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "supply0", "supply1"}
FLOP_CELL = re.compile(r"^(DFF|SDF)")
OUTPUT_DELAY_NS = 0.1
SHIFT_PERIOD_NS = 10.0


# CHAIN LISTS

def read_chains(path):
    """Chain entries of a stitch list: port index, length, flop names."""
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            if line[0].isspace():
                chains[current]["flops"].append(line.strip())
                continue
            words = line.split()
            current = int(words[0])
            chains[current] = {"length": int(words[1]), "scan_in": words[2], "scan_out": words[3], "flops": []}
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


# NETLISTS

def read_netlist(paths):
    modules = {}
    masters = {}
    scan_flops = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for port in declaration.group(5).split(","):
                    ports[port.strip()] = (declaration.group(1), width)
            modules[name] = ports
            scan_flops[name] = 0
            for instance in INSTANCE.finditer(body):
                master = instance.group(1)
                if master not in KEYWORDS:
                    masters[master] = masters.get(master, 0) + 1
                    scan_flops[name] += master.startswith("SDF")
    return modules, masters, scan_flops


def read_kit_models(directory):
    """Port lists of the kit's models, by module name."""
    models = {}
    files = sorted(path for path in glob.glob(os.path.join(directory, "*.v"))
                   if os.path.basename(path).startswith("asap7sc7p5t_") or os.path.basename(path) == "empty.v")
    for path in files:
        with open(path) as model:
            text = model.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(4)
            order = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            models[name] = [(port, direction.get(port, "input")) for port in order]
    return files, models


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


# GENERATED FILES

def write_kit_copy(files, out_dir):
    """Run-time copy of the kit's models with every module renamed, so that
    wrappers of the netlist's names can stand in front of them."""
    path = os.path.join(out_dir, "kit_cells.v")
    with open(path, "w") as copy:
        for source in files:
            with open(source) as model:
                copy.write(re.sub(r"(\bmodule\s+\w+)", r"\1" + KIT_SUFFIX, model.read()))
            copy.write("\n")
    return path


def write_wrappers(masters, models, provided, out_dir):
    path = os.path.join(out_dir, "cell_wrappers.v")
    missing = []
    with open(path, "w") as wrappers:
        wrappers.write("`timescale 1ns/1ps\n")
        for master in sorted(masters):
            if master in provided:
                continue
            match = CELL_NAME.match(master)
            kit_name = f"{match.group(1)}_ASAP7_75t_{KIT_VT}" if match else None
            if kit_name not in models:
                missing.append(master)
                continue
            ports = models[kit_name]
            wrappers.write(f"module {master} ({', '.join(port for port, _ in ports)});\n")
            for port, direction in ports:
                wrappers.write(f"  {direction} {port};\n")
            # Flop outputs change a little after the edge, so that a register
            # whose clock comes later in zero-delay time still takes the old value.
            delayed = FLOP_CELL.match(master) is not None
            connections = []
            for port, direction in ports:
                if direction == "output" and delayed:
                    wrappers.write(f"  wire {port}_at_edge;\n")
                    wrappers.write(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_at_edge;\n")
                    connections.append(f".{port}({port}_at_edge)")
                else:
                    connections.append(f".{port}({port})")
            if ports:
                wrappers.write(f"  {kit_name}{KIT_SUFFIX} kit_model ({', '.join(connections)});\n")
            wrappers.write("endmodule\n\n")
    return path, missing


def chain_pattern(index, bits):
    """0011 repeated, then a marker that carries the chain index, so that a
    wrong length, a reordered or a crossed chain all change what comes out."""
    marker = "111" + format(index, "08b") + "0"
    body = ("0011" * bits)[:bits - len(marker)]
    return body[:len(body) // 2] + marker + body[len(body) // 2:]


def write_bench(top, ports, chains, clocks, scan_enable, scan_in, scan_out, pattern_bits, out_dir,
                enable_lead_ns=SHIFT_PERIOD_NS):
    width = ports[scan_in][1]
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + pattern_bits
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int PATTERN_BITS = {pattern_bits};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  // CHAINS: length, inversion and pattern of each scan port")
    lines.append("  int length [CHAINS];")
    lines.append("  logic inverted [CHAINS];")
    lines.append("  logic [PATTERN_BITS-1:0] pattern [CHAINS];")
    lines.append("  initial begin")
    for index in range(width):
        chain = chains[index]
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    inverted[{index}] = 1'b{chain['length'] % 2};")
        lines.append(f"    pattern[{index}] = {pattern_bits}'b{chain_pattern(index, pattern_bits)};")
    lines.append("  end")
    lines.append("")
    lines.append("  // DESIGN")
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  logic {scan_enable} = 1'b0;")
    lines.append(f"  logic [{width - 1}:0] {scan_in} = '0;")
    lines.append(f"  wire [{width - 1}:0] {scan_out};")
    connections = []
    for port, (direction, port_width) in ports.items():
        if port in clocks or port in (scan_enable, scan_in, scan_out):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({port_width}'b0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // SHIFT CLOCK")
    lines.append("  // Scan enable rises first, and the clocks start once it has settled.")
    half = SHIFT_PERIOD_NS / 2
    lines.append(f"  initial #1 {scan_enable} = 1'b1;")
    for clock in clocks:
        lines.append(f"  initial begin")
        lines.append(f"    #{1 + enable_lead_ns - half};")
        lines.append(f"    forever #{half} {clock} = !{clock};")
        lines.append(f"  end")
    lines.append("")
    lines.append("  // SCAN ENABLE RULE")
    lines.append("  // The layout's constraints give scan enable a whole shift period to")
    lines.append("  // reach its flops, so it must not change closer than that to an edge.")
    lines.append("  realtime enable_changed = 0.0;")
    lines.append(f"  always @({scan_enable}) enable_changed = $realtime;")
    for clock in clocks:
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f"    assert ($realtime - enable_changed >= {SHIFT_PERIOD_NS}) else")
        lines.append(f"      $error(\"SCAN SHIFT FAIL: scan enable changed %0.1f ns before an edge of {clock}\", $realtime - enable_changed);")
        lines.append("  end")
    lines.append("")
    lines.append("  // SHIFT AND COMPARE")
    lines.append("  // Bit c of a pattern is driven before edge c + 1 and leaves the")
    lines.append("  // chain after edge c + length, so it is compared then.")
    lines.append("  int failures [CHAINS];")
    lines.append("  int first_failure [CHAINS];")
    lines.append("  logic [PATTERN_BITS-1:0] seen [CHAINS];")
    lines.append("  int failed_chains;")
    lines.append("  int flops;")
    lines.append("  logic expected;")
    lines.append("  initial begin")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      failures[chain] = 0;")
    lines.append("      first_failure[chain] = -1;")
    lines.append("      seen[chain] = '0;")
    lines.append(f"      {scan_in}[chain] = pattern[chain][PATTERN_BITS-1];")
    lines.append("    end")
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append(f"      @(posedge {clocks[0]});")
    lines.append(f"      #{half / 2};")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin")
    lines.append("          expected = pattern[chain][PATTERN_BITS-1-(cycle-length[chain])] ^ inverted[chain];")
    lines.append(f"          seen[chain][PATTERN_BITS-1-(cycle-length[chain])] = {scan_out}[chain];")
    lines.append(f"          if ({scan_out}[chain] !== expected) begin")
    lines.append("            failures[chain]++;")
    lines.append("            if (first_failure[chain] < 0) first_failure[chain] = cycle - length[chain];")
    lines.append("          end")
    lines.append("        end")
    lines.append("        if (cycle < PATTERN_BITS) begin")
    lines.append(f"          {scan_in}[chain] = pattern[chain][PATTERN_BITS-1-cycle];")
    lines.append("        end else begin")
    lines.append(f"          {scan_in}[chain] = 1'b0;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("    failed_chains = 0;")
    lines.append("    flops = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      flops += length[chain];")
    lines.append("      if (failures[chain] == 0) begin")
    lines.append("        $display(\"PASS chain %0d: %0d flops, %s, pattern out after exactly %0d edges\",")
    lines.append("                 chain, length[chain], inverted[chain] ? \"inverting\" : \"not inverting\", length[chain]);")
    lines.append("      end else begin")
    lines.append("        failed_chains++;")
    lines.append("        $display(\"FAIL chain %0d: %0d flops, %0d of %0d bits wrong from bit %0d; expected %b, got %b\",")
    lines.append("                 chain, length[chain], failures[chain], PATTERN_BITS, first_failure[chain],")
    lines.append("                 pattern[chain] ^ {PATTERN_BITS{inverted[chain]}}, seen[chain]);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"FIGURE scan_chains %0d\", CHAINS);")
    lines.append("    $display(\"FIGURE scan_flops %0d\", flops);")
    lines.append("    $display(\"FIGURE shift_cycles %0d\", CYCLES);")
    lines.append("    if (failed_chains == 0) begin")
    lines.append("      $display(\"SCAN SHIFT PASS: %0d chains, %0d flops\", CHAINS, flops);")
    lines.append("    end else begin")
    lines.append("      $error(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed_chains, CHAINS);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = os.path.join(out_dir, "scan_shift_tb.sv")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return path, cycles


# COMMANDS

def bench(args):
    os.makedirs(args.out, exist_ok=True)
    modules, masters, scan_flops = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"SCAN SHIFT FAIL: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    ports = modules[args.top]
    for port in [args.scan_enable, args.scan_in, args.scan_out] + args.clock:
        if port not in ports:
            print(f"SCAN SHIFT FAIL: {args.top} has no port {port}")
            return 1
    width = ports[args.scan_in][1]

    # Expected chains: the level's own list, then every other port through a
    # partition, port p taking the partition's chain p modulo its count.
    chains = {}
    own = read_chains(args.chains)
    chains.update(own)
    partition_ports = [index for index in range(width) if index not in own]
    if partition_ports:
        if not args.partition_chains or not args.partition:
            print(f"SCAN SHIFT FAIL: scan ports {partition_ports[0]}..{partition_ports[-1]} are not in {args.chains}"
                  " and no partition chain list and netlist were given")
            return 1
        if args.partition not in modules:
            print(f"SCAN SHIFT FAIL: no netlist of the partition {args.partition}")
            return 1
        inner = read_chains(args.partition_chains)
        for index in partition_ports:
            chains[index] = inner[index % len(inner)]
    if sorted(chains) != list(range(width)):
        print(f"SCAN SHIFT FAIL: chain lists cover {len(chains)} of {width} scan ports")
        return 1

    # Every scan flop of each netlist must lie on a listed chain.
    for name, listing in [(args.top, own)] + ([(args.partition, inner)] if partition_ports else []):
        listed = sum(chain["length"] for chain in listing.values())
        if listed != scan_flops[name]:
            print(f"SCAN SHIFT FAIL: {name} has {scan_flops[name]} scan flops and {listed} on its listed chains")
            return 1
        print(f"NOTE {name}: {listed} scan flops, all on its {len(listing)} listed chains")

    kit_files, models = read_kit_models(args.kit_models)
    provided = module_names(args.model) | set(modules)
    kit_copy = write_kit_copy(kit_files, args.out)
    wrappers, missing = write_wrappers(masters, models, provided, args.out)
    if missing:
        print(f"SCAN SHIFT FAIL: no model for {len(missing)} cells, such as {' '.join(missing[:5])}")
        return 1
    tb, cycles = write_bench(args.top, ports, chains, args.clock, args.scan_enable, args.scan_in, args.scan_out,
                             args.pattern_bits, args.out, args.enable_lead)
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in [kit_copy, wrappers] + args.model + args.netlist + [tb]:
            listing.write(os.path.abspath(path) + "\n")
    print(f"NOTE bench for {width} chains of {args.top}, {cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns, in {args.out}")
    return 0


def judge(args):
    if not os.path.exists(args.log):
        print(f"SCAN SHIFT FAIL: not run, no log {args.log}")
        return 1
    with open(args.log) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("PASS chain", "FAIL chain", "FIGURE")):
            print(line)
    verdict = [line for line in lines if "SCAN SHIFT PASS" in line or "SCAN SHIFT FAIL" in line]
    failures = [line for line in verdict if "SCAN SHIFT FAIL" in line]
    if args.status != 0 or not verdict or failures or "SCAN SHIFT PASS" not in verdict[-1]:
        reason = (failures or verdict)[0].strip() if verdict else \
            f"the simulation ended with status {args.status} and no verdict"
        print(f"SCAN SHIFT FAIL: {reason.split('SCAN SHIFT FAIL:')[-1].strip()} ({args.log})")
        return 1
    print(verdict[-1][verdict[-1].index("SCAN SHIFT PASS"):])
    return 0


def damage(args):
    """Copy of a netlist with one scan connection cut or two swapped."""
    with open(args.netlist) as netlist:
        text = netlist.read()
    flops = read_chains(args.chains)[args.chain]["flops"]
    names = [flops[len(flops) // 3], flops[len(flops) // 3 + 2]]
    connection = {}
    for name in names:
        plain = name.replace("\\", "")
        verilog = plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain
        match = re.search(r"\b\w+\s+" + re.escape(verilog) + r"\s+\((.*?)\);", text, re.S)
        if not match:
            print(f"no instance {name} in {args.netlist}")
            return 1
        si = re.search(r"\.SI\(([^)]*)\)", match.group(0))
        connection[name] = (match.start(0), match.end(0), si.group(1))
    first, second = names
    replacements = {first: connection[second][2], second: connection[first][2]}
    if args.kind == "cut":
        replacements = {first: ""}
    for name in sorted(replacements, key=lambda item: -connection[item][0]):
        start, end, _ = connection[name]
        instance = re.sub(r"\.SI\([^)]*\)", f".SI({replacements[name]})", text[start:end])
        text = text[:start] + instance + text[end:]
    with open(args.out, "w") as damaged:
        damaged.write(text)
    print(f"NOTE {args.kind} at {' and '.join(replacements)} of chain {args.chain}, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench", help="write the bench, the cell wrappers and the file list")
    make.add_argument("--top", required=True)
    make.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    make.add_argument("--chains", required=True, help="the level's chain list")
    make.add_argument("--partition", help="partition module whose chains the level's other scan ports pass through")
    make.add_argument("--partition-chains")
    make.add_argument("--model", action="append", default=[], help="own models of macros and cells")
    make.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    make.add_argument("--clock", action="append", required=True)
    make.add_argument("--scan-enable", default="scan_en")
    make.add_argument("--scan-in", default="scan_in")
    make.add_argument("--scan-out", default="scan_out")
    make.add_argument("--pattern-bits", type=int, default=40)
    make.add_argument("--enable-lead", type=float, default=SHIFT_PERIOD_NS,
                      help="ns from the rise of scan enable to the first clock edge")
    make.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, default=0)
    bad = commands.add_parser("damage", help="write a netlist with a broken chain")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--chains", required=True)
    bad.add_argument("--chain", type=int, default=0)
    bad.add_argument("--kind", choices=["swap", "cut"], default="swap")
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"bench": bench, "judge": judge, "damage": damage}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
