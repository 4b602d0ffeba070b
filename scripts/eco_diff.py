#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_diff.py  Logic patch between two synthesized netlists
# ---------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1

# A signature that is almost constant cannot tell functions apart (an
# address decode is 1 in one pattern of 16,384), so such nets are never
# matched across the netlists by signature alone.
RARE_LIMIT = PATTERNS // 100


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = {"pins": {}, "sequential": False}
                cells[found.group(1)] = cell
                group = None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z_]\w*)", line)
            if found:
                group = found.group(2)
                cell["pins"].setdefault(group, {"direction": None, "function": None})
                continue
            found = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
            if found:
                cell["sequential"] = True
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and group:
                cell["pins"][group]["direction"] = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and group:
                cell["pins"][group]["function"] = found.group(1)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in inputs else m.group(1), expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.alias = {}
        self.parse(Path(path).read_text())

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant or a driven name stays the representative
        if second.startswith("CONST"):
            first, second = second, first
        self.alias[second] = first

    def bits(self, tokens):
        # One connection expression to a list of bit names, MSB first
        if not tokens:
            return []
        if tokens[0] == "{":
            parts = []
            depth = 0
            current = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token in "{["
                depth -= token in "}]"
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        first = tokens[0]
        if re.match(r"\d+'", first):
            width, radix, digits = re.match(r"(\d+)'([bhd])(\w+)", first).groups()
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[radix])
            return [f"CONST{(value >> index) & 1}" for index in reversed(range(int(width)))]
        name = first[1:] if first.startswith("\\") else first
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire", "reg"):
                rest = tokens[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    name = name[1:] if name.startswith("\\") else name
                    if span:
                        self.widths[name] = span
                    if head in ("input", "output", "inout"):
                        self.ports[name] = head
                continue
            if head == "assign":
                equal = tokens.index("=")
                left = self.bits(tokens[1:equal])
                right = self.bits(tokens[equal + 1:])
                for target, source in zip(left, right):
                    self.join(source, target)
                continue
            master = head
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            pins = {}
            index = tokens.index("(")
            inner = tokens[index + 1:-1]
            position = 0
            while position < len(inner):
                if inner[position] != ".":
                    position += 1
                    continue
                pin = inner[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(inner):
                    if inner[end] in "({":
                        depth += 1
                    elif inner[end] in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(inner[start:end])
                position = end + 1
            self.cells[name] = {"master": master, "pins": pins}

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None or pin not in cell["pins"]:
            raise SystemExit(f"eco_diff: no Liberty direction for {master}/{pin}")
        return cell["pins"][pin]["direction"]

    def build(self):
        # Drivers, loads and leaves over the nets' representatives
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        for name, cell in self.cells.items():
            master = self.library.get(cell["master"])
            if master is None:
                raise SystemExit(f"eco_diff: {name} has the unknown master {cell['master']}")
            for pin, nets in cell["pins"].items():
                nets = [self.find(net) for net in nets]
                cell["pins"][pin] = nets
                output = self.direction(cell["master"], pin) == "output"
                for bit, net in enumerate(reversed(nets)):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")
                    if output:
                        if net in self.driver:
                            raise SystemExit(f"eco_diff: {net} has two drivers")
                        self.driver[net] = key
                        if is_boundary(master):
                            self.leaves[net] = f"{name}/{key[1]}"
                    else:
                        self.loads.setdefault(net, []).append(key)
        for port, direction in self.ports.items():
            for net in self.bits([port]):
                net = self.find(net)
                if direction == "input":
                    self.leaves[net] = f"port/{net}"
                    self.driver[net] = ("port", net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))

    def simulate(self, keys=None, zero=(), fixed=None):
        values = {"CONST0": 0, "CONST1": MASK}
        values.update(fixed or {})
        for net, key in self.leaves.items():
            key = (keys or {}).get(key, key)
            seed = hashlib.sha256(key.encode()).digest()
            values[net] = 0 if key in zero else random.Random(seed).getrandbits(PATTERNS)
        order = []
        state = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) or current in values:
                    continue
                state[current] = 1
                stack.append((current, True))
                name, pin = self.driver.get(current, (None, None))
                if name is None:
                    raise SystemExit(f"eco_diff: {current} has no driver")
                for other, nets in self.cells[name]["pins"].items():
                    if self.direction(self.cells[name]["master"], other) == "output":
                        continue
                    for source in nets:
                        if source not in values and state.get(source) != 2:
                            if state.get(source) == 1:
                                raise SystemExit(f"eco_diff: combinational loop through {source}")
                            stack.append((source, False))
        compiled = {}
        for net in order:
            name, pin = self.driver[net]
            cell = self.cells[name]
            key = (cell["master"], pin)
            if key not in compiled:
                pins = self.library[cell["master"]]["pins"]
                compiled[key] = compile_function(pins[pin]["function"], set(pins))
            inputs = {other: values[nets[0]] for other, nets in cell["pins"].items() if len(nets) == 1 and nets[0] in values}
            values[net] = compiled[key](inputs)
        self.values = values


