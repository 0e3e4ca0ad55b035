#!/usr/bin/env python3
"""Equivalence inputs: the layout netlist without its scan outputs, and the job file."""
import re
import sys

layout, netlist, job, threads, *libs = sys.argv[1:]

# Turn the scan outputs into internal wires, as the RTL drives them with nothing
print(f"equivalence: removing scan_out from {layout}")
text = open(layout).read()
header_end = text.index(");")
header = text[:header_end]
header, count = re.subn(r",\s*scan_out\b", "", header)
if count != 1:
    sys.exit("equivalence: no scan_out port in the layout netlist")
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[63:0\]\s+scan_out;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equivalence: no scan_out declaration in the layout netlist")
open(netlist, "w").write(header + body)

# Write the job: scan held off, both clocks listed, macros compared at their pins
quoted = ", ".join(f"'{lib}'" for lib in libs)
open(job, "w").write(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'stpw'
verilog_design2_top: 'stpw'
liberty_files: [{quoted}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/stages']
threads: {threads}
budget_wall_s: 1800
""")
print(f"equivalence: wrote {netlist} and {job}")
