import argparse
import json
import re
import sys
from pathlib import Path

CHIP_LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
LEVELS = ("veleta_lane", "veleta")


# Sign-off keeps only the worse net as a figure, so each net is read from its drop/NET item,
# whose text begins with the drop in percent of the supply.
def drops(path, level):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return {}, [f"{level}: cannot read {path}: {error}"]
    if report.get("top") != level:
        return {}, [f"{level}: {path} is a report of {report.get('top')!r}, not of {level}"]
    check = report.get("checks", {}).get("ir")
    if check is None:
        return {}, [f"{level}: {path} has no ir check, which only a full run makes"]
    found, problems = {}, []
    items = {item["name"]: item for item in check.get("items", [])}
    for net in NETS:
        item = items.get(f"drop/{net}")
        value = re.match(r"\s*([-+0-9.eE]+) %", item["text"]) if item else None
        if item is None or item["status"] == "error" or value is None:
            problems.append(f"{level}: no drop for {net} in {path}" + (f" ({item['text']})" if item else ""))
            continue
        found[net] = float(value.group(1))
    return found, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane_report")
    parser.add_argument("top_report")
    arguments = parser.parse_args()

    figures, problems = {}, []
    for level, path in zip(LEVELS, (arguments.lane_report, arguments.top_report)):
        figures[level], missing = drops(path, level)
        problems += missing

    print(f"{'net':<5}{'lane %':>9}{'top %':>9}{'sum %':>9}{'limit %':>9}")
    for net in NETS:
        lane, top = figures["veleta_lane"].get(net), figures["veleta"].get(net)
        if lane is None or top is None:
            print(f"{net:<5}{'-' if lane is None else f'{lane:.3f}':>9}{'-' if top is None else f'{top:.3f}':>9}{'-':>9}{CHIP_LIMIT_PCT:>9.2f}")
            continue
        total = lane + top
        print(f"{net:<5}{lane:>9.3f}{top:>9.3f}{total:>9.3f}{CHIP_LIMIT_PCT:>9.2f}")
        if total > CHIP_LIMIT_PCT:
            problems.append(f"{net}: lane {lane:.3f}% and top {top:.3f}% add up to {total:.3f}%, over {CHIP_LIMIT_PCT}%")

    for problem in problems:
        print(f"IR-SPLIT FAIL {problem}")
    print("IR-SPLIT FAIL" if problems else "IR-SPLIT PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
