#!/usr/bin/env python3
"""Write copies of hilo_update.sv, hilo_fwd_buffer.sv and hilo_walker.sv with each clock gate as a flop enable.

A flop behind hilo_clock_gate is clocked by the gate's output, which needs the multiclock
mode of sby, and abc pdr did not converge in that mode within five minutes. In the copy the
flop is clocked by clk and loads when the gate's enable or test enable is high, which is
what the gate passes at each rising edge.

    tests/proofs/gated_copies.py RTL_DIR OUT_DIR
"""
import re
import sys
from pathlib import Path

# gated always_ff blocks in each file
EXPECTED = {"hilo_update.sv": 1, "hilo_fwd_buffer.sv": 3, "hilo_walker.sv": 3}

INSTANCE = re.compile(r"\bhilo_clock_gate\s+(\w+)\s*\(")
PORT = re.compile(r"\.(\w+)\s*\(")
GATED_BLOCK = re.compile(r"\balways_ff\s*@\(\s*posedge\s+(\w+)\s*\)")
SIMPLE_ENABLE = re.compile(r"^[\w\[\]]+(\s*\|\|\s*[\w\[\]]+)*$")


def fail(message):
    print(f"GATED_COPIES FAIL {message}")
    sys.exit(1)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced parentheses from offset {start}")


def ports(text, start, name):
    end = closing(text, start)
    connections = {}
    position = start + 1
    while True:
        match = PORT.search(text, position, end)
        if not match:
            break
        close = closing(text, match.end() - 1)
        connections[match.group(1)] = " ".join(text[match.end():close].split())
        position = close + 1
    for port in ("clk", "enable", "test_enable", "gated_clk"):
        if not connections.get(port):
            fail(f"gate {name} has no connection on {port}")
    return connections


def rewrite(path):
    text = path.read_text()
    gates = {}
    for match in INSTANCE.finditer(text):
        connections = ports(text, match.end() - 1, match.group(1))
        gates[connections["gated_clk"]] = connections

    count = 0

    def enable(match):
        nonlocal count
        clock = match.group(1)
        if clock == "clk":
            return match.group(0)
        if clock not in gates:
            fail(f"{path.name}: always_ff on {clock}, which no hilo_clock_gate drives")
        gate = gates[clock]
        condition = gate["enable"]
        if not SIMPLE_ENABLE.match(condition):
            condition = f"({condition})"
        count += 1
        return f"always_ff @(posedge {gate['clk']}) if ({condition} || {gate['test_enable']})"

    text = GATED_BLOCK.sub(enable, text)
    for clock in gates:
        if re.search(rf"\bposedge\s+{clock}\b", text):
            fail(f"{path.name}: {clock} still clocks a block that is not a plain always_ff")
    if count != EXPECTED[path.name] or len(gates) != EXPECTED[path.name]:
        fail(f"{path.name}: {len(gates)} gates and {count} gated blocks, expected {EXPECTED[path.name]} of each")
    return text


def main():
    if len(sys.argv) != 3:
        fail("usage: gated_copies.py RTL_DIR OUT_DIR")
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    if out.resolve() == rtl.resolve():
        fail("the copies would overwrite the RTL")
    copies = {}
    for name in EXPECTED:
        source = rtl / name
        if not source.is_file():
            fail(f"{source} is missing")
        copies[name] = rewrite(source)

    out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        header = f"// Written by tests/proofs/gated_copies.py from rtl/{name}, each clock gate as a flop enable.\n"
        (out / name).write_text(header + text)
        print(f"{out / name}: {EXPECTED[name]} gated blocks on clk")


if __name__ == "__main__":
    main()
