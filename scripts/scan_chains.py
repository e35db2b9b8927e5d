#!/usr/bin/env python3
"""Scan chain trace and shift simulation set-up"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_")
LOCKUP_LATCH = re.compile(r"^DLL\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_")
SPARE = re.compile(r"^spare_\d+_")

CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

"""


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index, output_bit):
        self.index = index
        self.output_bit = output_bit
        self.input_bit = None
        self.length = 0
        self.inverted = False
        self.flops = []
        self.blocks = []
        self.inverters = 0
        self.latches = 0
        self.error = None


def read_directions(paths):
    """Pin directions of every cell and model module, by module"""
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(name, {})
            for direction, names in declaration.findall(body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = direction
    return directions


def trace(module, scan_in, scan_out, blocks, directions):
    """Follow each chain back from its output port to an input port"""
    drivers = {}
    for instance in module.instances:
        if instance.master in blocks:
            pin_directions = blocks[instance.master]["directions"]
        else:
            pin_directions = directions.get(instance.master)
            if pin_directions is None and CLOCK_GATE.match(instance.master):
                pin_directions = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        if pin_directions is None:
            continue
        for pin, bits in instance.pins.items():
            if pin_directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (instance, pin)
    for left, right in module.assigns:
        drivers[left] = ("assign", right)
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in module.port_bits(port):
                drivers[bit] = ("port", bit)

    scan_input_bits = module.port_bits(scan_in)
    chains = []
    for index, output_bit in enumerate(module.port_bits(scan_out)[::-1]):
        chain = Chain(index, output_bit)
        chains.append(chain)
        net = output_bit
        seen = set()
        try:
            while True:
                if net in seen:
                    raise ChainError(f"loop at net {net}")
                seen.add(net)
                if net.startswith("1'b"):
                    raise ChainError(f"tied to {net}")
                driver = drivers.get(net)
                if driver is None:
                    raise ChainError(f"net {net} has no driver")
                kind, where = driver
                if kind == "port":
                    if where not in scan_input_bits:
                        raise ChainError(f"starts at input {where}")
                    chain.input_bit = where
                    break
                if kind == "assign":
                    net = where
                    continue
                instance, pin = driver
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "QN":
                    chain.length += 1
                    chain.inverted = not chain.inverted
                    chain.flops.append(instance.name)
                    net = single_bit(instance, "SI")
                elif OTHER_SCAN_FLOP.match(master):
                    raise ChainError(f"meets {master} {instance.name}, which is not a rising-edge SDFH")
                elif BUFFER.match(master) and pin == "Y":
                    net = single_bit(instance, "A")
                elif INVERTER.match(master) and pin == "Y":
                    chain.inverted = not chain.inverted
                    chain.inverters += 1
                    net = single_bit(instance, "A")
                elif LOCKUP_LATCH.match(master) and pin == "Q":
                    chain.latches += 1
                    net = single_bit(instance, "D")
                elif master in blocks and pin == blocks[master]["scan_out"]:
                    block = blocks[master]
                    chain.length += block["length"]
                    chain.inverted ^= block["inverted"]
                    chain.blocks.append(instance.name)
                    net = single_bit(instance, block["scan_in"])
                else:
                    raise ChainError(f"meets {master} {instance.name}/{pin}")
        except ChainError as error:
            chain.error = str(error)
        chain.flops.reverse()
        chain.blocks.reverse()
        if chain.input_bit is not None and scan_input_bits.index(chain.input_bit) != \
                len(scan_input_bits) - 1 - index:
            chain.error = f"starts at {chain.input_bit}, not at the input of the same index"
    return chains


def single_bit(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{instance.name}/{pin} is not connected to one net")
    return bits[0]


def coverage(module, chains, blocks):
    """Return the scan flops and blocks that no chain or more than one chain holds"""
    counts = {}
    for chain in chains:
        for name in chain.flops + chain.blocks:
            counts[name] = counts.get(name, 0) + 1
    missing = []
    repeated = []
    for instance in module.instances:
        # Leave out the spares, whose clocks are tied low
        if SPARE.match(instance.name):
            continue
        if PLAIN_FLOP.match(instance.master):
            missing.append(f"{instance.name} ({instance.master})")
        elif OTHER_SCAN_FLOP.match(instance.master) or instance.master in blocks:
            count = counts.get(instance.name, 0)
            if count == 0:
                missing.append(instance.name)
            elif count > 1:
                repeated.append(instance.name)
    return missing, repeated


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def report(level, chains, missing, repeated):
    total = sum(chain.length for chain in chains)
    print(f"scan: {level}, {len(chains)} chains, {total} scan flops on them")
    for chain in chains:
        detail = f"{chain.length} flops, {chain.inverters} inverters, {chain.latches} lockup latches, " \
                 f"{'inverting' if chain.inverted else 'not inverting'}"
        if chain.blocks:
            detail += f", through {len(chain.blocks)} blocks"
        print(f"scan:   chain {chain.index}: {chain.input_bit} to {chain.output_bit}, {detail}"
              + (f", ERROR {chain.error}" if chain.error else ""))
    for kind, names in (("on no chain", missing), ("on several chains", repeated)):
        if names:
            shown = ", ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            print(f"scan:   ERROR {len(names)} scan flops or blocks {kind}: {shown}")
    return all(chain.error is None for chain in chains) and not missing and not repeated


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift simulation's inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description, for the clock ports")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block simulated by its netlist")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    directions = read_directions([arguments.cells] + arguments.model)
    passed = True

    # Trace the blocks first, since a level's chains run through them
    blocks = {}
    block_files = []
    for item in arguments.block:
        name, path = item.split("=", 1)
        module = netlist.read(path)[name]
        chains = trace(module, arguments.scan_in, arguments.scan_out, {}, directions)
        missing, repeated = coverage(module, chains, {})
        passed &= report(name, chains, missing, repeated)
        if len(chains) != 1:
            print(f"scan:   ERROR block {name} has {len(chains)} chains, one expected")
            passed = False
        blocks[name] = {
            "length": chains[0].length,
            "inverted": chains[0].inverted,
            "scan_in": arguments.scan_in,
            "scan_out": arguments.scan_out,
            "directions": dict(module.ports),
            "module": module,
        }
        copy = os.path.join(arguments.out, f"{name}.v")
        netlist.write_copy(path, copy)
        block_files.append(copy)

    # Trace the level
    modules = netlist.read(arguments.netlist)
    top = modules[arguments.top]
    chains = trace(top, arguments.scan_in, arguments.scan_out, blocks, directions)
    missing, repeated = coverage(top, chains, blocks)
    passed &= report(arguments.top, chains, missing, repeated)

    # Check that every cell has a model
    known = set(directions) | set(blocks) | set(modules)
    unknown = set()
    clock_gates = set()
    for module in [top] + [block["module"] for block in blocks.values()]:
        for instance in module.instances:
            if netlist.physical_only(instance) or instance.master in known:
                continue
            if CLOCK_GATE.match(instance.master):
                clock_gates.add(instance.master)
            else:
                unknown.add(instance.master)
    if unknown:
        print(f"scan:   ERROR no model for {', '.join(sorted(unknown))}")
        passed = False

    # Write the clock gate models, which the Liberty models leave out
    gate_file = os.path.join(arguments.out, "clock_gates.v")
    with open(gate_file, "w") as handle:
        handle.write("// Clock gates of the kit\n\n")
        for name in sorted(clock_gates):
            handle.write(CLOCK_GATE_MODEL.format(name=name))

    # Write the chain table and the instance of the level
    with open(arguments.design) as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    with open(os.path.join(arguments.out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c.length) for c in chains)}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(c.inverted)) for c in chains)}}};\n")
    connections = []
    scan_in_bits = top.port_bits(arguments.scan_in)
    for port in top.port_order:
        direction = top.ports[port]
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == arguments.scan_enable:
            connections.append(f".{port}(scan_enable)")
        elif port == arguments.scan_in:
            connections.append(f".{port}(scan_in)" if len(scan_in_bits) > 1 else f".{port}(scan_in[0])")
        elif port == arguments.scan_out:
            connections.append(f".{port}(scan_out)" if len(scan_in_bits) > 1 else f".{port}(scan_out[0])")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(arguments.out, "dut.svh"), "w") as handle:
        handle.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    # Write the file list, the level without its physical cells
    level_copy = os.path.join(arguments.out, f"{arguments.top}.v")
    netlist.write_copy(arguments.netlist, level_copy)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [arguments.cells, gate_file] + arguments.model + block_files + [level_copy]:
            handle.write(os.path.abspath(path) + "\n")

    print(f"scan: chain trace {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
