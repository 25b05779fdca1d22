#!/usr/bin/env python3
# ============================================================================
# io_timing.py : routed SDRAM and bridge pin delays against budgets
# ============================================================================
import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Assumed figures, Design Specification, section 10.1 (ns)
# ----------------------------------------------------------------------------
PLL_OUTPUT     = (2.5, 4.0)     # output register to pin, PLL clock, LVCMOS33
PLL_INPUT      = (0.5, 0.5)     # input register setup and hold, PLL clock
PIN_OUTPUT     = (5.0, 7.5)     # clock pin to output pin, no PLL, LVCMOS33
PIN_INPUT      = (2.0, 0.0)     # zero-hold input register, no PLL, setup and hold
FLIGHT         = 0.5            # board flight, each way
SDRAM_TAC      = 6.0
SDRAM_TOH      = 2.5
SDRAM_TIS      = 1.5
SDRAM_TIH      = 0.8
BRIDGE_OUTPUT  = (1.0, 7.0)     # FT600 output delay from CLK
BRIDGE_SETUP   = 1.0            # FT600 input setup
BRIDGE_HOLD    = 0.0            # FT600 input hold

# Clock plan, Design Specification, sections 10.3 and 10.4
PERIOD         = 10.0
OUT_PHASE      = 6.875          # sdram_clk_out behind sdram_clk
READ_PHASE     = 0.625          # sdram_clk_read behind sdram_clk

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each group names its pins, the direction traced, the clock source of its
# register (PLL S output port, or the usb_clk pin), whether the budget puts
# that register in the I/O cell and behind an input delay, and its figure.
SDRAM_COMMAND = [("sdram_cke", 1), ("sdram_cs_n", 1), ("sdram_ras_n", 1), ("sdram_cas_n", 1),
                 ("sdram_we_n", 1), ("sdram_dqm", 4), ("sdram_ba", 2), ("sdram_a", 13)]

GROUPS = [
    # interface  group            pins                                     direction  clock source        I/O cell  delay  figure
    ("sdram",    "command",       SDRAM_COMMAND,                           "output",  "pll_s.pll CLKOP",  True,     False, "pll_output"),
    ("sdram",    "clock",         [("sdram_clk", 1)],                      "output",  "pll_s.pll CLKOS",  True,     False, "pll_output"),
    ("sdram",    "write data",    [("sdram_dq", 32)],                      "output",  "pll_s.pll CLKOS2", True,     False, "pll_output"),
    ("sdram",    "output enable", [("sdram_dq", 32)],                      "enable",  "pll_s.pll CLKOS2", True,     False, "pll_output"),
    ("sdram",    "read data",     [("sdram_dq", 32)],                      "input",   "pll_s.pll CLKOS2", True,     False, "pll_input"),
    ("bridge",   "data out",      [("usb_data", 16), ("usb_be", 2)],       "output",  "usb_clk",          True,     False, "pin_output"),
    ("bridge",   "output enable", [("usb_data", 16), ("usb_be", 2)],       "enable",  "usb_clk",          True,     False, "pin_output"),
    ("bridge",   "strobes",       [("usb_wr_n", 1), ("usb_rd_n", 1), ("usb_oe_n", 1)],
                                                                           "output",  "usb_clk",          True,     False, "pin_output"),
    ("bridge",   "data in",       [("usb_data", 16), ("usb_be", 2)],       "input",   "usb_clk",          True,     True,  "pin_input"),
    ("bridge",   "flags",         [("usb_rxf_n", 1), ("usb_txe_n", 1)],    "input",   "usb_clk",          True,     True,  "pin_input"),
    ("bridge",   "clock",         [("usb_clk", 1)],                        "clock",   "usb_clk",          False,    False, None),
]

FIGURES = {"pll_output": PLL_OUTPUT, "pll_input": PLL_INPUT, "pin_output": PIN_OUTPUT, "pin_input": PIN_INPUT}

