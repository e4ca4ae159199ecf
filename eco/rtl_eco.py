"""Functional ECO: derive the cells that make a routed database compute a resynthesized netlist.

Both netlists (text from eco/dump_netlist.tcl) are simulated on the same random values at every
register output, macro output and input port, matched by name. Each endpoint (a register, clock
gate or macro input pin, or an output port) whose new function differs from the database's gets
the new netlist's cone, cut wherever a new net computes what a database net already does.
"""
import argparse
import gzip
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 1024                      # 65,536 random vectors
RARE = 64                         # a net needs this many ones and zeros to be matched
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# LIBERTY FUNCTIONS
def read_liberty(folder):
    functions = {}                # cell -> {output pin: expression or None when sequential}
    inputs = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                found = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    direction = found.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                    if direction == "output":
                        functions[cell].setdefault(pin, None)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and direction == "output":
                    functions[cell][pin] = found.group(1)
    cells = {}
    for cell, outputs in functions.items():
        compiled = {}
        for pin, expression in outputs.items():
            if expression is None:
                compiled[pin] = None
                continue
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            if not names <= set(inputs[cell]):
                compiled[pin] = None          # refers to internal state
            else:
                compiled[pin] = compile_function(expression)
        cells[cell] = compiled
    return cells


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            assert take() == ")"
            result = inner
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONE"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    body = either()
    assert position == len(tokens), expression
    return eval(f"lambda v, ZERO, ONE: {body}")


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.ports = {}           # name -> (direction, net)
        self.insts = {}           # name -> (master, x, y, {pin: (direction, net)})
        self.driver = {}          # net -> (inst or None for a port, pin)
        self.loads = defaultdict(list)
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "P":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net != "-":
                        if direction == "INPUT":
                            self.driver[net] = (None, name)
                        else:
                            self.loads[net].append((None, name))
                elif fields[0] == "I":
                    name, master, x, y = fields[1], fields[2], int(fields[3]), int(fields[4])
                    pins = {}
                    for entry in fields[5:]:
                        pin, direction, net = entry.split(":", 2)
                        pins[pin] = (direction, net)
                        if net == "-":
                            continue
                        if direction == "OUTPUT":
                            self.driver[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))
                    self.insts[name] = (master, x, y, pins)


ALIASES = {}                      # register of the new netlist -> the database's name for it


def leaf_key(inst, pin):
    name = SUFFIX.sub("", inst)
    return f"{ALIASES.get(name, name)}/{pin}"


def leaf_values(key, seed):
    state = np.random.default_rng(zlib.crc32(key.encode()) + seed)
    return state.integers(0, 2**64, size=WORDS, dtype=np.uint64)


