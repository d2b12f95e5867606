#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cells of the plan in the final netlist, DEF and GDS
# ============================================================================
#
# Every spare of a level's plan (flow/settings/LEVEL.spares) must be in the
# level's final netlist, DEF and GDS, placed FIXED inside its cluster's box,
# and wired as flow/spares.tcl wires it:
#
#   gates  every input on the cluster's tie net of the plan's kind, output
#          unloaded
#   ties   driving spare pins of their own cluster alone
#   flops  CLK from the port of the cluster's clock through clock buffers
#          and inverters (no clock gate), D on the cluster's low tie, SE from
#          scan_en through buffers, SI from an SDFH QN or a scan input
#          through non-inverting buffers, QN into another SDFH SI or a scan
#          output, and the flop in the chain record
#
# and each cluster must hold as many of each kind as the plan says, with no
# spare_* instance that the plan lacks. After a metal-only ECO, --changes
# gives the level's change list: a pin that it joins must sit on the net
# named there, an output that it joins must be that net's only driver, a pin
# that it cuts alone must be open, and the other pins of a used spare are
# held to the rules above. One result line for all levels:
#
#   spares.py --level dbf_slice --plan P --netlist V --def D --gds G \
#             --boxes B --chains C [--changes L] --lef L... [--level aurochs_dbf ...]
#
# The module also serves scripts/spare_report.py, which reads the same views.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from checklib import CannotRun, Def, Netlist, existing, read_lef, verdict

CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
DEEPEST = 64
SHOWN = 10


# ----------------------------------------------------------------------------
# Plan, boxes and chain record
# ----------------------------------------------------------------------------