# ---------------------------------------------------------------
# Difference
# ---------------------------------------------------------------

def sinks(netlist):
    # Every input of a register, clock gate or macro, and every output port
    found = {}
    for name, cell in netlist.cells.items():
        if not is_boundary(netlist.library[cell["master"]]):
            continue
        for pin, nets in cell["pins"].items():
            if netlist.direction(cell["master"], pin) == "output":
                continue
            for bit, net in enumerate(reversed(nets)):
                found[(name, pin if len(nets) == 1 else f"{pin}[{bit}]")] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            for net in netlist.bits([port]):
                found[("port", net)] = netlist.find(net)
    return found


def is_boundary(master):
    # Registers, clock gates and macros: their outputs are the leaves
    return master["sequential"] or any(pin["direction"] == "output" and pin["function"] is None for pin in master["pins"].values())


def is_rare(value):
    count = bin(value).count("1")
    return count < RARE_LIMIT or count > PATTERNS - RARE_LIMIT


def registers(netlist):
    return {name: cell for name, cell in netlist.cells.items()
            if netlist.library[cell["master"]]["sequential"] and "Q" in cell["pins"]}


def natural(name):
    return [(0, int(part)) if part.isdigit() else (1, part) for part in re.split(r"(\d+)", name)]


def pair_registers(base, patched, new_names):
    # A register of the patched netlist that the base lacks, other than the
    # new ones, is a base register that the patch renamed. It keeps a base
    # cell that the patch drops, paired in name order within one array name
    # first, then over the rest. Any pairing is correct, because the renamed
    # register's inputs are compared and rewired like any other; the order
    # only decides which cell holds which bit.
    # New registers are given as names or shell patterns, each of which must
    # match a register of the patched netlist that the base lacks.
    fresh = [name for name in registers(patched) if name not in base.cells]
    missing = [pattern for pattern in new_names if not any(fnmatch.fnmatchcase(name, pattern) for name in fresh)]
    if missing:
        raise SystemExit(f"eco_diff: the new registers {', '.join(missing)} are not in the patched netlist")
    new_names = {name for name in fresh if any(fnmatch.fnmatchcase(name, pattern) for pattern in new_names)}
    removed = sorted((name for name in registers(base) if name not in patched.cells), key=natural)
    added = sorted((name for name in fresh if name not in new_names), key=natural)
    if len(removed) != len(added):
        raise SystemExit(f"eco_diff: {len(removed)} base registers dropped against {len(added)} renamed ({', '.join((removed + added)[:6])})")
    pairs = {}
    for stem in sorted({re.sub(r"\[\d+\]", "", name) for name in removed}):
        old = [name for name in removed if re.sub(r"\[\d+\]", "", name) == stem]
        new = [name for name in added if re.sub(r"\[\d+\]", "", name) == stem]
        pairs.update(zip(new, old))
    rest_old = [name for name in removed if name not in pairs.values()]
    rest_new = [name for name in added if name not in pairs]
    pairs.update(zip(rest_new, rest_old))
    return pairs


