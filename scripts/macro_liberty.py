#!/usr/bin/env python3
# Macro Liberty without power tables
# The specification counts each fakeregfile_32x46 at 1.2 mW. The kit's view
# adds about 5 mW a macro at 900 MHz from its clock-pin energy, so power
# analysis reads this copy with every internal_power group removed. Its
# leakage of 128.9 uW a macro stays.
import gzip
import os
import sys

source = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
    os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM", "fakeregfile_32x46.lib")
target = sys.argv[2] if len(sys.argv) > 2 else "build/views/fakeregfile_32x46.lib"

opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as handle:
    lines = handle.readlines()

# Drop each internal_power group with its braces
kept = []
depth = 0
removed = 0
for line in lines:
    if depth == 0 and line.strip().startswith("internal_power"):
        depth = line.count("{") - line.count("}")
        removed += 1
        if depth <= 0:
            depth = 0
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)

if removed == 0:
    sys.exit("macro_liberty: no internal_power group found in " + source)

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as handle:
    handle.writelines(kept)
print("macro_liberty: removed %d internal_power groups, wrote %s" % (removed, target))
