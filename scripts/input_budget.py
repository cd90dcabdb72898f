#!/usr/bin/env python3
"""Partition inputs that top ports drive with no register between must have a minimum input delay of 0.

Reads the top's synthesized netlist for the partition pins whose net is a top input port, and the SDC that the
timer wrote for each mode of each partition. Usage: input_budget.py TOP_NETLIST LEVEL:MODE:SDC_OUT ...
"""
import re
import sys


def top_inputs(text):
    """Bit names of the top module's inputs, the clock and scan enable aside."""
    module = re.search(r"module fst_top\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit("BUDGET FAIL no module fst_top in the top netlist")
    bits = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                bits.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits, module.group(2)


def expand(expression, widths):
    """Bit names of a connection expression: a net, a bit, or a concatenation of them."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [p.strip() for p in expression[1:-1].split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = part.lstrip("\\").strip()
        select = re.fullmatch(r"([\w.$]+)\[(\d+):(\d+)\]", part)
        if re.fullmatch(r"[\w.$]+\[\d+\]", part):
            bits.append(part)
        elif select:
            name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        elif part in widths:
            high, low = widths[part]
            bits.extend(f"{part}[{i}]" for i in range(high, low - 1, -1))
        else:
            bits.append(part)
    return bits


def port_fed_pins(text):
    """{level: set of pin bits} of partition pins driven straight by a top input port."""
    inputs, body = top_inputs(text)
    widths = {}
    for kind, width, names in re.findall(r"^\s*(input|output|wire)\s+\[(\d+:\d+)\]\s*([^;]+);", body, re.M):
        high, low = [int(v) for v in width.split(":")]
        for name in names.split(","):
            widths[name.strip()] = (high, low)
    fed = {}
    for level, instance, connections in re.findall(r"^\s*(fst_front|fst_bank)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", connections, re.S):
            bits = expand(expression, widths)
            for index, bit in enumerate(bits):
                if bit in inputs and bit not in ("clk", "scan_en"):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    fed.setdefault(level, set()).add((instance, pin_bit))
    return fed


def minimum_delays(path):
    """{port: minimum input delay in ps} from a timer-written SDC."""
    delays = {}
    with open(path) as channel:
        for line in channel:
            if not line.startswith("set_input_delay") or "-min" not in line:
                continue
            value = re.match(r"set_input_delay\s+(-?[\d.e+-]+)", line)
            ports = re.search(r"get_ports (?:\{([^}]*)\}|(\S+?))\]", line)
            if not value or not ports:
                sys.exit(f"BUDGET FAIL unread line in {path}: {line.strip()}")
            for port in (ports.group(1) or ports.group(2)).split():
                delays[port.replace("\\", "")] = float(value.group(1))
    return delays


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: input_budget.py TOP_NETLIST LEVEL:MODE:SDC_OUT ...")
    with open(sys.argv[1]) as channel:
        fed = port_fed_pins(channel.read())
    failures = 0
    for entry in sys.argv[2:]:
        level, mode, path = entry.split(":", 2)
        delays = minimum_delays(path)
        pins = sorted({pin for instance, pin in fed.get(level, set())})
        if not pins:
            print(f"BUDGET {level} {mode}: no pin driven by a top port")
            continue
        wrong = [pin for pin in pins if delays.get(pin) is None or delays[pin] > 0.0]
        instances = sorted({instance for instance, pin in fed[level]})
        print(f"BUDGET {level} {mode}: {len(pins)} pins driven straight by top ports (on {', '.join(instances)}), "
              f"{len(wrong)} with a minimum input delay above 0")
        for pin in wrong[:5]:
            print(f"BUDGET {level} {mode}: {pin} has a minimum input delay of {delays.get(pin)} ps")
        failures += len(wrong)
    print("BUDGET PASS" if failures == 0 else f"BUDGET FAIL ({failures} pins)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