def redrive(base, patched, renamed):
    # A renamed register whose old output net is now driven by logic in the
    # patched netlist (an output multiplexer) gives that net up: the register
    # drives a new net, and the new logic drives the old one, so that its
    # loads stay as they are.
    redriven = {}
    entries = []
    for name, old in renamed.items():
        net = base.cells[old]["pins"]["Q"][0]
        patched_net = patched.find(net)
        output = patched.cells[name]["pins"]["Q"][0]
        if patched_net == output or patched_net not in patched.driver or patched_net in patched.leaves:
            continue
        redriven[net] = patched_net
        entries.append((old, net, output))
        base.cells[old]["pins"]["Q"] = [output]
        base.driver[output] = (old, "Q")
        base.leaves[output] = f"{name}/Q"
        del base.driver[net]
        del base.leaves[net]
    base.redriven = redriven
    base.redrive_entries = sorted(entries)
    return redriven


def difference(base, patched, refused, renamed, forced):
    new_leaves = {net for net, key in patched.leaves.items()
                  if key.split("/")[0] not in base.cells and key.split("/")[0] not in renamed and not key.startswith("port/")}

    # Nets that depend on a new register, in the order of the simulation
    tainted = set(new_leaves)
    for net in patched.values:
        if net in tainted or net in patched.leaves or net not in patched.driver:
            continue
        name, pin = patched.driver[net]
        cell = patched.cells[name]
        if any(source in tainted for other, nets in cell["pins"].items() for source in nets
               if patched.direction(cell["master"], other) != "output"):
            tainted.add(net)

    # Nets that read a renamed register: a sink that reads one and keeps its
    # signature can still differ on few inputs, so it is proved as well.
    renamed_leaves = {net for net, key in patched.leaves.items() if key.split("/")[0] in renamed}
    reading = set(renamed_leaves)
    for net in patched.values:
        if net in reading or net in patched.leaves or net not in patched.driver:
            continue
        name, pin = patched.driver[net]
        cell = patched.cells[name]
        if any(source in reading for other, nets in cell["pins"].items() for source in nets
               if patched.direction(cell["master"], other) != "output"):
            reading.add(net)

    by_value = {}
    for net, value in base.values.items():
        if net.startswith("CONST") or is_rare(value):
            continue
        by_value.setdefault(value, []).append(net)
    base_leaf_nets = {key: net for net, key in base.leaves.items()}
    redriven_nets = set(base.redriven.values())

    def base_match(net):
        # The base net that carries the same function, preferring its own name
        if net.startswith("CONST"):
            return net
        if net in patched.leaves:
            return base_leaf_nets.get(patched.leaves[net])
        if net in tainted or net in refused or net in redriven_nets or net not in patched.values:
            return None
        value = patched.values[net]
        if is_rare(value):
            return net if base.values.get(net) == value else None
        candidates = by_value.get(value, [])
        if net in candidates:
            return net
        return sorted(candidates)[0] if candidates else None

    base_sinks = sinks(base)
    changed = {}
    suspects = {}
    for key, net in sinks(patched).items():
        if key[0] != "port" and key[0] not in base.cells and key[0] not in renamed:
            changed[key] = net
            continue
        old = base_sinks.get((renamed.get(key[0], key[0]), key[1]))
        if old is None:
            raise SystemExit(f"eco_diff: {key} has no counterpart in the base netlist")
        if net in tainted or key in forced or patched.values.get(net) != base.values.get(old):
            changed[key] = net
        elif net in reading and key[0] != "port":
            suspects[key] = (net, old)

    # New cells: the new registers, and the drivers of the changed sinks and
    # of the redriven nets back to nets that the base netlist already carries
    new_cells = {name: cell for name, cell in patched.cells.items()
                 if name not in base.cells and name not in renamed and is_boundary(patched.library[cell["master"]])}
    matches = {}
    stack = list(changed.values()) + list(base.redriven.values())
    while stack:
        net = stack.pop()
        if net in matches or net in new_leaves:
            continue
        match = base_match(net)
        matches[net] = match
        if match is not None:
            continue
        name, pin = patched.driver[net]
        cell = patched.cells[name]
        if is_boundary(patched.library[cell["master"]]):
            raise SystemExit(f"eco_diff: {name} of the base netlist would be copied")
        new_cells[name] = cell
        for other, nets in cell["pins"].items():
            if patched.direction(cell["master"], other) != "output":
                stack.extend(nets)
    return changed, new_cells, matches, new_leaves, suspects


