import sys

# Whole lines, so that a net routed on more layers than planted does not match
expected = {
    "net into the window": "FLOORPLAN MISS net ret_offset[19] is routed into the keep-out on M2, V2, M3",
    "supply strap": "FLOORPLAN MISS net VSS is routed into the keep-out on M5",
    "net count": "FLOORPLAN MISS 2 nets are routed into the keep-out on M1 to M6",
}
# Both segments, the via's three boxes, the patch on M3 and the strap
summary = ": 1 cell, 7 shapes of 2 nets on V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6"
cell = "FLOORPLAN MISS 1 cell is placed in the keep-out, such as "
allowed = ["ret_offset[18]", "ret_offset[17]"]

text = open(sys.argv[1]).read()
lines = text.splitlines()
missing = [name for name, line in expected.items() if line not in lines]
if not any(line.startswith(cell) for line in lines):
    missing.append("cell")
if not any(line.startswith("FLOORPLAN keep-out (") and line.endswith(summary) for line in lines):
    missing.append("shape count")
for name in missing:
    print(f"bad_keepout: the check did not report the planted {name}")
wrong = [name for name in allowed if name in text]
for name in wrong:
    print(f"bad_keepout: the check reported {name}, which stays outside the window or above M6")
failed = len(missing) + len(wrong)
print(f"{len(expected) + 2 + len(allowed) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
