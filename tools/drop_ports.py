import re
import sys

# Turns the named output ports of a flat netlist into plain wires, for a proof that leaves them out.
names = sys.argv[1:]
text = sys.stdin.read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.lstrip("\\").split("[")[0].strip() not in names]
text = text[: header.start(1)] + ",\n  ".join(kept) + text[header.end(1) :]
for name in names:
    text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(name), r"\1wire\2", text, flags=re.M)
sys.stdout.write(text)
