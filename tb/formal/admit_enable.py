#!/usr/bin/env python3
"""Write a copy of the admission unit whose extra output is high when the pipeline gate's enable
differs from the load condition it stands for."""
import re
import sys

LOAD_CONDITION = "take_command || take_request || (|stage_valid[3:0]) || rst"

source, target = sys.argv[1], sys.argv[2]
enable = sys.argv[3] if len(sys.argv) > 3 else None
text = open(source).read()

match = re.search(r"ni_clock_gate u_pipe_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*)\),\s*\n", text)
if not match:
    sys.exit("admit_enable: no enable found on u_pipe_gate")
if enable is None:
    enable = match.group(1)

ports = "(\n  input  logic               clk,"
if ports not in text:
    sys.exit("admit_enable: port list not as expected")
text = text.replace(ports, "(\n  output logic               enable_mismatch,\n  input  logic               clk,", 1)
text = text.replace("  logic pipe_clk;\n",
                    "  logic pipe_clk;\n  assign enable_mismatch = (%s) != (%s);\n" % (LOAD_CONDITION, enable), 1)
open(target, "w").write(text)
print("enable under proof: " + enable)
