#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

port, source, target = sys.argv[1:4]
print(f"strip_port: {port} of {source} -> {target}")
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header or not re.search(rf"\b{port}\b", header.group(1)):
    sys.exit(f"strip_port: no port {port} in the module header of {source}")
names = [name.strip() for name in header.group(1).split(",")]
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"strip_port: found {count} declarations of {port}")
open(target, "w").write(text)
