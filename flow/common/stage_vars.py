#!/usr/bin/env python3
"""Print the ORFS variables that one flow stage reads, as make print- targets."""
import os
import sys

import yaml

stage = sys.argv[1]
path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
with open(path) as handle:
    variables = yaml.safe_load(handle)
names = sorted(name for name, info in variables.items()
               if stage in info.get("stages", []) or "All stages" in info.get("stages", []))
print(" ".join("print-" + name for name in names))
