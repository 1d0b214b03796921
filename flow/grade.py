#!/usr/bin/env python3
# Constraint variables of one grade and mode

import sys
import tomllib

config, mode = sys.argv[1], sys.argv[2]
with open(config, "rb") as file:
    modes = tomllib.load(file)["mode"]
found = [entry for entry in modes if entry["name"] == mode]
if len(found) != 1:
    sys.exit(f"grade: {config} has no single mode {mode}")
print(" ".join(f"{name}={value}" for name, value in sorted(found[0].get("vars", {}).items())))
