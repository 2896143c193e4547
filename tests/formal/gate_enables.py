import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff": "$dffe", "$sdff": "$sdffe", "$dffe": "$dffe", "$sdffe": "$sdffe"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]

    # GATES
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
        del cells[name]

    # FLOPS BEHIND THEM
    converted = 0
    free_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits
                       if isinstance(bit, int))
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if clock is None or clock[0] not in gates:
            continue
        if cell["type"] not in FLOPS:
            sys.exit(f"gate_enables: {name} of type {cell['type']} is behind a gate")
        gate_clock, enable, scan = gates[clock[0]]
        if scan != "0":
            cells[f"{name}$scan_or"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": [scan], "Y": [free_bit]},
            }
            enable = free_bit
            free_bit += 1
        if "EN" in cell["connections"]:
            cells[f"{name}$enable_and"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": cell["connections"]["EN"], "Y": [free_bit]},
            }
            if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") == "":
                sys.exit(f"gate_enables: {name} has an inverted enable")
            enable = free_bit
            free_bit += 1
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["connections"]["CLK"] = [gate_clock]
        cell["connections"]["EN"] = [enable]
        if "port_directions" in cell:
            cell["port_directions"]["EN"] = "input"
        converted += 1

    # NO CLOCK LEFT ON A GATE
    used = {bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits}
    left = used & set(gates)
    if left:
        sys.exit(f"gate_enables: {len(left)} gated clock bits still in use")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"gate_enables: {len(gates)} gates, {converted} flops given their enables")


if __name__ == "__main__":
    main()
