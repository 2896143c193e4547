import argparse
import json
import re
import sys

REGISTER = re.compile(r"^\s*(?:DFF|SDF)\w*_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)", re.M)


def registers(text):
    return {name[1:] if name.startswith("\\") else name for name in REGISTER.findall(text)}


# PAIRING
# The points search pairs registers by name and stops at any register without a partner. Each netlist gets a plain
# flop for every register that only the other one has; the points on these are left out by the cone walk.
def pair(arguments):
    with open(arguments.golden) as golden_file:
        golden = golden_file.read()
    with open(arguments.candidate) as candidate_file:
        candidate = candidate_file.read()
    golden_only = registers(golden) - registers(candidate)
    candidate_only = registers(candidate) - registers(golden)
    for text, missing, path in ((golden, candidate_only, arguments.golden), (candidate, golden_only, arguments.candidate)):
        padding = "".join(f"  DFFHQNx1_ASAP7_75t_R \\{name}  (.CLK(clk), .D(1'b0), .QN());\n" for name in sorted(missing))
        end = text.index("endmodule")
        with open(path, "w") as output:
            output.write(text[:end] + padding + text[end:])
    print(f"registers only in the patched netlist {len(golden_only)}, only in the release {len(candidate_only)}")


# POINTS
# A point a line: the register, port or macro pin, and the role of the point on it.
def points(arguments):
    with open(arguments.report) as report_file:
        report = json.load(report_file)
    verdict = report.get("verdict")
    codes = [reason.get("code") for reason in report.get("reasons", [])]
    if verdict == "EQUIVALENT":
        found = []
    elif verdict == "INCONCLUSIVE" and codes == ["points-left"]:
        diagnosis = report["diagnosis"]
        found = [item["golden"] for item in diagnosis["failing"]]
        # An open point is taken as changed, so its cone is copied and the final proof decides it.
        found += [item if isinstance(item, str) else item["golden"] for item in diagnosis.get("open", [])]
        if len(diagnosis["failing"]) != diagnosis["failing_found"]:
            sys.exit(f"{diagnosis['failing_found']} points differ, but the report lists {len(diagnosis['failing'])}")
    else:
        sys.exit(f"no list of points: verdict {verdict}, reasons {codes}: {report.get('why', '')}")
    with open(arguments.output, "w") as output:
        for point in sorted(set(found)):
            target, _, role = point.rpartition(":")
            output.write(f"{target or role} {role if target else '-'}\n")
    print(f"points that differ from the release: {len(set(found))}")


parser = argparse.ArgumentParser(description="The checker's points search between the release and the patched netlist.")
commands = parser.add_subparsers(required=True)
pair_command = commands.add_parser("pair")
pair_command.add_argument("golden")
pair_command.add_argument("candidate")
pair_command.set_defaults(run=pair)
points_command = commands.add_parser("points")
points_command.add_argument("report")
points_command.add_argument("output")
points_command.set_defaults(run=points)
arguments = parser.parse_args()
arguments.run(arguments)
