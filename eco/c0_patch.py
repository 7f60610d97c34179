import argparse
import re
import subprocess
import sys

import c0_netlist

sys.setrecursionlimit(100000)

SIGNATURE_BITS = 1024
CANDIDATES_TRIED = 4
HELD = {"scan_en": 0}


# PROOF OF A SHARED NET
# A net of the new netlist may be taken from the old database only where a solver proves the two
# equal, with registers, ports and banks as free inputs and scan_en held at 0. Random signatures
# only propose the pairs.
class Solver:
    def __init__(self, timeout_ms):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.defined = set()
        self.checks = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, side, graph, net):
        if net in c0_netlist.CONSTANTS:
            return "true" if net == "1'b1" else "false"
        if graph.is_leaf(net):
            source = graph.driver.get(net)
            if source is not None and source[0] == "port" and source[1] in HELD:
                return "true" if HELD[source[1]] else "false"
            name = f"|leaf:{c0_netlist.leaf_key(graph, net)}|"
            if name not in self.defined:
                self.send(f"(declare-const {name} Bool)")
                self.defined.add(name)
            return name
        name = f"|{side}:{net}|"
        if name in self.defined:
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            current_name = f"|{side}:{current}|"
            if current_name in self.defined:
                stack.pop()
                continue
            instance_name, pin = graph.driver[current]
            instance = graph.netlist.instances[instance_name]
            cell = graph.cells[instance.cell]
            names = {}
            waiting = False
            for input_pin in cell.inputs:
                if input_pin not in instance.pins:
                    continue
                input_net = graph.resolve(instance.pins[input_pin])
                if input_net in c0_netlist.CONSTANTS or graph.is_leaf(input_net):
                    names[input_pin] = self.symbol(side, graph, input_net)
                elif f"|{side}:{input_net}|" in self.defined:
                    names[input_pin] = f"|{side}:{input_net}|"
                else:
                    stack.append(input_net)
                    waiting = True
            if waiting:
                continue
            tree = c0_netlist.parse_function(cell.outputs[pin])
            self.send(f"(define-fun {current_name} () Bool {c0_netlist.smt_form(tree, names)})")
            self.defined.add(current_name)
            stack.pop()
        return name

    def equal(self, new_graph, new_net, old_graph, old_net, inverted):
        left = self.symbol("new", new_graph, new_net)
        right = self.symbol("old", old_graph, old_net)
        if inverted:
            right = f"(not {right})"
        self.send(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        self.checks += 1
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"solver answered {answer!r}")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# NETS OF THE OLD DATABASE THAT A PATCH MAY READ
# Not the clock network, not the scan enable tree, not a net of a port (kept to its buffer), and
# not a net that only the scan chain reads.
def tree_from(graph, nets, through):
    found = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        for instance_name, pin in graph.loads.get(net, []):
            if instance_name == "port":
                continue
            instance = graph.netlist.instances[instance_name]
            if not through(instance.cell, pin):
                continue
            for output_pin in graph.cells[instance.cell].outputs:
                if output_pin in instance.pins:
                    queue.append(graph.resolve(instance.pins[output_pin]))
    return found


def usable_nets(graph):
    clock = tree_from(graph, ["clk", "ctrl_clk"],
                      lambda cell, pin: re.match(r"^(BUF|INV|CKINV|HB)", cell) is not None or
                      (cell.startswith("ICG") and pin == "CLK"))
    scan_enable = tree_from(graph, ["scan_en"], lambda cell, pin: re.match(r"^(BUF|INV|HB)", cell) is not None)
    usable = []
    for net, source in graph.driver.items():
        if source[0] == "port" or net in clock or net in scan_enable:
            continue
        instance = graph.netlist.instances[source[0]]
        cell = graph.cells[instance.cell]
        if cell.sequential and (instance.cell.startswith("ICG") or instance.cell.startswith("fakeram")):
            continue
        loads = graph.loads.get(net, [])
        if not loads or any(name == "port" for name, pin in loads):
            continue
        if all(pin == "SI" for name, pin in loads):
            continue
        usable.append(net)
    return usable


