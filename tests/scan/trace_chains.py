#!/usr/bin/env python3
"""Scan chain tracer for the scan shift simulation."""

import argparse
import glob
import json
import os
import re
import sys

CHAIN_COUNT = 16

# Cells simulated by the behavioural models in cells.v, by family
SEQUENTIAL = {
    "SDFH": "scan_model_sdfh",
    "DFFHQN": "scan_model_dffhqn",
    "DFFASRHQN": "scan_model_dffasrhqn",
    "DLL": "scan_model_dll",
    "ICG": "scan_model_icg",
}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

CELL_PATTERN = re.compile(r"^(.*?)(x[0-9p]+\w*)?_ASAP7_75t_(L|R|SL)$")


def fail(text):
    print(f"trace_chains: ERROR {text}")
    sys.exit(2)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_kit_ports(kit_dir):
    """Port names and directions of every combinational kit cell (RVT)."""
    ports = {}
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    files = [f for f in files if "_SEQ_" not in f]
    if not files:
        fail(f"no kit cell models in {kit_dir}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
            name, _, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            ports[name] = directions
    return files, ports


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    top, _, body = module.groups()

    # Port declarations
    port_list = []
    for kind, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            port_list.append((kind, width or "", clean(name)))

    # Net aliases from assign statements
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        alias[clean(left)] = clean(right)

    # Cell instances
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[pin] = clean(net)
        instances[clean(name)] = (cell, connections, match.start(3) + module.start(3), match.end(3) + module.start(3))
    return text, top, port_list, alias, instances


def family(cell):
    match = CELL_PATTERN.match(cell)
    if not match:
        return None, None
    return match.group(1), match.group(3)


def trace(instances, alias, kit_ports):
    """Follow each chain from scan_in[i] to scan_out[i]."""

    def direction(cell, pin):
        base, flavour = family(cell)
        if base in SEQUENTIAL:
            return "output" if pin in ("Q", "QN", "GCLK") else "input"
        return kit_ports.get(re.sub(r"_(L|SL)$", "_R", cell), {}).get(pin)

    # Group the pins by net, with assign aliases merged
    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads = {}
    drivers = {}
    for name, (cell, connections, _, _) in instances.items():
        for pin, net in connections.items():
            if direction(cell, pin) == "input":
                loads.setdefault(root(net), []).append((name, pin))
            elif direction(cell, pin) == "output":
                drivers.setdefault(net, []).append(name)

    # Flag scan outputs with more than one driver
    # A port bit that keeps a cell driver under its own name besides its
    # assign is shorted in the netlist, although the database holds two nets.
    shorted = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_out[{chain}]"
        sources = drivers.get(port, []) + (["assign"] if port in alias else [])
        if len(sources) > 1:
            shorted.append(port)
            print(f"trace_chains: {port} has {len(sources)} drivers: {', '.join(sources)}")
    port_of = {}
    for left in alias:
        port_of.setdefault(root(left), set()).add(left)

    chains = []
    for chain in range(CHAIN_COUNT):
        net = root(f"scan_in[{chain}]")
        elements = []
        inversions = 0
        target = f"scan_out[{chain}]"
        for _ in range(1_000_000):
            # Search the fanout through buffers and inverters for the next stage
            frontier = [(net, 0, [])]
            found = []
            visited = set()
            while frontier:
                current, parity, path = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if target in port_of.get(current, set()) or current == target:
                    found.append(("port", None, None, parity, path))
                for name, pin in loads.get(current, []):
                    cell, connections, _, _ = instances[name]
                    base, _ = family(cell)
                    if base == "SDFH" and pin == "SI":
                        found.append(("flop", name, current, parity, path))
                    elif base == "DLL" and pin == "D":
                        found.append(("latch", name, current, parity, path))
                    elif base == "BUF" or base.startswith("HB"):
                        frontier.append((root(connections["Y"]), parity, path + [name]))
                    elif base in ("INV", "CKINVDC"):
                        frontier.append((root(connections["Y"]), parity ^ 1, path + [name]))
                    elif base == "AND2" and name.startswith("scan_out_gate"):
                        frontier.append((root(connections["Y"]), parity, path + [name]))
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {name}" for kind, name, *_ in found) or "nothing"
                fail(f"chain {chain}: after {len(elements)} stages the scan path reaches {kinds}")
            kind, name, _, parity, _ = found[0]
            inversions += parity
            if kind == "port":
                break
            cell, connections, _, _ = instances[name]
            elements.append((kind, name))
            if kind == "flop":
                inversions += 1
                net = root(connections["QN"])
            else:
                net = root(connections["Q"])
        else:
            fail(f"chain {chain} does not end")
        flops = [name for kind, name in elements if kind == "flop"]
        chains.append({
            "chain": chain,
            "length": len(flops),
            "lockup_latches": sum(1 for kind, _ in elements if kind == "latch"),
            "inverted": inversions % 2,
            "flops": flops,
        })
    if shorted:
        print(f"trace_chains: {len(shorted)} scan outputs have several drivers, expect them to fail")
    return chains


def write_models(path, cells, kit_ports):
    """Wrappers for every cell in the netlist that the kit files do not hold as named."""
    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py from the netlist's cell list\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for cell in sorted(cells):
            if cell.startswith("fakeram"):
                continue
            base, flavour = family(cell)
            if base is None:
                fail(f"cell {cell} is not an ASAP7 standard cell")
            if base.startswith(PHYSICAL):
                handle.write(f"module {cell};\nendmodule\n\n")
                continue
            if base in SEQUENTIAL:
                model = SEQUENTIAL[base]
                pins = {
                    "scan_model_sdfh": ("QN", ["D", "SE", "SI", "CLK"]),
                    "scan_model_dffhqn": ("QN", ["D", "CLK"]),
                    "scan_model_dffasrhqn": ("QN", ["D", "RESETN", "SETN", "CLK"]),
                    "scan_model_dll": ("Q", ["D", "CLK"]),
                    "scan_model_icg": ("GCLK", ["ENA", "SE", "CLK"]),
                }[model]
                outputs, inputs = [pins[0]], pins[1]
            else:
                if flavour == "R":
                    if cell not in kit_ports:
                        fail(f"no kit model for {cell}")
                    continue
                model = re.sub(r"_(L|SL)$", "_R", cell)
                if model not in kit_ports:
                    fail(f"no kit model {model} for {cell}")
                directions = kit_ports[model]
                outputs = [pin for pin, kind in directions.items() if kind == "output"]
                inputs = [pin for pin, kind in directions.items() if kind == "input"]
            pins = outputs + inputs
            handle.write(f"module {cell} ({', '.join(pins)});\n")
            handle.write(f"    output {', '.join(outputs)};\n")
            if inputs:
                handle.write(f"    input {', '.join(inputs)};\n")
            mapping = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"    {model} model ({mapping});\nendmodule\n\n")


