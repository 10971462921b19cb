"""Prints the lane's clock insertion delay in ps from its timing view.

The value is the mean of the earliest and latest rising clock tree paths (min_clock_tree_path and
max_clock_tree_path) that write_timing_model gave the clock pin. The top's flow plans the lane clock
taps on it. A view without those arcs stops the script.
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.find('pin("clk")')
if start < 0:
    sys.exit(f"{path}: no clk pin")
values = []
for kind in ("min_clock_tree_path", "max_clock_tree_path"):
    match = re.compile(
        r"timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(\"([0-9.]+)\"\)" % kind
    ).search(text, start)
    if not match:
        sys.exit(f"{path}: no {kind} rise value for clk")
    values.append(float(match.group(1)))
print(f"{sum(values) / 2:.1f}")
