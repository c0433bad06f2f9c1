#!/usr/bin/env python3
import json
import sys

# The design description of a patched copy: every file of the design, its specification and its
# model are read from the copy, and so is the testbench, which is the release one unless a file
# names another. Flow settings and constraints are not copied, so they keep their paths.
source, copy, target = sys.argv[1:4]
design = json.load(open(source))
bench = dict(design["bench"])

# The release testbench reads its cases from tests/cases under the project's root unless told
# otherwise, so it is pointed at the copy's.
bench["plusargs"] = [f"{run} +case_dir={copy}/tests/cases" for run in bench["plusargs"]]

if len(sys.argv) > 4:
    bench = json.load(open(sys.argv[4]))
    missing = {"top", "files", "plusargs"} - set(bench)
    if missing:
        sys.exit(f"{sys.argv[4]}: no {', '.join(sorted(missing))}")
    if not bench["plusargs"] or not bench["files"]:
        sys.exit(f"{sys.argv[4]}: the testbench needs files and at least one run")


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

design["bench"]["top"] = bench["top"]
design["bench"]["files"] = [moved(path) for path in bench["files"]]
design["bench"]["inc"] = [moved(path) for path in bench.get("inc", [])]
design["bench"]["data"] = [moved(path) for path in bench.get("data", design["bench"]["data"])]
design["bench"]["plusargs"] = bench["plusargs"]

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"{target}: {len(design['files'])} design files and testbench {bench['top']} "
      f"({len(bench['plusargs'])} runs) from {copy}")
