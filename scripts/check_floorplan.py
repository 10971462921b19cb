import json
import math
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SPARE_TYPES = ["NAND2x1", "NOR2x1", "INVx1", "AO22x1", "XOR2x1", "BUFx2", "SDFHx1"]
SPARE_REACH_UM = 25.0
SPARE_SHARE = 0.02
START_UTILIZATION = 0.54
TOP_ASPECT = 1.3
MAX_CHANNEL_UM = 12.0
KEEPOUT_UM = 25.0
PIN_SIDE_CLEARANCE_UM = 8.0


class Check:
    def __init__(self, level, path):
        self.level = level
        self.misses = []
        self.figures = []
        self.passes = 0
        database = odb.read_db(odb.dbDatabase.create(), str(path))
        self.tech = database.getTech()
        self.block = database.getChip().getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.plan = json.loads((ROOT / "build" / level / "floorplan.json").read_text())

    def um(self, value):
        return value / self.scale

    def box(self, rect):
        return tuple(self.um(value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.misses.append(what)

    def figure(self, text):
        self.figures.append(text)

    def macros(self):
        return sorted((inst for inst in self.block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())

    # UTILIZATION
    def utilization(self):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        start = (self.plan["cell_area_um2"] + self.plan["macro_area_um2"]) / core_area
        self.expect(abs(start - START_UTILIZATION) <= 0.01,
                    f"utilization at the start is {start:.3f}, not {START_UTILIZATION} within 0.01")

    # MACROS
    def macro_orientations(self):
        macros = self.macros()
        boxes = {inst.getName(): self.box(inst.getBBox()) for inst in macros}
        for inst in macros:
            name, orient = inst.getName(), inst.getOrient()
            self.expect(orient in ("R0", "MY"), f"macro {name} is {orient}, not R0 or MY")
            if inst.getMaster().getName() == "veleta_lane":
                continue
            # SRAM pins are on the left edge in R0, so the right edge in MY.
            left, bottom, right, top = boxes[name]
            facing_east = orient == "MY"
            gap = (self.core[2] - right) if facing_east else (left - self.core[0])
            for other, (o_left, o_bottom, o_right, o_top) in boxes.items():
                if other == name or o_top <= bottom or o_bottom >= top:
                    continue
                if facing_east and o_left >= right:
                    gap = min(gap, o_left - right)
                if not facing_east and o_right <= left:
                    gap = min(gap, left - o_right)
            self.expect(gap >= PIN_SIDE_CLEARANCE_UM,
                        f"macro {name} has its pins {gap:.1f} um from a macro or the core edge, under {PIN_SIDE_CLEARANCE_UM}")

    # PINS
    def pin_sides(self, rules):
        for port in self.block.getBTerms():
            name = port.getName()
            if port.getSigType() in ("POWER", "GROUND"):
                continue
            side = next((side for pattern, side in rules if re.fullmatch(pattern, name)), None)
            for pin in port.getBPins():
                for shape in pin.getBoxes():
                    left, bottom, right, top = self.box(shape)
                    layer = shape.getTechLayer().getName()
                    where = {"west": left <= self.die[0], "east": right >= self.die[2],
                             "south": bottom <= self.die[1], "north": top >= self.die[3]}
                    if side is None:
                        continue
                    edge, low, high = side if isinstance(side, tuple) else (side, None, None)
                    inside = low is None or (bottom >= low and top <= high)
                    self.expect(where[edge] and inside, f"port {name} is not on the {edge} edge{'' if low is None else f' between y {low:.1f} and {high:.1f}'}")
                    self.pin_layer(name, layer)

    def pin_layer(self, name, layer):
        top = {"veleta_lane": "M5", "veleta": "M7"}[self.level]
        self.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top), f"port {name} is on {layer}, above {top}")

    # ROUTING LAYERS
    def routing_layers(self):
        text = (ROOT / "flow" / "common.tcl").read_text()
        found = re.search(r"set signal_layers \[dict get \{([^}]*)\}", text)
        layers = dict(zip(*[iter(found.group(1).split())] * 2)) if found else {}
        wanted = {"veleta_lane": "M2-M5", "veleta": "M2-M7"}[self.level]
        self.expect(layers.get(self.level) == wanted, f"the flow routes signals on {layers.get(self.level)}, not {wanted}")
        highest = {"veleta_lane": "M5", "veleta": "M9"}[self.level]
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if shape.isVia():
                        continue
                    layer = shape.getTechLayer().getName()
                    if LAYER_ORDER.index(layer) > LAYER_ORDER.index(highest):
                        self.expect(False, f"supply {net.getName()} has a strap on {layer}, above {highest}")
                        return

    # TOP ONLY
    def top_outline(self):
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        self.figure(f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
        self.expect(abs(width / height - TOP_ASPECT) <= 0.03, f"the die is {width / height:.3f}:1, not {TOP_ASPECT}:1 within 0.03")
        lanes = {name: self.block.findInst(name) for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3")}
        for name, inst in lanes.items():
            self.expect(inst is not None, f"lane {name} is missing")
        if None in lanes.values():
            return
        middle = (self.die[0] + self.die[2]) / 2
        for name, orient, west in (("u_lane0", "R0", True), ("u_lane2", "R0", True), ("u_lane1", "MY", False), ("u_lane3", "MY", False)):
            left, _, right, _ = self.box(lanes[name].getBBox())
            self.expect(lanes[name].getOrient() == orient, f"lane {name} is {lanes[name].getOrient()}, not {orient}")
            self.expect((right <= middle) == west, f"lane {name} is not on the {'west' if west else 'east'} side")
        for upper, lower in (("u_lane0", "u_lane2"), ("u_lane1", "u_lane3")):
            gap = self.box(lanes[upper].getBBox())[1] - self.box(lanes[lower].getBBox())[3]
            self.figure(f"channel {upper} to {lower}: {gap:.2f} um")
            self.expect(0 < gap <= MAX_CHANNEL_UM, f"the channel between {upper} and {lower} is {gap:.2f} um, not within (0, {MAX_CHANNEL_UM}]")

    def keepout(self):
        window = None
        for blockage in self.block.getBlockages():
            box = self.box(blockage.getBBox())
            if abs(box[2] - box[0] - KEEPOUT_UM) < 0.01 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.01:
                window = box
        self.expect(window is not None, f"there is no {KEEPOUT_UM} x {KEEPOUT_UM} um placement blockage")
        if window is None:
            return
        layers = set()
        for obstruction in self.block.getObstructions():
            if self.box(obstruction.getBBox()) == window:
                layers.add(obstruction.getBBox().getTechLayer().getName())
        wanted = {"M1", "M2", "M3", "M4", "M5", "M6"}
        self.expect(layers == wanted, f"the keep-out blocks routing on {sorted(layers)}, not M1 to M6")
        lanes = [self.box(self.block.findInst(name).getBBox()) for name in ("u_lane0", "u_lane1")]
        spine = (lanes[0][2], lanes[1][0])
        centre_y = (self.die[1] + self.die[3]) / 2
        self.expect(window[0] >= spine[0] and window[2] <= spine[1], "the keep-out is not inside the spine")
        self.expect(window[1] >= centre_y, "the keep-out is not in the north half")

    # SCAN CHAINS
    def scan_chains(self):
        chains = 0
        while self.block.findBTerm(f"scan_in[{chains}]") is not None:
            chains += 1
        flops = {inst.getName() for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
        reached, lengths = set(), []
        for chain in range(chains):
            net = self.block.findBTerm(f"scan_in[{chain}]").getNet()
            length, ended = 0, False
            for _ in range(len(flops) + 1000):
                found = self.next_scan_element(net, f"scan_out[{chain}]")
                if found is None:
                    break
                if found == "port":
                    ended = True
                    break
                inst, net = found
                if inst.getMaster().getName().startswith("SDFH"):
                    reached.add(inst.getName())
                if not inst.getMaster().getName().startswith("DLL"):
                    length += 1
            self.expect(ended, f"scan chain {chain} does not reach scan_out[{chain}]")
            lengths.append(length)
        if not flops:
            return
        self.expect(chains > 0, "there are no scan ports")
        missing = flops - reached
        self.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
        if lengths:
            self.expect(max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)), f"scan chains are unbalanced: {lengths}")

    # The next element after net, through repair buffers: "port", (instance, its output net) or None.
    def next_scan_element(self, net, port):
        seen, frontier = set(), [net]
        while frontier:
            net = frontier.pop(0)
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(term.getName() == port for term in net.getBTerms()):
                return "port"
            for term in net.getITerms():
                inst, pin = term.getInst(), term.getMTerm().getName()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and pin == "SI":
                    return inst, inst.findITerm("QN").getNet()
                if master.startswith("DLL") and pin == "D":
                    return inst, inst.findITerm("Q").getNet()
                if master == "veleta_lane" and pin.startswith("scan_in["):
                    return inst, inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
                if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    frontier.append(inst.findITerm("Y").getNet())
        return None

    # SPARES
    # The share counts every spare that the level carries. The reach is measured to the free ones
    # only, since a spare that an ECO has taken is logic: a gate spare is free while its output
    # drives nothing, a spare flop while its D pin stays tied.
    @staticmethod
    def spare_free(inst, kind):
        if kind == "SDFHx1":
            net = inst.findITerm("D").getNet()
            return net is not None and re.match(r"spare_.*_zero_", net.getName()) is not None
        return inst.findITerm("Y").getNet() is None

    def spares(self):
        spares = {kind: [] for kind in SPARE_TYPES}
        used = {kind: 0 for kind in SPARE_TYPES}
        spare_area, cell_area, points = 0.0, 0.0, []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            # Fill and decap cells come in at the final stage and are no logic.
            if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.isEndCap() or master.isFiller():
                continue
            area = self.um(master.getWidth()) * self.um(master.getHeight())
            x, y = (self.um(value) for value in inst.getLocation())
            kind = master.getName().split("_ASAP7")[0]
            if inst.getName().startswith("spare_") and not master.getName().startswith("TIE"):
                spare_area += area
                if self.spare_free(inst, kind):
                    spares.setdefault(kind, []).append((x, y))
                    continue
                used[kind] = used.get(kind, 0) + 1
                points.append((x, y))
                continue
            cell_area += area
            points.append((x, y))
        self.figure(f"spares {100 * spare_area / max(cell_area, 1):.2f}% of {cell_area:.0f} um2 of cell area, "
                    f"{sum(used.values())} of them taken by an ECO")
        self.expect(spare_area >= SPARE_SHARE * cell_area,
                    f"spares are {100 * spare_area / max(cell_area, 1):.2f}% of cell area, under {100 * SPARE_SHARE:.0f}%")
        for kind in SPARE_TYPES:
            places = spares.get(kind, [])
            if not places:
                self.expect(False, f"there is no free spare {kind}" if used.get(kind) else f"there is no spare {kind}")
                continue
            worst = max(min(math.hypot(x - sx, y - sy) for sx, sy in places) for x, y in points)
            self.figure(f"spare {kind}: {len(places)} free, {used.get(kind, 0)} taken, farthest cell {worst:.1f} um")
            self.expect(worst <= SPARE_REACH_UM, f"a cell lies {worst:.1f} um from the nearest free spare {kind}, over {SPARE_REACH_UM}")

    def run(self):
        self.macro_orientations()
        self.routing_layers()
        self.scan_chains()
        self.spares()
        if self.level == "veleta_lane":
            self.utilization()
            self.pin_sides([(r".*", "east")])
        else:
            self.top_outline()
            self.keepout()
            channel = (self.box(self.block.findInst("u_lane3").getBBox())[3],
                       self.box(self.block.findInst("u_lane1").getBBox())[1])
            self.pin_sides([(r"row_.*", "west"), (r"mem_.*", "south"), (r"cfg_.*", ("east", *channel))])
        for text in self.figures:
            print(f"FLOORPLAN {text}")
        for miss in self.misses:
            print(f"FLOORPLAN MISS {miss}")
        print(f"{self.passes} passed, {len(self.misses)} failed")
        return 1 if self.misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("veleta_lane", "veleta"):
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py veleta_lane|veleta DATABASE")
    sys.exit(Check(sys.argv[1], sys.argv[2]).run())
