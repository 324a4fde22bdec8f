import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from database import fail, read_block  # noqa: E402

# CLUSTER MIX
GATES = [
    "INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
    "NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "NOR2x2_ASAP7_75t_R",
    "AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R",
    "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R",
    "XOR2x2_ASAP7_75t_R", "XNOR2x2_ASAP7_75t_R",
    "INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
    "BUFx4_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "INVx4_ASAP7_75t_L",
]
FLOP = "SDFHx1_ASAP7_75t_L"
MIX = GATES + [FLOP] * 3
TIE_LOW = "TIELOx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"
STRONG_DRIVER = re.compile(r"^(BUFx4|INVx4)_")
FLOP_PINS = {"D", "SE", "SI", "CLK", "QN"}

# REVISION
REVISION = 0x01
REVISION_BITS = 8
TIE_MASTER = {"high": TIE_HIGH, "low": TIE_LOW}
TIE_PIN = {"high": "H", "low": "L"}
# Both cells of a pair sit beside the read-path cell that the bit feeds, so
# that moving the bit's net between them is a short metal change. On 1.2's
# first routed top every cell lies within 1.4 um of its load.
REVISION_REACH_UM = 5.0

# CLUSTERS
# Ten clusters a tile and nineteen at the top, in every region that the flow
# fills
CLUSTER_COUNT = {"ddbp_tile": 10, "ddbp": 19}
REGIONS = {
    "ddbp_tile": {"lane0_merge", "lane0_weight", "lane0_accumulate",
                  "lane1_merge", "lane1_weight", "lane1_accumulate", "ports"},
    "ddbp": {"intake", "regfile", "geometry", "sequencer", "drain", "arm0", "arm1", "arm2"},
}

