import json
import re
import sys
from pathlib import Path

lane_source, top_source, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
lane, top = (json.loads(path.read_text()) for path in (lane_source, top_source))


def item(report, name, source):
    found = [entry for entry in report.get("checks", {}).get("ir", {}).get("items", []) if entry["name"] == name]
    if len(found) != 1 or not re.match(r"[-+0-9.eE]+ %", found[0]["text"]):
        sys.exit(f"bad_ir_split: {source} has no figure {name} to doctor")
    return found[0]


def write(case, lane_report, top_report):
    (folder / case).mkdir(parents=True, exist_ok=True)
    (folder / case / "veleta_lane.json").write_text(json.dumps(lane_report, indent=1))
    (folder / case / "veleta.json").write_text(json.dumps(top_report, indent=1))


# OVER
# The top's VDD drop is raised until the two levels add up to 3.2%.
lane_vdd = float(item(lane, "drop/VDD", lane_source)["text"].split()[0])
over = json.loads(json.dumps(top))
entry = item(over, "drop/VDD", top_source)
entry["text"] = re.sub(r"^[-+0-9.eE]+", f"{3.2 - lane_vdd:.5g}", entry["text"])
write("over", lane, over)

# MISSING
# The lane's VSS drop is left out.
missing = json.loads(json.dumps(lane))
item(missing, "drop/VSS", lane_source)
missing["checks"]["ir"]["items"] = [entry for entry in missing["checks"]["ir"]["items"] if entry["name"] != "drop/VSS"]
write("missing", missing, top)