REGISTERS = {"TRELLIS_FF", "SIOLOGIC", "IOLOGIC"}
IO_CELLS  = {"SIOLOGIC", "IOLOGIC"}
CONSTANTS = {"$PACKER_VCC", "$PACKER_GND"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_sdf(path):
    """Interconnect and cell delays as (min, max) ns, keyed by instance and port."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    stack, root = [], []
    for token in TOKEN.findall(text):
        if token == "(":
            node = []
            (stack[-1] if stack else root).append(node)
            stack.append(node)
        elif token == ")":
            if not stack:
                raise InputError(f"{path}: unbalanced parenthesis")
            stack.pop()
        else:
            if not stack:
                raise InputError(f"{path}: text outside the DELAYFILE")
            stack[-1].append(token)
    if stack or len(root) != 1 or not root[0] or root[0][0] != "DELAYFILE":
        raise InputError(f"{path}: not a complete SDF DELAYFILE")

    scale = 1.0
    interconnect, iopath, checks, types = {}, {}, {}, {}
    for node in root[0][1:]:
        if not isinstance(node, list) or not node:
            raise InputError(f"{path}: entry {node} outside any section")
        if node[0] == "TIMESCALE":
            match = re.fullmatch(r"1(ps|ns)", "".join(node[1:]))
            if not match:
                raise InputError(f"{path}: timescale {node[1:]} not understood")
            scale = 0.001 if match.group(1) == "ps" else 1.0
        if node[0] != "CELL":
            continue
        fields = {item[0]: item for item in node[1:] if isinstance(item, list)}
        if "CELLTYPE" not in fields or "INSTANCE" not in fields:
            raise InputError(f"{path}: CELL without CELLTYPE or INSTANCE")
        instance = unescape(fields["INSTANCE"][1]) if len(fields["INSTANCE"]) > 1 else ""
        types[instance] = fields["CELLTYPE"][1].strip('"')
        for section in node[1:]:
            if not isinstance(section, list) or section[0] not in ("DELAY", "TIMINGCHECK"):
                continue
            for entry in walk(section):
                kind = entry[0]
                if kind == "INTERCONNECT":
                    source, sink = split_pin(entry[1], path), split_pin(entry[2], path)
                    interconnect[(source, sink)] = triples(entry[3:], scale, path)
                elif kind == "IOPATH":
                    iopath[(instance, entry[1], entry[2])] = triples(entry[3:], scale, path)
                elif kind == "SETUPHOLD":
                    data, clock = edge_port(entry[1], path), edge_port(entry[2], path)
                    setup, hold = triples([entry[3]], scale, path), triples([entry[4]], scale, path)
                    previous = checks.get((instance, data[1], clock[1]))
                    if previous:
                        setup = (max(setup[0], previous[0][0]), max(setup[1], previous[0][1]))
                        hold = (max(hold[0], previous[1][0]), max(hold[1], previous[1][1]))
                    checks[(instance, data[1], clock[1])] = (setup, hold, clock[0])
    if not types:
        raise InputError(f"{path}: no CELL entries")
    return {"interconnect": interconnect, "iopath": iopath, "checks": checks, "types": types}


def walk(node):
    for item in node[1:]:
        if isinstance(item, list):
            if item[0] in ("INTERCONNECT", "IOPATH", "SETUPHOLD"):
                yield item
            else:
                yield from walk(item)


def split_pin(text, path):
    name = unescape(text)
    if "/" not in name:
        raise InputError(f"{path}: pin '{text}' has no port")
    instance, port = name.rsplit("/", 1)
    return instance, port


def edge_port(item, path):
    if isinstance(item, list) and len(item) == 2:
        return item[0], item[1]
    if isinstance(item, str):
        return "posedge", item
    raise InputError(f"{path}: timing check port {item} not understood")


def triples(items, scale, path):
    """Smallest minimum and largest maximum of the rise and fall triples."""
    low, high = None, None
    for item in items:
        if not isinstance(item, list) or len(item) != 1:
            raise InputError(f"{path}: delay {item} not understood")
        parts = item[0].split(":")
        try:
            values = [float(part) * scale for part in parts]
        except ValueError:
            raise InputError(f"{path}: delay {item[0]} not a number")
        low = values[0] if low is None else min(low, values[0])
        high = values[-1] if high is None else max(high, values[-1])
    if low is None:
        raise InputError(f"{path}: delay without a value")
    return low, high


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
            modules = design["modules"]
            self.top = modules.get("top") or next(iter(modules.values()))
            self.ports = self.top["ports"]
            self.cells = self.top["cells"]
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        except (ValueError, KeyError, StopIteration, AttributeError):
            raise InputError(f"{path}: not a routed nextpnr netlist")

        self.driver, self.users = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def type(self, cell):
        return self.cells[cell]["type"]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def pad(self, port, index):
        """TRELLIS_IO cell on one bit of a top-level port."""
        entry = self.ports.get(port)
        if entry is None or index >= len(entry["bits"]):
            return None
        bit = entry["bits"][index]
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit]:
                return name
        return None


# ----------------------------------------------------------------------------
# Path tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist, sdf):
        self.netlist = netlist
        self.sdf = sdf

    def arc(self, source, sink):
        delay = self.sdf["interconnect"].get((source, sink))
        if delay is None:
            raise InputError(f"no SDF delay for {source[0]}/{source[1]} -> {sink[0]}/{sink[1]}")
        return delay

    def clock(self, cell):
        """Clock source and (min, max) delay from it to a register's clock pin."""
        net = self.netlist.net(cell, "CLK")
        sink = (cell, "CLK")
        low, high = 0.0, 0.0
        for _ in range(8):
            if net is None or net not in self.netlist.driver:
                raise InputError(f"{cell}: clock pin has no driver")
            source = self.netlist.driver[net]
            delay = self.arc(source, sink)
            low, high = low + delay[0], high + delay[1]
            kind = self.netlist.type(source[0])
            if kind == "DCCA":
                buffer = self.sdf["iopath"].get((source[0], "CLKI", "CLKO"), (0.0, 0.0))
                low, high = low + buffer[0], high + buffer[1]
                net, sink = self.netlist.net(source[0], "CLKI"), (source[0], "CLKI")
                continue
            if kind == "EHXPLLL":
                return f"{source[0]} {source[1]}", (low, high), source[0]
            if kind == "TRELLIS_IO":
                return pad_port(self.netlist, source[0]), (low, high), source[0]
            return f"{kind} {source[1]}", (low, high), source[0]
        raise InputError(f"{cell}: clock path longer than expected")

    def backward(self, cell, port, depth=0):
        """Registers behind a cell input, with (min, max) from register clock to it."""
        net = self.netlist.net(cell, port)
        if net is None or net not in self.netlist.driver:
            raise InputError(f"{cell}/{port} has no driver")
        source = self.netlist.driver[net]
        delay = self.arc(source, (cell, port))
        kind = self.netlist.type(source[0])
        if source[0] in CONSTANTS:
            return [(None, (0.0, 0.0), True)]
        if kind in REGISTERS:
            if kind in IO_CELLS:
                launch = self.sdf["iopath"].get((source[0], "CLK", source[1]))
            else:
                launch = self.sdf["iopath"].get((source[0], "CLK", "Q"))
            if launch is None:
                return [(source[0], delay, False)]
            return [(source[0], (launch[0] + delay[0], launch[1] + delay[1]), True)]
        if depth > 6:
            raise InputError(f"{cell}/{port}: no register within six cells")
        found = []
        for (instance, start, end), gate in self.sdf["iopath"].items():
            if instance != source[0] or end != source[1]:
                continue
            for register, before, modelled in self.backward(source[0], start, depth + 1):
                found.append((register, (before[0] + gate[0] + delay[0], before[1] + gate[1] + delay[1]), modelled))
        if not found:
            raise InputError(f"{source[0]}: {kind} output {source[1]} has no timed input")
        return found

    def forward(self, cell, port, depth=0):
        """Registers after a cell output, with (min, max) to their data pin."""
        net = self.netlist.net(cell, port)
        found = []
        for sink in self.netlist.users.get(net, []) if net is not None else []:
            delay = self.arc((cell, port), sink)
            kind = self.netlist.type(sink[0])
            if kind in REGISTERS:
                found.append((sink[0], sink[1], delay))
                continue
            if depth > 6:
                raise InputError(f"{cell}/{port}: no register within six cells")
            for (instance, start, end), gate in self.sdf["iopath"].items():
                if instance != sink[0] or start != sink[1]:
                    continue
                for register, pin, after in self.forward(sink[0], end, depth + 1):
                    found.append((register, pin, (delay[0] + gate[0] + after[0], delay[1] + gate[1] + after[1])))
        return found


def pad_port(netlist, cell):
    bits = netlist.cells[cell]["connections"].get("B", [])
    for name, entry in netlist.ports.items():
        if bits and bits[0] in entry["bits"]:
            return name.split("[")[0]
    return cell


# ----------------------------------------------------------------------------
# One pin
# ----------------------------------------------------------------------------
def trace_pin(tracer, pad, direction):
    """Routed figures of one pad in one direction, and what is missing."""
    netlist = tracer.netlist
    row = {"missing": [], "problems": []}

    if direction in ("output", "enable"):
        dedicated, general = ("IOLDO", "I") if direction == "output" else ("IOLTO", "T")
        port = dedicated if netlist.net(pad, dedicated) is not None else general
        if netlist.net(pad, port) is None:
            raise InputError(f"{pad}: nothing drives {general}")
        paths = [p for p in tracer.backward(pad, port) if p[0] is not None]
        if not paths:
            row.update(register="constant", io_cell=True, route=None, source=None, clock=None)
            return row
        registers = {register for register, _, _ in paths}
        row["register"] = describe_registers(netlist, registers)
        row["io_cell"] = port == dedicated and all(netlist.type(r) in IO_CELLS for r in registers)
        row["route"] = (min(p[1][0] for p in paths), max(p[1][1] for p in paths))
        if not all(modelled for _, _, modelled in paths):
            row["missing"].append("I/O register clock to output")
        row["missing"].append("output buffer")
        clocks = [tracer.clock(register) for register in registers]

    elif direction == "input":
        paths = tracer.forward(pad, "O")
        paths = [p for p in paths if netlist.type(p[0]) in REGISTERS]
        if not paths:
            raise InputError(f"{pad}: input reaches no register")
        registers = {register for register, _, _ in paths}
        row["register"] = describe_registers(netlist, registers)
        row["io_cell"] = all(netlist.type(r) in IO_CELLS and pin == "PADDI" for r, pin, _ in paths)
        row["delay"] = all(netlist.type(r) in IO_CELLS and has_input_delay(netlist, r) for r in registers)
        row["route"] = (min(p[2][0] for p in paths), max(p[2][1] for p in paths))
        if row["delay"]:
            row["taps"] = sorted({delay_taps(netlist, register) for register in registers})
            loops = [tracer.arc((register, "INDD"), (register, "DI")) for register in registers]
            row["route"] = (row["route"][0] + min(loop[0] for loop in loops),
                            row["route"][1] + max(loop[1] for loop in loops))
        setup, hold, checked = 0.0, 0.0, True
        for register, pin, _ in paths:
            check = tracer.sdf["checks"].get((register, pin, "CLK"))
            if check is None:
                checked = False
            else:
                setup, hold = max(setup, check[0][1]), max(hold, check[1][1])
        row["setup_hold"] = (setup, hold) if checked else None
        row["missing"].append("input buffer")
        if row["delay"]:
            row["missing"].append("input delay setting")
        if not checked:
            row["missing"].append("register setup and hold")
        clocks = [tracer.clock(register) for register in registers]

    else:
        users = netlist.users.get(netlist.net(pad, "O"), [])
        buffers = [user for user in users if netlist.type(user[0]) == "DCCA"]
        if not buffers:
            raise InputError(f"{pad}: clock pin drives no global buffer")
        row["register"] = "global buffer"
        row["io_cell"] = True
        delay = tracer.arc((pad, "O"), buffers[0])
        row["route"] = delay
        row["missing"] += ["input buffer", "global network (zero in the database)"]
        clocks = [(pad_port(netlist, pad), (0.0, 0.0), pad)]

    sources = {source for source, _, _ in clocks}
    if len(sources) != 1:
        row["problems"].append(f"registers on several clocks {sorted(sources)}")
    row["source"] = sorted(sources)[0]
    row["clock"] = (min(c[1][0] for c in clocks), max(c[1][1] for c in clocks))
    if direction != "clock":
        row["missing"].append("global network (zero in the database)")
    return row


def describe_registers(netlist, registers):
    kinds = sorted({"I/O cell" if netlist.type(r) in IO_CELLS else "fabric" for r in registers})
    return "+".join(kinds) if len(registers) == 1 else f"{'+'.join(kinds)} x{len(registers)}"


def has_input_delay(netlist, register):
    """The delay line of an I/O cell feeds its register through INDD and DI."""
    net = netlist.net(register, "DI")
    return net is not None and netlist.driver.get(net) == (register, "INDD")


def delay_taps(netlist, register):
    """Tap count written to the I/O cell's delay line (DELAY.DEL_VALUE)."""
    value = netlist.cells[register].get("parameters", {}).get("DELAY.DEL_VALUE")
    if value is None:
        raise InputError(f"{register}: input delay without DELAY.DEL_VALUE")
    if not re.fullmatch(r"[01]+", str(value)):
        raise InputError(f"{register}: DELAY.DEL_VALUE '{value}' not understood")
    return int(str(value), 2)


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
def output_figure(rows, assumed):
    """Routed lower bound of a pin-to-pin output delay and the range kept."""
    # The database has no delay for the output buffer, the global network or
    # the clock to output of an I/O-cell register. The routed sum can only
    # show the assumed maximum to be too small, so the assumed minimum stays.
    routed = max(row["clock"][1] + row["route"][1] for row in rows)
    return routed, (assumed[0], max(assumed[1], routed))


def sdram_slacks(figures):
    command, clock, data = figures["command"], figures["clock"], figures["write data"]
    read = figures["read data"]
    clock_early = OUT_PHASE + clock[0] + FLIGHT
    clock_late = OUT_PHASE + clock[1] + FLIGHT
    command_early, command_late = command[0] + FLIGHT, command[1] + FLIGHT
    data_early, data_late = READ_PHASE + data[0] + FLIGHT, READ_PHASE + data[1] + FLIGHT
    valid_from = clock_late + SDRAM_TAC + FLIGHT
    valid_to = clock_early + PERIOD + SDRAM_TOH + FLIGHT
    capture = 2 * PERIOD + READ_PHASE
    return [
        ("command setup", clock_early - command_late - SDRAM_TIS, 3.875),
        ("command hold", PERIOD + command_early - clock_late - SDRAM_TIH, 0.825),
        ("write setup", clock_early - data_late - SDRAM_TIS, 3.25),
        ("write hold", PERIOD + data_early - clock_late - SDRAM_TIH, 1.45),
        ("read setup", capture - read[0] - valid_from, 2.25),
        ("read hold", valid_to - capture - read[1], 1.75),
    ]


def bridge_slacks(figures):
    output, flags = figures["strobes"], figures["flags"]
    data_output = (min(figures["data out"][0], output[0], figures["output enable"][0]),
                   max(figures["data out"][1], output[1], figures["output enable"][1]))
    data_input = (max(figures["data in"][0], flags[0]), max(figures["data in"][1], flags[1]))
    arrive_late = BRIDGE_OUTPUT[1] + FLIGHT
    change = PERIOD + BRIDGE_OUTPUT[0] + FLIGHT
    edge = PERIOD + FLIGHT
    return [
        ("input setup", edge - data_input[0] - arrive_late, 1.0),
        ("input hold", change - edge - data_input[1], 1.0),
        ("output setup", PERIOD - (FLIGHT + data_output[1] + FLIGHT) - BRIDGE_SETUP, 0.5),
        ("output hold", FLIGHT + data_output[0] + FLIGHT - BRIDGE_HOLD, 6.0),
    ]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def span(pair):
    return f"{pair[0]:5.2f} {pair[1]:5.2f}"


def compress(labels):
    """usb_data[0], usb_data[1], usb_data[2] as usb_data[0..2]."""
    ports = {}
    for label in labels:
        match = re.fullmatch(r"(.+)\[(\d+)\]", label)
        name, index = (match.group(1), int(match.group(2))) if match else (label, None)
        ports.setdefault(name, []).append(index)
    parts = []
    for name, indices in ports.items():
        if indices == [None]:
            parts.append(name)
            continue
        runs, first = [], None
        for index in sorted(indices) + [None]:
            if first is None:
                first = last = index
            elif index is not None and index == last + 1:
                last = index
            else:
                runs.append(f"{first}" if first == last else f"{first}..{last}")
                first = last = index
        parts.append(f"{name}[{','.join(runs)}]")
    return ", ".join(parts)


def check_group(netlist, tracer, entry, problems):
    """Traced rows of one pin group, with structure problems by reason."""
    _, group, ports, direction, source, io_cell, delay, _ = entry
    rows = []
    for port, width in ports:
        for index in range(width):
            label = f"{port}[{index}]" if width > 1 else port
            pad = netlist.pad(port, index)
            if pad is None:
                problems.setdefault("no I/O buffer on the pin", []).append(label)
                continue
            try:
                row = trace_pin(tracer, pad, direction)
            except InputError as error:
                problems.setdefault(str(error), []).append(label)
                continue
            row["pin"] = label
            rows.append(row)
            if row["register"] == "constant":
                continue

            # Structure the budget relies on
            for problem in row["problems"]:
                problems.setdefault(problem, []).append(label)
            if row["source"] != source:
                problems.setdefault(f"clocked from {row['source']}, budget assumes {source}", []).append(label)
            if io_cell and not row["io_cell"]:
                problems.setdefault(f"register in the {row['register']}, budget assumes the I/O cell",
                                    []).append(label)
            if delay and not row.get("delay"):
                problems.setdefault("no input delay, budget assumes the zero-hold delay", []).append(label)
            elif delay and 0 in row.get("taps", []):
                problems.setdefault("input delay of 0 taps, budget assumes the zero-hold delay", []).append(label)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf after routing")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--pins", action="store_true", help="print one row per pin")
    parser.add_argument("--interface", choices=["sdram", "bridge"], action="append",
                        help="check this interface only (repeatable, default both)")
    args = parser.parse_args()

    try:
        sdf = parse_sdf(args.sdf)
        netlist = Netlist(args.netlist)
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    tracer = Tracer(netlist, sdf)

    failures = []
    for interface in args.interface or ["sdram", "bridge"]:
        figures = {}
        print(f"== {interface}")
        print(f"{'group':14s} {'pins':>4s} {'register':13s} {'clock source':16s} {'clock min max':>13s} "
              f"{'path min max':>13s} {'modelled':>8s} {'assumed':>11s}  result")
        for entry in GROUPS:
            name, group, _, direction, _, _, _, figure = entry
            if name != interface:
                continue
            problems = {}
            rows = check_group(netlist, tracer, entry, problems)
            for reason, labels in problems.items():
                failures.append(f"{interface} {group} ({compress(labels)}): {reason}")
            pins = rows
            constant = [row for row in rows if row["register"] == "constant"]
            rows = [row for row in rows if row["register"] != "constant"]
            if not rows:
                continue

            registers = "/".join(sorted({row["register"] for row in rows}))
            sources = "/".join(sorted({row["source"] for row in rows}))
            clock = (min(r["clock"][0] for r in rows), max(r["clock"][1] for r in rows))
            path = (min(r["route"][0] for r in rows), max(r["route"][1] for r in rows))
            missing = sorted({item for row in rows for item in row["missing"]})
            line = f"{group:14s} {len(rows):4d} {registers:13s} {sources:16s} {span(clock):>13s} {span(path):>13s}"

            if figure in ("pll_output", "pin_output"):
                assumed = FIGURES[figure]
                routed, kept = output_figure(rows, assumed)
                figures[group] = kept
                ok = routed <= assumed[1]
                if not ok:
                    failures.append(f"{interface} {group}: routed {routed:.2f} ns beyond the assumed "
                                    f"{assumed[1]:.2f} ns before the parts not modelled")
                print(f"{line} {routed:8.2f} {span(assumed)}  {'within' if ok else 'OVER'}")
            elif figure in ("pll_input", "pin_input"):
                # Setup and hold at the pin are the data path less the clock
                # path, and both lack parts the database does not model, so
                # the routed sum bounds neither and the assumed figure stays.
                assumed = FIGURES[figure]
                figures[group] = assumed
                checks = [r["setup_hold"] for r in rows if r["setup_hold"] is not None]
                print(f"{line} {'-':>8s} {span(assumed)}  assumed kept")
                taps = sorted({tap for r in rows for tap in r.get("taps", [])})
                if taps:
                    print(f"{'':14s} input delay {'/'.join(str(tap) for tap in taps)} taps (DELAY.DEL_VALUE)")
                if len(checks) == len(rows):
                    setup = max(r["route"][1] + r["setup_hold"][0] - r["clock"][0] for r in rows)
                    hold = max(r["clock"][1] + r["setup_hold"][1] - r["route"][0] for r in rows)
                    print(f"{'':14s} register setup/hold {max(c[0] for c in checks):.2f}/"
                          f"{max(c[1] for c in checks):.2f}, at the pin without the parts not modelled "
                          f"{setup:.2f}/{hold:.2f}")
            else:
                print(f"{line} {'-':>8s} {'-':>11s}  pin to global buffer")
            print(f"{'':14s} not modelled: {', '.join(missing)}")
            if constant:
                print(f"{'':14s} constant, no register: {compress([row['pin'] for row in constant])}")
            for row in pins if args.pins else []:
                timing = f"{span(row['clock']):>13s} {span(row['route']):>13s}" if row["clock"] else ""
                print(f"  {row['pin']:17s} {row['register']:13s} {row['source'] or '-':16s} {timing}")

        # Slacks
        need = [g[1] for g in GROUPS if g[0] == interface and g[7]]
        if any(group not in figures for group in need):
            failures.append(f"{interface}: slacks not computed, a pin group was not traced")
            continue
        slacks = sdram_slacks(figures) if interface == "sdram" else bridge_slacks(figures)
        print(f"{'slack':14s} {'spec':>7s} {'routed':>7s}  result")
        for label, value, budget in slacks:
            ok = value >= 0.0
            if not ok:
                failures.append(f"{interface} {label}: slack {value:.3f} ns")
            print(f"{label:14s} {budget:7.3f} {value:7.3f}  {'met' if ok else 'NEGATIVE'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"io_timing: {len(failures)} failure(s)")
        sys.exit(1)
    print("io_timing: every pin traced, every figure within its assumed range, every slack met")


if __name__ == "__main__":
    # A crash is a failed check, never a silent pass
    try:
        main()
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        print(f"FAIL io_timing stopped: {error!r}")
        sys.exit(1)
