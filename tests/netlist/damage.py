# Damaged netlist copies for the fault runs

import argparse
import re
import sys

from netlist_reader import NetlistError, connectivity, read_directions, read_netlist
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, STORAGE, trace


def output_flop(port, drivers):
    # Walk back from an output port through assigns, buffers and inverters to its register
    net = port
    while True:
        driver = drivers.get(net)
        if driver is not None and driver[0] == "assign":
            net = driver[1]
            continue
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


def input_loads(netlist, directions):
    # Map each net bit to the cell inputs that it feeds
    loads = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            if directions[instance.master].get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((instance, pin))
    return loads


def follow_buffers(net, loads):
    # Collect a net and every net reached from it through buffers and inverters
    nets = [net]
    for current in nets:
        for cell, _ in loads.get(current, []):
            if BUFFER.match(cell.master) or INVERTER.match(cell.master):
                output = cell.pins.get("Y", [])
                if len(output) == 1 and output[0] not in nets:
                    nets.append(output[0])
    return nets


def reset_nets(netlist, directions, loads):
    # Find the nets of the synchronized reset, from the synchronizer flop that feeds no other one
    flops = [instance for instance in netlist.instances
             if "u_reset_sync" in instance.name and STORAGE.match(instance.master)]
    found = []
    for flop in flops:
        reached = []
        for pin, bits in flop.pins.items():
            if directions[flop.master].get(pin) == "output":
                for bit in bits:
                    reached += follow_buffers(bit, loads)
        if not any(cell in flops and cell is not flop for net in reached for cell, _ in loads.get(net, [])):
            found.append(set(reached))
    if len(flops) < 2 or len(found) != 1:
        raise NetlistError(f"expected one output flop among {len(flops)} reset synchronizer flops, found {len(found)}")
    return found[0]


def cleared(flop, drivers, directions, reset):
    # A flop is cleared when the cell driving its D pin has an input on the reset net
    data = flop.pins.get("D", [])
    driver = drivers.get(data[0]) if len(data) == 1 else None
    if driver is None or driver[0] != "cell":
        return False
    cell = driver[1]
    return any(bit in reset for pin, bits in cell.pins.items()
               if directions[cell.master].get(pin) == "input" for bit in bits)


def move_scan_out(lines, drivers, chain, last, source):
    # Rewire the first stage after the chain's last flop, so that scan_out shows another net
    port = f"scan_out[{chain}]"
    net = port
    consumer = None
    while True:
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError(f"{net} has no driver")
        kind, cell, pin = driver
        if kind == "cell" and cell is last and pin == "QN":
            break
        if kind == "assign":
            consumer = ("assign", net)
            net = cell
        elif kind == "cell" and (BUFFER.match(cell.master) or INVERTER.match(cell.master)):
            consumer = ("cell", cell)
            net = cell.pins["A"][0]
        else:
            raise NetlistError(f"{net} is driven by {driver[1]}, not by the chain's last flop")

    if consumer is None:
        raise NetlistError(f"{port} is the QN net of {last.name}, with no buffer or assign to rewire")
    if consumer[0] == "cell":
        reconnect(lines, consumer[1], "A", text_name(source))
    else:
        target = re.escape(text_name(consumer[1]).strip())
        pattern = re.compile(r"^(\s*assign\s+" + target + r"\s*=\s*)[^;]*;")
        for index, line in enumerate(lines):
            if pattern.match(line):
                lines[index] = pattern.sub(lambda match: match.group(1) + text_name(source) + ";", line)
                break
        else:
            raise NetlistError(f"assign to {consumer[1]} not found")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("damage", choices=["cut-si", "scan-enable-low", "no-reset", "chain-end-no-reset"])
    arguments.add_argument("netlist")
    arguments.add_argument("output")
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--chain", type=int, default=5)
    arguments.add_argument("--port", default="tile_last")
    options = arguments.parse_args()

    try:
        netlist = read_netlist(options.netlist, "comp_slice")
        directions = read_directions(options.models)
        drivers = connectivity(netlist, directions)
        with open(options.netlist) as handle:
            lines = handle.readlines()

        # Pick the middle flop of a chain, the last flop before its end that the reset does not
        # clear, or the register behind an output
        if options.damage in ("cut-si", "scan-enable-low"):
            result, problem = trace(options.chain, drivers)
            if problem:
                raise NetlistError(f"chain {options.chain} is already broken: {problem}")
            flops = result["flops"]
            flop = flops[len(flops) // 2]
            where = f"flop {len(flops) // 2} of {len(flops)} on chain {options.chain}"
        elif options.damage == "chain-end-no-reset":
            result, problem = trace(options.chain, drivers)
            if problem:
                raise NetlistError(f"chain {options.chain} is already broken: {problem}")
            reset = reset_nets(netlist, directions, input_loads(netlist, directions))
            flops = result["flops"]
            last = flops[-1]
            if not cleared(last, drivers, directions, reset):
                raise NetlistError(f"chain {options.chain} already ends on {last.name}, which the reset does not clear")
            position = len(flops) - 2
            while position >= 0 and cleared(flops[position], drivers, directions, reset):
                position -= 1
            if position < 0:
                raise NetlistError(f"every flop on chain {options.chain} is cleared by the reset")
            flop = flops[position]
            where = f"flop {position} of {len(flops)} on chain {options.chain}, not cleared by the reset"
        else:
            flop = output_flop(options.port, drivers)
            where = f"register behind {options.port}"

        if options.damage == "cut-si":
            reconnect(lines, flop, "SI", "")
            change = "SI left unconnected"
        elif options.damage == "scan-enable-low":
            reconnect(lines, flop, "SE", "1'b0")
            change = "SE tied low"
        elif options.damage == "chain-end-no-reset":
            move_scan_out(lines, drivers, options.chain, last, flop.pins["QN"][0])
            change = f"scan_out[{options.chain}] moved onto its QN from {last.name}"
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
