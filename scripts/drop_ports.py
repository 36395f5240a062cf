#!/usr/bin/env python3
import re
import sys

ports = sys.argv[1:]
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name.strip("\\ ") not in ports]
if len(kept) == len(names):
    sys.exit(f"none of {ports} is a port of the netlist")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")

sys.stdout.write(text)