class Plan:
    """cell KIND MASTER COUNT TIE, box W H, keepout UM, pin_keepout UM MASTER..., cluster NAME CLOCK PATTERN..."""

    def __init__(self, path):
        self.path = Path(path)
        self.mix = []
        self.clusters = []
        self.box = None
        self.keepout = None
        self.pin_keepout = None
        for number, line in enumerate(existing(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "cell" and len(words) == 5:
                self.mix.append((words[1], words[2], int(words[3]), words[4]))
            elif words[0] == "box" and len(words) == 3:
                self.box = (float(words[1]), float(words[2]))
            elif words[0] == "keepout" and len(words) == 2:
                self.keepout = float(words[1])
            elif words[0] == "pin_keepout" and len(words) >= 3:
                self.pin_keepout = (float(words[1]), words[2:])
            elif words[0] == "cluster" and len(words) >= 4:
                self.clusters.append((words[1], words[2], words[3:]))
            else:
                raise CannotRun(f"{path}:{number}: unread plan line '{line.strip()}'")
        if not self.mix or not self.clusters:
            raise CannotRun(f"{path}: no cell or no cluster line")

    def spares(self):
        """(name, cluster, clock, kind, master, tie) of every spare, in plan order."""
        result = []
        for cluster, clock, _ in self.clusters:
            for kind, master, count, tie in self.mix:
                for index in range(count):
                    result.append((f"spare_{cluster}_{kind}_{index}", cluster, clock, kind, master, tie))
        return result


def read_boxes(path):
    """cluster -> (clock, registers, (x0, y0, x1, y1) in um) from 3_1_spares.boxes."""
    boxes = {}
    for line in existing(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 9:
            raise CannotRun(f"{path}: unread box line '{line.strip()}'")
        boxes[words[0]] = (words[1], int(words[2]), tuple(float(word) for word in words[5:9]))
    return boxes


def read_chains(path):
    """instance -> (chain, clock, position) from 3_2_scan_chains.txt."""
    chains = {}
    for line in existing(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise CannotRun(f"{path}: unread chain line '{line.strip()}'")
        chains[words[3].replace("\\", "")] = (words[0], words[1], int(words[2]))
    return chains


class Changes:
    """Lines of a metal-only ECO: net NAME, cut INST PIN, join INST PIN NET."""

    RULE = re.compile(r"^#\s*-{20,}\s*$")

    def __init__(self, path):
        self.path = Path(path)
        self.nets = {}
        self.cuts = {}
        self.joins = {}
        self.sections = {}
        lines = existing(path).read_text().splitlines()
        section = ""
        for number, line in enumerate(lines, 1):
            if (self.RULE.match(line) and number + 1 < len(lines) and self.RULE.match(lines[number + 1])
                    and lines[number].startswith("#")):
                section = lines[number].lstrip("#").strip()
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                self.nets[words[1]] = number
            elif words[0] == "cut" and len(words) == 3:
                self.cuts[words[1], words[2]] = number
            elif words[0] == "join" and len(words) == 4:
                self.joins[words[1], words[2]] = (words[3], number)
            else:
                raise CannotRun(f"{path}:{number}: unread change line '{line.strip()}'")
            if words[0] != "net":
                self.sections.setdefault(words[1], section)
        if not self.joins:
            raise CannotRun(f"{path}: no join line")

    def instances(self):
        """Instances that the list names, in their order there."""
        return list(self.sections)

    def pins(self, instance):
        return sorted({pin for name, pin in [*self.cuts, *self.joins] if name == instance})

    def where(self, key):
        return f"{self.path.name} line {self.joins[key][1] if key in self.joins else self.cuts[key]}"

    def function(self, instance):
        """The heading of the list's section that first names the instance, less its cluster."""
        return re.sub(r"^\w+ cluster:\s*", "", self.sections.get(instance, ""))

    def joined_to(self, net):
        """(instance, pin) that the list joins to net."""
        return {key for key, (target, _) in self.joins.items() if target == net}


# ----------------------------------------------------------------------------
# Connectivity of the final netlist
# ----------------------------------------------------------------------------

class Connections:
    """Drivers and loads of every bit net: ('port', name), ('pin', instance, pin) or ('assign', net)."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.instances = {instance.name: instance for instance in netlist.instances}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_bits = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.bits([port]):
                self.port_bits[bit] = (port, direction)
                if direction == "input":
                    self.drivers[bit].append(("port", bit))
                else:
                    self.loads[bit].append(("port", bit))
        for instance in netlist.instances:
            for pin, nets in instance.pins.items():
                for bit_pin, net in self.bit_pins(instance, pin, nets):
                    if net.startswith("1'b"):
                        continue
                    if self.direction(instance, bit_pin) == "OUTPUT":
                        self.drivers[net].append(("pin", instance, bit_pin))
                    else:
                        self.loads[net].append(("pin", instance, bit_pin))
        for left, right in netlist.assigns:
            for target, origin in zip(left, right):
                self.drivers[target].append(("assign", origin))
                self.loads[origin].append(("assign", target))

    def bit_pins(self, instance, pin, nets):
        """(pin bit name, net) of a pin, a bus pin of a block named bit by bit from its LEF."""
        if len(nets) == 1:
            return [(pin, nets[0])]
        master = self.masters.get(instance.master)
        indices = []
        if master is not None:
            for name in master.pins:
                match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
                if match:
                    indices.append(int(match.group(1)))
        if len(indices) != len(nets):
            indices = list(range(len(nets)))
        return [(f"{pin}[{index}]", net) for index, net in zip(sorted(indices, reverse=True), nets)]

    def direction(self, instance, pin):
        master = self.masters.get(instance.master)
        return master.pins.get(pin) if master is not None else None

    def is_block(self, instance):
        master = self.masters.get(instance.master)
        return master is not None and master.kind.startswith("BLOCK")

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or nets[0].startswith("1'b"):
            return None
        return nets[0]

    def port_name(self, net):
        """Port base name of a port bit net, else None."""
        entry = self.port_bits.get(net)
        return entry[0] if entry else None

    def single_input(self, instance):
        master = self.masters.get(instance.master)
        if master is None:
            return None
        inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT" and pin in instance.pins]
        return inputs[0] if len(inputs) == 1 else None

    def trace_back(self, net, passes):
        """Walks from a net back through single-input cells whose master matches passes.
        Returns (source, stages, inversions); source is ('port', bit) or ('pin', instance, pin).
        Raises ValueError with the reason when the walk ends elsewhere."""
        stages = inversions = 0
        while stages <= DEEPEST:
            drivers = self.drivers.get(net, [])
            if not drivers:
                raise ValueError(f"net {net} has no driver")
            if len(drivers) > 1:
                raise ValueError(f"net {net} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                return driver, stages, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            if CLOCK_GATE.match(instance.master):
                raise ValueError(f"behind clock gate {instance.name}")
            source_pin = self.single_input(instance)
            if not passes.match(instance.master) or source_pin is None:
                return driver, stages, inversions
            net = self.net_of(instance, source_pin)
            if net is None:
                raise ValueError(f"{instance.name}/{source_pin} is unconnected")
            stages += 1
            if INVERTING.match(instance.master):
                inversions += 1
        raise ValueError(f"more than {DEEPEST} stages")

    def sinks(self, net):
        """Loads of a net other than pass-through assigns, the assigns followed."""
        result = []
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "assign":
                    work.append(load[1])
                else:
                    result.append(load)
        return result


def describe(load):
    if load[0] == "port":
        return f"port {load[1]}"
    return f"{load[1].name}/{load[2]} ({load[1].master})"


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# DEF orientation -> KLayout rotation/mirror code (R0 R90 R180 R270 M0 M45 M90 M135)
ORIENT_CODE = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


def gds_references(path, top_name, masters_wanted, units):
    """{(master, code, x, y)}: direct references of the top cell to the wanted masters,
    their origin in DEF units."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CannotRun(f"no klayout Python module ({error})")
    layout = kdb.Layout()
    layout.read(str(existing(path)))
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path}: no cell {top_name}")
    references = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in masters_wanted:
            continue
        placements = [instance.dcplx_trans]
        if instance.is_regular_array():
            placements = [kdb.DCplxTrans(instance.da * i + instance.db * j) * instance.dcplx_trans
                          for i in range(instance.na) for j in range(instance.nb)]
        for trans in placements:
            code = trans.s_trans().rot
            references.add((name, code, round(trans.disp.x * units), round(trans.disp.y * units)))
    return references


def expected_reference(component, master, units):
    """(master, code, x, y) that a GDS reference of a DEF component must have."""
    import klayout.db as kdb
    code = ORIENT_CODE.get(component.orient)
    if code is None:
        raise ValueError(f"orientation {component.orient}")
    width, height = round(master.width * units), round(master.height * units)
    box = kdb.Trans(code % 4, code >= 4, 0, 0) * kdb.Box(0, 0, width, height)
    return component.master, code, component.x - box.left, component.y - box.bottom


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

class Level:
    """The views of one level, read once, for the check and the report."""

    def __init__(self, name, plan, netlist, def_file, gds, boxes, chains, lefs, changes=None):
        self.name = name
        self.files = dict(plan=plan, netlist=netlist, DEF=def_file, GDS=gds, boxes=boxes, chains=chains)
        for path in [plan, netlist, def_file, gds, boxes, chains, *lefs, *([changes] if changes else [])]:
            existing(path)
        self.changes = Changes(changes) if changes else None
        if changes:
            self.files["changes"] = changes
        self.plan = Plan(plan)
        self.masters = read_lef(lefs)
        self.netlist = Netlist(netlist, module=name)
        self.connections = Connections(self.netlist, self.masters)
        self.layout = Def(def_file)
        if self.layout.design != name:
            raise CannotRun(f"{def_file}: design {self.layout.design}, not {name}")
        self.components = {component.name: component for component in self.layout.components}
        self.boxes = read_boxes(boxes)
        self.chains = read_chains(chains)
        self.spares = self.plan.spares()
        wanted = {spare[4] for spare in self.spares}
        self.references = gds_references(gds, name, wanted, self.layout.units)
        self.stages = defaultdict(list)

    def layout_spares(self):
        """Names of the spare_* components of the DEF."""
        return [name for name in self.components if name.startswith("spare_")]

    def used_spares(self):
        """Spares of the plan that the change list names, in its order."""
        if self.changes is None:
            return []
        planned = {spare[0] for spare in self.spares}
        return [name for name in self.changes.instances() if name in planned]

    # ------------------------------------------------------------------------

    def check(self):
        faults = []
        expected = {spare[0] for spare in self.spares}
        kinds = {kind for kind, *_ in self.plan.mix}
        clusters = {cluster for cluster, *_ in self.plan.clusters}

        for cluster, clock, _ in self.plan.clusters:
            if cluster not in self.boxes:
                faults.append(f"cluster {cluster} has no box in {self.files['boxes']}")
            elif self.boxes[cluster][0] != clock:
                faults.append(f"cluster {cluster} box on clock {self.boxes[cluster][0]}, plan {clock}")
        for cluster in sorted(set(self.boxes) - clusters):
            faults.append(f"box of cluster {cluster}, which the plan lacks")

        for spare in self.spares:
            faults += self.check_spare(*spare)
        if self.changes is not None:
            faults += self.check_changes(expected)

        # Counts by cluster and kind, and spares that the plan lacks
        for view, names in (("netlist", self.connections.instances), ("DEF", self.components)):
            found = Counter()
            for name in names:
                if not name.startswith("spare_"):
                    continue
                match = re.fullmatch(r"spare_(\w+)_([a-z]+)_(\d+)", name)
                if name not in expected:
                    faults.append(f"{name} in the {view} is not in the plan")
                if match and match.group(1) in clusters and match.group(2) in kinds:
                    found[match.group(1), match.group(2)] += 1
            for cluster, _, _ in self.plan.clusters:
                for kind, _, count, _ in self.plan.mix:
                    if found[cluster, kind] != count:
                        faults.append(f"cluster {cluster}: {found[cluster, kind]} {kind} in the {view}, plan {count}")
        return faults

    def check_spare(self, name, cluster, clock, kind, master_name, tie):
        faults = []
        instance = self.connections.instances.get(name)
        component = self.components.get(name)
        master = self.masters.get(master_name)
        if master is None:
            return [f"{name}: no LEF for {master_name}"]

        # Presence and placement
        if instance is None:
            faults.append(f"{name} not in the netlist")
        elif instance.master != master_name:
            faults.append(f"{name} is {instance.master} in the netlist, plan {master_name}")
        if component is None:
            faults.append(f"{name} not in the DEF")
        else:
            if component.master != master_name:
                faults.append(f"{name} is {component.master} in the DEF, plan {master_name}")
            if component.status != "FIXED":
                faults.append(f"{name} is {component.status or 'unplaced'} in the DEF, not FIXED")
            faults += self.check_box(name, cluster, component)
            try:
                reference = expected_reference(component, master, self.layout.units)
                if reference not in self.references:
                    units = self.layout.units
                    faults.append(f"{name}: no GDS reference to {master_name} at "
                                  f"({component.x / units:.3f}, {component.y / units:.3f}) {component.orient}")
            except ValueError as reason:
                faults.append(f"{name}: unplaceable in the GDS, {reason}")
        if instance is None or instance.master != master_name:
            return faults

        # Connections
        if kind.startswith("tie"):
            faults += self.check_tie(name, cluster, kind, instance)
        elif kind == "flop":
            faults += self.check_flop(name, cluster, clock, tie, instance)
        else:
            faults += self.check_gate(name, cluster, tie, instance)
        return faults

    def check_changes(self, planned):
        """The list's lines on cells other than the plan's spares, and its new nets."""
        faults = []
        for name in self.changes.instances():
            if name in planned:
                continue
            instance = self.connections.instances.get(name)
            if instance is None:
                faults.append(f"{name} of {self.changes.path.name} is not in the netlist")
                continue
            for pin in self.changes.pins(name):
                faults += self.listed(name, instance, pin) or []
        for net, number in self.changes.nets.items():
            drivers = self.connections.drivers.get(net, [])
            if len(drivers) != 1:
                faults.append(f"new net {net} has {len(drivers)} drivers ({self.changes.path.name} line {number})")
        return faults

    def check_box(self, name, cluster, component):
        if cluster not in self.boxes:
            return []
        units = self.layout.units
        x0, y0, x1, y1 = (round(value * units) for value in self.boxes[cluster][2])
        cx0, cy0, cx1, cy1 = (round(value * units) for value in component.outline(self.masters, units))
        if cx0 < x0 or cy0 < y0 or cx1 > x1 or cy1 > y1:
            return [f"{name} at ({cx0 / units:.3f}, {cy0 / units:.3f}) outside the box of cluster {cluster}"]
        return []

    def tie_net(self, cluster, tie):
        return f"spare_{cluster}_{tie}"

    def check_tie(self, name, cluster, kind, instance):
        master = self.masters[instance.master]
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        net = self.connections.net_of(instance, outputs[0]) if outputs else None
        wanted = self.tie_net(cluster, kind)
        if net is None:
            return [f"{name} drives no net, not {wanted}"]
        faults = []
        if net != wanted:
            faults.append(f"{name} drives {net}, not {wanted}")
        drivers = self.connections.drivers.get(net, [])
        if len(drivers) > 1:
            faults.append(f"tie net {net} of {name} has {len(drivers)} drivers")
        for load in self.connections.sinks(net):
            inside = (load[0] == "pin" and load[1].name.startswith(f"spare_{cluster}_")
                      and load[1].name in self.connections.instances
                      and not re.fullmatch(rf"spare_{re.escape(cluster)}_tie\w+", load[1].name))
            if not inside and (self.changes is None or load[0] != "pin"
                               or (load[1].name, load[2]) not in self.changes.joined_to(net)):
                faults.append(f"{name} drives {describe(load)}, not a spare of cluster {cluster}")
        return faults

    def listed(self, name, instance, pin):
        """Faults of a pin that the change list cuts or joins, else None."""
        if self.changes is None:
            return None
        key = (name, pin)
        net = self.connections.net_of(instance, pin)
        if key in self.changes.joins:
            wanted = self.changes.joins[key][0]
            if net != wanted:
                return [f"{name}/{pin} on {net or 'no net'}, not {wanted} ({self.changes.where(key)})"]
            if self.connections.direction(instance, pin) == "OUTPUT":
                drivers = self.connections.drivers.get(net, [])
                if len(drivers) != 1:
                    return [f"{name}/{pin} joins {net}, which has {len(drivers)} drivers ({self.changes.where(key)})"]
            return []
        if key in self.changes.cuts:
            return [] if net is None else [f"{name}/{pin} on {net}, cut to no net ({self.changes.where(key)})"]
        return None

    def check_gate(self, name, cluster, tie, instance):
        faults = []
        master = self.masters[instance.master]
        wanted = self.tie_net(cluster, tie)
        for pin, direction in master.pins.items():
            found = self.listed(name, instance, pin)
            if found is not None:
                faults += found
                continue
            if direction == "INPUT":
                net = self.connections.net_of(instance, pin)
                if net is None:
                    faults.append(f"{name}/{pin} is unconnected, not on {wanted}")
                elif net != wanted:
                    faults.append(f"{name}/{pin} on {net}, not {wanted}")
            elif direction == "OUTPUT":
                net = self.connections.net_of(instance, pin)
                sinks = self.connections.sinks(net) if net else []
                if sinks:
                    faults.append(f"{name}/{pin} drives {describe(sinks[0])}"
                                  + (f" and {len(sinks) - 1} more" if len(sinks) > 1 else ""))
        return faults

    def check_flop(self, name, cluster, clock, tie, instance):
        faults = []
        connections = self.connections
        pins = {pin: connections.net_of(instance, pin) for pin in ("CLK", "D", "SE", "SI", "QN")}
        for pin, net in pins.items():
            if net is None and not (self.changes and (name, pin) in self.changes.cuts):
                faults.append(f"{name}/{pin} is unconnected")
        wanted = self.tie_net(cluster, tie)
        found = self.listed(name, instance, "D")
        if found is not None:
            faults += found
        elif pins["D"] is not None and pins["D"] != wanted:
            faults.append(f"{name}/D on {pins['D']}, not {wanted}")

        # A listed clock or scan pin must match the list and still serve its chain
        for pin in ("CLK", "SE", "SI", "QN"):
            faults += self.listed(name, instance, pin) or []

        # Clock and scan enable from their ports
        for pin, port, passes, what in (("CLK", clock, CLOCK_PASS, "clock buffers and inverters"),
                                        ("SE", "scan_en", CLOCK_PASS, "buffers")):
            if pins[pin] is None:
                continue
            try:
                source, stages, inversions = connections.trace_back(pins[pin], passes)
            except ValueError as reason:
                faults.append(f"{name}/{pin} {reason}")
                continue
            if source[0] != "port":
                faults.append(f"{name}/{pin} driven by {describe(source)}, not through {what} from port {port}")
            elif source[1] != port:
                faults.append(f"{name}/{pin} from port {source[1]}, not {port}")
            elif inversions % 2:
                faults.append(f"{name}/{pin} inverted from port {port} ({inversions} inverters)")
            else:
                self.stages[pin].append(stages)

        # Scan input: a flop's QN or a scan input, through buffers alone
        if pins["SI"] is not None:
            try:
                source, stages, _ = connections.trace_back(pins["SI"], BUFFER)
                if not self.scan_source(source):
                    faults.append(f"{name}/SI driven by {describe(source)}, not by an SDFH QN or a scan input")
                else:
                    self.stages["SI"].append(stages)
            except ValueError as reason:
                faults.append(f"{name}/SI {reason}")

        # Scan output: into another flop's SI or a scan output
        if pins["QN"] is not None:
            faults += self.check_scan_output(name, pins["QN"])

        record = self.chains.get(name)
        if record is None:
            faults.append(f"{name} not in the chain record")
        elif record[1] != clock:
            faults.append(f"{name} on chain {record[0]} of clock {record[1]}, plan {clock}")
        return faults

    def scan_source(self, source):
        if source[0] == "port":
            return self.connections.port_name(source[1]) == "scan_in"
        instance, pin = source[1], source[2]
        if SCAN_FLOP.match(instance.master) and pin == "QN":
            return True
        # At the top a slice's scan output starts a scan path as a port does
        return self.connections.is_block(instance) and pin.startswith("scan_out")

    def check_scan_output(self, name, net):
        ends = []
        strays = []
        seen = set()
        work = [(net, 0)]
        while work:
            current, depth = work.pop()
            if current in seen:
                continue
            seen.add(current)
            # Loads that the change list joins are the ECO's, and its walk ends there
            listed = self.changes.joined_to(current) if self.changes is not None else set()
            for load in self.connections.sinks(current):
                if load[0] == "pin" and (load[1].name, load[2]) in listed:
                    continue
                if load[0] == "port":
                    (ends if self.connections.port_name(load[1]) == "scan_out" else strays).append(load)
                    continue
                instance, pin = load[1], load[2]
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    ends.append(load)
                elif self.connections.is_block(instance) and pin.startswith("scan_in"):
                    ends.append(load)
                elif CLOCK_PASS.match(instance.master) and self.connections.single_input(instance) == pin:
                    master = self.masters[instance.master]
                    outputs = [p for p, direction in master.pins.items() if direction == "OUTPUT"]
                    following = self.connections.net_of(instance, outputs[0]) if outputs else None
                    if following is None or depth >= DEEPEST:
                        strays.append(load)
                    else:
                        work.append((following, depth + 1))
                else:
                    strays.append(load)
        faults = [f"{name}/QN reaches {describe(load)}, not a scan input" for load in strays[:2]]
        if not ends:
            faults.append(f"{name}/QN reaches no SDFH SI and no scan output")
        return faults


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def level_parser():
    parser = argparse.ArgumentParser(prog="spares.py --level")
    parser.add_argument("name", help="level, the top module and the GDS top cell")
    parser.add_argument("--plan", required=True, help="flow/settings/LEVEL.spares")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--boxes", required=True, help="3_1_spares.boxes")
    parser.add_argument("--chains", required=True, help="3_2_scan_chains.txt")
    parser.add_argument("--changes", help="change list of the metal-only ECO that the views hold")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master of the level")
    return parser


def parse_levels(argv):
    """Groups of arguments, each opened by --level."""
    if not argv or argv[0] != "--level":
        sys.exit("usage: spares.py --level NAME --plan P --netlist V --def D --gds G --boxes B --chains C "
                 "[--changes L] --lef L... [--level ...]")
    groups = []
    for word in argv:
        if word == "--level":
            groups.append([])
        else:
            groups[-1].append(word)
    return [level_parser().parse_args(group) for group in groups]


def main():
    levels = parse_levels(sys.argv[1:])
    faults = []
    missing = []
    notes = []
    for options in levels:
        try:
            level = Level(options.name, options.plan, options.netlist, options.def_file, options.gds,
                          options.boxes, options.chains, options.lef, options.changes)
            found = level.check()
        except CannotRun as error:
            print(f"  {options.name}: cannot be checked, {error}")
            missing.append(f"{options.name}: {error}")
            continue
        except Exception as error:
            reason = f"{type(error).__name__}: {str(error).splitlines()[0] if str(error) else ''}"
            print(f"  {options.name}: cannot be checked, {reason}")
            missing.append(f"{options.name}: {reason}")
            continue
        flops = sum(1 for spare in level.spares if spare[3] == "flop")
        used = level.used_spares()
        usage = f", {len(used)} used by {level.changes.path.name}" if level.changes else ""
        print(f"  {options.name}: {len(level.spares)} spares of the plan in {len(level.plan.clusters)} clusters, "
              f"{flops} of them flops{usage}, {len(found)} faults")
        for name in used:
            pins = ", ".join(f"{pin} {level.changes.joins[name, pin][0]}" for pin in level.changes.pins(name)
                             if (name, pin) in level.changes.joins)
            print(f"    {name}: {pins}")
        reach = [f"{pin} {min(level.stages[pin])} to {max(level.stages[pin])}"
                 for pin in ("CLK", "SE", "SI") if level.stages[pin]]
        if reach:
            print(f"    flop pins from their sources, stages: {', '.join(reach)}")
        for fault in found[:SHOWN]:
            print(f"    {fault}")
        if len(found) > SHOWN:
            print(f"    and {len(found) - SHOWN} more")
        faults += [f"{options.name}: {fault}" for fault in found]
        notes.append(f"{options.name} {len(level.spares)} spares in {len(level.plan.clusters)} clusters{usage}")
    if missing:
        return verdict("spares", False, "-", 0, "; ".join(missing + faults[:2]))
    if faults:
        return verdict("spares", False, len(faults), 0, "; ".join(faults[:3]))
    listed = " and listed" if any(options.changes for options in levels) else ""
    return verdict("spares", True, 0, 0, ", ".join(notes) + f", all as planned{listed}")


if __name__ == "__main__":
    sys.exit(main())
