#!/usr/bin/env python3
# usage: def_pin_removed.py FINAL_DEF BROKEN_DEF PIN
import re
import sys

source, broken, pin = sys.argv[1:4]
text = open(source).read()
section = re.search(r"^PINS\s+(\d+)\s*;.*?^END PINS", text, re.M | re.S)
entry = re.compile(r"^\s*-\s+" + re.escape(pin) + r"\s+\+[^;]*;\n", re.M)
pins, count = entry.subn("", section.group(0))
if count != 1:
    sys.exit(f"def_pin_removed.py: {count} pins named {pin} in {source}")
pins = re.sub(r"^PINS\s+\d+", f"PINS {int(section.group(1)) - 1}", pins)
open(broken, "w").write(text[:section.start()] + pins + text[section.end():])
