import json
import os
import sys

design_file, eco_dir, output, rtl_list = sys.argv[1:5]

with open(design_file) as source:
    design = json.load(source)


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(eco_dir, path)
    return path


# RTL
# Files that the patches add are taken too, packages ahead of the modules. Files that they delete are dropped.
listed = [path for path in design["files"] if os.path.exists(patched(path))]
added = sorted(
    os.path.join("rtl", name)
    for name in os.listdir(os.path.join(eco_dir, "rtl"))
    if name.endswith(".sv") and os.path.join("rtl", name) not in design["files"]
)
files = [path for path in added if path.endswith("_pkg.sv")] + listed
files += [path for path in added if not path.endswith("_pkg.sv")]
design["files"] = [patched(path) for path in files]

# BENCH
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
if design.get("model"):
    design["model"] = patched(design["model"])

with open(output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")

# Synthesis reads the packages first.
packages = sorted(path for path in design["files"] if path.endswith("_pkg.sv"))
modules = sorted(path for path in design["files"] if not path.endswith("_pkg.sv"))
with open(rtl_list, "w") as target:
    target.write("\n".join(packages + modules) + "\n")
print("ECO design: %d RTL files, %d added by the patches" % (len(files), len(added)))
