#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

NAME = "scan_shift"
EXTRA_CYCLES = 32


class CheckError(Exception):
    pass


def fail(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


# SCAN CHAIN ORDER

def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if match:
            index, clock, scan_in, scan_out, length = match.groups()
            if not int(index) == int(scan_in) == int(scan_out) == len(chains):
                raise CheckError(f"{path}:{number}: chain out of order: {line}")
            current = {"index": int(index), "clock": clock, "length": int(length), "flops": []}
            chains.append(current)
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip())
        elif line.startswith("excluded "):
            current = None
        else:
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


# NETLIST

def identifier(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path, top, copy):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    ports = {}
    wires = set()
    instances = []
    aliases = []
    statements = []
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for name in names.split(","):
                if kind == "wire":
                    wires.add(identifier(name))
                else:
                    ports[identifier(name)] = (kind, width)
            statements.append((statement, None))
            continue
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
        if assign:
            aliases.append((identifier(assign.group(1)), identifier(assign.group(2))))
            statements.append((statement, None))
            continue
        cell = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement)
        if not cell:
            raise CheckError(f"{path}: unreadable statement: {statement[:120]}")
        master, name, connections = cell.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = identifier(net)
        instances.append((master, identifier(name), pins))
        statements.append((statement, (master, name, connections)))

    # write_verilog can give an instance the name of a net (the scan enable
    # tree does), which the simulator refuses, so the copy renames it.
    taken = wires | set(ports)
    renamed = 0
    with copy.open("w") as out:
        out.write(f"module {top} ({match.group(1)});\n")
        for statement, cell in statements:
            if cell and identifier(cell[1]) in taken:
                master, name, connections = cell
                statement = f"{master} \\{identifier(name)}__cell ({connections})"
                renamed += 1
            out.write(f" {statement} ;\n")
        out.write("endmodule\n")
    return ports, instances, aliases, renamed


# STRUCTURAL TRACE

def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV)", master) is not None


def trace_chains(chains, instances, aliases):
    """Walks each chain from scan_in through buffers and inverters, and
    counts the flops and the inversions along the way."""
    group = {}

    def root(net):
        while group.get(net, net) != net:
            net = group[net]
        return net

    for left, right in aliases:
        group[root(left)] = root(right)

    loads = {}
    for master, name, pins in instances:
        if master.startswith("SDF") and "SI" in pins:
            loads.setdefault(root(pins["SI"]), []).append(("flop", name, pins))
        elif is_buffer(master) and "A" in pins:
            loads.setdefault(root(pins["A"]), []).append(("inverter" if master.startswith("INV") else "buffer", name, pins))

    results = []
    for chain in chains:
        index = chain["index"]
        net = root(f"scan_in[{index}]")
        flops = 0
        inversions = 0
        fault = ""
        seen = set()
        while True:
            reached = []
            pending = [(net, 0)]
            while pending:
                current, parity = pending.pop()
                if current == root(f"scan_out[{index}]"):
                    reached.append(("port", None, parity))
                for kind, name, pins in loads.get(current, []):
                    if kind == "flop":
                        reached.append(("flop", name, parity, pins))
                    elif "Y" in pins:
                        pending.append((root(pins["Y"]), parity ^ (kind == "inverter")))
            flop_hits = [hit for hit in reached if hit[0] == "flop"]
            if len(flop_hits) > 1:
                fault = f"forks into {len(flop_hits)} scan inputs after {flops} flops"
                break
            if not flop_hits:
                if not any(hit[0] == "port" for hit in reached):
                    fault = f"ends after {flops} flops without reaching scan_out[{index}]"
                else:
                    inversions += [hit for hit in reached if hit[0] == "port"][0][2]
                break
            _, name, parity, pins = flop_hits[0]
            if name in seen:
                fault = f"loops back to {name}"
                break
            seen.add(name)
            flops += 1
            inversions += parity + 1
            if "QN" not in pins:
                fault = f"{name} drives nothing"
                break
            net = root(pins["QN"])
        results.append({"flops": flops, "inversions": inversions, "fault": fault})
    return results


