#!/usr/bin/env python3
import json
import sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["flow"]["config"] = prefix + design["flow"]["config"]
design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
design["spec"] = "doc/plan.rst"
design["model"] = prefix + design["model"]
json.dump(design, sys.stdout, indent=1)
print()
