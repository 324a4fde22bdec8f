"""Registers whose next-state logic differs between two synthesized netlists.

The D input of each register is traced back through combinational cells to
registers, clock gates, latches, macros and ports, which count by name in
both netlists, and each cell's function comes from its Liberty. z3 then
decides for every register held in both netlists whether its next state can
differ. The clock pin is compared by the leaf that drives it.
"""

import argparse
import glob
import gzip
import re
import subprocess
import sys

import odb


# LIBERTY FUNCTIONS
def liberty_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as lines:
                for line in lines:
                    match = re.match(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        functions[(cell, pin)] = match.group(1)
    return functions


def smt_function(text, inputs):
    """A Liberty sum of products as an SMT-LIB term over the input terms"""
    terms = []
    for product in text.split("+"):
        factors = []
        for factor in product.replace("(", " ").replace(")", " ").split("*"):
            factor = factor.strip()
            negated = factor.startswith("!")
            name = factor.lstrip("!").strip()
            if name not in inputs:
                raise ValueError("pin %s of '%s' is not connected" % (name, text))
            factors.append("(not %s)" % inputs[name] if negated else inputs[name])
        terms.append(factors[0] if len(factors) == 1 else "(and %s)" % " ".join(factors))
    return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)


# NETLIST
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_leaf(master):
    return master.isSequential() or master.isBlock() or master.getName().startswith(("ICG", "DLL"))


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.getName().startswith(("ICG", "DLL"))


def symbol(text):
    return "|%s|" % text.replace("|", "/").replace("\\", "")


class Netlist:
    def __init__(self, block, tag, functions):
        self.block = block
        self.tag = tag
        self.functions = functions
        self.terms = {}
        self.cells = {}
        self.definitions = []
        self.leaves = set()
        self.register_names = set()

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def leaf(self, name):
        self.leaves.add(name)
        return symbol(name)

    def net_term(self, net):
        """(SMT term, set of cell names) of the logic that drives net"""
        if net is None:
            return self.leaf("open"), frozenset()
        key = net.getId()
        if key in self.terms:
            return self.terms[key], self.cells[key]
        self.terms[key] = self.leaf("loop:%s:%s" % (self.tag, net.getName()))
        self.cells[key] = frozenset()
        driver = self.driver(net)
        cells = frozenset()
        if driver is None:
            ports = sorted(bterm.getName() for bterm in net.getBTerms())
            term = self.leaf("port:" + ports[0]) if ports else self.leaf("undriven:%s:%s" % (self.tag, net.getName()))
        else:
            inst = driver.getInst()
            master = inst.getMaster()
            pin = driver.getMTerm().getName()
            if master.getName().startswith("TIEHI"):
                term = "true"
            elif master.getName().startswith("TIELO"):
                term = "false"
            elif is_leaf(master):
                if is_register(inst) and pin == "QN":
                    term = "(not %s)" % self.leaf("reg:" + inst.getName())
                elif is_register(inst) and pin == "Q":
                    term = self.leaf("reg:" + inst.getName())
                else:
                    term = self.leaf("cell:%s/%s" % (inst.getName(), pin))
            else:
                inputs = {}
                cells = {inst.getName()}
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        input_term, input_cells = self.net_term(iterm.getNet())
                        inputs[iterm.getMTerm().getName()] = input_term
                        cells |= input_cells
                function = self.functions.get((master.getName(), pin))
                if function is None:
                    raise ValueError("no Liberty function for %s/%s" % (master.getName(), pin))
                name = "n_%s_%d" % (self.tag, key)
                self.definitions.append("(define-fun %s () Bool %s)" % (name, smt_function(function, inputs)))
                term = name
                cells = frozenset(cells)
        self.terms[key] = term
        self.cells[key] = cells
        return term, cells

    def registers(self):
        found = {}
        for inst in self.block.getInsts():
            if not is_register(inst):
                continue
            data = inst.findITerm("D")
            clock = inst.findITerm("CLK")
            term, cells = self.net_term(data.getNet() if data else None)
            clock_source = "-"
            if clock and clock.getNet():
                source = self.driver(clock.getNet())
                clock_source = source.getInst().getName() if source else clock.getNet().getName()
            found[inst.getName()] = (term, len(cells), clock_source)
            self.register_names.add(inst.getName())
        return found


