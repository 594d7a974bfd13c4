#!/usr/bin/env python3
# Netlist without scan outputs

import re
import sys

netlist_path, *ports = sys.argv[1:]
text = open(netlist_path).read()

# Drop the ports from the module header
header = re.search(r"^(module\s+\S+\s*\()(.*?)(\);)", text, re.M | re.S)
if header is None:
    sys.exit(f"remove_ports: no module header in {netlist_path}")
names = [name.strip() for name in header.group(2).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports: {netlist_path} has no port {' '.join(missing)}")
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(2)] + kept + text[header.end(2):]

# Keep their drivers on plain wires
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")

sys.stdout.write(text)