# ---------------------------------------------------------------
# Proof of the patch
# ---------------------------------------------------------------

def verilog_name(net):
    return "\\" + net + " "


def cone(netlist, nets):
    # Combinational cells from the given nets back to the leaves
    cells = {}
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net in netlist.leaves or net.startswith("CONST") or net in getattr(netlist, "redriven", {}):
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        cells[name] = cell
        for other, sources in cell["pins"].items():
            if netlist.direction(cell["master"], other) != "output":
                stack.extend(sources)
    return cells


def write_module(handle, module, cells, leaves, outputs, net_text):
    inputs = [verilog_name("leaf_" + name) for name in leaves]
    ports = inputs + [verilog_name("out_" + name) for name in outputs]
    handle.write(f"module {module} ({', '.join(ports)});\n")
    for port in inputs:
        handle.write(f"  input {port};\n")
    for name in outputs:
        handle.write(f"  output {verilog_name('out_' + name)};\n")
    wires = set()
    for cell in cells.values():
        for nets in cell["pins"].values():
            wires.update(text for text in map(net_text, nets) if text.startswith("\\g_") or text.startswith("\\t_"))
    for wire in sorted(wires):
        handle.write(f"  wire {wire};\n")
    for index, (name, cell) in enumerate(sorted(cells.items(), key=lambda item: item[0])):
        connections = []
        for pin, nets in sorted(cell["pins"].items()):
            if len(nets) > 1:
                raise SystemExit(f"eco_diff: the bus pin {name}/{pin} lies in a proof cone")
            if nets:
                connections.append(f".{pin}({net_text(nets[0])})")
        handle.write(f"  {cell['master']} {module}_cell_{index} ({', '.join(connections)});\n")
    for name, net in outputs.items():
        handle.write(f"  assign {verilog_name('out_' + name)} = {net_text(net)};\n")
    handle.write("endmodule\n")