# CELL MODELS

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(work, library, masters, connected):
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    used = {match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))}
    libraries = []
    for flavour in sorted(used):
        found = sorted(library.glob(f"asap7sc7p5t_*_{flavours[flavour]}_TT_nldm_*.lib*"))
        found = [path for path in found if "FAKE" not in path.name]
        if not found:
            raise CheckError(f"no TT Liberty for the {flavours[flavour]} cells in {library}")
        libraries += found

    # ICG cells have no function that Yosys reads, so they get the model below.
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {models}\n"
    (work / "cells.ys").write_text(script)
    run = subprocess.run(["yosys", "-q", "-l", str(work / "cells.yosys.log"), "-s", str(work / "cells.ys")],
                         capture_output=True, text=True)
    if run.returncode != 0 or not models.exists():
        raise CheckError(f"yosys could not model the cells: {(run.stderr or run.stdout).strip()[-300:]}")

    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), flags=re.M))
    extra = []
    for master in sorted(masters):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master in modelled or master == "fakeram7_64x256":
            continue
        elif master not in connected:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for {master}")
    (work / "extra_cells.v").write_text("".join(extra))
    return [models, work / "extra_cells.v"]


# TESTBENCH

def testbench(path, top, ports, chains, patterns, clocks):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    held = {"rst_n": "1'b1", "presetn": "1'b1", "scan_en": "1'b1"}
    connections = []
    for name, (kind, width) in sorted(ports.items()):
        if name in ("clk", "pclk", "scan_in", "scan_out"):
            continue
        if kind == "input":
            value = held.get(name, f"{width}'b0")
            connections.append(f"    .{name}({value})")
    for name in ("clk", "pclk"):
        lines.append(f"  reg {name} = 1'b0;")
    width = ports["scan_in"][1]
    lines.append(f"  reg [{width - 1}:0] scan_in = {width}'b0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["index"]]))
        lines.append(f"  reg [{len(bits) - 1}:0] pattern_{chain['index']} = {len(bits)}'b{bits};")
    connections += ["    .clk(clk)", "    .pclk(pclk)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")

    # One thread for each clock: sample every chain of that clock, apply
    # the next bit, then pulse the clock.
    lines.append("  integer core_cycle, apb_cycle;")
    lines.append("  initial begin")
    lines.append("    #20;")
    lines.append("    fork")
    for clock, (counter, half_period) in clocks.items():
        members = [chain for chain in chains if chain["clock"] == clock]
        if not members:
            continue
        cycles = max(len(patterns[chain["index"]]) for chain in members)
        lines.append(f"      for ({counter} = 0; {counter} < {cycles}; {counter} = {counter} + 1) begin")
        for chain in members:
            index = chain["index"]
            count = len(patterns[index])
            lines.append(f"        $display(\"OUT {index} %0d %b\", {counter}, scan_out[{index}]);")
            lines.append(f"        scan_in[{index}] = {counter} < {count} ? pattern_{index}[{counter}] : 1'b0;")
        lines.append(f"        #{half_period} {clock} = 1'b1;")
        lines.append(f"        #{half_period} {clock} = 1'b0;")
        lines.append("      end")
    lines.append("    join")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# COMPARISON

def measured_lag(samples, pattern, parity):
    """The shortest delay at which the output repeats the pattern with the
    expected polarity, or None."""
    for lag in range(1, len(samples)):
        compared = [(samples[k], pattern[k - lag] ^ parity) for k in range(lag, len(samples))]
        if len(compared) >= EXTRA_CYCLES // 2 and all(value == str(bit) for value, bit in compared):
            return lag
    return None


def main():
    flow_dir = Path(os.environ.get("FLOW_DIR", "build/flow"))
    platform_dir = Path(os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m"))
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("--netlist", type=Path, default=flow_dir / "final.v")
    parser.add_argument("--chains", type=Path, default=flow_dir / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=Path("build/checks-work/scan_shift"))
    parser.add_argument("--library", type=Path, default=platform_dir / "lib" / "NLDM")
    parser.add_argument("--macro-model", type=Path, default=Path("sim/fakeram7_64x256.v"))
    parser.add_argument("--top", default="poyang_rf")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    arguments = parser.parse_args()
    start = time.time()

    for path in (arguments.netlist, arguments.chains, arguments.library, arguments.macro_model):
        if not path.exists():
            fail(f"missing input {path}")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift.vvp", "simulation.log"):
        (work / stale).unlink(missing_ok=True)

    # STRUCTURE
    try:
        chains = read_chains(arguments.chains)
        netlist = work / "netlist.v"
        ports, instances, aliases, renamed = read_netlist(arguments.netlist, arguments.top, netlist)
        for port in ("clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in", "scan_out"):
            if port not in ports:
                raise CheckError(f"the netlist has no port {port}")
        if ports["scan_in"][1] != len(chains) or ports["scan_out"][1] != len(chains):
            raise CheckError(f"{len(chains)} chains listed, the netlist has {ports['scan_in'][1]} scan inputs")
        clocks = {"clk": ("core_cycle", 5), "pclk": ("apb_cycle", 15)}
        for chain in chains:
            if chain["clock"] not in clocks:
                raise CheckError(f"chain {chain['index']} is on unknown clock {chain['clock']}")
        traces = trace_chains(chains, instances, aliases)
        masters = {master for master, _, _ in instances}
        connected = {master for master, _, pins in instances if pins}
        models = cell_models(work, arguments.library, masters, connected)
    except CheckError as error:
        fail(str(error))
    except (OSError, ValueError, KeyError) as error:
        fail(f"could not read the inputs: {error}")
    if renamed:
        print(f"{NAME}: {renamed} instances that share a net's name renamed in {netlist}")

    # PATTERN
    # Each chain shifts a random pattern of its own length and 32 bits more.
    # The flops start unknown, so only the last 32 bits out are compared,
    # and each of them has passed every flop of the chain.
    generator = random.Random(arguments.seed)
    patterns = {}
    for chain in chains:
        patterns[chain["index"]] = [generator.randint(0, 1) for _ in range(chain["length"] + EXTRA_CYCLES)]
    bench = work / "scan_shift_tb.v"
    testbench(bench, arguments.top, ports, chains, patterns, clocks)

    # SIMULATION
    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2005", "-o", str(binary), "-s", "scan_shift_tb",
                       str(bench), str(netlist), str(arguments.macro_model)] + [str(path) for path in models]
    try:
        run = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
        (work / "compile.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not binary.exists():
            fail(f"iverilog stopped: {(run.stderr or run.stdout).strip().splitlines()[-1:]}")
        run = subprocess.run(["vvp", "-n", str(binary.resolve())], capture_output=True, text=True,
                             timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {arguments.timeout} s")
    except OSError as error:
        fail(f"could not run the simulator: {error}")
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "DONE" not in run.stdout.split():
        fail(f"the simulation stopped early (exit {run.returncode}), see {work / 'simulation.log'}")

    samples = {chain["index"]: {} for chain in chains}
    for line in run.stdout.splitlines():
        if line.startswith("OUT "):
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("0", "1", "x", "z"):
                fail(f"unreadable simulation line: {line}")
            samples[int(fields[1])][int(fields[2])] = fields[3]

    # JUDGEMENT
    faults = []
    for chain, trace in zip(chains, traces):
        index = chain["index"]
        length = chain["length"]
        pattern = patterns[index]
        stream = [samples[index].get(cycle, "?") for cycle in range(len(pattern))]
        parity = trace["inversions"] % 2
        tail = stream[length:]
        expected = [str(pattern[cycle - length] ^ parity) for cycle in range(length, len(pattern))]
        unknown = sum(value not in ("0", "1") for value in tail)
        wrong = sum(value != bit for value, bit in zip(tail, expected))
        detail = f"chain {index} ({chain['clock']}, {length} flops, {trace['inversions']} inversions)"
        if trace["fault"]:
            detail += f", structure {trace['fault']}"
        if wrong == 0 and not trace["fault"] and trace["flops"] == length:
            print(f"{NAME}: chain {index} on {chain['clock']}: {length} flops, {trace['inversions']} inversions, "
                  f"{len(tail)} bits out as shifted in")
            continue
        lag = measured_lag(stream, pattern, parity) if unknown < len(tail) else None
        seen = f"output repeats the input after {lag} cycles" if lag else "no delayed copy of the input seen"
        faults.append(f"{detail}: {wrong} of {len(tail)} bits wrong, {unknown} unknown, {seen}")
        print(f"{NAME}: {faults[-1]}")

    flops = sum(chain["length"] for chain in chains)
    lengths = [chain["length"] for chain in chains]
    seconds = time.time() - start
    if faults:
        print(f"{NAME}: FAIL {len(faults)} of {len(chains)} chains broken ({flops} flops listed, {seconds:.0f} s)")
        sys.exit(1)
    print(f"{NAME}: PASS {len(chains)} chains, {flops} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"every bit out equal to the bit in after its chain's inversions ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
