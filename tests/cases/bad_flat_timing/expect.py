import re
import sys

text = open(sys.argv[1]).read()
status = int(open(sys.argv[2]).read())
failures = []
if status == 0:
    failures.append("the check passed with the clock cut to 700 ps")
if "FLAT ERROR" in text:
    failures.append("the check stopped on an input instead of timing it: "
                    + next(line for line in text.splitlines() if line.startswith("FLAT ERROR")))
if not re.search(r"^FLAT FAIL setup slack at slow is -\d", text, re.M):
    failures.append("the check did not fail on setup at slow")
if not re.search(r"^FLAT FAIL B0 probe-path margin under '.*' is -?\d+\.\d ps, under 120\.0 ps", text, re.M):
    failures.append("the check did not fail on the B0 probe-path margin")
if not re.search(r"^FLAT annotation slow: ", text, re.M):
    failures.append("the check did not report the parasitic annotation")
for failure in failures:
    print(f"bad_flat_timing: {failure}")
print(f"{5 - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
