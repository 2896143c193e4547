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
# A point a line: the register, port or macro pin, and the role of the point on it. The search lists the points in
# its reason, or in its diagnosis, or in both. The reason's list is taken where it is whole, since the diagnosis may
# stop short of what it found. A list that does not hold as many points as the report counts fails the step.
SUMMARY = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")
KINDS = ("differs", "open")


def reason_points(reason):
    objects = reason.get("objects")
    if not isinstance(objects, list):
        return None
    counted = SUMMARY.search(reason.get("detail", ""))
    if not counted:
        sys.exit(f"the reason's count is not readable: {reason.get('detail', '')!r}")
    expected = int(counted.group(1)) + int(counted.group(2))
    if int(reason.get("objects_count", -1)) != expected or len(objects) != expected:
        return None
    found = []
    for item in objects:
        kind, _, point = str(item).partition(" ")
        if kind not in KINDS or not point:
            sys.exit(f"unknown entry in the reason's list: {item!r}")
        # An open point is taken as changed, so its cone is copied and the final proof decides it.
        found.append(point)
    return found


def diagnosis_points(diagnosis):
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis:
        return None
    if len(diagnosis["failing"]) != diagnosis.get("failing_found"):
        return None
    found = [item["golden"] for item in diagnosis["failing"]]
    found += [item if isinstance(item, str) else item["golden"] for item in diagnosis.get("open", [])]
    return found


def points(arguments):
    with open(arguments.report) as report_file:
        report = json.load(report_file)
    verdict = report.get("verdict")
    reasons = report.get("reasons", [])
    codes = [reason.get("code") for reason in reasons]
    if verdict == "EQUIVALENT":
        found = []
        source = "no point"
    elif verdict == "INCONCLUSIVE" and codes == ["points-left"]:
        found = reason_points(reasons[0])
        source = "reason"
        if found is None:
            found = diagnosis_points(report.get("diagnosis"))
            source = "diagnosis"
        if found is None:
            diagnosis = report.get("diagnosis") or {}
            sys.exit(f"no whole list of points: the reason counts {reasons[0].get('objects_count')} and lists "
                     f"{len(reasons[0].get('objects') or [])}, the diagnosis found {diagnosis.get('failing_found')} "
                     f"and lists {len(diagnosis.get('failing') or [])}")
    else:
        sys.exit(f"no list of points: verdict {verdict}, reasons {codes}: {report.get('why', '')}")
    with open(arguments.output, "w") as output:
        for point in sorted(set(found)):
            target, _, role = point.rpartition(":")
            output.write(f"{target or role} {role if target else '-'}\n")
    print(f"points that differ from the release: {len(set(found))}, from the {source}")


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