def prove(base, patched, changed, new_cells, matches, new_leaves, suspects, liberty, folder):
    # Gold: the patched netlist's cones of the changed inputs. Gate: the new
    # gates over the base cones of the nets that they reuse. Both read the
    # same leaves, each register output by its cell's name.
    def leaf(key):
        return re.sub(r"\W", "_", key)

    leaves = sorted({leaf(key) for key in base.leaves.values()} | {leaf(key) for key in patched.leaves.values()})
    outputs = {leaf(f"{key[0]}/{key[1]}"): net for key, net in sorted(changed.items())}
    reused = sorted(net for net, match in matches.items() if match is not None and not match.startswith("CONST"))
    outputs.update({f"match_{index}": net for index, net in enumerate(reused)})
    kept = sorted(suspects)
    outputs.update({f"keep_{index}": suspects[key][0] for index, key in enumerate(kept)})

    def constant(net):
        return "1'b0" if net == "CONST0" else "1'b1"

    def gold_text(net):
        if net.startswith("CONST"):
            return constant(net)
        if net in patched.leaves:
            return verilog_name("leaf_" + leaf(patched.leaves[net]))
        return verilog_name("g_" + net)

    def base_text(net):
        if net.startswith("CONST"):
            return constant(net)
        if net in base.redriven:
            return gate_text(base.redriven[net])
        if net in base.leaves:
            return verilog_name("leaf_" + leaf(base.leaves[net]))
        return verilog_name("t_b_" + net)

    def gate_text(net):
        if net.startswith("CONST"):
            return constant(net)
        if net in new_leaves:
            return verilog_name("leaf_" + leaf(patched.leaves[net]))
        if matches.get(net) is not None:
            return base_text(matches[net])
        return verilog_name("t_p_" + net)

    gold_cells = cone(patched, list(outputs.values()))
    used = {match for match in matches.values() if match is not None}
    used |= {old for net, old in suspects.values()}
    base_cells = cone(base, used)
    gates = {name: cell for name, cell in new_cells.items() if not is_boundary(patched.library[cell["master"]])}

    path = Path(folder) / "eco_proof.v"
    with open(path, "w") as handle:
        write_module(handle, "gold", gold_cells, leaves, outputs, gold_text)
        handle.write("\n")
        # The base cones and the new gates go into one module under their own
        # prefixes, since a net name of one netlist means nothing in the other.
        merged = {}
        for name, cell in base_cells.items():
            merged["b_" + name] = {"master": cell["master"], "pins": {pin: [("B", net) for net in nets] for pin, nets in cell["pins"].items()}}
        for name, cell in gates.items():
            merged["p_" + name] = {"master": cell["master"], "pins": {pin: [("P", net) for net in nets] for pin, nets in cell["pins"].items()}}
        gate_outputs = {name: ("P", net) for name, net in outputs.items()}
        gate_outputs.update({f"match_{index}": ("B", matches[net]) for index, net in enumerate(reused)})
        gate_outputs.update({f"keep_{index}": ("B", suspects[key][1]) for index, key in enumerate(kept)})
        write_module(handle, "gate", merged, leaves, gate_outputs,
                     lambda item: base_text(item[1]) if item[0] == "B" else gate_text(item[1]))
    script = Path(folder) / "eco_proof.ys"
    script.write_text(
        "".join(f"read_liberty -ignore_miss_func {library}\n" for library in liberty[:1])
        + f"read_verilog {path}\n"
        + "hierarchy -check\nflatten\nopt_clean\n"
        + "equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status -assert\n")
    result = subprocess.run(["yosys", "-q", "-l", str(Path(folder) / "eco_proof.log"), "-s", str(script)],
                            capture_output=True, text=True)
    unproven = re.findall(r"Unproven \$equiv .*?\\out_(\S+)_gold", Path(folder, "eco_proof.log").read_text())
    if result.returncode != 0 and not unproven:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("eco_diff: the proof did not run")
    refused = {outputs[name] for name in unproven if name.startswith("match_")}
    differ = {kept[int(name.split("_")[1])] for name in unproven if name.startswith("keep_")}
    failed = [name for name in unproven if not name.startswith(("match_", "keep_"))]
    return refused, differ, failed, len(gold_cells), len(base_cells) + len(gates)


# ---------------------------------------------------------------
# Patch file
# ---------------------------------------------------------------

