import sys

expected = {
    "trace": "veleta_lane chain 1 is tied to 1'b0 at",
    "shift": "chain 1: the random pattern never reaches scan_out[1]",
    "verdict": "SCAN FAIL veleta_lane",
}
text = open(sys.argv[1]).read()
missing = [name for name, words in expected.items() if words not in text]
for name in missing:
    print(f"bad_scan: the check did not report the planted cut ({name})")
unexpected = [line for line in text.splitlines() if line.startswith("FAIL chain") and not line.startswith("FAIL chain 1:")]
for line in unexpected:
    print(f"bad_scan: a chain without a cut failed: {line}")
print(f"{len(expected) - len(missing)} passed, {len(missing) + len(unexpected)} failed")
sys.exit(1 if missing or unexpected else 0)
