import argparse
import re
import sys

from netlist import read_netlist

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"(S?DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, walked from each scan_out back to scan_in.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="usb3_adapter")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", required=True, help="chain lengths, one line a chain")
    parser.add_argument("--order", help="flop names of each chain from scan_in to scan_out")
    arguments = parser.parse_args()

    ports, instances, aliases = read_netlist(arguments.netlist, arguments.top)

    # DRIVERS
    # Only what a chain may pass through drives a net here: scan flops, buffers, inverters and assignments.
    drivers = {}
    flops = set()
    for label, cell, pins in instances:
        if FLOP.match(cell):
            flops.add(label)
        if SCAN_FLOP.match(cell) and "QN" in pins:
            drivers[pins["QN"]] = ("flop", label, pins.get("SI"))
        elif BUFFER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", label, pins.get("A"))
        elif INVERTER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", label, pins.get("A"))
    for target, source in aliases.items():
        drivers[target] = ("assign", target, source)

    # WALK
    lines = []
    orders = []
    chained = set()
    for chain in range(arguments.chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            lines.append(f"chain {chain} flops 0 inversions 0 complete 0 stop no_port")
            orders.append([])
            print(f"chain {chain}: no input {scan_in} or no output {scan_out}", file=sys.stderr)
            continue

        order = []
        inversions = 0
        net = scan_out
        stop = ""
        seen = set()
        while net != scan_in:
            if net in seen or net not in drivers:
                stop = net
                break
            seen.add(net)
            kind, label, source = drivers[net]
            if kind == "flop":
                order.append(label)
            if kind in ("flop", "inverter"):
                inversions += 1
            if source is None:
                stop = label
                break
            net = source

        order.reverse()
        chained.update(order)
        orders.append(order)
        complete = 0 if stop else 1
        line = f"chain {chain} flops {len(order)} inversions {inversions} complete {complete}"
        if stop:
            line += f" stop {stop}"
            print(f"chain {chain}: the walk back from {scan_out} stops at {stop} after {len(order)} flops",
                  file=sys.stderr)
        lines.append(line)

    off_chain = sorted(flops - chained)
    lines.append(f"off_chain {len(off_chain)}")
    for label in off_chain[:10]:
        print(f"flop on no chain: {label}", file=sys.stderr)

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as output:
            for chain, order in enumerate(orders):
                output.write(f"chain {chain} " + " ".join(order) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