def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new-registers", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    patched = Netlist(arguments.patched, library)
    for netlist in (base, patched):
        netlist.build()

    # A renamed register keeps its base cell, so its output is the same leaf
    # in both netlists.
    renamed = pair_registers(base, patched, arguments.new_registers)
    for name, old in renamed.items():
        for net, key in list(base.leaves.items()):
            if key == f"{old}/Q":
                base.leaves[net] = f"{name}/Q"
    redriven = redrive(base, patched, renamed)
    patched.simulate()
    base.simulate(fixed={net: patched.values[source] for net, source in redriven.items()})

    # A net that matched by signature but is not proved equal to its base
    # net is refused, and a register input that reads a renamed register and
    # is not proved unchanged is taken as changed; the patch is then found
    # again.
    folder = Path(arguments.out).parent
    refused = set()
    forced = set()
    for attempt in range(10):
        changed, new_cells, matches, new_leaves, suspects = difference(base, patched, refused, renamed, forced)
        if not changed:
            raise SystemExit("eco_diff: the netlists do not differ")
        wrong, differ, failed, gold_size, gate_size = prove(base, patched, changed, new_cells, matches, new_leaves, suspects, arguments.liberty, folder)
        print(f"eco_diff: attempt {attempt + 1}, {len(new_cells)} new cells, {len(wrong)} matches refused, "
              f"{len(suspects) - len(differ)} of {len(suspects)} inputs that read renamed registers proved unchanged, {len(failed)} inputs unproved")
        if not wrong and not differ and not failed:
            break
        if not wrong and not differ:
            raise SystemExit(f"eco_diff: the patch is not proved at {', '.join(failed[:5])}")
        refused |= wrong
        forced |= differ
    else:
        raise SystemExit("eco_diff: no proved patch after 10 attempts")

    # Internal nets of the new logic get names of their own
    net_names = {}
    for name, cell in sorted(new_cells.items()):
        for pin, nets in cell["pins"].items():
            for net in nets:
                if matches.get(net) is None and net not in net_names and not net.startswith("CONST"):
                    net_names[net] = f"eco_net_{len(net_names)}"
    for net in new_leaves:
        net_names[net] = net

    driven_by_patch = {source: net for net, source in redriven.items()}

    def token(net):
        if net in driven_by_patch:
            return f"base {tcl(driven_by_patch[net])}"
        if net.startswith("CONST"):
            return f"const {net[-1]}"
        if matches.get(net) is not None:
            return f"base {tcl(matches[net])}"
        return f"new {tcl(net_names[net])}"

    registers = sorted(name for name, cell in new_cells.items() if is_boundary(library[cell["master"]]))
    gates = sorted(name for name in new_cells if name not in registers)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_diff.py from {Path(arguments.base).name} and {Path(arguments.patched).name}\n")
        handle.write(f"# {len(gates)} gates and {len(registers)} registers added, {sum(1 for key in changed if key[0] in base.cells or key[0] in renamed)} register pins rewired, {len(renamed)} registers renamed\n")
        handle.write(f"# proved on {gold_size} cells of the patched cones against {gate_size} base cells and the new gates\n\n")
        handle.write("set eco_registers {\n")
        for name in registers:
            cell = new_cells[name]
            pins = " ".join(f"{pin} {tcl(token(nets[0]))}" for pin, nets in sorted(cell["pins"].items()) if nets)
            handle.write(f"    {tcl(name)} {cell['master']} {tcl(pins)}\n")
        handle.write("}\n\nset eco_gates {\n")
        for index, name in enumerate(gates):
            cell = new_cells[name]
            pins = " ".join(f"{pin} {tcl(token(nets[0]))}" for pin, nets in sorted(cell["pins"].items()) if nets)
            handle.write(f"    eco_cell_{index} {cell['master']} {tcl(pins)}\n")
        handle.write("}\n\nset eco_renamed {\n")
        for name, old in sorted(renamed.items()):
            handle.write(f"    {tcl(old)} {tcl(name)}\n")
        handle.write("}\n\nset eco_redriven {\n")
        for old, net, output in base.redrive_entries:
            handle.write(f"    {tcl(old)} {tcl(net)} {tcl(output)}\n")
        handle.write("}\n\nset eco_rewired {\n")
        for key, net in sorted(changed.items()):
            if key[0] in base.cells or key[0] in renamed:
                handle.write(f"    {tcl(renamed.get(key[0], key[0]))} {key[1]} {tcl(token(net))}\n")
            elif key[0] == "port":
                raise SystemExit(f"eco_diff: the output port {key[1]} changes, which a layout ECO here does not support")
        handle.write("}\n")
    print(f"eco_diff: {len(gates)} gates, {len(registers)} registers, {len(changed)} changed register inputs, proof passed")


if __name__ == "__main__":
    main()
