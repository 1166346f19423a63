#!/usr/bin/env python3
# usage: remove_ports.py NETLIST OUT TOP PORT..
import re
import sys

source, out, top = sys.argv[1:4]
ports = set(sys.argv[4:])
text = open(source).read()

module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
if not module:
    sys.exit(f"remove_ports.py: no module {top} in {source}")
end = text.index("endmodule", module.end())
body = text[module.end():end]

# PORT LIST
names = [name.strip() for name in module.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"remove_ports.py: no port {' '.join(sorted(missing))} on {top}")
header = f"module {top}({', '.join(name for name in names if name not in ports)});"

# DECLARATIONS
# The port's nets stay as wires, so that cells and assigns that name them still read.
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", body, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports.py: {port} is not declared once as an output")

open(out, "w").write(text[:module.start()] + header + body + text[end:])
