#!/usr/bin/env python3
# Scan shift simulation of a rie_top netlist, one result line for each chain

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys

CHAINS = 8
PERIOD_NS = 40


def fail_setup(message):
    print(f"scan-shift: FAIL setup: {message}")
    sys.exit(2)


# Liberty: pin directions, output functions and clock gates
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = {"pins": {}, "functions": {}, "gate": False, "gate_clock": None}
                cells[match.group(1)] = cell
                cell_depth = depth + 1
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
                if match and pin is None and depth == cell_depth:
                    pin = match.group(1)
                    pin_depth = depth + 1
                elif pin is not None and depth == pin_depth:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r'(?:state_)?function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["functions"][pin] = match.group(1).strip()
                    if re.match(r'clock_gate_clock_pin\s*:\s*"?true', text):
                        cell["gate_clock"] = pin
                elif depth == cell_depth and text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


# Netlist: ports, instances and assigns of a flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens_of(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    words = tokens_of(path)
    ports = {}
    instances = {}
    aliases = {}
    position = 0

    def name_at(index):
        word = words[index]
        return ("\\" + word[1:], index + 1) if word.startswith("\\") else (word, index + 1)

    def expression(index):
        # A net, a bit of a bus, a constant or a concatenation; returns a list of bits
        if words[index] == "{":
            bits = []
            index += 1
            while words[index] != "}":
                part, index = expression(index)
                bits += part
                if words[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in words[index]:
            return [words[index]], index + 1
        name, index = name_at(index)
        if index < len(words) and words[index] == "[":
            high = int(words[index + 1])
            if words[index + 2] == ":":
                low = int(words[index + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
            return [f"{name}[{high}]"], index + 3
        if name in ports and ports[name][1] > 1:
            high, low = ports[name][2], ports[name][3]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(words) - 1 and (words[position], words[position + 1]) != ("module", "rie_top"):
        position += 1
    if position >= len(words) - 1:
        raise ValueError("no module rie_top")
    while words[position] != ";":
        position += 1
    position += 1
    while position < len(words) and words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            high = low = 0
            width = 1
            if words[position] == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                width = abs(high - low) + 1
                position += 5
            while True:
                name, position = name_at(position)
                if word != "wire":
                    ports[name] = (word, width, high, low)
                if words[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, source in zip(left, right):
                aliases[target] = source
            position += 1
        else:
            cell = word
            name, position = name_at(position + 1)
            if words[position] != "(":
                raise ValueError(f"unexpected {words[position]!r} after instance {name}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = expression(position)
                position += 1
            instances[name] = (cell, pins)
            position += 2
    return ports, instances, aliases


def port_bits(ports, direction):
    bits = set()
    for name, (kind, width, high, low) in ports.items():
        if kind != direction:
            continue
        if width == 1 and high == low == 0:
            bits.add(name)
        else:
            step = -1 if high >= low else 1
            bits.update(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return bits


def follow_kind(cell, pin, library):
    """Kind of an output pin: buffer or inverter with its input, scan flop, clock gate or other"""
    info = library.get(cell)
    if info is None:
        return ("unknown", None)
    inputs = [name for name, kind in info["pins"].items() if kind == "input"]
    function = info["functions"].get(pin, "").replace(" ", "")
    if info["gate"]:
        return ("gate", info["gate_clock"])
    if "SCD" in info["pins"] and "SCE" in info["pins"]:
        if pin == "Q":
            return ("flop", False)
        if pin == "Q_N":
            return ("flop", True)
    if function in inputs:
        return ("buffer", (function, False))
    match = re.fullmatch(r"\(?!\(?(\w+)\)?\)?", function)
    if match and match.group(1) in inputs:
        return ("buffer", (match.group(1), True))
    return ("other", None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spoil", metavar="KIND:CHAIN",
                        help="write a copy of the netlist with one register of CHAIN spoiled, then stop: "
                             "data takes its scan data from two registers back, enable has its scan enable low")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None and arguments.spoil is None:
            fail_setup(f"{tool} is not on the PATH")
    for path in (arguments.netlist, arguments.liberty, arguments.models):
        if not os.path.isfile(path):
            fail_setup(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    library = read_liberty(arguments.liberty)
    try:
        ports, instances, aliases = read_netlist(arguments.netlist)
    except (ValueError, IndexError) as error:
        fail_setup(f"cannot parse {arguments.netlist}: {error}")
    with open(arguments.models) as models:
        own_models = set(re.findall(r"^\s*module\s+(\w+)", models.read(), flags=re.M))

    # Every cell needs a model: a Liberty function on each output, or one of our own
    for cell in sorted({cell for cell, _ in instances.values()}):
        if cell in own_models:
            continue
        info = library.get(cell)
        if info is None:
            fail_setup(f"cell {cell} is neither in {arguments.liberty} nor in {arguments.models}")
        missing = [pin for pin, kind in info["pins"].items() if kind == "output" and pin not in info["functions"]]
        if missing:
            fail_setup(f"cell {cell} has no function on {', '.join(missing)} and no model of our own")

    def source_of(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Drivers and scan data loads of every net
    drivers = {}
    scan_loads = {}
    for name, (cell, pins) in instances.items():
        directions = library.get(cell, {"pins": {}})["pins"]
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
            if pin == "SCD" and cell in library:
                for bit in bits:
                    scan_loads.setdefault(source_of(bit), []).append(name)
    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")
    scan_flops = {name for name, (cell, _) in instances.items()
                  if cell in library and {"SCD", "SCE"} <= set(library[cell]["pins"])}

    clock_roots = {}

    def clock_root(net):
        seen = []
        while True:
            net = source_of(net)
            if net in clock_roots:
                root = clock_roots[net]
                break
            seen.append(net)
            if net in inputs:
                root = net
                break
            if net not in drivers or len(seen) > 64:
                root = None
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            kind, detail = follow_kind(cell, pin, library)
            if kind == "gate" and detail in pins:
                net = pins[detail][0]
            elif kind == "buffer":
                net = pins[detail[0]][0]
            else:
                root = None
                break
        for net in seen:
            clock_roots[net] = root
        return root

    # Trace each chain back from scan_out[i] through buffers and the scan data pins
    chains = []
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "invert": False, "error": None, "clock": None}
        chains.append(chain)
        start = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        if net not in outputs or start not in inputs:
            chain["error"] = f"the netlist has no port {net} or {start}"
            continue
        visited = set()
        while True:
            net = source_of(net)
            if net in visited:
                chain["error"] = f"loop at net {net}"
                break
            visited.add(net)
            if net in inputs:
                if net != start:
                    chain["error"] = f"reaches {net}, not {start}"
                break
            if net not in drivers:
                chain["error"] = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            kind, detail = follow_kind(cell, pin, library)
            if kind == "flop":
                chain["flops"].append(name)
                chain["invert"] ^= detail
                net = pins["SCD"][0] if pins.get("SCD") else None
                if net is None:
                    chain["error"] = f"{name} has no scan data net"
                    break
                loads = scan_loads.get(source_of(net), [])
                if len(loads) > 1:
                    chain["error"] = f"net {net} feeds the scan data of {len(loads)} registers"
                    break
            elif kind == "buffer":
                chain["invert"] ^= detail[1]
                net = pins[detail[0]][0]
            else:
                chain["error"] = f"stops at {cell} {name} (pin {pin})"
                break
        if chain["error"] is None:
            clocks = {clock_root(instances[name][1]["CLK"][0]) for name in chain["flops"]}
            if len(clocks) != 1 or None in clocks:
                chain["error"] = f"registers on clocks {sorted(str(clock) for clock in clocks)}"
            else:
                chain["clock"] = clocks.pop()

    stitched = set()
    for chain in chains:
        stitched.update(chain["flops"])
    left_out = scan_flops - stitched

    if arguments.spoil is not None:
        kind, _, index = arguments.spoil.partition(":")
        if kind not in ("data", "enable") or not index.isdigit() or int(index) >= CHAINS:
            fail_setup(f"--spoil takes data:CHAIN or enable:CHAIN, not {arguments.spoil}")
        spoil(arguments, kind, chains[int(index)], instances)
        return

    # Patterns: a single one walking the whole chain, then pseudo-random bits, each as long as the chain
    generator = random.Random(1)
    simulated = [chain for chain in chains if chain["error"] is None and chain["flops"]]
    for chain in simulated:
        length = len(chain["flops"])
        chain["pattern"] = [1] + [0] * (length - 1) + [generator.getrandbits(1) for _ in range(length)]
        with open(os.path.join(arguments.work, f"pattern_{chain['index']}.mem"), "w") as memory:
            memory.write("\n".join(str(bit) for bit in chain["pattern"]) + "\n")

    results = {}
    if simulated:
        results = simulate(arguments, ports, simulated)

    failed = 0
    print(f"{'chain':<6} {'clock':<11} {'length':>6}  result")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        if chain["error"] is not None:
            result = f"FAIL, length not found: {chain['error']}"
        elif not chain["flops"]:
            result = "FAIL, length not found: no register between the ports"
        elif index not in results:
            result = "FAIL, no result from the simulation"
        else:
            checked, errors, first = results[index]
            if checked != len(chain["pattern"]):
                result = f"FAIL, {checked} of {len(chain['pattern'])} bits compared"
            elif errors:
                result = f"FAIL, {errors} of {checked} bits wrong, first at bit {first}"
            else:
                result = f"pass, {checked} bits returned"
        if not result.startswith("pass"):
            failed += 1
        clock = chain["clock"] or "-"
        shown = length if length and chain["error"] is None else "-"
        print(f"{index:<6} {clock:<11} {shown:>6}  {result}")
    if left_out:
        failed += 1
        print(f"FAIL: {len(left_out)} of {len(scan_flops)} scan registers are on no chain, "
              f"for example {sorted(left_out)[0]}")
    else:
        print(f"all {len(scan_flops)} scan registers are on a chain")
    print(f"scan-shift: {CHAINS + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def simulate(arguments, ports, chains):
    work = arguments.work
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {cells}"],
        "yosys", arguments.timeout, work)

    domains = {}
    for chain in chains:
        domains.setdefault(chain["clock"], []).append(chain)
    held = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_fabric_n": 1}
    missing = [name for name in held if name not in ports]
    if missing:
        fail_setup(f"the netlist has no port {', '.join(missing)}")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (kind, width, high, low) in ports.items():
        vector = f"[{high}:{low}] " if width > 1 or high != low else ""
        if kind == "input":
            lines.append(f"  logic {vector}{name} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  rie_top dut ({', '.join(connections)});")

    for chain in chains:
        index = chain["index"]
        size = len(chain["pattern"])
        lines += [f"  logic pattern_{index} [0:{size - 1}];",
                  f"  int checked_{index} = 0, errors_{index} = 0, first_{index} = -1;"]

    lines.append("  initial begin")
    for chain in chains:
        lines.append(f"    $readmemb(\"{os.path.join(work, 'pattern_' + str(chain['index']) + '.mem')}\", "
                     f"pattern_{chain['index']});")
    lines.append("    #100;")
    half = PERIOD_NS // 2
    for clock, members in domains.items():
        cycles = max(len(chain["pattern"]) + len(chain["flops"]) for chain in members)
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for chain in members:
            index = chain["index"]
            size = len(chain["pattern"])
            lines.append(f"      scan_in[{index}] = cycle < {size} ? pattern_{index}[cycle] : 1'b0;")
        lines.append(f"      #{half} {clock} = 1'b1;")
        lines.append("      #1;")
        for chain in members:
            index = chain["index"]
            length = len(chain["flops"])
            size = len(chain["pattern"])
            expected = f"(pattern_{index}[cycle + 1 - {length}] ^ 1'b{int(chain['invert'])})"
            lines += [f"      if (cycle + 1 >= {length} && cycle + 1 - {length} < {size}) begin",
                      f"        checked_{index}++;",
                      f"        if (scan_out[{index}] !== {expected}) begin",
                      f"          if (errors_{index} == 0) first_{index} = cycle + 1 - {length};",
                      f"          errors_{index}++;",
                      "        end",
                      "      end"]
        lines.append(f"      #{half - 1} {clock} = 1'b0;")
        lines.append("    end")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"CHAIN {index} checked %0d errors %0d first %0d\", "
                     f"checked_{index}, errors_{index}, first_{index});")
    lines += ["    $display(\"SCAN DONE\");", "    $finish;", "  end", "endmodule"]
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as output:
        output.write("\n".join(lines) + "\n")

    # Warnings do not stop the build, because the cells from Liberty carry unused internal nets. The
    # generated code is large and runs briefly, so it is compiled with light optimization.
    build = os.path.join(work, "obj")
    threads = os.environ.get("SCAN_THREADS", "4")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "-j", threads, "--output-groups", threads,
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--Mdir", build, "-o", "scan_shift",
         cells, arguments.models, arguments.netlist, bench],
        "verilator", arguments.timeout, work)
    output = run([os.path.join(build, "scan_shift")], "simulation", arguments.timeout, work)

    results = {}
    done = False
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) checked (\d+) errors (\d+) first (-?\d+)", line.strip())
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.strip() == "SCAN DONE":
            done = True
    if not done:
        fail_setup("the simulation did not finish, see " + os.path.join(work, "simulation.log"))
    return results


def run(command, label, timeout, work):
    log = os.path.join(work, f"{label}.log")
    # A session of its own, so that a time-out also ends the compilers that Verilator starts
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail_setup(f"{label} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail_setup(f"{label} did not start: {error}")
    if process.returncode != 0:
        fail_setup(f"{label} exited with {process.returncode}, see {log}")
    with open(log) as output:
        return output.read()


def spoil(arguments, kind, chain, instances):
    if chain["error"] is not None or len(chain["flops"]) < 8:
        fail_setup(f"chain {chain['index']} cannot be spoiled: {chain['error'] or 'too short'}")
    middle = len(chain["flops"]) // 2
    victim = chain["flops"][middle]
    if kind == "data":
        skipped = chain["flops"][middle + 1]
        source = instances[skipped][1]["SCD"][0]
        pin, net = "SCD", source + " " if source.startswith("\\") else source
        change = f"takes its scan data from {source}, so {skipped} drops out"
    else:
        pin, net = "SCE", "1'b0"
        change = "has its scan enable tied low"
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s+\([^;]*?\." + pin + r"\()[^()]*\)", re.S)
    spoiled, count = pattern.subn(lambda match: match.group(1) + net + ")", text, count=1)
    if count != 1:
        fail_setup(f"pin {pin} of {victim} was not found in {arguments.netlist}")
    output = os.path.join(arguments.work, "spoiled.v")
    with open(output, "w") as netlist:
        netlist.write(spoiled)
    print(f"chain {chain['index']}: {victim} {change}, written to {output}")


if __name__ == "__main__":
    main()
