import argparse
import re
import sys


# DEF COMPONENTS
# Each component as name: (master, status, x, y, orientation). Unplaced ones have no place.
def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco-changes: {path} has no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"eco-changes: {path}: cannot read component '{' '.join(words[:6])}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        else:
            status, x, y, orientation = "UNPLACED", None, None, None
        components[words[1]] = (words[2], status, x, y, orientation)
    if len(components) != int(section.group(1)):
        sys.exit(f"eco-changes: {path} declares {section.group(1)} components and holds {len(components)}")
    return components


def kind(master):
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"(SDF|DFF|DHL|DLL|ICG)", master):
        return "sequential"
    if master.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(FILLER|DECAP)", master):
        return "fill"
    return "cell"


# The repair names its cells by purpose (holdN, rebufferN, load_slewN, ...).
def purpose(name):
    match = re.match(r"([a-z_]+?)_?\d+$", name)
    return match.group(1) if match else "named"


def compare(before, after):
    added, resized, moved, removed = [], [], [], []
    for name, (master, status, x, y, orientation) in after.items():
        if kind(master) == "fill":
            continue
        if name not in before:
            added.append(name)
        elif before[name][0] != master:
            resized.append(name)
        elif before[name][1:] != (status, x, y, orientation):
            moved.append(name)
    for name, (master, *_) in before.items():
        if kind(master) != "fill" and name not in after:
            removed.append(name)
    return added, resized, moved, removed


# FLOPS AND MACROS
# Every register, latch, clock gate and macro of A0 stays with its master, in its place.
def frozen(args):
    before = read_components(args.before)
    after = read_components(args.after)
    failures = []
    checked = 0
    for name, (master, *place) in before.items():
        if kind(master) not in ("sequential", "macro"):
            continue
        checked += 1
        if name not in after:
            failures.append(f"{kind(master)} {name} removed")
        elif after[name][0] != master:
            failures.append(f"{kind(master)} {name} changed from {master} to {after[name][0]}")
        elif tuple(after[name][1:]) != tuple(place):
            failures.append(f"{kind(master)} {name} moved from {place} to {list(after[name][1:])}")
    for name, (master, *_) in after.items():
        if name not in before and kind(master) in ("sequential", "macro"):
            failures.append(f"{kind(master)} {name} added")
    for failure in failures[:20]:
        print(f"eco-frozen: FAIL {failure}")
    if not checked:
        failures.append("no flop or macro in A0")
        print(f"eco-frozen: FAIL no flop or macro in {args.before}")
    verdict = "FAIL" if failures else "PASS"
    print(f"eco-frozen: {verdict} {checked} flops, latches, clock gates and macros of A0, {len(failures)} changed")
    return 1 if failures else 0


# TOUCHED INSTANCES
# Added, resized, moved and removed instances against 2% of A0's instances without fill, decap and
# taps, the stricter of the two counts that the specification and sign-off use.
def touched(args):
    before = read_components(args.before)
    after = read_components(args.after)
    added, resized, moved, removed = compare(before, after)
    for title, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        groups = {}
        for name in names:
            master = after[name][0] if name in after else before[name][0]
            key = (purpose(name), kind(master))
            groups[key] = groups.get(key, 0) + 1
        print(f"eco-touched: {len(names):5d} {title}")
        for (name_kind, cell_kind), count in sorted(groups.items()):
            print(f"  {title:8s} {name_kind:16s} {cell_kind:10s} {count:5d}")
    cells = sum(1 for master, *_ in before.values() if kind(master) not in ("fill", "tap"))
    with_taps = sum(1 for master, *_ in before.values() if kind(master) != "fill")
    if not cells:
        print(f"eco-touched: FAIL no cells in {args.before}")
        return 1
    count = len(added) + len(resized) + len(moved) + len(removed)
    share = 100.0 * count / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"eco-touched: {verdict} {count} of {cells} instances without fill, decap and taps, "
          f"{share:.2f}% (limit {args.limit:g}%); {100.0 * count / with_taps:.2f}% of {with_taps} with taps")
    return 0 if verdict == "PASS" else 1


