"""Writes the B0 sign-off configurations from A0's, so that both revisions are judged alike."""
import re
import sys
from pathlib import Path

LEVELS = ("veleta_lane", "veleta")

TAIL = '''
# Metal-only revision: A0's cells, places, pins and clock tree stay, and only routing above them moves.
[frozen]
start = "build/{level}/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B0 reuses A0's base masks; only spare cells are rewired and their nets routed again"

# A metal-only revision adds, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
'''


def b0_text(level, text):
    header = (f"# Written by scripts/b0_config.py from signoff/{level}.toml; make b0-configs writes it again.\n"
              "# The B0 layout is A0's routed database with the spares rewired, and the B0 RTL synthesized\n"
              "# beside it is what the equivalence proof compares it with.\n")
    out = []
    section = ""
    for line in text.splitlines():
        if line.startswith("["):
            section = line.strip()
        if line.startswith("design = "):
            line = f'design = "designs/{level}_b0.json"'
        elif section == "[files]":
            line = line.replace(f"build/{level}/", f"build/b0/{level}/")
        elif level == "veleta":
            # The lane macro: B0's GDS and timing views, A0's abstract written again by make b0
            # (it checks that both are equal), and the patched RTL as its model.
            line = line.replace("build/veleta_lane/", "build/b0/veleta_lane/")
            line = re.sub(r'"rtl/', '"build/b0/rtl/', line)
        out.append(line)
    if "[frozen]" in text or "[[goal]]" in text:
        sys.exit(f"signoff/{level}.toml already has a [frozen] table or goals")
    return header + "\n".join(out).rstrip("\n") + "\n" + TAIL.format(level=level)


def main():
    # --check [FOLDER] compares the files in FOLDER (signoff/ by default) with what would be written.
    check = "--check" in sys.argv
    folder = Path(sys.argv[sys.argv.index("--check") + 1]) if check and len(sys.argv) > sys.argv.index("--check") + 1 else Path("signoff")
    stale = []
    for level in LEVELS:
        wanted = b0_text(level, Path(f"signoff/{level}.toml").read_text())
        path = folder / f"{level}_b0.toml"
        if check:
            if not path.exists() or path.read_text() != wanted:
                stale.append(str(path))
        else:
            path.write_text(wanted)
    if stale:
        print("B0 CONFIG stale: " + ", ".join(stale) + " (make b0-configs)")
        return 1
    print("B0 CONFIG " + ("up to date" if check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
