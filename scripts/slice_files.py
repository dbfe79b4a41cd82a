#!/usr/bin/env python3
# Slice RTL file list

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
files = json.loads((root / "designs" / "ccu.json").read_text())["files"]
last = "rtl/slice/ccu_slice.v"
if last not in files:
    sys.exit(f"slice_files: {last} is not in designs/ccu.json")
print(" ".join(str(root / name) for name in files[: files.index(last) + 1]))
