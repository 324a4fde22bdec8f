import argparse
import csv
import os
import re
import sys

MACRO = "fakeregfile_128x64"
CLOCK_PINS = {"read": "rclk", "write": "wclk"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHARE_COLUMNS = ["tile", "lane", "sram", "port", "enabled_cycles", "run_cycles", "share"]
SRAMS = ("window", "bank0", "bank1")
LANES = 2
VOLTS = {"V": 1.0, "mV": 1e-3}
FARADS = {"pf": 1e-12, "ff": 1e-15}


def fail(reason):
    print(f"FAIL {reason}")
    print("MACRO POWER FAIL")
    sys.exit(1)


# Body of the first group "name(argument) { ... }" at or after start
def group(text, name, argument, start=0):
    match = re.compile(rf"\b{name}\s*\(\s*\"?{re.escape(argument)}\"?\s*\)\s*\{{").search(text, start)
    if match is None:
        return None
    depth = 1
    position = match.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1] if depth == 0 else None


# Energy of one rise and one fall of a clock pin, in joules. A table that
# varies with slew is refused, because the expectation does not know the slew.
def clock_energy(path, pin):
    if not os.path.isfile(path):
        raise ValueError(f"no Liberty at {path}")
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    volt = re.search(r"voltage_unit\s*:\s*\"1(V|mV)\"", text)
    farad = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
    if volt is None or farad is None:
        raise ValueError(f"{path}: no voltage or capacitance unit")
    unit = VOLTS[volt.group(1)] ** 2 * FARADS[farad.group(1)]
    cell = group(text, "cell", MACRO)
    body = group(cell or "", "pin", pin)
    power = group(body or "", "internal_power", "")
    if power is None:
        raise ValueError(f"{path}: no internal_power on pin {pin} of {MACRO}")
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        table = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"([^\"]*)\"", power)
        if table is None:
            raise ValueError(f"{path}: no {edge} values on pin {pin}")
        try:
            values = {float(value) for value in table.group(1).split(",")}
        except ValueError:
            raise ValueError(f"{path}: {edge} of pin {pin} is not understood: {table.group(1)}")
        if len(values) != 1:
            raise ValueError(f"{path}: {edge} of pin {pin} varies with slew: {table.group(1)}")
        energy += values.pop() * unit
    return energy


def read_shares(path, tile):
    if not os.path.isfile(path):
        fail(f"no port shares at {path}")
    with open(path) as file:
        lines = [line for line in file if line.strip() and not line.startswith("#")]
    rows = csv.reader(lines, delimiter="\t")
    if next(rows, None) != SHARE_COLUMNS:
        fail(f"{path}: the header is not {' '.join(SHARE_COLUMNS)}")
    shares = {}
    for number, row in enumerate(rows, start=2):
        if len(row) != len(SHARE_COLUMNS) or row[3] not in CLOCK_PINS:
            fail(f"{path} row {number} is not understood: {' '.join(row)}")
        try:
            row_tile, lane, share = int(row[0]), int(row[1]), float(row[6])
        except ValueError:
            fail(f"{path} row {number} is not understood: {' '.join(row)}")
        if row_tile == tile:
            shares[(lane, row[2], row[3])] = share
    for lane in range(LANES):
        for sram in SRAMS:
            for port in CLOCK_PINS:
                if (lane, sram, port) not in shares:
                    fail(f"{path}: no {port} share of tile {tile} lane {lane} {sram}")
    return shares


def read_macro_power(path):
    if not os.path.isfile(path):
        fail(f"no power report at {path}")
    with open(path, newline="") as file:
        rows = csv.reader(file, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            fail(f"{path}: the header is not {' '.join(POWER_HEADER)}")
        macros = {}
        for number, row in enumerate(rows, start=2):
            if len(row) != len(POWER_HEADER):
                fail(f"{path} line {number} is not understood: {' '.join(row)}")
            if row[1] != MACRO:
                continue
            try:
                macros[row[0]] = float(row[2])
            except ValueError:
                fail(f"{path} line {number} is not understood: {' '.join(row)}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--shares", required=True, help="port_share.tsv")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tile", type=int, default=0, help="tile of the bench that the power run simulates")
    parser.add_argument("--period-ns", type=float, default=1.111)
    # A gate held open, or a clock pin taken off its gate, adds (1 - share)
    # x 2.42 mW, at least 2.0 mW. A bank read gate enabled by the voxel close
    # instead of the read issued adds 0.21 mW. The data and address pins add
    # about 4 uW a macro, so 0.05 mW separates all of these.
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    args = parser.parse_args()

    try:
        energy = {port: clock_energy(args.liberty, pin) for port, pin in CLOCK_PINS.items()}
    except ValueError as error:
        fail(error)
    shares = read_shares(args.shares, args.tile)
    macros = read_macro_power(args.power)
    print(f"energy a cycle: read {energy['read'] * 1e12:.3f} pJ, write {energy['write'] * 1e12:.3f} pJ, "
          f"period {args.period_ns} ns, tolerance {args.tolerance_mw} mW")

    # EXPECTATION PER MACRO
    expected_names = set()
    failures = 0
    for lane in range(LANES):
        for sram in SRAMS:
            name = f"gen_lane[{lane}].u_lane.u_{sram}.u_macro"
            expected_names.add(name)
            if name not in macros:
                print(f"FAIL {name} has no row in {args.power}")
                failures += 1
                continue
            read, write = shares[(lane, sram, "read")], shares[(lane, sram, "write")]
            expected_mw = (read * energy["read"] + write * energy["write"]) / (args.period_ns * 1e-9) * 1e3
            internal_mw = macros[name] * 1e3
            excess_mw = internal_mw - expected_mw
            verdict = "PASS" if abs(excess_mw) <= args.tolerance_mw else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name} internal {internal_mw:.3f} mW, expected {expected_mw:.3f} mW "
                  f"(read {read:.4f}, write {write:.4f}), off by {excess_mw:+.3f} mW")

    for name in sorted(set(macros) - expected_names):
        print(f"FAIL {name} is a {MACRO} this check does not expect")
        failures += 1

    print("MACRO POWER PASS" if failures == 0 else "MACRO POWER FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