def write_bench_include(path, top, port_list, chains):
    driven = {"scan_clk": "scan_clk", "scan_in": "scan_in", "test_mode": "1'b1",
              "scan_en": "1'b1", "rst_core_n": "1'b1", "hresetn": "1'b1"}
    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py from the traced chains\n")
        handle.write(f"localparam integer CHAINS = {len(chains)};\n")
        handle.write(f"localparam integer MAX_LENGTH = {max(c['length'] for c in chains)};\n")
        handle.write("integer length [0:CHAINS-1];\n")
        handle.write("reg inverted [0:CHAINS-1];\n")
        handle.write("initial begin\n")
        for item in chains:
            handle.write(f"    length[{item['chain']}] = {item['length']};\n")
            handle.write(f"    inverted[{item['chain']}] = 1'b{item['inverted']};\n")
        handle.write("end\n\n")
        for kind, width, name in port_list:
            if kind == "output" and name != "scan_out":
                handle.write(f"wire {width} unused_{name};\n")
        connections = []
        for kind, width, name in port_list:
            if name == "scan_out":
                connections.append(f".{name}(scan_out)")
            elif kind == "output":
                connections.append(f".{name}(unused_{name})")
            else:
                connections.append(f".{name}({driven.get(name, '0')})")
        handle.write(f"\n{top} dut (\n    " + ",\n    ".join(connections) + "\n);\n")


def break_chain(text, instances, chains, chain):
    """Reconnect one scan input so that the chain skips a flop."""
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        fail(f"chain {chain} is too short to break")
    middle = len(flops) // 2
    victim = flops[middle]
    feeder = flops[middle - 2]
    _, connections, start, end = instances[victim]
    new_net = instances[feeder][1]["QN"]
    old = connections["SI"]
    statement = text[start:end]
    pattern = re.compile(r"\.SI\s*\(\s*" + re.escape(_escape(old)) + r"\s*\)")
    changed, count = pattern.subn(f".SI({_escape(new_net)})", statement)
    if count != 1:
        fail(f"cannot find the SI connection of {victim}")
    print(f"trace_chains: broken copy, {victim} SI moved from {old} to {new_net}")
    return text[:start] + changed + text[end:]


def _escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--break-chain", type=int, default=None)
    arguments = parser.parse_args()

    # Read the kit ports and the netlist
    kit_files, kit_ports = read_kit_ports(arguments.kit)
    print(f"trace_chains: reading {arguments.netlist}")
    text, top, port_list, alias, instances = read_netlist(arguments.netlist)
    print(f"trace_chains: {len(instances)} instances in {top}")

    # Trace every chain
    chains = trace(instances, alias, kit_ports)
    for item in chains:
        print(f"trace_chains: chain {item['chain']:2d}: {item['length']} flops, "
              f"{item['lockup_latches']} lockup latch, "
              f"{'inverting' if item['inverted'] else 'non-inverting'}")
    lengths = [item["length"] for item in chains]
    print(f"trace_chains: {sum(lengths)} scan flops, lengths {min(lengths)} to {max(lengths)}")

    # Write the models, the bench include and the chain list
    os.makedirs(arguments.out, exist_ok=True)
    cells = {cell for cell, *_ in instances.values()}
    write_models(os.path.join(arguments.out, "cell_wrappers.v"), cells, kit_ports)
    write_bench_include(os.path.join(arguments.out, "chains.vh"), top, port_list, chains)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
    with open(os.path.join(arguments.out, "kit_files.txt"), "w") as handle:
        handle.write("\n".join(kit_files) + "\n")

    # Write the broken copy on request
    if arguments.break_chain is not None:
        broken = break_chain(text, instances, chains, arguments.break_chain)
        with open(os.path.join(arguments.out, "broken.v"), "w") as handle:
            handle.write(broken)


if __name__ == "__main__":
    main()
