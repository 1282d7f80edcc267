# Damaged netlist copies for the fault runs

import argparse
import re
import sys

from netlist_reader import NetlistError, connectivity, read_directions, read_netlist
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, trace


def output_flop(port, drivers):
    # Walk back from an output port through buffers and inverters to its register
    net = port
    while True:
        driver = drivers.get(net)
        if driver is None or driver[0] != "cell":
            raise NetlistError(f"{port} is not driven by a cell")
        _, cell, pin = driver
        if SCAN_FLOP.match(cell.master) and pin == "QN":
            return cell
        if not (BUFFER.match(cell.master) or INVERTER.match(cell.master)):
            raise NetlistError(f"{port} comes from {cell.name} ({cell.master}), not straight from a register")
        net = cell.pins["A"][0]


def reconnect(lines, instance, pin, net):
    # Rewrite one pin connection inside the instance's statement
    pattern = re.compile(r"\." + pin + r"\(\s*[^()]*\)")
    for index in range(instance.line - 1, len(lines)):
        if pattern.search(lines[index]):
            lines[index] = pattern.sub(f".{pin}({net})", lines[index], count=1)
            return
        if lines[index].rstrip().endswith(");") and index > instance.line - 1:
            break
    raise NetlistError(f"pin {pin} of {instance.name} not found near line {instance.line}")


def text_name(net):
    return net + " " if net.startswith("\\") else net


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("damage", choices=["cut-si", "scan-enable-low", "no-reset"])
    arguments.add_argument("netlist")
    arguments.add_argument("output")
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--chain", type=int, default=5)
    arguments.add_argument("--port", default="tile_last")
    options = arguments.parse_args()

    try:
        netlist = read_netlist(options.netlist, "comp_slice")
        drivers = connectivity(netlist, read_directions(options.models))
        with open(options.netlist) as handle:
            lines = handle.readlines()

        # Pick the middle flop of a chain, or the register behind an output
        if options.damage in ("cut-si", "scan-enable-low"):
            result, problem = trace(options.chain, drivers)
            if problem:
                raise NetlistError(f"chain {options.chain} is already broken: {problem}")
            flops = result["flops"]
            flop = flops[len(flops) // 2]
            where = f"flop {len(flops) // 2} of {len(flops)} on chain {options.chain}"
        else:
            flop = output_flop(options.port, drivers)
            where = f"register behind {options.port}"

        if options.damage == "cut-si":
            reconnect(lines, flop, "SI", "")
            change = "SI left unconnected"
        elif options.damage == "scan-enable-low":
            reconnect(lines, flop, "SE", "1'b0")
            change = "SE tied low"
        else:
            reconnect(lines, flop, "D", text_name(flop.pins["QN"][0]))
            change = "D fed from its own QN, so it has no reset path"
    except (NetlistError, OSError) as error:
        print(f"FAIL: damage: {error}")
        return 1

    with open(options.output, "w") as handle:
        handle.writelines(lines)
    print(f"damage: {flop.name}, {where}: {change}, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
