# Scan chains of the gate-level netlist

import argparse
import re
import sys
import time

from netlist_reader import NetlistError, connectivity, read_directions, read_netlist

CHAINS = 24
CHAIN_LIMIT = 600
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
SYNCHRONIZER = "u_reset_sync.sync_stage"


def trace(chain, drivers):
    # Walk back from scan_out through buffers, inverters and scan flops to a scan_in
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        if net.startswith("const:"):
            return None, f"tied to a constant after {len(flops)} flops from scan_out"
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        kind, source, pin = driver
        if kind == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                return None, f"reaches input port {net}"
            if int(match.group(1)) != chain:
                return None, f"starts at {net}, not at scan_in[{chain}]"
            break
        if kind == "assign":
            net = source
            continue
        master = source.master
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(source)
            input_pin = "SI"
        elif BUFFER.match(master) and pin == "Y":
            buffers += 1
            input_pin = "A"
        elif INVERTER.match(master) and pin == "Y":
            inverters += 1
            input_pin = "A"
        else:
            return None, f"net {net} is driven by {source.name} ({master}, pin {pin})"
        if len(source.pins.get(input_pin, [])) != 1:
            return None, f"{source.name} has no {input_pin} connection"
        net = source.pins[input_pin][0]
    flops.reverse()
    return {"flops": flops, "inverters": inverters, "buffers": buffers}, None


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("netlist")
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--table", required=True, help="length and inversion of each chain, for the testbench")
    arguments.add_argument("--order", required=True, help="flops of each chain from scan_in to scan_out")
    options = arguments.parse_args()

    # Read the netlist
    start = time.time()
    print(f"scan chains: reading {options.netlist}", flush=True)
    try:
        netlist = read_netlist(options.netlist, "comp_slice")
        drivers = connectivity(netlist, read_directions(options.models))
    except (NetlistError, OSError) as error:
        print(f"FAIL: scan chains: cannot read the netlist: {error}")
        return 1
    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.master)]
    masters = sorted({instance.master for instance in scan_flops})
    print(f"scan chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops ({', '.join(masters)}), "
          f"read in {time.time() - start:.1f} s", flush=True)

    # Trace every chain
    failures = []
    owner = {}
    chains = []
    for chain in range(CHAINS):
        if f"scan_out[{chain}]" not in drivers or f"scan_in[{chain}]" not in drivers:
            failures.append(f"chain {chain}: port scan_in[{chain}] or scan_out[{chain}] missing")
            chains.append(None)
            continue
        result, problem = trace(chain, drivers)
        if problem:
            failures.append(f"chain {chain}: broken, {problem}")
            chains.append(None)
            continue
        length = len(result["flops"])
        parity = (length + result["inverters"]) % 2
        print(f"scan chains: chain {chain:2d}: {length} flops, {result['buffers']} buffers, "
              f"{result['inverters']} inverters, output {'inverted' if parity else 'true'}", flush=True)
        if length == 0:
            failures.append(f"chain {chain}: no flops")
        if length > CHAIN_LIMIT:
            failures.append(f"chain {chain}: {length} flops, over the limit of {CHAIN_LIMIT}")
        for flop in result["flops"]:
            if flop.name in owner:
                failures.append(f"chain {chain}: {flop.name} is also on chain {owner[flop.name]}")
            owner[flop.name] = chain
        result["parity"] = parity
        chains.append(result)

    # Every scan flop on a sound chain, and no other storage cell but the synchronizer's
    unchained = [flop.name for flop in scan_flops if flop.name not in owner]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no sound chain, first {unchained[0]}")
    others = [instance for instance in netlist.instances
              if STORAGE.match(instance.master) and not SCAN_FLOP.match(instance.master)]
    kept = [instance.name for instance in others if SYNCHRONIZER in instance.name]
    print(f"scan chains: {len(kept)} synchronizer flops kept off the chains: {' '.join(kept)}")
    for instance in others:
        if SYNCHRONIZER not in instance.name:
            failures.append(f"{instance.name} ({instance.master}) is not a scan flop")

    # Write the table and the order
    with open(options.table, "w") as table:
        for result in chains:
            length, parity = (len(result["flops"]), result["parity"]) if result else (0, 0)
            table.write(f"{parity:x}{length:04x}\n")
    with open(options.order, "w") as order:
        for chain, result in enumerate(chains):
            for position, flop in enumerate(result["flops"] if result else []):
                order.write(f"{chain} {position} {flop.name}\n")

    for failure in failures:
        print(f"FAIL: scan chains: {failure}")
    if failures:
        return 1
    lengths = [len(result["flops"]) for result in chains]
    print(f"scan chains: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"all {len(scan_flops)} scan flops on exactly one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
