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
KEEPOUT_TOP_LEVEL = 6  # M6, the highest layer kept out
KEEPOUT_LISTED = 20
KEEPOUT_SHAPES_PER_NET = 4
PIN_SIDE_CLEARANCE_UM = 8.0
PATH_STARTS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
POINT, POINT_EXT, RECT, RULE = odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT, odb.dbWireDecoder.RULE
VIA, TECH_VIA, END_DECODE = odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.END_DECODE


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
        window, area = None, None
        for blockage in self.block.getBlockages():
            box = self.box(blockage.getBBox())
            if abs(box[2] - box[0] - KEEPOUT_UM) < 0.01 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.01:
                window = box
                rect = blockage.getBBox()
                area = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        self.expect(window is not None, f"there is no {KEEPOUT_UM} x {KEEPOUT_UM} um placement blockage")
        if window is None:
            return
        planned = (self.plan["keepout_llx_um"], self.plan["keepout_lly_um"])
        self.expect(abs(window[0] - planned[0]) < 0.001 and abs(window[1] - planned[1]) < 0.001,
                    f"the keep-out starts at ({window[0]:.3f}, {window[1]:.3f}), not at ({planned[0]:.3f}, {planned[1]:.3f}) as planned")
        self.keepout_contents(area)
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

    # KEEP-OUT CONTENTS
    # The router has left wires in the window despite the obstructions, so the window is searched for
    # cells, and for net and supply shapes on M1 to M6 and the cuts below M6. A V6 cut always sits on an
    # M6 pad, which is found on M6. Shapes that only touch the window's edge are outside it.
    def keepout_contents(self, area):
        left, bottom, right, top = area

        def inside(x_min, y_min, x_max, y_max):
            return x_min < right and x_max > left and y_min < top and y_max > bottom

        order = [layer.getName() for layer in self.tech.getLayers()]
        metals = {layer.getName() for layer in self.tech.getLayers()
                  if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= KEEPOUT_TOP_LEVEL}
        cuts = {layer.getName() for layer in self.tech.getLayers()
                if layer.getType() == "CUT" and layer.getUpperLayer() is not None and layer.getUpperLayer().getName() in metals}
        layers = metals | cuts

        # CELLS
        cells = [inst for inst in self.block.getInsts() if inside(*self.rect(inst.getBBox())) and inst.isPlaced()]
        for inst in cells[:KEEPOUT_LISTED]:
            self.figure(f"keep-out cell {inst.getName()} ({inst.getMaster().getName()}) at {self.point(inst.getBBox())}")
        self.expect(not cells, f"{self.count(len(cells), 'cell is', 'cells are')} placed in the keep-out, "
                               f"such as {', '.join(inst.getName() for inst in cells[:3])}")

        # SIGNAL AND SUPPLY SHAPES
        widths = [layer.getWidth() for layer in self.tech.getLayers()]
        for rules in (self.tech.getNonDefaultRules(), self.block.getNonDefaultRules()):
            widths += [rule.getLayerRule(layer).getWidth() for rule in rules for layer in self.tech.getLayers()
                       if rule.getLayerRule(layer) is not None]
        cache = {"margin": max(widths) // 2 + 1,
                 "reach": max((max(abs(box.xMin()), abs(box.yMin()), abs(box.xMax()), abs(box.yMax()))
                               for via in self.tech.getVias() for box in via.getBoxes()), default=0)}
        shapes = {}
        for net in self.block.getNets():
            found = []
            if net.isSpecial():
                for wire in net.getSWires():
                    for box in wire.getWires():
                        if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                            continue
                        if box.isVia():
                            x, y = box.getViaXY()
                            found += [(layer, x + x_min, y + y_min, x + x_max, y + y_max) for layer, x_min, y_min, x_max, y_max
                                      in self.via_shapes(box.getTechVia() or box.getBlockVia(), layers, cache)]
                        elif box.getTechLayer().getName() in layers:
                            found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                found = [shape for shape in found if inside(*shape[1:])]
            elif net.getWire() is not None:
                found = list(self.wire_shapes(net.getWire(), area, layers, cache))
            if found:
                shapes[self.plain(net.getName())] = found

        # The deepest shapes of each net are listed.
        def overlap(shape):
            return min(shape[3], right) - max(shape[1], left), min(shape[4], top) - max(shape[2], bottom)

        for name in sorted(shapes)[:KEEPOUT_LISTED]:
            for shape in sorted(shapes[name], key=lambda shape: -max(overlap(shape)))[:KEEPOUT_SHAPES_PER_NET]:
                width, height = overlap(shape)
                self.figure(f"keep-out shape {name} {shape[0]} {self.point_um(*shape[1:3])} to {self.point_um(*shape[3:5])}, "
                            f"{self.um(width):.3f} x {self.um(height):.3f} um inside")
        self.figure(f"keep-out {self.point_um(left, bottom)} to {self.point_um(right, top)}: {self.count(len(cells), 'cell', 'cells')}, "
                    f"{sum(len(found) for found in shapes.values())} shapes of {len(shapes)} nets on "
                    f"{', '.join(sorted(layers, key=order.index))}")
        self.expect(not shapes, f"{self.count(len(shapes), 'net is', 'nets are')} routed into the keep-out on M1 to M6")
        for name in sorted(shapes)[:KEEPOUT_LISTED]:
            used = sorted({shape[0] for shape in shapes[name]}, key=order.index)
            self.misses.append(f"net {name} is routed into the keep-out on {', '.join(used)}")

    # Shapes of a routed net on the given layers that overlap area, in database units. A segment's end
    # extends by half its width unless the wire gives an extension. Patches are RECT operations, which
    # the path iterators skip, so they are decoded here from their four operands.
    # A routed top has about six million wire operations, so layers and vias are looked up only near
    # the area. Block vias are rare in signal wires and are always looked up.
    def wire_shapes(self, wire, area, layers, cache):
        left, bottom, right, top = area
        reach, margin = cache["reach"], cache["margin"]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        rule, rule_half = None, None
        x = y = 0
        extension = None
        started = False

        def current_layer():
            layer = decoder.getLayer()
            name, half = self.layer_entry(layer, cache)
            if rule_half is not None:
                half = rule_half
            elif rule is not None and rule.getLayerRule(layer) is not None:
                half = rule.getLayerRule(layer).getWidth() // 2
            return name, half

        while True:
            operation = decoder.next()
            if operation == END_DECODE:
                return
            if operation == POINT or operation == POINT_EXT:
                if operation == POINT_EXT:
                    next_x, next_y, next_extension = decoder.getPoint_ext()
                else:
                    (next_x, next_y), next_extension = decoder.getPoint(), None
                # A repeated point with an extension only sets the extension of the next segment.
                repeated = operation == POINT_EXT and next_x == x and next_y == y
                pad = max(margin, extension or 0, next_extension or 0)
                if (started and not repeated and min(x, next_x) - pad < right and max(x, next_x) + pad > left
                        and min(y, next_y) - pad < top and max(y, next_y) + pad > bottom):
                    name, half = current_layer()
                    start = half if extension is None else extension
                    end = half if next_extension is None else next_extension
                    if next_y == y:
                        low, high = (x - start, next_x + end) if next_x >= x else (next_x - end, x + start)
                        box = (low, y - half, high, y + half)
                    else:
                        low, high = (y - start, next_y + end) if next_y >= y else (next_y - end, y + start)
                        box = (x - half, low, x + half, high)
                    if name in layers and box[0] < right and box[2] > left and box[1] < top and box[3] > bottom:
                        yield (name, *box)
                x, y, extension, started = next_x, next_y, next_extension, True
            elif operation == VIA or operation == TECH_VIA:
                if operation == VIA or (left - reach < x < right + reach and bottom - reach < y < top + reach):
                    via = decoder.getTechVia() if operation == TECH_VIA else decoder.getVia()
                    for shape in self.via_shapes(via, layers, cache):
                        box = (x + shape[1], y + shape[2], x + shape[3], y + shape[4])
                        if box[0] < right and box[2] > left and box[1] < top and box[3] > bottom:
                            yield (shape[0], *box)
                rule_half, extension = None, None
            elif operation in PATH_STARTS:
                rule, rule_half, extension, started = None, None, None, False
            elif operation == RULE:
                layer_rule = decoder.getRule()
                rule, rule_half = layer_rule.getNonDefaultRule(), layer_rule.getWidth() // 2
            elif operation == RECT:
                index = decoder.getJunctionId()
                box = tuple(value + wire.getData(index + offset) for offset, value in enumerate((x, y, x, y)))
                if box[0] < right and box[2] > left and box[1] < top and box[3] > bottom:
                    name = current_layer()[0]
                    if name in layers:
                        yield (name, *box)

    @staticmethod
    def layer_entry(layer, cache):
        key = int(layer.this)
        if key not in cache:
            cache[key] = (layer.getName(), layer.getWidth() // 2)
        return cache[key]

    @staticmethod
    def via_shapes(via, layers, cache):
        key = int(via.this)
        if key not in cache:
            cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in via.getBoxes() if box.getTechLayer() is not None
                          and box.getTechLayer().getName() in layers]
        return cache[key]

    @staticmethod
    def rect(rect):
        return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()

    def point(self, rect):
        return self.point_um(rect.xMin(), rect.yMin())

    def point_um(self, x, y):
        return f"({self.um(x):.3f}, {self.um(y):.3f})"

    @staticmethod
    def count(number, one, more):
        return f"{number} {one if number == 1 else more}"

    @staticmethod
    def plain(name):
        return name.replace("\\", "")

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
                # Repair can resize a spare flop (SDFHx2, SDFHx3), so its name gives the type.
                kind = next((name for name in SPARE_TYPES if f"_{name}_" in inst.getName()), kind)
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