def simulate(netlist, cells, seed):
    """Values of every net; leaves are port inputs and outputs of cells without a function."""
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    values = {}
    level = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT" and net != "-":
            values[net] = leaf_values(f"port/{name}", seed)
            level[net] = 0
    pending = {}
    users = defaultdict(list)
    for name, (master, _, _, pins) in netlist.insts.items():
        functions = cells.get(master)
        outputs = [(pin, net) for pin, (direction, net) in pins.items() if direction == "OUTPUT" and net != "-"]
        if functions is None or any(functions.get(pin) is None for pin, _ in outputs):
            for pin, net in outputs:
                values[net] = leaf_values(leaf_key(name, pin), seed)
                level[net] = 0
            continue
        needed = {net for pin, (direction, net) in pins.items() if direction == "INPUT" and net != "-"}
        pending[name] = len(needed)
        for net in needed:
            users[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    for net in list(values):
        for name in users.get(net, ()):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, _, _, pins = netlist.insts[name]
        inputs = {pin: values.get(net, zero) if net != "-" else zero
                  for pin, (direction, net) in pins.items() if direction == "INPUT"}
        depth = 1 + max((level.get(net, 0) for pin, (direction, net) in pins.items()
                         if direction == "INPUT" and net != "-"), default=0)
        for pin, (direction, net) in pins.items():
            if direction != "OUTPUT" or net == "-":
                continue
            values[net] = np.asarray(cells[master][pin](inputs, zero, one), dtype=np.uint64)
            level[net] = depth
            for user in users.get(net, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    unknown = sorted({master for master, _, _, _ in netlist.insts.values() if master not in cells})
    print(f"rtl_eco: {done} cells evaluated, {len(netlist.insts) - len(pending)} cells give leaves; "
          f"masters without Liberty function: {unknown}")
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        sys.exit(f"rtl_eco: {len(stuck)} cells never evaluated (undriven input or loop), e.g. {stuck[:5]}")
    return values, level


def ones(value):
    return int(np.bitwise_count(value).sum())


# ENDPOINTS
def endpoints(netlist, cells):
    """Pins whose function must match: inputs of cells without a function, and output ports."""
    result = {}
    for name, (master, _, _, pins) in netlist.insts.items():
        functions = cells.get(master)
        if functions is not None and all(f is not None for f in functions.values()):
            continue
        for pin, (direction, net) in pins.items():
            if direction == "INPUT":
                result[leaf_key(name, pin)] = (name, pin, net)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            result[f"port/{name}"] = (None, name, net)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--db", required=True, help="dump of the routed database")
    parser.add_argument("--expect", required=True, help="endpoints expected to change, one per line")
    parser.add_argument("--inserted", default="", help="endpoints that scan adds after synthesis, as a pattern")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Netlist(arguments.new)
    db = Netlist(arguments.db)
    print(f"rtl_eco: new netlist {len(new.insts)} cells, database {len(db.insts)} cells")
    db_values, db_level = simulate(db, cells, arguments.seed)
    new_values, _ = simulate(new, cells, arguments.seed)

    # MERGED REGISTERS
    # Synthesis keeps one name for registers that it merges, not always the same one. A register
    # found in one netlist only takes the name of the database register, also found there only,
    # whose input has the same function, and the new netlist is simulated again.
    def registers(netlist):
        found = {}
        for name, (master, _, _, pins) in netlist.insts.items():
            functions = cells.get(master)
            if functions is None or all(f is not None for f in functions.values()):
                continue
            if "D" in pins and "CLK" in pins:
                found[SUFFIX.sub("", name)] = pins["D"][1]
        return found

    new_registers = registers(new)
    db_registers = registers(db)
    db_only = {}
    for name in set(db_registers) - set(new_registers):
        db_only.setdefault(db_values[db_registers[name]].tobytes(), []).append(name)
    unmatched = []
    for name in sorted(set(new_registers) - set(db_registers)):
        partners = db_only.get(new_values[new_registers[name]].tobytes(), [])
        if len(partners) == 1:
            ALIASES[name] = partners[0]
            print(f"rtl_eco: register {name} is {partners[0]} in the database")
        else:
            unmatched.append(name)

    # A register whose input reads its own output (a counter bit) matches no input above. It is
    # tried against the database register of the same instance and bit, found there only, and the
    # pair must then have equal inputs.
    def place_of(name):
        return (name.rsplit(".", 1)[0], re.findall(r"\\?\[\d+\\?\]$", name))

    taken = set(ALIASES.values())
    for name in unmatched:
        partners = [other for other in set(db_registers) - set(new_registers) - taken
                    if place_of(other) == place_of(name)]
        if len(partners) == 1:
            ALIASES[name] = partners[0]
            taken.add(partners[0])
            print(f"rtl_eco: register {name} is tried as {partners[0]} in the database")
    if ALIASES:
        new_values, _ = simulate(new, cells, arguments.seed)
        for name, other in ALIASES.items():
            if not np.array_equal(new_values[new_registers[name]], db_values[db_registers[other]]):
                sys.exit(f"rtl_eco: register {name} and database register {other} have different inputs")

    # Endpoints of the new netlist that the database lacks are an error, since the ECO adds no
    # register; the database's own extras (scan pins, lockup latches) are not in the new netlist.
    new_ends = endpoints(new, cells)
    db_ends = endpoints(db, cells)
    missing = sorted(set(new_ends) - set(db_ends))
    if missing:
        sys.exit(f"rtl_eco: {len(missing)} endpoints of the new netlist are not in the database: {missing[:10]}")

    zero = np.zeros(WORDS, dtype=np.uint64)
    changed = []
    inserted = re.compile(arguments.inserted) if arguments.inserted else None
    for key, (inst, pin, net) in sorted(new_ends.items()):
        if inserted and inserted.fullmatch(key):
            continue
        new_value = new_values.get(net, zero) if net != "-" else zero
        _, _, db_net = db_ends[key]
        db_value = db_values.get(db_net, zero) if db_net != "-" else zero
        if not np.array_equal(new_value, db_value):
            changed.append(key)
    expected = [line.split("#")[0].strip() for line in open(arguments.expect)]
    patterns = [re.compile(pattern) for pattern in expected if pattern]
    unexpected = [key for key in changed if not any(p.fullmatch(key) for p in patterns)]
    unseen = [p.pattern for p in patterns if not any(p.fullmatch(key) for key in changed)]
    print(f"rtl_eco: {len(changed)} endpoints changed")
    for key in changed:
        print(f"  changed {key}")
    if unexpected or unseen:
        sys.exit(f"rtl_eco: changed endpoints not expected: {unexpected}; expected but unchanged: {unseen}")

    # DATABASE NETS BY FUNCTION
    # Among equal nets the one nearest its leaves is taken, so that no hold buffer chain is tapped.
    by_value = {}
    for net, value in db_values.items():
        count = ones(value)
        if count < RARE or count > 64 * WORDS - RARE:
            continue
        key = value.tobytes()
        candidate = (db_level.get(net, 0), len(db.loads.get(net, ())), net)
        if key not in by_value or candidate < by_value[key]:
            by_value[key] = candidate

    def db_match(value):
        count = ones(value)
        if count < RARE or count > 64 * WORDS - RARE:
            return None, None
        found = by_value.get(value.tobytes())
        if found:
            return found[2], False
        found = by_value.get((~value).tobytes())
        if found:
            return found[2], True
        return None, None

    # CONES
    patch_cells = []              # (name, master, {pin: net reference})
    net_ref = {}                  # new net -> reference: ("db", net) or ("eco", name)
    inverters = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        return f"eco_net_{counter['net']}"

    def reference(net, root=False):
        if net in net_ref:
            return net_ref[net]
        value = new_values[net]
        if not root:
            match, inverted = db_match(value)
            if match and not inverted:
                net_ref[net] = ("db", match)
                return net_ref[net]
            if match and inverted:
                if match not in inverters:
                    counter["cell"] += 1
                    output = new_net()
                    patch_cells.append((f"eco_cell_{counter['cell']}", "INVx1_ASAP7_75t_R",
                                        {"A": ("db", match), "Y": ("eco", output)}))
                    inverters[match] = ("eco", output)
                net_ref[net] = inverters[match]
                return net_ref[net]
        inst, pin = new.driver.get(net, (None, None))
        if inst is None:
            sys.exit(f"rtl_eco: new net {net} has no match and is driven by a port")
        master, _, _, pins = new.insts[inst]
        if cells.get(master) is None or any(f is None for f in cells[master].values()):
            sys.exit(f"rtl_eco: new net {net} from {inst}/{pin} has no match in the database")
        name = None
        connections = {}
        outputs = {}
        for other_pin, (direction, other_net) in pins.items():
            if direction == "OUTPUT" and other_net != "-":
                outputs[other_pin] = other_net
        for other_pin, other_net in outputs.items():
            net_ref.setdefault(other_net, ("eco", new_net()))
            connections[other_pin] = net_ref[other_net]
        counter["cell"] += 1
        name = f"eco_cell_{counter['cell']}"
        patch_cells.append((name, master, connections))
        for other_pin, (direction, other_net) in pins.items():
            if direction == "INPUT":
                connections[other_pin] = reference(other_net) if other_net != "-" else ("none", "-")
        return net_ref[net]

    sys.setrecursionlimit(100000)
    reconnect = []
    for key in changed:
        inst, pin, net = new_ends[key]
        db_inst, db_pin, _ = db_ends[key]
        target = reference(net, root=True)
        reconnect.append((db_inst, db_pin, target))

    # PLACEMENT HINTS
    # A new cell starts at the mean of the database cells it reaches, then of its new neighbours.
    anchors = defaultdict(list)
    eco_driver = {}
    eco_users = defaultdict(list)
    for name, master, connections in patch_cells:
        for pin, (kind, net) in connections.items():
            if kind == "db":
                source = db.driver.get(net, (None,))[0]
                if source:
                    anchors[name].append(db.insts[source][1:3])
            elif kind == "eco":
                if pin in cells[master]:
                    eco_driver[net] = name
                else:
                    eco_users[net].append(name)
    for db_inst, db_pin, (kind, net) in reconnect:
        if db_inst is None:
            sys.exit(f"rtl_eco: output port {db_pin} changed, which this ECO does not reconnect")
        if kind == "eco":
            anchors[eco_driver[net]].append(db.insts[db_inst][1:3])
    position = {name: (tuple(np.mean(anchors[name], axis=0)) if anchors[name] else None)
                for name, _, _ in patch_cells}
    for _ in range(20):
        for name, master, connections in patch_cells:
            points = list(anchors[name])
            for pin, (kind, net) in connections.items():
                if kind == "eco":
                    neighbours = [eco_driver.get(net)] + eco_users.get(net, [])
                    points += [position[n] for n in neighbours if n and n != name and position[n]]
            if points:
                position[name] = tuple(np.mean(points, axis=0))

    with open(arguments.out, "w") as out:
        for name, master, connections in patch_cells:
            x, y = position[name] or (0, 0)
            pins = " ".join(f"{pin}={kind}:{net}" for pin, (kind, net) in sorted(connections.items()))
            out.write(f"C {name} {master} {int(x)} {int(y)} {pins}\n")
        for db_inst, db_pin, (kind, net) in reconnect:
            out.write(f"R {db_inst if db_inst else '-'} {db_pin} {kind}:{net}\n")
    print(f"rtl_eco: {len(patch_cells)} new cells ({len(inverters)} inverters for inverted matches), "
          f"{len(reconnect)} endpoints reconnected, written to {arguments.out}")


if __name__ == "__main__":
    main()
