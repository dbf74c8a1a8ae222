#!/usr/bin/env python3
# Design description query

import json
import sys

description = json.load(open(sys.argv[1]))
field = sys.argv[2]

if field == "files":
    print(" ".join(description["files"]))
elif field == "top":
    print(description["top"])
elif field == "sdc":
    print(" ".join(description["flow"]["sdc"]))
else:
    sys.exit(f"design_files: unknown field {field}")
