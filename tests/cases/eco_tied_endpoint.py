import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy of the ECO's netlist with one changed register's data tied low.")
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # The first register whose data comes straight from a new cell of the cones.
    new_outputs = set()
    for body in re.findall(r"\seco__\S*\s+\(((?:(?!\);).)*)\);", text, re.S):
        new_outputs.update(re.findall(r"\.(?:Y|CON|SN)\(([^)]*)\)", body))
    flops = re.finditer(r"\sSDFH\w*\s+(\\?\S+)\s+\(((?:(?!\);).)*)\);", text, re.S)
    for flop in flops:
        data = re.search(r"\.D\(([^)]*)\)", flop.group(2))
        if data and data.group(1) in new_outputs:
            break
    else:
        raise SystemExit(f"no register of {arguments.netlist} takes its data from a new cell")

    start, end = flop.span(2)
    body = flop.group(2).replace(f".D({data.group(1)})", ".D(1'b0)")
    text = text[:start] + body + text[end:]
    print(f"data of {flop.group(1)} tied low, in place of {data.group(1)}")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
