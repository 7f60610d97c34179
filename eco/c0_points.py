import argparse
import json
import os
import re
import sys

import c0_netlist


# COMPARED COPIES
# Both netlists lose the scan outputs, which only the stitched chains drive. A register that only
# one of them holds is cut: its output becomes an input port of both copies, so that the check can
# pair every other register by name and lists each point that reads the new register as a point
# that differs.
def internal_port(netlist, name):
    if name not in netlist.ports:
        return
    direction, msb, lsb = netlist.ports.pop(name)
    netlist.port_order.remove(name)
    if msb is None:
        netlist.scalars.append(name)


def registers(netlist, cells):
    return {name for name, instance in netlist.instances.items()
            if cells[instance.cell].sequential and not instance.cell.startswith("fakeram")}


# A register whose kind of flop changed keeps its old name in the newer copy.
def rename_registers(before, after, cells):
    old_names = {c0_netlist.base_name(name): name for name in registers(before, cells)}
    renamed = []
    for name in sorted(registers(after, cells)):
        old = old_names.get(c0_netlist.base_name(name))
        if old is not None and old != name:
            instance = after.instances.pop(name)
            instance.name = old
            after.instances[old] = instance
            renamed.append((name, old))
    return renamed


def cut_register(netlist, cells, name, port):
    instance = netlist.instances.pop(name)
    for pin, net in instance.pins.items():
        if pin in cells[instance.cell].outputs:
            netlist.assigns.append((net, port))


def prepare(args):
    cells = c0_netlist.find_libraries(args.lib_dir)
    before = c0_netlist.read_verilog(args.before)
    after = c0_netlist.read_verilog(args.after)
    for netlist in (before, after):
        for port in args.remove_port:
            internal_port(netlist, port)
    renamed = rename_registers(before, after, cells)
    only_before = sorted(registers(before, cells) - registers(after, cells))
    only_after = sorted(registers(after, cells) - registers(before, cells))
    if args.no_cuts and (only_before or only_after):
        sys.exit(f"c0-points: registers without a partner: {(only_before + only_after)[:10]}")
    cuts = []
    for side, names in (("before", only_before), ("after", only_after)):
        netlist = before if side == "before" else after
        for name in names:
            port = f"c0_cut_{len(cuts)}"
            master = netlist.instances[name].cell
            cut_register(netlist, cells, name, port)
            cuts.append((port, side, name, master))
    for netlist in (before, after):
        for port, side, name, master in cuts:
            netlist.ports[port] = ("input", None, None)
            netlist.port_order.append(port)
    os.makedirs(args.out, exist_ok=True)
    c0_netlist.write_verilog(before, os.path.join(args.out, "before.v"))
    c0_netlist.write_verilog(after, os.path.join(args.out, "after.v"))
    with open(os.path.join(args.out, "cuts.txt"), "w") as handle:
        for port, side, name, master in cuts:
            handle.write(f"{port} {side} {name} {master}\n")
    with open(os.path.join(args.out, "renamed.txt"), "w") as handle:
        for new_name, old in renamed:
            handle.write(f"{new_name} {old}\n")
    print(f"c0-points: {len(only_after)} registers only in the new netlist, {len(only_before)} only in the old one, "
          f"{len(renamed)} of another kind of flop under the old name")
    return 0


# PATCH POINTS
# The check's sweep names a register's point by the register and "data" (the D pin of a flop, the
# enable of a clock gate), a bank pin by the instance and pin, and an output by the port.
def point_name(text, macro_pins):
    if ":" in text:
        name, kind = text.rsplit(":", 1)
        if kind != "data":
            raise ValueError(f"cannot read point {text}")
        return name, "data"
    match = re.match(r"^(.*)\.(\w+)(\[\d+\])?$", text)
    if match and match.group(2) in macro_pins:
        return f"{match.group(1)}/{match.group(2)}{match.group(3) or ''}", "bank pin"
    return text, "output"


def points(args):
    with open(args.report) as handle:
        report = json.load(handle)
    cuts = []
    masters = {}
    with open(args.cuts) as handle:
        for line in handle:
            port, side, name, master = line.split()
            cuts.append((side, name))
            masters[name] = master
    if any(side == "before" for side, name in cuts):
        sys.exit("c0-points: the old netlist has registers that the new one lacks: "
                 + ", ".join(name for side, name in cuts if side == "before"))
    macro_pins = set(c0_netlist.read_liberty([args.macro_lib])["fakeram_256x64"].inputs)

    objects = []
    if report.get("verdict") != "EQUIVALENT":
        reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        if not reasons:
            sys.exit(f"c0-points: the sweep ended {report.get('verdict')}: {report.get('why', '')}")
        detail = reasons[0]["detail"]
        undecided = re.search(r"(\d+) are not decided", detail)
        if not undecided or int(undecided.group(1)) != 0:
            sys.exit(f"c0-points: the sweep left points open: {detail}")
        objects = reasons[0]["objects"]
        if len(objects) != reasons[0]["objects_count"]:
            sys.exit(f"c0-points: the sweep lists {len(objects)} of {reasons[0]['objects_count']} points")

    found = {}
    for text in objects:
        word, point = text.split(" ", 1)
        if word != "differs":
            sys.exit(f"c0-points: point {point} is {word}")
        name, kind = point_name(point, macro_pins)
        found[name] = kind
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+) \\?(\S+)\s+\(", line)
            if match:
                masters[match.group(2)] = match.group(1)

    def data_pin(name):
        master = masters.get(name)
        if master is None:
            sys.exit(f"c0-points: no register {name} in {args.netlist}")
        return f"{name}/{'ENA' if master.startswith('ICG') else 'D'}"

    new_registers = sorted(name for side, name in cuts)
    with open(args.out, "w") as handle:
        for name in sorted(found):
            handle.write(f"{data_pin(name) if found[name] == 'data' else name}\n")
        for name in new_registers:
            handle.write(f"{data_pin(name)}\n")
    kinds = {}
    for kind in found.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"c0-points: {len(found)} points differ "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'}), "
          f"{len(new_registers)} new registers")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copies = commands.add_parser("prepare")
    copies.add_argument("--before", required=True)
    copies.add_argument("--after", required=True)
    copies.add_argument("--lib-dir", required=True)
    copies.add_argument("--remove-port", action="append", default=[])
    copies.add_argument("--no-cuts", action="store_true", help="fail on a register without a partner")
    copies.add_argument("--out", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--report", required=True)
    listing.add_argument("--cuts", required=True)
    listing.add_argument("--macro-lib", required=True)
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.exit(prepare(args) if args.command == "prepare" else points(args))


if __name__ == "__main__":
    main()