CLUSTER_CELL = re.compile(r"^(spare_(.+)_(\d+))_(\d\d|tielo|tiehi)$")
REVISION_CELL = re.compile(r"^spare_revision_(\d+)_(high|low)$")
SYNTH_REVISION_CELL = re.compile(r"^u_axil\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TRACE_LIMIT = 200

failures = []


def report(level, cell, reason):
    line = f"FAIL {level} {cell}: {reason}"
    print(line)
    failures.append(line)


# ECO RECORD
# A metal change (eco/ddbp_metal.eco) names each spare that it uses, with
# its master and the net of each pin it sets, and each revision bit that it
# moves. Its spares are judged by the record, every other spare as unused.
def read_record(path):
    used = {}
    revision = {}
    if not os.path.isfile(path):
        fail(f"no ECO record at {path}")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "gate" and len(fields) >= 4:
                pins = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
                if len(pins) != len(fields) - 3:
                    fail(f"{path}:{number}: unreadable connection in {line.strip()}")
                used[fields[1]] = (fields[2], pins)
            elif fields[0] == "revision" and len(fields) == 3 and fields[1].isdigit() and fields[2] in ("0", "1"):
                revision[int(fields[1])] = int(fields[2])
            elif fields[0] != "pin":
                fail(f"{path}:{number}: unreadable line {line.strip()}")
    if not used and not revision:
        fail(f"{path}: no spare and no revision bit")
    return used, revision


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# NETS
def loads(net):
    cells = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"]
    return cells, ports


def drivers(net):
    cells = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return cells, ports


def load_names(net, limit=3):
    cells, ports = loads(net)
    names = [pin_name(iterm) for iterm in cells] + [bterm.getName() for bterm in ports]
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def load_count(net):
    if net is None:
        return 0
    cells, ports = loads(net)
    return len(cells) + len(ports)


def net_name(net):
    return "nothing" if net is None else net.getName()


# Follows a net back through the cells that passes() admits. Returns the port
# name, or the output pin where the walk stopped, or a reason.
def trace_back(net, passes):
    for _ in range(TRACE_LIMIT):
        if net is None:
            return None, None, "is open"
        cells, ports = drivers(net)
        if len(cells) + len(ports) != 1:
            return None, None, f"net {net.getName()} has {len(cells) + len(ports)} drivers"
        if ports:
            return ports[0].getName(), None, None
        inst = cells[0].getInst()
        if not passes(inst.getMaster().getName()):
            return None, cells[0], None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None, cells[0], None
        net = inputs[0].getNet()
    return None, None, f"passes more than {TRACE_LIMIT} cells"


def clock_source(net):
    port, output, problem = trace_back(net, lambda master: BUFFER.match(master) or INVERTER.match(master))
    if problem:
        return problem
    if output is not None:
        inst = output.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return f"is gated by {inst.getName()} ({master})"
        return f"comes from {pin_name(output)} ({master}), not from the port clk"
    if port != "clk":
        return f"comes from the port {port}, not from clk"
    return None


def scan_enable_source(net):
    port, output, problem = trace_back(net, lambda master: BUFFER.match(master))
    if problem:
        return problem
    if output is not None:
        return f"comes from {pin_name(output)} ({output.getInst().getMaster().getName()}), not from the port scan_en"
    if port != "scan_en":
        return f"comes from the port {port}, not from scan_en"
    return None


def is_chain_output(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.getName().startswith("SDFH") and pin == "QN":
        return True
    if master.getName().startswith("DLL") and inst.getName().startswith("scan_lockup_") and pin == "Q":
        return True
    return master.isBlock() and pin.startswith("scan_out")


def scan_input_source(net):
    port, output, problem = trace_back(net, lambda master: BUFFER.match(master))
    if problem:
        return problem
    if output is not None:
        if is_chain_output(output):
            return None
        return f"comes from {pin_name(output)} ({output.getInst().getMaster().getName()}), not from a chain element"
    if not port.startswith("scan_in"):
        return f"comes from the port {port}, not from a scan input"
    return None


# The pins that a flop's QN reaches through buffers, split into chain
# elements and others
def chain_loads(net):
    chain = []
    other = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen or len(seen) > TRACE_LIMIT:
            continue
        seen.add(net.getName())
        cells, ports = loads(net)
        for bterm in ports:
            (chain if bterm.getName().startswith("scan_out") else other).append(bterm.getName())
        for iterm in cells:
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                chain.append(pin_name(iterm))
            elif master.getName().startswith("DLL") and inst.getName().startswith("scan_lockup_") and pin == "D":
                chain.append(pin_name(iterm))
            elif master.isBlock() and pin.startswith("scan_in"):
                chain.append(pin_name(iterm))
            elif BUFFER.match(master.getName()) and not inst.getName().startswith("spare_"):
                outputs = [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
                if len(outputs) == 1 and outputs[0] is not None:
                    pending.append(outputs[0])
                else:
                    other.append(pin_name(iterm))
            else:
                other.append(pin_name(iterm))
    return chain, other


# POOL
# Spare cells of the block by name: clusters as {cluster: {suffix: inst}},
# revision ties as {(bit, level): inst}, and names that fit neither
def collect(block):
    clusters = {}
    revision = {}
    stray = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = REVISION_CELL.match(name)
        if match:
            revision[(int(match.group(1)), match.group(2))] = inst
            continue
        match = CLUSTER_CELL.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(4)] = inst
            continue
        stray.append(inst)
    return clusters, revision, stray


def region_of(cluster):
    return CLUSTER_CELL.match(cluster + "_tielo").group(2)


def check_supplies(level, inst, stage):
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            report(level, inst.getName(), f"supply pin {iterm.getMTerm().getName()} on {net_name(net)} ({stage})")


def check_placement(level, inst, stage, dont_touch):
    name = inst.getName()
    if inst.getPlacementStatus() != "FIRM":
        report(level, name, f"{inst.getPlacementStatus()}, not FIRM ({stage})")
    if dont_touch and not inst.isDoNotTouch():
        report(level, name, f"dont_touch missing ({stage})")
    check_supplies(level, inst, stage)


def check_gate(level, inst, low_net, stage):
    name = inst.getName()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isInputSignal():
            if net is None or net.getName() != low_net:
                report(level, name, f"input {pin} on {net_name(net)}, not on {low_net} ({stage})")
        elif iterm.isOutputSignal():
            if load_count(net):
                report(level, name, f"used, output {pin} drives {load_names(net)} ({stage})")
        else:
            report(level, name, f"unexpected pin {pin} ({stage})")


def check_flop(level, inst, low_net, stage):
    name = inst.getName()
    pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")}
    for pin in sorted(set(pins) - FLOP_PINS):
        report(level, name, f"unexpected pin {pin} ({stage})")
    for pin in sorted(FLOP_PINS - set(pins)):
        report(level, name, f"no pin {pin} ({stage})")
    if not FLOP_PINS <= set(pins):
        return

    data = pins["D"].getNet()
    if data is None or data.getName() != low_net:
        report(level, name, f"D on {net_name(data)}, not on {low_net} ({stage})")
    problem = clock_source(pins["CLK"].getNet())
    if problem:
        report(level, name, f"CLK {problem} ({stage})")
    problem = scan_enable_source(pins["SE"].getNet())
    if problem:
        report(level, name, f"SE {problem} ({stage})")
    problem = scan_input_source(pins["SI"].getNet())
    if problem:
        report(level, name, f"SI {problem} ({stage})")

    output = pins["QN"].getNet()
    if output is None:
        report(level, name, f"QN open, not in a scan chain ({stage})")
        return
    chain, other = chain_loads(output)
    if other:
        shown = ", ".join(other[:3]) + (f" and {len(other) - 3} more" if len(other) > 3 else "")
        report(level, name, f"used, QN reaches {shown} outside the scan chain ({stage})")
    if not chain:
        report(level, name, f"QN reaches no scan chain element ({stage})")


# A spare that the record uses has each listed pin on its listed net and an
# output that drives a load. A used flop keeps CLK, SE and SI as the pool
# wires them.
def check_used(level, inst, record, stage):
    name = inst.getName()
    master, pins = record
    if inst.getMaster().getName() != master:
        report(level, name, f"master {inst.getMaster().getName()}, the ECO record has {master} ({stage})")
    is_flop = inst.getMaster().getName().startswith("SDFH")
    for pin, wanted in sorted(pins.items()):
        iterm = inst.findITerm(pin)
        if iterm is None:
            report(level, name, f"no pin {pin}, which the ECO record connects ({stage})")
            continue
        net = iterm.getNet()
        if net is None or net.getName() != wanted:
            report(level, name, f"listed in the ECO record but unused, {pin} on {net_name(net)}, not on {wanted} ({stage})")
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not any(load_count(iterm.getNet()) for iterm in outputs):
        report(level, name, f"listed in the ECO record but unused, its output drives nothing ({stage})")
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if iterm.getSigType() in ("POWER", "GROUND") or pin in pins:
            continue
        if not is_flop or pin not in ("CLK", "SE", "SI"):
            report(level, name, f"pin {pin} on {net_name(iterm.getNet())}, which the ECO record does not give ({stage})")
    if is_flop:
        pins_now = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
        for pin, source in (("CLK", clock_source), ("SE", scan_enable_source), ("SI", scan_input_source)):
            problem = source(pins_now[pin].getNet()) if pin in pins_now else "missing"
            if problem:
                report(level, name, f"{pin} {problem} ({stage})")
        chain, _ = chain_loads(pins_now["QN"].getNet()) if "QN" in pins_now else ([], [])
        if not chain:
            report(level, name, f"QN reaches no scan chain element ({stage})")


def check_ties(level, cluster, cells, block, stage):
    low_net = f"{cluster}_low"
    tie = cells.get("tielo")
    if tie is not None:
        output = tie.findITerm("L")
        if output is None:
            report(level, tie.getName(), f"no pin L ({stage})")
        elif output.getNet() is None or output.getNet().getName() != low_net:
            report(level, tie.getName(), f"L on {net_name(output.getNet())}, not on {low_net} ({stage})")
    tie = cells.get("tiehi")
    if tie is not None:
        output = tie.findITerm("H")
        if output is None:
            report(level, tie.getName(), f"no pin H ({stage})")
        elif load_count(output.getNet()):
            report(level, tie.getName(), f"used, H drives {load_names(output.getNet())} ({stage})")

    # The tie net may feed only the cluster's own gate inputs and flop D pins.
    owner = f"{cluster}_tielo"
    net = block.findNet(low_net)
    if net is None:
        report(level, owner, f"no net {low_net} ({stage})")
        return
    if not net.isDoNotTouch():
        report(level, owner, f"dont_touch missing on net {low_net} ({stage})")
    cells_out, ports_in = drivers(net)
    sources = [pin_name(iterm) for iterm in cells_out] + [bterm.getName() for bterm in ports_in]
    if sources != [f"{owner}/L"]:
        report(level, owner, f"net {low_net} driven by {', '.join(sources) or 'nothing'} ({stage})")
    members = {inst.getName() for inst in cells.values()}
    sinks, ports = loads(net)
    for bterm in ports:
        report(level, owner, f"net {low_net} reaches the port {bterm.getName()} ({stage})")
    for iterm in sinks:
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getName() not in members:
            report(level, owner, f"net {low_net} feeds {pin_name(iterm)} outside the cluster ({stage})")
        elif inst.getMaster().getName().startswith("SDFH") and pin != "D":
            report(level, owner, f"net {low_net} feeds {pin_name(iterm)} ({stage})")


def check_cluster(level, cluster, cells, block, stage, used):
    low_net = f"{cluster}_low"
    expected = {f"{index:02d}": master for index, master in enumerate(MIX)}
    expected["tielo"] = TIE_LOW
    expected["tiehi"] = TIE_HIGH
    for suffix in sorted(set(cells) - set(expected)):
        report(level, cells[suffix].getName(), f"not in the cluster mix ({stage})")
    for suffix, master in expected.items():
        name = f"{cluster}_{suffix}"
        inst = cells.get(suffix)
        if inst is None:
            report(level, name, f"missing, cluster incomplete ({stage})")
            continue
        actual = inst.getMaster().getName()
        if actual != master:
            report(level, name, f"master {actual}, {master} expected ({stage})")
        is_flop = actual.startswith("SDFH")
        check_placement(level, inst, stage, dont_touch=not is_flop and name not in used)
        if suffix in ("tielo", "tiehi"):
            continue
        if name in used:
            check_used(level, inst, used[name], stage)
        elif is_flop:
            check_flop(level, inst, low_net, stage)
        else:
            check_gate(level, inst, low_net, stage)
    check_ties(level, cluster, cells, block, stage)


# A revision bit reads 1 when only its high cell drives loads and 0 when only
# its low cell does. Anything else reads as None.
def revision_bit(revision, bit):
    driving = {}
    for side in ("high", "low"):
        inst = revision.get((bit, side))
        output = None if inst is None else inst.findITerm(TIE_PIN[side])
        driving[side] = output is not None and load_count(output.getNet()) > 0
    if driving["high"] and not driving["low"]:
        return 1
    if driving["low"] and not driving["high"]:
        return 0
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Manhattan distance from each cell of a bit's pair to every load of the
# driving cell
def check_revision_place(level, revision, bit, drive_side, stage):
    driver = revision[(bit, drive_side)]
    block = driver.getBlock()
    net = driver.findITerm(TIE_PIN[drive_side]).getNet()
    if net is None:
        return
    for iterm in net.getITerms():
        load = iterm.getInst()
        if load.getName() == driver.getName():
            continue
        load_x, load_y = centre(load)
        for side in ("high", "low"):
            inst = revision[(bit, side)]
            x, y = centre(inst)
            distance = microns(block, abs(x - load_x) + abs(y - load_y))
            if distance > REVISION_REACH_UM:
                report(level, inst.getName(), f"away from the load of revision bit {bit}, {load.getName()}: "
                                              f"{distance:.2f} um, more than {REVISION_REACH_UM} um ({stage})")


def check_revision(level, revision, stage, expected):
    for bit, side in sorted(set(revision) - {(bit, side) for bit in range(REVISION_BITS) for side in TIE_PIN}):
        report(level, revision[(bit, side)].getName(), f"no such revision bit ({stage})")
    complete = 0
    for bit in range(REVISION_BITS):
        wanted = (expected >> bit) & 1
        drive_side = "high" if wanted else "low"
        present = True
        for side in ("high", "low"):
            name = f"spare_revision_{bit}_{side}"
            inst = revision.get((bit, side))
            if inst is None:
                report(level, name, f"revision bit {bit} lacks its {side} tie cell ({stage})")
                present = False
                continue
            if inst.getMaster().getName() != TIE_MASTER[side]:
                report(level, name, f"master {inst.getMaster().getName()}, {TIE_MASTER[side]} expected ({stage})")
            check_placement(level, inst, stage, dont_touch=True)
            output = inst.findITerm(TIE_PIN[side])
            if output is None:
                report(level, name, f"no pin {TIE_PIN[side]} ({stage})")
                present = False
                continue
            net = output.getNet()
            if side == drive_side:
                if load_count(net) == 0:
                    report(level, name, f"revision bit {bit} has no load on {TIE_PIN[side]} ({stage})")
                elif sum(len(group) for group in drivers(net)) != 1:
                    report(level, name, f"net {net.getName()} of revision bit {bit} has more than one driver ({stage})")
            elif load_count(net):
                report(level, name, f"used, {TIE_PIN[side]} drives {load_names(net)}, "
                                  f"bit {bit} of 0x{expected:02x} is {wanted} ({stage})")
        if present:
            complete += 1
            check_revision_place(level, revision, bit, drive_side, stage)
    value = [revision_bit(revision, bit) for bit in range(REVISION_BITS)]
    if None not in value:
        print(f"{level} {stage}: revision reads 0x{sum(bit << index for index, bit in enumerate(value)):02x}, "
              f"0x{expected:02x} expected")
    return complete


def check_pool(level, block, stage, used=None, expected=REVISION):
    used = used or {}
    clusters, revision, stray = collect(block)
    for inst in stray:
        report(level, inst.getName(), f"spare cell outside every cluster ({stage})")
    if not clusters:
        report(level, "spare_*", f"no spare clusters ({stage})")

    # Cluster numbers of each region run from 0 without a gap.
    numbers = {}
    for cluster in clusters:
        match = CLUSTER_CELL.match(cluster + "_tielo")
        numbers.setdefault(match.group(2), []).append(int(match.group(3)))
    for region, found in sorted(numbers.items()):
        for number in sorted(set(range(max(found) + 1)) - set(found)):
            report(level, f"spare_{region}_{number}", f"cluster missing from region {region} ({stage})")
    for region in sorted(REGIONS[level] - set(numbers)):
        report(level, f"spare_{region}_0", f"no cluster in region {region} ({stage})")
    for region in sorted(set(numbers) - REGIONS[level]):
        report(level, f"spare_{region}_*", f"cluster in unknown region {region} ({stage})")
    if len(clusters) != CLUSTER_COUNT[level]:
        report(level, "spare_*", f"{len(clusters)} clusters, {CLUSTER_COUNT[level]} expected ({stage})")

    members = {inst.getName() for cells in clusters.values() for inst in cells.values()}
    for name in sorted(set(used) - members):
        report(level, name, f"listed in the ECO record but not a spare of any cluster ({stage})")
    for cluster in sorted(clusters):
        check_cluster(level, cluster, clusters[cluster], block, stage, used)
    bits = 0
    if level == "ddbp" or revision:
        bits = check_revision(level, revision, stage, expected)
    return clusters, revision, bits


def snapshot(block):
    cells = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    return cells


def compare(level, block, placed):
    final = snapshot(block)
    for name in sorted(set(placed) - set(final)):
        report(level, name, "missing from the final database")
    for name in sorted(set(final) - set(placed)):
        report(level, name, "not in the placed database")
    for name in sorted(set(placed) & set(final)):
        master, location, orient = placed[name]
        now_master, now_location, now_orient = final[name]
        if now_master != master:
            report(level, name, f"resized from {master} to {now_master}")
        if now_location != location or now_orient != orient:
            before = f"({microns(block, location[0]):.3f}, {microns(block, location[1]):.3f}) {orient}"
            after = f"({microns(block, now_location[0]):.3f}, {microns(block, now_location[1]):.3f}) {now_orient}"
            report(level, name, f"moved from {before} to {after}")


# SYNTHESISED NETLIST
def check_synthesised(level, block, expected):
    stage = "synthesised"
    early = [inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_")]
    for name in early[:10]:
        report(level, name, f"spare cell before placement ({stage})")
    if len(early) > 10:
        report(level, "spare_*", f"{len(early)} spare cells before placement ({stage})")
    if level != "ddbp":
        print(f"{level} {stage}: no spare cells")
        return

    found = {}
    for inst in block.getInsts():
        match = SYNTH_REVISION_CELL.match(inst.getName())
        if match:
            found[(int(match.group(1)), match.group(2))] = inst
    for bit in range(REVISION_BITS):
        wanted = (expected >> bit) & 1
        drive_side = "high" if wanted else "low"
        notes = []
        for side in ("high", "low"):
            inst = found.get((bit, side))
            label = f"u_axil.u_revision.g_bit[{bit}].u_{side}"
            if inst is None:
                report(level, label, f"revision bit {bit} lacks its {side} tie cell ({stage})")
                continue
            if inst.getMaster().getName() != TIE_MASTER[side]:
                report(level, inst.getName(), f"master {inst.getMaster().getName()}, {TIE_MASTER[side]} expected ({stage})")
            output = inst.findITerm(TIE_PIN[side])
            net = None if output is None else output.getNet()
            if side == drive_side:
                if load_count(net) == 0:
                    report(level, inst.getName(), f"revision bit {bit} has no load ({stage})")
                else:
                    notes.append(f"u_{side} drives {load_names(net)}")
            elif load_count(net):
                report(level, inst.getName(), f"{TIE_PIN[side]} drives {load_names(net)}, bit {bit} is {wanted} ({stage})")
            else:
                notes.append(f"u_{side} open")
        print(f"{level} {stage}: bit {bit} = {wanted}, {', '.join(notes)}")
    extra = sorted(set(found) - {(bit, side) for bit in range(REVISION_BITS) for side in TIE_PIN})
    for key in extra:
        report(level, found[key].getName(), f"no such revision bit ({stage})")


# INVENTORY
def pin_list(inst):
    return [f"{iterm.getMTerm().getName()}={net_name(iterm.getNet())}" for iterm in inst.getITerms()]


def write_inventory(level, block, clusters, revision, source, folder, used):
    header = f"# generated by tests/spares/spares.py from {source}\n"
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, f"{level}_inventory.tsv"), "w") as file:
        file.write(header)
        file.write("cluster\tcell\tmaster\tx_um\ty_um\torient\tstatus\tdont_touch\tused\tpins\n")
        rows = [(cluster, inst) for cluster, cells in clusters.items() for inst in cells.values()]
        rows += [(f"spare_revision_{bit}", inst) for (bit, _), inst in revision.items()]
        for group, inst in sorted(rows, key=lambda row: (row[0], row[1].getName())):
            x, y = inst.getLocation()
            fields = [group, inst.getName(), inst.getMaster().getName(),
                      f"{microns(block, x):.3f}", f"{microns(block, y):.3f}", inst.getOrient(),
                      inst.getPlacementStatus(), "1" if inst.isDoNotTouch() else "0",
                      "1" if inst.getName() in used else "0"] + pin_list(inst)
            file.write("\t".join(fields) + "\n")

    with open(os.path.join(folder, f"{level}_clusters.tsv"), "w") as file:
        file.write(header)
        # Cells, flops and drivers are those left unused; the last column
        # counts the used ones.
        file.write("cluster\tregion\tx_um\ty_um\tcells\tflops\tstrong_drivers\tused\n")
        for cluster in sorted(clusters):
            members = clusters[cluster].values()
            cells = [inst for inst in members if inst.getName() not in used]
            boxes = [inst.getBBox() for inst in members]
            x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
            y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
            flops = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDFH"))
            strong = sorted(inst.getName() for inst in cells if STRONG_DRIVER.match(inst.getMaster().getName()))
            file.write(f"{cluster}\t{region_of(cluster)}\t{microns(block, x):.3f}\t{microns(block, y):.3f}\t"
                       f"{len(cells)}\t{flops}\t{','.join(strong) or '-'}\t{len(members) - len(cells)}\n")

    if level != "ddbp":
        return
    with open(os.path.join(folder, f"{level}_revision.tsv"), "w") as file:
        file.write(header)
        file.write("bit\tvalue\tdriving_cell\topen_cell\tloads\n")
        for bit in range(REVISION_BITS):
            value = revision_bit(revision, bit)
            if value is None:
                file.write(f"{bit}\t-\t-\t-\t-\n")
                continue
            drive_side, open_side = ("high", "low") if value else ("low", "high")
            inst = revision[(bit, drive_side)]
            net = inst.findITerm(TIE_PIN[drive_side]).getNet()
            sinks, ports = loads(net)
            names = [pin_name(iterm) for iterm in sinks] + [bterm.getName() for bterm in ports]
            file.write(f"{bit}\t{value}\t{inst.getName()}\tspare_revision_{bit}_{open_side}\t{','.join(names)}\n")


def revision_word(text):
    try:
        value = int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a number")
    if not 0 <= value < 1 << REVISION_BITS:
        raise argparse.ArgumentTypeError(f"{text} does not fit in {REVISION_BITS} bits")
    return value


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["ddbp_tile", "ddbp"])
parser.add_argument("--synth", required=True, help="synthesised database")
parser.add_argument("--placed", required=True, help="placed database, the reference for places")
parser.add_argument("--final", required=True, help="final database")
parser.add_argument("--out", required=True, help="folder of the inventory")
parser.add_argument("--eco", help="record of a metal change made on the final database")
parser.add_argument("--revision", type=revision_word,
                    help=f"revision of the top before any metal change, 0x{REVISION:02x} by default")