def decide(before_netlist, after_netlist, pairs, comparisons, assumptions=None):
    """z3's verdict on each (before term, after term): unsat where they are equal.
    A comparison's assumption, if given, holds while it is decided, so that
    a register that feeds itself can be paired with its counterpart."""
    leaves = before_netlist.leaves | after_netlist.leaves
    leaves |= {"reg:" + name for name in before_netlist.register_names | after_netlist.register_names}
    script = ["(set-option :timeout 60000)"]
    script += ["(declare-const %s Bool)" % symbol(leaf) for leaf in sorted(leaves)]
    script += before_netlist.definitions + after_netlist.definitions
    script += ["(assert (= %s %s))" % (symbol("reg:" + a), symbol("reg:" + b)) for a, b in sorted(pairs.items())]
    for index, (before_term, after_term) in enumerate(comparisons):
        script += ["(push)", "(assert (distinct %s %s))" % (before_term, after_term)]
        if assumptions:
            script.append("(assert %s)" % assumptions[index])
        script += ["(check-sat)", "(pop)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script) + "\n", capture_output=True, text=True)
    verdicts = result.stdout.split()
    if result.returncode != 0 or len(verdicts) != len(comparisons):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.stderr.write("z3 gave %d verdicts for %d comparisons\n" % (len(verdicts), len(comparisons)))
        return None
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized database of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized database of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files (glob patterns)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    before_netlist = Netlist(load(arguments.before), "b", functions)
    after_netlist = Netlist(load(arguments.after), "a", functions)
    before = before_netlist.registers()
    after = after_netlist.registers()

    # Registers that synthesis names by number alone are paired by their
    # next state, in rounds, each round assuming the pairs found before it.
    pairs = {}
    for _ in range(8):
        unpaired_before = sorted(set(before) - set(after) - set(pairs.values()))
        unpaired_after = sorted(set(after) - set(before) - set(pairs))
        candidates = [(a, b) for a in unpaired_after for b in unpaired_before]
        if not candidates:
            break
        verdicts = decide(before_netlist, after_netlist, pairs,
                          [(before[b][0], after[a][0]) for a, b in candidates],
                          ["(= %s %s)" % (symbol("reg:" + a), symbol("reg:" + b)) for a, b in candidates])
        if verdicts is None:
            return 1
        equal = [pair for pair, verdict in zip(candidates, verdicts) if verdict == "unsat"]
        found = {a: b for a, b in equal
                 if [x for x, _ in equal].count(a) == 1 and [y for _, y in equal].count(b) == 1}
        if not found:
            break
        pairs.update(found)

    # Every register held in both, and every pair, under the pairs found
    common = sorted(set(before) & set(after))
    compared = [(name, name) for name in common] + [(b, a) for a, b in sorted(pairs.items())]
    verdicts = decide(before_netlist, after_netlist, pairs,
                      [(before[b][0], after[a][0]) for b, a in compared])
    if verdicts is None:
        return 1

    rows = []
    for (name, after_name), verdict in zip(compared, verdicts):
        changes = []
        if verdict == "sat":
            changes.append("next state")
        elif verdict != "unsat":
            changes.append("undecided (%s)" % verdict)
        if before[name][2] != after[after_name][2] and pairs.get(after[after_name][2]) != before[name][2]:
            changes.append("clock %s -> %s" % (before[name][2], after[after_name][2]))
        if changes:
            label = name if name == after_name else "%s (now %s)" % (name, after_name)
            rows.append((label, ", ".join(changes), before[name][1], after[after_name][1]))
    rows += [(name, "added", "-", after[name][1]) for name in sorted(set(after) - set(before) - set(pairs))]
    rows += [(name, "removed", before[name][1], "-") for name in sorted(set(before) - set(after) - set(pairs.values()))]

    with open(arguments.out, "w") as out:
        out.write("# generated by flow/lib/register_cones.py from %s and %s\n" % (arguments.before, arguments.after))
        out.write("# %d registers before, %d after, %d held in both by name and %d paired by next state,"
                  " all decided by z3; %d differ\n"
                  % (len(before), len(after), len(common), len(pairs), len(rows)))
        out.write("register\tdifference\tD cone cells before\tD cone cells after\n")
        for row in rows:
            out.write("\t".join(str(item) for item in row) + "\n")
    print("%d registers differ" % len(rows))
    for row in rows:
        print("  %-50s %-30s %s -> %s" % row)
    undecided = [row for row in rows if "undecided" in row[1]]
    return 1 if undecided else 0


if __name__ == "__main__":
    sys.exit(main())
