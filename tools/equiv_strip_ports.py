#!/usr/bin/env python3
"""Copies a gate netlist with output ports of its top turned into plain wires."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
if not start:
    sys.exit(f"equiv_strip_ports: no module {top} in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

for port in ports:
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(body)
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"equiv_strip_ports: {port} is not a port of {top}")
    kept = ", ".join(name for name in names if name != port)
    body = body[:match.start(2)] + kept + body[match.end(2):]
    declared, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"wire\1", body)
    if count != 1:
        sys.exit(f"equiv_strip_ports: no single output declaration of {port}")
    body = declared

open(target, "w").write(text[:start.start()] + body + text[end:])