args = parser.parse_args()
level = args.level
base_revision = REVISION if args.revision is None else args.revision

# The synthesised and placed databases are those of the base release; a metal
# change alters only the final one.
used, moved_bits = read_record(args.eco) if args.eco else ({}, {})
final_revision = base_revision
for bit, value in moved_bits.items():
    final_revision = (final_revision & ~(1 << bit)) | (value << bit)


def open_level(path, stage):
    if not os.path.isfile(path):
        fail(f"{level} {path}: no {stage} database")
    db, block = read_block(path)
    if block.getName() != level:
        fail(f"{level} {path}: holds {block.getName()}, not {level} ({stage})")
    return db, block


# STAGES
# One database at a time, since the top's final database is large. The placed
# pool is kept as names, masters and places for the comparison.
db, block = open_level(args.synth, "synthesised")
check_synthesised(level, block, base_revision)
db.destroy(db)

db, block = open_level(args.placed, "placed")
check_pool(level, block, "placed", expected=base_revision)
placed = snapshot(block)
db.destroy(db)

db, block = open_level(args.final, "final")
clusters, revision, bits = check_pool(level, block, "final", used, final_revision)
compare(level, block, placed)
write_inventory(level, block, clusters, revision, args.final, args.out, used)

cells = sum(len(members) for members in clusters.values()) + len(revision)
summary = f"{len(clusters)} clusters, {cells} cells, {bits} revision bits"
if args.eco:
    summary += f", {len(used)} spares used by {args.eco}, revision 0x{final_revision:02x}"
elif args.revision is not None and level == "ddbp":
    summary += f", revision 0x{final_revision:02x}"
if failures:
    print(f"SPARES FAIL {level}: {len(failures)} failures, {summary}")
    sys.exit(1)
print(f"SPARES PASS {level}: {summary}")
