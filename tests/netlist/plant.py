#!/usr/bin/env python3
# ============================================================================
# plant.py : plant a fault in a copy of the netlist
# ============================================================================
import re
import sys


# Cell instances as offsets into the text
def cells(text):
    header = r"^  (?!wire |reg |assign |input |output |inout )[\\$\w]+ +(?:#\(|\\)"
    starts = [m.start() for m in re.finditer(header, text, re.M)]
    for start in starts:
        end = text.find("\n  );\n", start)
        if end > 0:
            yield start, end + len("\n  );\n")


# The one cell with .port(net)
def driver(text, net, port):
    pattern = re.compile(r"\." + port + r"\(" + re.escape(net) + r" ?\)")
    found = [(start, end) for start, end in cells(text) if pattern.search(text, start, end)]
    if len(found) != 1:
        sys.exit(f"plant: {len(found)} cells drive {net} through {port}")
    return found[0]


def main():
    if len(sys.argv) != 6 or sys.argv[3] not in ("tie", "lut"):
        sys.exit("usage: plant.py NETLIST COPY tie|lut PIN VALUE|BIT")
    source, copy, kind, pin, value = sys.argv[1:]
    text = open(source).read()

    start, end = driver(text, pin, "Q")
    register = text[start:end]
    if not register.startswith("  TRELLIS_FF"):
        sys.exit(f"plant: {pin} is not driven by a TRELLIS_FF")
    data = re.search(r"\.DI\(([^)]*?) ?\)", register)

    # tie: the register takes VALUE as its D input
    # lut: bit BIT of the INIT of the LUT4 in front of the register is inverted
    if kind == "tie":
        planted = register[:data.start()] + f".DI(1'h{int(value)})" + register[data.end():]
        text = text[:start] + planted + text[end:]
        what = f"D input of the {pin} register tied to {int(value)}"
    else:
        lut_start, lut_end = driver(text, data.group(1), "Z")
        lut = text[lut_start:lut_end]
        init = re.search(r"\.INIT\(16'h([0-9a-f]{4})\)", lut)
        if not lut.startswith("  LUT4") or not init:
            sys.exit(f"plant: the D input of the {pin} register does not come from a LUT4")
        old = int(init.group(1), 16)
        new = old ^ (1 << int(value))
        planted = lut[:init.start()] + f".INIT(16'h{new:04x})" + lut[init.end():]
        text = text[:lut_start] + planted + text[lut_end:]
        what = f"INIT of the LUT in front of the {pin} register from {old:04x} to {new:04x}"

    open(copy, "w").write(text)
    print(f"planted: {what}")


if __name__ == "__main__":
    main()
