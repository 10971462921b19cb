import sys

expected = {
    "macro orientation": "has its pins",
    "pin side": "port row_valid is not on the east edge",
    "spare type": "there is no spare XOR2x1",
    "spare taken": "there is no free spare NOR2x1",
    "scan chain": "scan chain 2 does not reach scan_out[2]",
}
text = open(sys.argv[1]).read()
missing = [name for name, words in expected.items() if words not in text]
for name in missing:
    print(f"bad_floorplan: the check did not report the planted {name} miss")
print(f"{len(expected) - len(missing)} passed, {len(missing)} failed")
sys.exit(1 if missing else 0)
