# ---------------------------------------------------------------------------
# merge_gate_copies.py  fold split clock gates back into their original
# ---------------------------------------------------------------------------
#
# A netlist whose clock gate NAME was split into copies NAME_split1,
# NAME_split2 and so on is read from stdin, and written to stdout with each
# copy taken out and its registers on the original's output. A copy must be
# the original's cell function (an ICG of any size or flavour), take the
# same clock, enable and test enable as the original, each from the same net
# through buffers and pairs of inverters alone; any other copy fails the run.
# The equivalence proof then reads the folded netlist, whose clock gates
# pair one to one with the reference's.

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
COPY = re.compile(r"^(.*)_split(\d+)$")


def fail(message):
    sys.exit(f"merge_gate_copies: {message}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def main():
    text = sys.stdin.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins, match.start(), match.end())
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pins)

    # The net behind buffers, and behind pairs of inverters, with the count
    # of inverters left over.
    def source(net):
        inverted = 0
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return net, inverted % 2
            if BUFFER.match(driver[1]):
                net = driver[2].get("A")
            elif INVERTER.match(driver[1]):
                net = driver[2].get("A")
                inverted += 1
            else:
                return net, inverted % 2
        fail(f"the buffers behind {net} do not end")

    copies = []
    for name, (cell, pins, start, end) in instances.items():
        found = COPY.match(name)
        if not found or not GATE.match(cell):
            continue
        original = found.group(1)
        if original not in instances:
            fail(f"{name} has no original {original}")
        base_cell, base_pins, _, _ = instances[original]
        if not GATE.match(base_cell):
            fail(f"{original} is a {base_cell}, no clock gate")
        for pin in ("CLK", "ENA", "SE"):
            if source(pins.get(pin)) != source(base_pins.get(pin)):
                fail(f"{name} takes {pin} from {source(pins.get(pin))}, its original from {source(base_pins.get(pin))}")
        if "GCLK" not in pins or "GCLK" not in base_pins:
            fail(f"{name} or {original} has no GCLK")
        copies.append((start, end, name, pins["GCLK"], base_pins["GCLK"]))
    if not copies:
        fail("no split clock gate found")

    # The copies go, last first, and their outputs' loads move to the
    # originals' outputs.
    renames = {}
    for start, end, name, output, target in sorted(copies, reverse=True):
        text = text[:start] + "\n" + text[end:]
        renames[output] = target
    moved = 0

    def connect(match):
        nonlocal moved
        net = match.group(2).strip()
        if net not in renames:
            return match.group(0)
        moved += 1
        target = renames[net]
        return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"
    text = PIN.sub(connect, text)
    if moved == 0:
        fail("no register hangs on a copy")
    sys.stdout.write(text)
    print(f"merge_gate_copies: {len(copies)} copies folded into their originals, {moved} pins moved", file=sys.stderr)


if __name__ == "__main__":
    main()
