# ---------------------------------------------------------------------------
# drop_port.py  turn an output port of a netlist into a wire
# ---------------------------------------------------------------------------

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
match = header.search(text)
if not match:
    sys.exit("drop_port: no module header")
names = [name.strip() for name in match.group(2).split(",")]
if port not in names:
    sys.exit(f"drop_port: no port {port}")
names.remove(port)
text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text)
if count != 1:
    sys.exit(f"drop_port: {count} declarations of {port}")

sys.stdout.write(text)
