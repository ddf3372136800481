# ---------------------------------------------------------------------------
# spef_drop_net.py  a copy of a SPEF file with one loaded net left out
# ---------------------------------------------------------------------------
#
# Writes the bad input of the flat timing check's parasitics rule: the first
# net that joins a driver to at least one load loses its *D_NET section, so
# that its driver has loads and no parasitics. The name of that net is
# printed. Nothing is written when no such net exists.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file without the first net that has a load.")
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.spef) as stream:
        text = stream.read()
    sections = list(re.finditer(r"^\*D_NET .*?^\*END\s*$\n?", text, re.S | re.M))
    for match in sections:
        body = match.group(0)
        connections = re.search(r"^\*CONN\s*$(.*?)^\*(CAP|RES|END)", body, re.S | re.M)
        ends = re.findall(r"^\*[IP] \S+ ([IOB])", connections.group(1), re.M) if connections else []
        if "O" in ends and "I" in ends:
            name = body.split()[1]
            mapped = re.search(rf"^{re.escape(name)}\s+(\S+)\s*$", text, re.M)
            if mapped:
                name = f"{name} ({mapped.group(1)})"
            with open(arguments.output, "w") as stream:
                stream.write(text[:match.start()] + text[match.end():])
            print(f"spef_drop_net: left out net {name} of {len(sections)}")
            return 0
    print("spef_drop_net: error: no net with a driver and a load", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
