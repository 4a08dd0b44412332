# Design description of the patched copy
import json
import sys

source, target = sys.argv[1], sys.argv[2]
prefix = source + "/"
design = json.load(open("design.json"))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco: wrote {target}")
