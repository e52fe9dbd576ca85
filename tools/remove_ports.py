import re
import sys

# usage: python3 tools/remove_ports.py NETLIST MODULE PORT... > COPY
# The ports become plain wires of the module, so that the equivalence checker leaves them out.
netlist, module, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(netlist).read()

header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_ports: no module {module} in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"remove_ports: {module} has no port {', '.join(sorted(missing))}")
kept = ",\n    ".join(name for name in names if name not in ports)
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]
for port in ports:
    body, count = re.subn(r"\b(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          lambda match: "wire" + match.group(1) + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no declaration of {port} in {module}")
sys.stdout.write(text[:header.start()] + f"module {module} ({kept});" + body + text[body_end:])