def safe(name):
    return re.sub(r"\W", "_", name).strip("_")


class Patch:
    def __init__(self, args):
        self.cells = c0_netlist.find_libraries(args.lib_dir)
        self.old = c0_netlist.Graph(c0_netlist.read_verilog(args.before), self.cells)
        self.new = c0_netlist.Graph(c0_netlist.read_verilog(args.after), self.cells)
        self.old_values = c0_netlist.Simulator(self.old, SIGNATURE_BITS, HELD)
        self.new_values = c0_netlist.Simulator(self.new, SIGNATURE_BITS, HELD)
        self.solver = Solver(args.solver_timeout_ms)
        self.mask = (1 << SIGNATURE_BITS) - 1

        self.old_registers = {c0_netlist.base_name(name): name for name, instance in self.old.netlist.instances.items()
                              if self.register(instance.cell)}
        self.new_registers = {c0_netlist.base_name(name): name for name, instance in self.new.netlist.instances.items()
                              if self.register(instance.cell)}
        self.added_registers = sorted(self.new_registers[base] for base in self.new_registers
                                      if base not in self.old_registers)
        missing = sorted(set(self.old_registers) - set(self.new_registers))
        if missing:
            raise SystemExit(f"c0-patch: registers of the database missing from the new netlist: {missing[:10]}")

        self.index = {}
        for net in usable_nets(self.old):
            value = self.old_values.value(net)
            if value in (0, self.mask):
                continue
            self.index.setdefault(value, []).append(net)
        for nets in self.index.values():
            nets.sort(key=lambda net: (self.is_buffer(self.old.driver[net][0]), len(self.old.loads.get(net, [])), net))

        self.head_nets = set()
        self.resolved = {}
        self.copied = {}
        self.lines = []
        self.nets = []
        self.figures = {"shared": 0, "shared_inverted": 0, "refused": 0, "copied": 0, "inverters": 0, "ties": 0}
        self.masters = {}

    def register(self, cell):
        return self.cells[cell].sequential and not cell.startswith("fakeram")

    def is_buffer(self, instance_name):
        return re.match(r"^(BUF|HB)", self.old.netlist.instances[instance_name].cell) is not None

    def add_cell(self, name, master):
        self.lines.append(f"cell {name} {master}")
        self.masters[master] = self.masters.get(master, 0) + 1

    def add_net(self, name):
        self.lines.append(f"net {name}")
        self.nets.append(name)
        return ("new", name)

    def inverted(self, reference):
        key = ("inverted",) + reference
        if key not in self.resolved:
            name = f"c0_inverter_{self.figures['inverters']}"
            self.figures["inverters"] += 1
            self.add_cell(name, "INVx1_ASAP7_75t_R")
            self.lines.append(f"connect {name} A {' '.join(reference)}")
            self.resolved[key] = self.add_net(f"{name}_net")
            self.lines.append(f"connect {name} Y new {name}_net")
        return self.resolved[key]

    def tie(self, value):
        key = ("tie", value)
        if key not in self.resolved:
            name = f"c0_tie_{'high' if value else 'low'}"
            master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
            self.add_cell(name, master)
            self.resolved[key] = self.add_net(f"{name}_net")
            self.lines.append(f"connect {name} {'H' if value else 'L'} new {name}_net")
            self.figures["ties"] += 1
        return self.resolved[key]

    # An input port is read behind its buffer, as every other load of the port is.
    def port_reference(self, port):
        net = port
        loads = self.old.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port":
            instance = self.old.netlist.instances[loads[0][0]]
            if re.match(r"^(BUF|HB)", instance.cell):
                return ("pin", instance.name, "Y")
            if re.match(r"^(INV|CKINV)", instance.cell):
                return self.inverted(("pin", instance.name, "Y"))
        print(f"c0-patch: warning: the patch reads port {port} on its own net")
        return ("port", port)

    # The buffers and inverters between a point and its head take the point's new function, so
    # their nets are read by no cone.
    def keep_off_heads(self, points):
        for text in points:
            instance_name, pin = text.rsplit("/", 1) if "/" in text else ("port", text)
            if instance_name in self.old.netlist.instances or instance_name == "port":
                self.head(instance_name, pin)
        for key in self.index:
            self.index[key] = [net for net in self.index[key] if net not in self.head_nets]

    def match(self, net):
        value = self.new_values.value(net)
        if value in (0, self.mask):
            return None
        for inverted, key in ((False, value), (True, value ^ self.mask)):
            for old_net in self.index.get(key, [])[:CANDIDATES_TRIED]:
                if self.solver.equal(self.new, net, self.old, old_net, inverted):
                    self.figures["shared_inverted" if inverted else "shared"] += 1
                    instance_name, pin = self.old.driver[old_net]
                    reference = ("pin", instance_name, pin)
                    return self.inverted(reference) if inverted else reference
                self.figures["refused"] += 1
        return None

    def resolve(self, net):
        net = self.new.resolve(net)
        if net in self.resolved:
            return self.resolved[net]
        if net in c0_netlist.CONSTANTS:
            reference = self.tie(net == "1'b1")
        else:
            source = self.new.driver.get(net)
            if source is None:
                raise SystemExit(f"c0-patch: net {net} of the new netlist has no driver")
            if source[0] == "port":
                if source[1] in HELD:
                    reference = self.tie(HELD[source[1]])
                else:
                    reference = self.port_reference(source[1])
            else:
                instance = self.new.netlist.instances[source[0]]
                cell = self.cells[instance.cell]
                if instance.cell.startswith("fakeram"):
                    reference = ("pin", source[0], source[1])
                elif cell.sequential:
                    base = c0_netlist.base_name(source[0])
                    if base in self.old_registers:
                        reference = ("pin", self.old_registers[base], source[1])
                    else:
                        reference = ("new", self.flop_output(source[0], source[1]))
                elif cell.outputs[source[1]] in ("0", "1"):
                    reference = self.tie(cell.outputs[source[1]] == "1")
                else:
                    reference = self.match(net) or self.copy(instance, source[1], net)
        self.resolved[net] = reference
        return reference

    def flop_output(self, instance_name, pin):
        return f"c0_net_{safe(c0_netlist.base_name(instance_name))}_{pin}"

    def copy(self, instance, pin, net):
        name = f"c0_{safe(instance.name)}"
        if instance.name not in self.copied:
            self.copied[instance.name] = name
            self.add_cell(name, instance.cell)
            self.figures["copied"] += 1
            for input_pin in self.cells[instance.cell].inputs:
                if input_pin in instance.pins:
                    reference = self.resolve(instance.pins[input_pin])
                    self.lines.append(f"connect {name} {input_pin} {' '.join(reference)}")
        output = f"c0_net_{safe(net)}"
        self.add_net(output)
        self.lines.append(f"connect {name} {pin} new {output}")
        return ("new", output)

    # The database pin that a point's new cone drives: behind single-load buffers, which stay. A
    # port's own buffer stays on the port, so the cone drives the pin that it feeds.
    def head(self, instance_name, pin):
        if instance_name == "port":
            net = self.old.resolve(pin)
        else:
            net = self.old.net_of(instance_name, pin)
        odd = False
        current = (instance_name, pin)
        chain = []
        while True:
            source = self.old.driver.get(net)
            loads = self.old.loads.get(net, [])
            if source is None or source[0] == "port" or len(loads) != 1:
                break
            driver = self.old.netlist.instances[source[0]]
            if re.match(r"^(BUF|HB)", driver.cell):
                inverting = False
            elif re.match(r"^(INV|CKINV)", driver.cell):
                inverting = True
            else:
                break
            driver_input = self.old.driver.get(self.old.net_of(driver.name, "A"))
            if driver_input is not None and driver_input[0] == "port":
                break
            current = (driver.name, "A")
            odd ^= inverting
            chain.append(net)
            net = self.old.net_of(driver.name, "A")
        if current[0] == "port":
            raise SystemExit(f"c0-patch: output {pin} is driven by a gate, not by a buffer")
        self.head_nets.update(chain)
        return current, odd

    def point(self, text):
        if "/" in text:
            instance_name, pin = text.rsplit("/", 1)
            base = c0_netlist.base_name(instance_name)
            new_name = self.new_registers.get(base, instance_name)
            if new_name not in self.new.netlist.instances:
                raise SystemExit(f"c0-patch: point {text} has no instance {new_name} in the new netlist")
            new_net = self.new.net_of(new_name, pin)
        else:
            instance_name, pin, new_net = "port", text, text
        reference = self.resolve(new_net)
        if instance_name in self.old.netlist.instances or instance_name == "port":
            (head_instance, head_pin), odd = self.head(instance_name, pin)
            if odd:
                reference = self.inverted(reference)
            self.lines.append(f"reconnect {head_instance} {head_pin} {' '.join(reference)}")
            self.lines.append(f"point {text} {head_instance} {head_pin}")
        else:
            self.lines.append(f"connect {instance_name} {pin} {' '.join(reference)}")
            self.lines.append(f"point {text} {instance_name} {pin}")

    # New registers become scan flops, clocked from the clock gate (or port) that clocks them in the
    # new netlist.
    def clock_source(self, instance_name):
        net = self.new.net_of(instance_name, "CLK")
        while True:
            source = self.new.driver.get(net)
            if source is None:
                raise SystemExit(f"c0-patch: clock of {instance_name} has no driver")
            if source[0] == "port":
                return f"port:{source[1]}"
            driver = self.new.netlist.instances[source[0]]
            if driver.cell.startswith("ICG"):
                return driver.name
            if not re.match(r"^(BUF|HB)", driver.cell):
                raise SystemExit(f"c0-patch: clock of {instance_name} passes {driver.cell} {driver.name}")
            net = self.new.net_of(driver.name, "A")

    def add_registers(self):
        for name in self.added_registers:
            instance = self.new.netlist.instances[name]
            match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", instance.cell)
            if not match:
                raise SystemExit(f"c0-patch: register {name} of {instance.cell} has no scan twin")
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if master not in self.cells:
                raise SystemExit(f"c0-patch: register {name} has no scan twin {master}")
            self.lines.append(f"flop {name} {master} {self.clock_source(name)}")
            self.masters[master] = self.masters.get(master, 0) + 1
            output = self.flop_output(name, "QN")
            self.add_net(output)
            self.lines.append(f"connect {name} QN new {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed netlist of the database")
    parser.add_argument("--after", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--points", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--solver-timeout-ms", type=int, default=20000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = Patch(args)
    patch.add_registers()
    with open(args.points) as handle:
        points = [line.strip() for line in handle if line.strip()]
    patch.keep_off_heads(points)
    for text in points:
        patch.point(text)
    patch.solver.close()

    with open(args.out, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")
    figures = patch.figures
    print(f"c0-patch: {len(points)} points, {len(patch.added_registers)} new registers, "
          f"{figures['copied']} gates copied, {figures['shared']} nets shared and {figures['shared_inverted']} "
          f"shared through an inverter ({patch.solver.checks} solver checks, {figures['refused']} refused), "
          f"{figures['ties']} tie cells")
    for master, count in sorted(patch.masters.items()):
        print(f"c0-patch:   {master:28s} {count:5d}")


if __name__ == "__main__":
    main()
