#!/usr/bin/env python3
"""Copies a flat netlist with the reset input of one output register's logic left floating."""
import re
import sys
from collections import deque
from pathlib import Path

CUT_NET = "xsim_cut"

cells_file, netlist_file, output_file, port, reset_port = sys.argv[1:6]

# CELL OUTPUT PINS
outputs = {}
for match in re.finditer(r"^module (\w+)(.*?)^endmodule", Path(cells_file).read_text(), re.M | re.S):
    pins = set()
    for declaration in re.findall(r"^\s*output\s+([^;]*);", match.group(2), re.M):
        pins.update(name.strip() for name in declaration.split(",") if name.strip())
    outputs[match.group(1)] = pins

# INSTANCES
text = Path(netlist_file).read_text()
instances = {}
drivers = {}
loads = {}
body_start = text.index(");") + 2
pattern = re.compile(r"^ (\w+) (\\\S+ |\S+) ?\((.*?)\);$", re.M | re.S)
for match in pattern.finditer(text, body_start):
    cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
    if cell in ("wire", "input", "output", "inout", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", connections)}
    instances[name] = (cell, pins, match.span(3))
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def kind(name):
    cell, pins, _ = instances[name]
    if cell not in outputs:
        return "block"
    if "CLK" in pins:
        return "sequential"
    if len(pins) == 2:
        return "single"
    return "gate"


def source(net):
    """Net and driver after stepping back through buffers and inverters."""
    while net in drivers and kind(drivers[net][0]) == "single":
        name, pin = drivers[net]
        net = next(value for key, value in instances[name][1].items() if key != pin)
    return net, drivers.get(net)


def data_pins(name):
    cell, pins, _ = instances[name]
    return [net for pin, net in pins.items() if pin != "CLK" and pin not in outputs[cell]]


def tree(name):
    """Nets reached from a register's outputs through buffers and inverters."""
    cell, pins, _ = instances[name]
    nets = {net for pin, net in pins.items() if pin in outputs[cell]}
    queue = deque(nets)
    while queue:
        for load, _ in loads.get(queue.popleft(), []):
            if kind(load) == "single":
                for pin, net in instances[load][1].items():
                    if pin in outputs[instances[load][0]] and net not in nets:
                        nets.add(net)
                        queue.append(net)
    return nets


def fanout(nets):
    return sum(1 for net in nets for load, _ in loads.get(net, []) if kind(load) != "single")


# TARGET REGISTER
_, driver = source(port)
if driver is None or kind(driver[0]) != "sequential":
    sys.exit(f"{port} is not driven by a register")
target = driver[0]

# RESET ENTRY REGISTER
# Every register that samples the reset port, directly or through one gate
# (a scan mux), is a candidate. The entry register is the one whose output
# reaches the most loads.
candidates = []
for name in instances:
    if kind(name) != "sequential":
        continue
    for net in data_pins(name):
        net, near = source(net)
        reaches = net == reset_port
        if not reaches and near is not None and kind(near[0]) == "gate":
            reaches = any(source(value)[0] == reset_port for value in data_pins(near[0]))
        if reaches:
            candidates.append(name)
            break
if not candidates:
    sys.exit(f"no register samples {reset_port}")
reset_register = max(candidates, key=lambda name: fanout(tree(name)))
reset_nets = tree(reset_register)

# CUT
# The search walks back from the target's D input through gates and stops at
# registers, so the cut pin is the reset term nearest to the target.
visited = set()
queue = deque([instances[target][1]["D"]])
cut = None
while queue and cut is None:
    net = queue.popleft()
    if net in visited or net not in drivers:
        continue
    visited.add(net)
    name, _ = drivers[net]
    if kind(name) in ("sequential", "block"):
        continue
    for pin, value in instances[name][1].items():
        if pin in outputs[instances[name][0]]:
            continue
        if value in reset_nets:
            cut = (name, pin, value)
            break
        queue.append(value)
if cut is None:
    sys.exit(f"no reset term of {reset_register} found in the logic of {target}")

name, pin, net = cut
start, end = instances[name][2]
connections = text[start:end]
cut_connections, count = re.subn(rf"\.{pin}\({re.escape(net)}\s*\)", f".{pin}({CUT_NET})", connections)
if count != 1:
    sys.exit(f"pin {pin} of {name} not found")
text = text[:start] + cut_connections + text[end:]
text = text[:body_start] + f"\n wire {CUT_NET};" + text[body_start:]
Path(output_file).write_text(text)
print(f"{port}: register {target}, reset from {reset_register}")
print(f"cut {instances[name][0]} {name} pin {pin} (was {net})")
