#!/usr/bin/env python3
"""Copy of a netlist with one fault, to see the checks fail"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

SLOW_BUFFER = "HB4xp67_ASAP7_75t_R"


def verilog_net(bit):
    name, _, index = bit.partition("[")
    return scan_chains.verilog_name(name) + ("[" + index if index else "")


def replace_pin(text, instance, pin, net):
    start, end = instance.text_span
    statement = text[start:end]
    position = statement.index(f".{pin}(")
    close = statement.index(")", position)
    return text[:start] + statement[:position] + f".{pin}({net}" + statement[close:] + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault")
    parser.add_argument("kind", choices=["move-si", "hold-gate", "swap-gate", "slow-clock"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", help="cell models, for the chain trace")
    parser.add_argument("--skip", type=int, default=3, help="flops that the moved SI jumps")
    parser.add_argument("--chain", type=int, default=0, help="chain of the moved SI, by its scan_out bit")
    parser.add_argument("--driving", help="flop whose D gate is swapped, in place of the twentieth AND2, or whose "
                        "clock buffer is slowed")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    module = netlist.read(arguments.source)[arguments.top]
    by_name = {instance.name: instance for instance in module.instances}

    if arguments.kind == "move-si":
        # Take SI of a flop halfway along the chain from the QN of a flop further back
        # Blocks are not traced here, so the chain must run through flops of this netlist alone.
        directions = scan_chains.read_directions([arguments.cells])
        chain = scan_chains.trace(module, "scan_in", "scan_out", {}, directions)[arguments.chain]
        if chain.error:
            print(f"fault: chain {arguments.chain} cannot be traced here: {chain.error}", file=sys.stderr)
            return 1
        middle = len(chain.flops) // 2
        flop = by_name[chain.flops[middle]]
        earlier = by_name[chain.flops[middle - arguments.skip]]
        net = earlier.pins["QN"][0]
        text = replace_pin(text, flop, "SI", verilog_net(net))
        print(f"fault: SI of {flop.name} (flop {middle + 1} of {len(chain.flops)}) moved to {net}, "
              f"the QN of flop {middle + 1 - arguments.skip}")
    elif arguments.kind == "swap-gate":
        # Swap the gate before the named flop, or else the twentieth AND2 cell, for its dual of the same drive
        if arguments.driving:
            flop = by_name[arguments.driving]
            net = flop.pins["D"][0]
            gate = next(i for i in module.instances if i.pins.get("Y") == [net])
        else:
            gate = [i for i in module.instances if i.master.startswith("AND2x2_ASAP7_75t_")][19]
        duals = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
        kind = gate.master.split("x")[0]
        if kind not in duals:
            print(f"fault: {gate.name} is a {gate.master}, which has no dual here", file=sys.stderr)
            return 1
        start, end = gate.text_span
        replacement = text[start:end].replace(kind, duals[kind], 1)
        text = text[:start] + replacement + text[end:]
        print(f"fault: {gate.name} turned from {gate.master} into {gate.master.replace(kind, duals[kind], 1)}")
    elif arguments.kind == "slow-clock":
        # Turn the buffer that clocks the named flop into a hold cell, which delays the clock of its every flop
        flop = by_name[arguments.driving]
        net = flop.pins["CLK"][0]
        buffer = next(i for i in module.instances if i.pins.get("Y") == [net])
        if not scan_chains.BUFFER.match(buffer.master):
            print(f"fault: {buffer.name} is a {buffer.master}, not a buffer", file=sys.stderr)
            return 1
        loads = sum(1 for i in module.instances if i.pins.get("CLK") == [net])
        start, end = buffer.text_span
        text = text[:start] + text[start:end].replace(buffer.master, SLOW_BUFFER, 1) + text[end:]
        print(f"fault: {buffer.name}, which clocks {loads} cells, turned from {buffer.master} into {SLOW_BUFFER}")
    else:
        # Hold the test enable of the first clock gate low, so that its flops cannot shift
        gate = next(i for i in module.instances if scan_chains.CLOCK_GATE.match(i.master))
        text = replace_pin(text, gate, "SE", "1'b0")
        print(f"fault: SE of clock gate {gate.name} held at 0")

    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
