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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("frozen", "touched"))
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()
    sys.exit(frozen(args) if args.command == "frozen" else touched(args))


if __name__ == "__main__":
    main()
