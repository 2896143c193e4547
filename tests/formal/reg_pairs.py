import argparse
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--qualified", required=True)
    parser.add_argument("--original", default="u_original.")
    parser.add_argument("--mutant", default="u_mutant.")
    parser.add_argument("--names", help="file that gets every register's name and width")
    args = parser.parse_args()

    with open(args.qualified) as handle:
        patterns = [re.compile(line.strip()) for line in handle if line.strip()]
    used = [False] * len(patterns)

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]

    # REGISTER PAIRS
    # The reader names each flop after the variable that it drives, and a small memory's flops keep its name.
    named = re.compile(r"\$driver\$(.*)|\$memory\\(.*)\$\d+")
    flops = {}
    others = []
    for name, cell in cells.items():
        if cell["type"] not in FLOPS:
            continue
        match = named.fullmatch(name)
        if match:
            flops[match.group(1) or match.group(2)] = cell["connections"]["Q"]
        else:
            others.append(name)
    registers = {name[len(args.original):]: bits for name, bits in flops.items() if name.startswith(args.original)}
    others += [name for name in flops if not name.startswith(args.original) and not name.startswith(args.mutant)]

    if args.names:
        with open(args.names, "w") as handle:
            for register, bits in sorted(registers.items()):
                handle.write(f"{register} {len(bits)}\n")
            for name in sorted(others):
                handle.write(f"not paired: {name}\n")

    equal = 0
    skipped = 0
    free_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits
                       if isinstance(bit, int))
    for register, bits in sorted(registers.items()):
        hits = [i for i, pattern in enumerate(patterns) if pattern.fullmatch(register)]
        if hits:
            for i in hits:
                used[i] = True
            skipped += 1
            continue
        mutant_bits = flops.get(args.mutant + register)
        if mutant_bits is None or len(mutant_bits) != len(bits):
            sys.exit(f"reg_pairs: no mutant copy of {register}")
        original_bits = bits
        width = len(original_bits)
        cells[f"same_eq.{register}"] = {
            "hide_name": 1, "type": "$eq",
            "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": original_bits, "B": mutant_bits, "Y": [free_bit]},
        }
        cells[f"same.{register}"] = {
            "hide_name": 0, "type": "$assert", "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [free_bit], "EN": ["1"]},
        }
        free_bit += 1
        equal += 1

    unused = [patterns[i].pattern for i in range(len(patterns)) if not used[i]]
    if unused:
        sys.exit(f"reg_pairs: qualified patterns that match no register: {' '.join(unused)}")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"reg_pairs: {equal} registers asserted equal, {skipped} qualified in the harness, {len(others)} flops of the harness")


if __name__ == "__main__":
    main()
