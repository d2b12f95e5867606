#!/usr/bin/env python3
# ============================================================================
# sram_clocks.py : SRAM clock pins outside every clock gate
# ============================================================================

import argparse
import re

from checklib import CannotRun, Netlist, read_lef, run

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", nargs="+", required=True, help="final netlist of each level")
parser.add_argument("--lef", nargs="+", required=True, help="standard cell and SRAM LEF")
parser.add_argument("--srams", nargs="+", required=True, help="SRAM masters")
parser.add_argument("--clock-pins", nargs="+", default=["clk", "wclk", "rclk"])
parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports that may feed an SRAM")
args = parser.parse_args()

GATE = re.compile(r"^ICG")
PASS = re.compile(r"^(BUF|INV|HB|CKINV)")
DEEPEST = 64


def trace(net, ports, drivers, masters):
    """Walks from a net back to its source: (port, stages) or raises with the reason."""
    stages = 0
    while stages <= DEEPEST:
        if ports.get(net) == "input":
            return net, stages
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[0]
        if GATE.match(instance.master):
            raise ValueError(f"behind gate {instance.name}")
        inputs = [pin for pin, direction in masters[instance.master].pins.items()
                  if direction == "INPUT" and pin in instance.pins]
        if not PASS.match(instance.master) or len(inputs) != 1:
            raise ValueError(f"driven by {instance.name} ({instance.master})")
        net = instance.pins[inputs[0]][0]
        stages += 1
    raise ValueError(f"more than {DEEPEST} stages")


def check_level(path, masters):
    netlist = Netlist(path)
    drivers = {}
    srams = []
    gates = 0
    for instance in netlist.instances:
        if instance.master in args.srams:
            srams.append(instance)
        if GATE.match(instance.master):
            gates += 1
        master = masters.get(instance.master)
        if master is None:
            continue
        for pin, nets in instance.pins.items():
            if master.pins.get(pin) == "OUTPUT":
                for net in nets:
                    drivers[net] = (instance, pin)
    for left, right in netlist.assigns:
        for target, origin in zip(left, right):
            drivers[target] = ("assign", origin)

    pins = [(sram, pin) for sram in srams for pin in args.clock_pins if pin in sram.pins]
    if not pins:
        raise CannotRun(f"{path}: no SRAM clock pin")
    faults = []
    depths = set()
    for sram, pin in pins:
        name = f"{sram.name}/{pin}"
        try:
            port, stages = trace(sram.pins[pin][0], netlist.ports, drivers, masters)
        except ValueError as reason:
            faults.append(f"{name} {reason}")
            continue
        if port not in args.clock:
            faults.append(f"{name} from port {port}")
            continue
        depths.add(stages)
    reach = f"from {' '.join(args.clock)} through {min(depths)} to {max(depths)} stages" if depths else "none traced"
    print(f"  {netlist.module}: {len(pins)} clock pins of {len(srams)} SRAMs, {gates} gates, {reach}")
    for fault in faults:
        print(f"    {fault}")
    return len(pins), faults


def measure():
    masters = read_lef(args.lef)
    missing = [name for name in args.srams if name not in masters]
    if missing:
        raise CannotRun(f"no LEF for {' '.join(missing)}")
    total = 0
    faults = []
    for path in args.netlist:
        count, found = check_level(path, masters)
        total += count
        faults += found
    if faults:
        return False, len(faults), "; ".join(faults[:3])
    return True, 0, f"{total} SRAM clock pins, none behind a gate"


run("sram_clocks", 0, measure)