# C0 DISTURBANCE
# C0 is a functional ECO on B0's routed layout. Connections come from the DEF's nets, and pin
# directions from the cells' LEF.
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
    if not directions:
        sys.exit(f"eco-disturbance: no cells in {' '.join(paths)}")
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.components = read_components(path)
        with open(path) as handle:
            text = handle.read()
        pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
        section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
        if not pins or not section:
            sys.exit(f"eco-disturbance: {path} has no PINS or NETS section")
        self.port_direction = dict(re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", pins.group(2), re.M))
        self.loads = {}
        self.driver = {}
        self.net_of = {}
        self.port_net = {}
        for statement in section.group(2).split(";"):
            head = statement.split("+", 1)[0].split(None, 2)
            if not head:
                continue
            if head[0] != "-" or len(head) < 2:
                sys.exit(f"eco-disturbance: {path}: cannot read net '{' '.join(head)[:80]}'")
            net = head[1]
            loads = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else ""):
                if inst == "PIN":
                    self.port_net[pin] = net
                    if self.port_direction.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if inst not in self.components:
                    sys.exit(f"eco-disturbance: {path}: net {net} names a missing component {inst}")
                master = self.components[inst][0]
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco-disturbance: no direction for {master}/{pin} in the LEF files")
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net] = set(loads)
        if len(self.loads) != int(section.group(1)):
            sys.exit(f"eco-disturbance: {path} declares {section.group(1)} nets and holds {len(self.loads)}")
        self.directions = directions
        self.plain = {name.replace("\\", ""): name for name in self.components}

    def pins(self, inst, direction):
        return [pin for pin, way in self.directions[self.components[inst][0]].items() if way == direction]

    def find(self, name):
        return name if name in self.components else self.plain.get(name.replace("\\", ""))

    # The clock network from the clock ports through every cell that is not a register or a macro:
    # buffers, inverters and clock gates. Returns its cells and each clock net by its driver.
    def clock_network(self, ports):
        cells = set()
        nets = {}
        queue = [self.port_net[port] for port in ports if port in self.port_net]
        while queue:
            net = queue.pop()
            nets[self.driver.get(net, ("PIN", net))] = net
            for inst, pin in self.loads[net]:
                master = self.components[inst][0]
                if kind(master) == "macro" or (kind(master) == "sequential" and not master.startswith("ICG")):
                    continue
                if inst in cells:
                    continue
                cells.add(inst)
                for output in self.pins(inst, "OUTPUT"):
                    if (inst, output) in self.net_of:
                        queue.append(self.net_of[(inst, output)])
        return cells, nets

    # Cells of the fan-in cone of a net, up to registers, latches, clock gates, macros and ports.
    def cone(self, net):
        cells = set()
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            inst, _ = self.driver.get(net, ("PIN", None))
            if inst == "PIN" or kind(self.components[inst][0]) in ("sequential", "macro") or inst in cells:
                continue
            cells.add(inst)
            queue.extend(self.net_of[(inst, pin)] for pin in self.pins(inst, "INPUT") if (inst, pin) in self.net_of)
        return cells


def spare(name):
    return name.startswith("spare_")


