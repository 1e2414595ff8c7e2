#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, tap and scan rules on a placed database
# ------------------------------------------------------------------------------

import fnmatch
import re
import sys
import tomllib

import odb
from openroad import Design, Tech


# ==== Settings ================================================================

class Settings:
    """Values of the flow's Tcl settings file, read by the Tcl interpreter."""

    def __init__(self, path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.evalTclString(f"source {{{path}}}")

    def value(self, name):
        return self.design.evalTclString(f"set {name}")

    def number(self, name):
        return float(self.value(name))

    def items(self, expression):
        count = int(self.design.evalTclString(f"llength {expression}"))
        return [self.design.evalTclString(f"lindex {expression} {index}")
                for index in range(count)]

    def groups(self, name, size):
        flat = self.items(f"${name}")
        rows = []
        for start in range(0, len(flat), size):
            rows.append([self.items(f"[lindex ${name} {start + offset}]")
                         if offset == size - 1 else flat[start + offset]
                         for offset in range(size)])
        return rows


# ==== Geometry ================================================================

class Box:
    def __init__(self, x_min, y_min, x_max, y_max):
        self.x_min, self.y_min, self.x_max, self.y_max = x_min, y_min, x_max, y_max

    @classmethod
    def of(cls, rect, dbu):
        return cls(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    def overlaps(self, other):
        return (self.x_min < other.x_max and other.x_min < self.x_max
                and self.y_min < other.y_max and other.y_min < self.y_max)

    def area(self):
        return max(0.0, self.x_max - self.x_min) * max(0.0, self.y_max - self.y_min)

    def intersection(self, other):
        return Box(max(self.x_min, other.x_min), max(self.y_min, other.y_min),
                   min(self.x_max, other.x_max), min(self.y_max, other.y_max))

    def __str__(self):
        return f"({self.x_min:.2f} {self.y_min:.2f}) ({self.x_max:.2f} {self.y_max:.2f})"


class Floorplan:
    def __init__(self, database_path, settings):
        database = odb.dbDatabase.create()
        odb.read_db(database, database_path)
        self.tech = database.getTech()
        self.block = database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.settings = settings

        self.die = Box.of(self.block.getDieArea(), self.dbu)
        self.core = Box.of(self.block.getCoreArea(), self.dbu)
        width = self.die.x_max - self.die.x_min
        height = self.die.y_max - self.die.y_min
        notch_x = float(f'{self.die.x_max - settings.number("notch_width_ratio") * width:.2f}')
        notch_y = float(f'{self.die.y_max - settings.number("notch_height_ratio") * height:.2f}')
        keepout = settings.number("notch_keepout")
        self.notch = Box(notch_x, notch_y, self.die.x_max, self.die.y_max)
        self.blocked = Box(notch_x - keepout, notch_y - keepout, self.die.x_max, self.die.y_max)

        self.macros = {}
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                self.macros[inst.getName()] = inst

    def box(self, inst):
        return Box.of(inst.getBBox(), self.dbu)

    def macro_of(self, wrapper):
        found = [inst for name, inst in self.macros.items() if name.startswith(wrapper + ".")]
        return found[0] if len(found) == 1 else None

    def layer_level(self, name):
        layer = self.tech.findLayer(name)
        return layer.getRoutingLevel() if layer else None


# ==== Rules ===================================================================

def check_utilization(plan):
    cells = taps = macros = 0.0
    for inst in plan.block.getInsts():
        area = plan.box(inst).area()
        master = inst.getMaster()
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        elif not master.isFiller():
            cells += area
    core = plan.core.area() - plan.core.intersection(plan.notch).area()
    utilization = (cells + taps + macros) / core
    low, high = (float(value) for value in plan.settings.items("$utilization_band"))
    summary = (f"{100 * utilization:.2f}% of the L-shaped core ({core:.0f} um2): cells {cells:.0f}, "
               f"taps {taps:.0f}, macros {macros:.0f} um2; band {100 * low:.0f} to {100 * high:.0f}%")
    if not low <= utilization <= high:
        return [summary], summary
    return [], summary


def check_notch(plan):
    failures = []
    for inst in plan.block.getInsts():
        if inst.isPlaced() and plan.box(inst).overlaps(plan.blocked):
            failures.append(f"instance {inst.getName()} at {plan.box(inst)} lies in the notch or its keep-out")
    for term in plan.block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                if Box.of(shape, plan.dbu).overlaps(plan.blocked):
                    failures.append(f"pin {term.getName()} lies in the notch or its keep-out")
    for row in plan.block.getRows():
        if Box.of(row.getBBox(), plan.dbu).overlaps(plan.blocked):
            failures.append(f"row {row.getName()} reaches into the keep-out")

    covered = {}
    for obstruction in plan.block.getObstructions():
        box = obstruction.getBBox()
        shape = Box.of(box, plan.dbu)
        if shape.intersection(plan.blocked).area() >= plan.blocked.area() - 1e-3:
            covered[box.getTechLayer().getName()] = True
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        if layer not in covered:
            failures.append(f"no routing obstruction on {layer} covers the keep-out {plan.blocked}")
    blocked = any(Box.of(blockage.getBBox(), plan.dbu).intersection(plan.blocked).area()
                  >= plan.blocked.area() - 1e-3 for blockage in plan.block.getBlockages())
    if not blocked:
        failures.append(f"no placement blockage covers the keep-out {plan.blocked}")
    return failures, f"keep-out {plan.blocked}"


def check_macros(plan):
    failures = []
    settings = plan.settings
    rows = {}
    listed = set()
    for row, orientation, wrappers in settings.groups("macro_rows", 3):
        boxes = []
        for wrapper in wrappers:
            inst = plan.macro_of(wrapper)
            if inst is None:
                failures.append(f"no single macro inside {wrapper}")
                continue
            listed.add(inst.getName())
            if inst.getOrient() != orientation:
                failures.append(f"{inst.getName()} is {inst.getOrient()}, planned {orientation}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            boxes.append((wrapper, plan.box(inst)))
        rows[row] = boxes

        for (west_name, west), (east_name, east) in zip(boxes, boxes[1:]):
            if abs(west.y_min - east.y_min) > 1e-3:
                failures.append(f"{west_name} and {east_name} are not in one {row} row")
            gap = east.x_min - west.x_max
            if abs(gap - settings.number("macro_gap")) > 0.5:
                failures.append(f"{west_name} to {east_name} gap is {gap:.2f} um, planned "
                                f"{settings.number('macro_gap'):.1f} (listed west to east)")

    for name in plan.macros:
        if name not in listed:
            failures.append(f"macro {name} is in no planned row")

    manufacturing = plan.tech.getManufacturingGrid()
    grid = settings.number("macro_grid_y")
    offset = settings.number("macro_grid_offset")
    names = sorted(plan.macros)
    for index, name in enumerate(names):
        inst = plan.macros[name]
        box = plan.box(inst)
        x, y = inst.getLocation()
        if x % manufacturing or y % manufacturing:
            failures.append(f"{name} is off the manufacturing grid")
        if not (plan.core.x_min <= box.x_min and box.x_max <= plan.core.x_max
                and plan.core.y_min <= box.y_min and box.y_max <= plan.core.y_max):
            failures.append(f"{name} at {box} leaves the core {plan.core}")
        steps = (box.y_max - offset) / grid
        if abs(steps - round(steps)) * grid > 0.01:
            failures.append(f"{name} top edge {box.y_max:.3f} um is not {offset} um above a "
                            f"multiple of {grid} um")
        for other in names[index + 1:]:
            if box.overlaps(plan.box(plan.macros[other])):
                failures.append(f"{name} overlaps {other}")

    if rows.get("south") and rows.get("north"):
        south_bottom = rows["south"][0][1].y_min
        south_top = rows["south"][0][1].y_max
        north_bottom = rows["north"][0][1].y_min
        north_top = rows["north"][0][1].y_max
        clearance = south_bottom - plan.core.y_min
        if abs(clearance - settings.number("south_clearance")) > 5.0:
            failures.append(f"south row stands {clearance:.2f} um above the core edge, planned "
                            f"{settings.number('south_clearance'):.1f}")
        channel = north_bottom - south_top
        if channel < settings.number("channel_minimum"):
            failures.append(f"channel between the rows is {channel:.2f} um")
        limit = plan.blocked.y_min - settings.number("notch_clearance")
        if north_top > limit + 1e-3:
            failures.append(f"north row ends at {north_top:.2f} um, above {limit:.2f}")
    return failures, f"{len(plan.macros)} macros in {len(rows)} rows"


def pin_stretches(plan):
    rows = {}
    for row, _, wrappers in plan.settings.groups("macro_rows", 3):
        macros = [plan.macro_of(wrapper) for wrapper in wrappers]
        rows[row] = sorted((plan.box(inst) for inst in macros if inst), key=lambda box: box.x_min)
    south = rows.get("south", [])
    north = rows.get("north", [])
    if len(south) < 3 or not north:
        return None
    return {
        "north_arm": (plan.notch.y_min, plan.core.y_max),
        "north_row": (north[0].y_min, north[0].y_max),
        "channel": (south[0].y_max, north[0].y_min),
        "west_strip": (plan.core.x_min, south[0].x_min),
        "middle_gap": (south[1].x_max, south[2].x_min),
    }


def check_pins(plan):
    failures = []
    stretches = pin_stretches(plan)
    if stretches is None:
        return ["the SRAM rows needed to place the pin stretches are missing"], ""
    groups = plan.settings.groups("pin_groups", 3)
    count = 0
    for term in plan.block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        matched = [(edge, stretch) for edge, stretch, patterns in groups
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not matched:
            failures.append(f"port {name} is in no pin group")
            continue
        edge, stretch = matched[0]
        low, high = stretches[stretch]
        pins = term.getBPins()
        if not pins:
            failures.append(f"port {name} has no pin")
            continue
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                failures.append(f"pin {name} is not placed")
            for shape in pin.getBoxes():
                box = Box.of(shape, plan.dbu)
                level = plan.layer_level(shape.getTechLayer().getName())
                if level is None or level > plan.layer_level("met4"):
                    failures.append(f"pin {name} is on {shape.getTechLayer().getName()}")
                if edge == "west":
                    on_edge = box.x_min == plan.die.x_min
                    position = (box.y_min + box.y_max) / 2
                else:
                    on_edge = box.y_min == plan.die.y_min
                    position = (box.x_min + box.x_max) / 2
                if not on_edge:
                    failures.append(f"pin {name} at {box} is not on the {edge} edge")
                elif not low <= position <= high:
                    failures.append(f"pin {name} at {position:.2f} um is outside {stretch} "
                                    f"({low:.2f} to {high:.2f} um on the {edge} edge)")
        count += 1
    return failures, f"{count} ports on their planned edges"


def check_layers(plan, limits_path):
    failures = []
    try:
        with open(limits_path, "rb") as handle:
            routing = tomllib.load(handle)["routing"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        return [f"cannot read [routing] from {limits_path}: {error}"], ""
    top = routing["top_layer"]
    top_supply = routing["top_supply_layer"]
    for name in ("signal_layers", "clock_layers"):
        for layer in plan.settings.items(f"${name}"):
            level = plan.layer_level(layer)
            if level is None or level > plan.layer_level(top):
                failures.append(f"{name} reaches {layer}, above {top}")
    supply = plan.settings.value("supply_top_layer")
    if plan.layer_level(supply) is None or plan.layer_level(supply) > plan.layer_level(top_supply):
        failures.append(f"supply_top_layer is {supply}, above {top_supply}")
    return failures, f"signals to {top}, supply to {top_supply}"


def well_neighbours(rows_by_y, row, row_height):
    """Rows that share the n-well and the p-well of a row."""
    y = row.getOrigin()[1]
    above = rows_by_y.get(y + row_height, [])
    below = rows_by_y.get(y - row_height, [])
    if row.getOrient() == "R0":
        return above, below
    return below, above


def check_taps(plan):
    failures = []
    limit = plan.settings.number("tap_rule")
    taps_by_row = {}
    rows = list(plan.block.getRows())
    if not rows:
        return ["the database has no rows"], ""
    row_height = rows[0].getSite().getHeight()
    rows_by_y = {}
    for row in rows:
        rows_by_y.setdefault(row.getOrigin()[1], []).append(row)

    tap_count = 0
    for inst in plan.block.getInsts():
        if inst.getMaster().getType() != "CORE_WELLTAP":
            continue
        tap_count += 1
        box = inst.getBBox()
        taps_by_row.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2 / plan.dbu)
    for centres in taps_by_row.values():
        centres.sort()
    if not tap_count:
        return ["no well-tap cells are placed"], ""

    def centres_in(row_list, low, high):
        found = []
        for row in row_list:
            for centre in taps_by_row.get(row.getOrigin()[1], []):
                if low - limit <= centre <= high + limit:
                    found.append(centre)
        return found

    short = 0
    for row in rows:
        span = Box.of(row.getBBox(), plan.dbu)
        own = centres_in([row], span.x_min, span.x_max)
        own = [centre for centre in own if span.x_min <= centre <= span.x_max]
        for well, neighbours in zip(("n-well", "p-well"), well_neighbours(rows_by_y, row, row_height)):
            centres = sorted(own + centres_in(neighbours, span.x_min, span.x_max))
            points = [span.x_min] + centres + [span.x_max]
            gaps = [points[1] - points[0], points[-1] - points[-2]]
            gaps += [(b - a) / 2 for a, b in zip(points[1:-1], points[2:-1])]
            if not centres or max(gaps) > limit:
                short += 1
                if short <= 10:
                    failures.append(f"row {row.getName()} {span}: {well} has a stretch over "
                                    f"{limit} um from any tap")
    if short > 10:
        failures.append(f"{short - 10} more row wells without taps within {limit} um")
    return failures, f"{tap_count} taps, every row well within {limit} um of one"


def check_supply(plan):
    failures = []
    nets = {"POWER": plan.settings.value("power_net"), "GROUND": plan.settings.value("ground_net")}
    open_pins = 0
    for inst in plan.block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in nets:
                continue
            net = iterm.getNet()
            if net is None or net.getName() != nets[kind]:
                open_pins += 1
                if open_pins <= 10:
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on {nets[kind]}")
    if open_pins > 10:
        failures.append(f"{open_pins - 10} more supply pins off their nets")
    for net_name in nets.values():
        net = plan.block.findNet(net_name)
        if net is None or not net.getSWires():
            failures.append(f"{net_name} has no grid")
    return failures, "every supply pin on its net"


def check_placed(plan):
    unplaced = [inst.getName() for inst in plan.block.getInsts() if not inst.isPlaced()]
    failures = [f"{len(unplaced)} instances are unplaced, such as {', '.join(unplaced[:5])}"] if unplaced else []
    return failures, f"{len(list(plan.block.getInsts()))} instances placed"


def check_scan_flops(plan):
    plain = [inst.getName() for inst in plan.block.getInsts()
             if re.search(r"__e?df", inst.getMaster().getName())]
    failures = [f"{len(plain)} flops are not scan flops, such as {', '.join(plain[:5])}"] if plain else []
    return failures, "every flop is a scan flop"


# ==== Main ====================================================================

USAGE = """usage: openroad -python scripts/check_floorplan.py DATABASE [SETTINGS] [LIMITS]
SETTINGS defaults to flow/settings.tcl, LIMITS to signoff/emporia_wvd.limits.toml"""


def main(arguments):
    if not 1 <= len(arguments) <= 3:
        print(USAGE)
        return 2
    database = arguments[0]
    settings_path = arguments[1] if len(arguments) > 1 else "flow/settings.tcl"
    limits_path = arguments[2] if len(arguments) > 2 else "signoff/emporia_wvd.limits.toml"

    plan = Floorplan(database, Settings(settings_path))
    rules = [
        ("utilization", lambda: check_utilization(plan)),
        ("notch", lambda: check_notch(plan)),
        ("macros", lambda: check_macros(plan)),
        ("pins", lambda: check_pins(plan)),
        ("routing layers", lambda: check_layers(plan, limits_path)),
        ("taps", lambda: check_taps(plan)),
        ("supply", lambda: check_supply(plan)),
        ("placement", lambda: check_placed(plan)),
        ("scan flops", lambda: check_scan_flops(plan)),
    ]
    passed = failed = 0
    for name, rule in rules:
        failures, summary = rule()
        if failures:
            failed += 1
            print(f"FAIL {name}")
            for failure in failures[:20]:
                print(f"     {failure}")
            if len(failures) > 20:
                print(f"     and {len(failures) - 20} more")
        else:
            passed += 1
            print(f"PASS {name}: {summary}")
    print(f"check_floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
