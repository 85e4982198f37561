#!/usr/bin/env python3
# =====================================================================
# drop_ports.py
# Copy of a flat netlist without some outputs
# =====================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()

for port in arguments.port:
    # Port list entry and declaration
    listed = re.compile(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|\))")
    declared = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    if not listed.search(text) or not declared.search(text):
        sys.exit(f"drop_ports: {port} is not an output of {arguments.netlist}")
    text = listed.sub(lambda match: match.group(1), text, count=1)
    text = re.sub(r"\(\s*,", "(", text)
    text = re.sub(r",\s*,", ",", text)
    text = re.sub(r",\s*\)", ")", text)
    text = declared.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)

Path(arguments.output).write_text(text)
