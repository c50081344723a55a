#!/usr/bin/env python3
import json
import sys

# Chain 0 with its second and third cells swapped, and chain 1 one flop longer
# than it is. Usage: scan_chains_broken.py GOOD.json BROKEN.json
description = json.load(open(sys.argv[1]))
cells = description["chains"][0]["cells"]
cells[1], cells[2] = cells[2], cells[1]
description["chains"][1]["length"] += 1
json.dump(description, open(sys.argv[2], "w"), indent=1)