# The start is B0's final DEF. Registers, clock gates, macros and clock network cells keep master and
# place, other start cells move at most within --moved-limit percent and are removed only in the
# fan-in cones of the patch points, and clock nets gain only new registers as sinks. A place is a
# location and orientation: the ECO locks the start cells, and a status left at FIXED is no move.
def disturbance(args):
    try:
        with open(args.patch_points) as handle:
            points = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"eco-disturbance: FAIL cannot read the patch points: {error}")
        return 1
    directions = read_directions(args.lef)
    before = Netlist(args.before, directions)
    after = Netlist(args.after, directions)
    failures = []

    # Ports, by name and direction.
    if before.port_direction != after.port_direction:
        changed = sorted(set(before.port_direction.items()) ^ set(after.port_direction.items()))
        failures.append(f"ports differ: {', '.join(name + ' ' + direction for name, direction in changed[:5])}")
    print(f"eco-disturbance: {len(after.port_direction)} ports, {len(before.port_direction)} in B0")

    # Patch points, as INSTANCE/PIN or a port name, resolved in B0's netlist.
    if not points:
        failures.append(f"no patch points in {args.patch_points}")
    cones = set()
    new_points = 0
    for point in points:
        if "/" in point:
            name, pin = point.rsplit("/", 1)
            inst = before.find(name)
            if inst is None:
                if after.find(name) is None:
                    failures.append(f"patch point {point} is in neither netlist")
                else:
                    new_points += 1
                continue
            net = before.net_of.get((inst, pin))
        elif point in before.port_net:
            net = before.port_net[point]
        else:
            failures.append(f"patch point {point} is no instance pin or port of B0")
            continue
        if net is not None:
            cones |= before.cone(net)
    print(f"eco-disturbance: {len(points)} patch points, {new_points} of them new in C0; "
          f"their fan-in cones in B0 hold {len(cones)} cells")

    # Frozen cells.
    clock_cells, clock_nets = before.clock_network(args.clocks)
    frozen_cells = {name for name, (master, *_) in before.components.items() if kind(master) in ("sequential", "macro")}
    frozen_cells |= clock_cells
    for name in sorted(frozen_cells):
        master, _, *place = before.components[name]
        title = "clock network cell" if name in clock_cells else kind(master)
        if name not in after.components:
            failures.append(f"{title} {name} removed")
        elif after.components[name][0] != master:
            failures.append(f"{title} {name} changed from {master} to {after.components[name][0]}")
        elif list(after.components[name][2:]) != place:
            failures.append(f"{title} {name} moved from {place} to {list(after.components[name][2:])}")
    print(f"eco-disturbance: {len(frozen_cells)} registers, clock gates, macros and clock network cells of B0 "
          f"({len(clock_cells)} on the clock network of {' and '.join(args.clocks)})")

    # Moved and removed start cells.
    resized, moved, removed = [], [], []
    locked = 0
    for name, (master, status, *place) in before.components.items():
        if kind(master) == "fill":
            continue
        if name not in after.components:
            removed.append(name)
        elif after.components[name][0] != master:
            resized.append(name)
        elif list(after.components[name][2:]) != place:
            moved.append(name)
        elif after.components[name][1] != status:
            locked += 1
    added = [name for name, (master, *_) in after.components.items() if kind(master) != "fill" and name not in before.components]
    start_cells = sum(1 for master, *_ in before.components.values() if kind(master) not in ("fill", "tap"))
    share = 100.0 * len(moved) / start_cells if start_cells else 100.0
    if share > args.moved_limit:
        failures.append(f"{len(moved)} start cells moved, {share:.2f}% of {start_cells} (limit {args.moved_limit:g}%)")
    print(f"eco-disturbance: {len(moved)} of {start_cells} start cells moved, {share:.2f}% (limit {args.moved_limit:g}%); "
          f"{len(resized)} resized; {locked} in place with another status")
    outside = sorted(name for name in removed if name not in cones)
    for name in outside:
        failures.append(f"{kind(before.components[name][0])} {name} removed outside the patch cones")
    print(f"eco-disturbance: {len(removed)} start cells removed, {len(removed) - len(outside)} of them in the patch cones")

    # Clock nets, each found by its driver in both netlists.
    c0_clock_cells, _ = after.clock_network(args.clocks)
    for name in sorted(c0_clock_cells - clock_cells):
        failures.append(f"{after.components[name][0]} {name} added to the clock network")
    new_sinks = 0
    for driver, net in sorted(clock_nets.items()):
        c0_net = after.port_net.get(driver[1]) if driver[0] == "PIN" else after.net_of.get(driver)
        if c0_net is None:
            failures.append(f"clock net {net} has no net in C0")
            continue
        gone = before.loads[net] - after.loads[c0_net]
        extra = after.loads[c0_net] - before.loads[net]
        for inst, pin in sorted(gone):
            failures.append(f"clock net {net} lost {inst}/{pin}")
        for inst, pin in sorted(extra):
            master = after.components[inst][0]
            if inst in before.components or spare(inst) or kind(master) != "sequential" or master.startswith("ICG"):
                failures.append(f"clock net {net} feeds {inst}/{pin} ({master}), no new register")
            else:
                new_sinks += 1
    print(f"eco-disturbance: {len(clock_nets)} clock nets of B0, {new_sinks} new register clock pins on them")

    # Added cells, with the spares apart.
    spares = [name for name in added if spare(name)]
    groups = {}
    for name in added:
        if not spare(name):
            key = (purpose(name), kind(after.components[name][0]))
            groups[key] = groups.get(key, 0) + 1
    print(f"eco-disturbance: {len(added) - len(spares)} cells added, and {len(spares)} spares in "
          f"{len({name.split('_')[1] for name in spares})} islands apart")
    for (name_kind, cell_kind), count in sorted(groups.items()):
        print(f"  added    {name_kind:16s} {cell_kind:10s} {count:5d}")

    for failure in failures[:20]:
        print(f"eco-disturbance: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"eco-disturbance: {verdict} {len(failures)} faults")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("frozen", "touched", "disturbance"))
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--patch-points")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk", "ctrl_clk"])
    parser.add_argument("--moved-limit", type=float, default=0.5)
    args = parser.parse_args()
    if args.command == "disturbance" and (not args.patch_points or not args.lef):
        parser.error("disturbance needs --patch-points and --lef")
    sys.exit({"frozen": frozen, "touched": touched, "disturbance": disturbance}[args.command](args))


if __name__ == "__main__":
    main()
