import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))

import check_scan  # noqa: E402
import netlist  # noqa: E402

CHAIN = 1

# LANE NETLIST
# The same netlist that the check takes for the lane, so that the copy differs in one pin only.
target = Path(sys.argv[1])
source = check_scan.level_netlist("veleta_lane", ROOT / "build" / "checks")
text = source.read_text()
design = netlist.Design(netlist.read_netlist(source)["veleta_lane"], check_scan.read_cells(), {})

# CUT
# The flop in the middle of the chain gets its SI tied low.
traced = design.trace(CHAIN)
if traced["error"]:
    sys.exit(f"bad_scan: chain {CHAIN} of {source} is already broken: {traced['error']}")
flop = traced["flops"][len(traced["flops"]) // 2]
statement = re.compile(r"(\n\s*SDFH\w+\s+" + re.escape(netlist.reference(flop)) + r"\s*\([^;]*?\.SI\()([^)]*)(\))")
text, count = statement.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if count != 1:
    sys.exit(f"bad_scan: found {count} SI pins of {flop}, expected 1")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"bad_scan: {netlist.plain(flop)}/SI on chain {CHAIN} tied to 1'b0 in {target}")
