#!/usr/bin/env python3
"""Cell count, flops and area of a synthesised netlist, from the Yosys stat report."""
import re
import sys

text = open(sys.argv[1]).read()
design = sys.argv[2]

hierarchy = text[text.index("=== design hierarchy ==="):]
total = re.search(r"^\s+(\d+)\s+\S+\s+" + re.escape(design) + r"$", hierarchy, re.M)
flops = sum(int(count) for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", hierarchy, re.M)
            if re.match(r"(ASYNC_)?DFF|SDF|DHL|DLL", name))
gates = sum(int(count) for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", hierarchy, re.M)
            if name.startswith("ICG"))
macros = sum(int(count) for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", hierarchy, re.M)
             if name.startswith("fakeram") or (name == "hilo_slice" and design != name))
area = re.search(r"Chip area for top module '\\" + re.escape(design) + r"':\s+([\d.]+)", text)

print(f"design {design}")
print(f"cells {total.group(1) if total else 'unknown'}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
print(f"area_um2 {area.group(1) if area else 'unknown'}")
