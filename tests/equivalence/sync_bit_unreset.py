#!/usr/bin/env python3
"""rtl/sync_bit.sv with the reset of its stages taken away, as the mutant draw has it."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

text, heads = re.subn(r"always_ff @\(posedge clk or negedge rst_n\)", "always_ff @(posedge clk)", text)
text, branches = re.subn(r"if \(!rst_n\) begin\s*stage <= '0;\s*end else begin\s*(stage <= [^;]*;)\s*end",
                         r"\1", text)
if heads != 1 or branches != 1:
    sys.exit(f"{source}: expected one clocked block with one reset branch, found {heads} and {branches}")
open(target, "w").write(text)
