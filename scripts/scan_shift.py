#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("zfp_lane", "zfp_coord")
MACRO_MODELS = ("fakeram7_128x64.sv", "fakeregfile_64x64.sv")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ring_rst_n")
PERIOD_NS = 10
RING_CLOCK_OFFSET_NS = 2  # keeps the two domains' edges apart
EXTRA_BITS = 64
STORE_COUNTS = {"zfp_lane": 2, "zfp_coord": 2, "zfp_top": 10}
STORE_SEED = 0x5EED
SHOWN_MISMATCHES = 10
EXIT_EDGES = 3  # one more than the two the exit from shift asks for
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SEQ_GROUP = "SEQ_{vt}_SS_nldm_220123.lib"
LIB_GROUPS = ("INVBUF_{vt}_SS_nldm_220122.lib.gz", SEQ_GROUP, "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
              "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz")
CELL_RE = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


# CHAIN FILE
# Besides one flop a line, a chain may hold a lockup latch ('latch NAME') and a
# block instance's own chain ('segment INSTANCE MASTER INDEX LENGTH').
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain file {path}")
    chains = []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if current is None:
            if len(words) != 6 or words[0] != "chain" or not words[1].isdigit() or not words[5].isdigit():
                raise CheckError(f"{path}:{number}: expected 'chain N CLOCK IN OUT LENGTH', got '{line.strip()}'")
            current = {"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                       "length": int(words[5]), "flops": [], "stages": []}
        elif words == ["end"]:
            held = len(current["flops"]) + sum(stage[4] for stage in current["stages"] if stage[0] == "segment")
            if held != current["length"]:
                raise CheckError(f"{path}: chain {current['index']} holds {held} flops, "
                                 f"header says {current['length']}")
            chains.append(current)
            current = None
        elif len(words) == 1:
            current["flops"].append(plain(words[0]))
            current["stages"].append(("flop", plain(words[0])))
        elif words[0] == "latch" and len(words) == 2:
            current["stages"].append(("latch", plain(words[1])))
        elif words[0] == "segment" and len(words) == 5 and words[3].isdigit() and words[4].isdigit():
            current["stages"].append(("segment", plain(words[1]), words[2], int(words[3]), int(words[4])))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if current is not None:
        raise CheckError(f"{path}: chain {current['index']} has no 'end'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# NETLIST
def split_statements(body):
    # Escaped names end at white space, so a plain split on ';' is safe here.
    return [s.strip() for s in body.split(";") if s.strip()]


def read_module(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    text = open(path).read()
    head = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not head:
        raise CheckError(f"no module {top} in {path}")
    end = text.find("endmodule", head.end())
    header_end = text.find(";", head.end())
    ports = {}
    instances = []
    assigns = {}
    for statement in split_statements(text[header_end + 1:end]):
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                ports[plain(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise CheckError(f"{path}: unparsed assignment '{statement}'")
            assigns[plain(match.group(1))] = plain(match.group(2))
        else:
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            instances.append((cell, plain(name), pins))
    return {"ports": ports, "instances": instances, "assigns": assigns, "text": text}


# CELL MODELS
def kit_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set")
    return os.path.join(home, "platforms", "asap7")


def kit_model_files():
    folder = os.path.join(kit_dir(), "verilog", "stdcell")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    files.append(os.path.join(folder, "empty.v"))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no cell models {path}")
    return files


def read_model_ports(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, order, body = match.groups()
            order = [p.strip() for p in (order or "").split(",") if p.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            models[name] = (order, directions)
    return models


def read_ansi_ports(path):
    text = open(path).read()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    directions = {}
    for kind, port in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        directions[port] = kind
    return name, directions


def vt_wrappers(cells, models):
    lines = []
    for cell in sorted(cells):
        match = CELL_RE.match(cell)
        if not match or match.group(2) == "R" or cell in models:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in models:
            raise CheckError(f"no model for {cell} or {base}")
        order, directions = models[base]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {base} inner ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


# LIBERTY FUNCTIONS
class Liberty:
    def __init__(self):
        self.texts = {}
        self.cells = {}
        self.scan_flops = {}

    def text(self, path):
        if path not in self.texts:
            if not os.path.isfile(path):
                raise CheckError(f"no library {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = CELL_RE.match(name)
        if not match:
            raise CheckError(f"{name} is not a library cell")
        vt = VT_TAGS[match.group(2)]
        for group in LIB_GROUPS:
            path = os.path.join(kit_dir(), "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt))
            text = self.text(path)
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            following = text.find("\n  cell (", start + 1)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\((\w+)\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            ff = re.search(r"\bff\s*\((\w+)\s*,\s*(\w+)\)\s*\{[^{}]*next_state\s*:\s*\"([^\"]*)\"", body)
            controls = None
            if ff:
                group = re.search(r"\bff\s*\(\w+\s*,\s*\w+\)\s*\{([^{}]*)", body).group(1)
                controls = tuple(re.search(rf'\b{key}\s*:\s*"([^"]*)"', group)
                                 for key in ("clocked_on", "clear", "preset"))
                controls = tuple(found.group(1) if found else None for found in controls)
            latch = None
            group = re.search(r"\blatch\s*\((\w+)\s*,\s*(\w+)\)\s*\{([^{}]*)", body)
            if group:
                data = re.search(r'data_in\s*:\s*"([^"]*)"', group.group(3))
                enable = re.search(r'enable\s*:\s*"([^"]*)"', group.group(3))
                if data and enable:
                    latch = (group.group(1), group.group(2), data.group(1), enable.group(1))
            self.cells[name] = {"pins": pins, "ff": ff.groups() if ff else None, "controls": controls,
                                "latch": latch}
            return self.cells[name]
        raise CheckError(f"cell {name} is in no {vt} library")

    def scan_twin(self, name):
        # A kit scan flop on the same clock edge with the same asynchronous set and reset
        vt = VT_TAGS[CELL_RE.match(name).group(2)]
        if vt not in self.scan_flops:
            path = os.path.join(kit_dir(), "lib", "NLDM", "asap7sc7p5t_" + SEQ_GROUP.format(vt=vt))
            names = re.findall(r"^\s*cell\s*\((\w+)\)", self.text(path), re.M)
            self.scan_flops[vt] = [cell for cell in names
                                   if self.cell(cell)["ff"] and {"SI", "SE"} <= set(self.cell(cell)["pins"])]
            if not self.scan_flops[vt]:
                raise CheckError(f"no scan flop in {path}")
        wanted = self.cell(name)["controls"]
        return next((cell for cell in self.scan_flops[vt] if self.cell(cell)["controls"] == wanted), None)


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"function '{expression}' names {token}")
        while peek() == "'":
            take()
            value = not value
        return value

    def unary():
        if peek() == "!":
            take()
            return not unary()
        return atom()

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = value != unary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{expression}'")
    return result


def shift_inversion(liberty, cell, pin):
    info = liberty.cell(cell)
    if not info["ff"] or "SI" not in info["pins"] or "SE" not in info["pins"]:
        raise CheckError(f"{cell} is not a scan flop")
    state, inverse, next_state = info["ff"]
    function = info["pins"].get(pin, (None, None))[1]
    if function is None:
        raise CheckError(f"{cell} pin {pin} has no function")
    seen = set()
    for scan_in in (False, True):
        for data in (False, True):
            stored = evaluate(next_state, {"SE": True, "SI": scan_in, "D": data})
            out = evaluate(function, {state: stored, inverse: not stored})
            seen.add((scan_in, out))
    if seen == {(False, True), (True, False)}:
        return True
    if seen == {(False, False), (True, True)}:
        return False
    raise CheckError(f"{cell} pin {pin} does not follow SI under scan_en")


def register_complemented(liberty, cell, pin):
    # Whether pin shows the complement of the value the flop takes from D
    info = liberty.cell(cell)
    state, inverse, next_state = info["ff"]
    from_data = evaluate(next_state, {"SE": False, "SI": False, "D": True})
    if from_data == evaluate(next_state, {"SE": False, "SI": False, "D": False}):
        raise CheckError(f"{cell} does not follow D")
    return evaluate(info["pins"][pin][1], {state: True, inverse: False}) != from_data


def repeater_inversion(liberty, cell, pin):
    info = liberty.cell(cell)
    inputs = [name for name, (direction, _) in info["pins"].items() if direction == "input"]
    function = info["pins"].get(pin, (None, None))[1]
    if info["ff"] or len(inputs) != 1 or function is None:
        raise CheckError(f"{cell} on a scan path is neither a buffer nor an inverter")
    low = evaluate(function, {inputs[0]: False})
    high = evaluate(function, {inputs[0]: True})
    if low == high:
        raise CheckError(f"{cell} output {pin} is constant")
    return inputs[0], low


def latch_inversion(liberty, cell, pin):
    info = liberty.cell(cell)
    if not info["latch"]:
        raise CheckError(f"{cell} is not a latch")
    state, inverse, data, _ = info["latch"]
    function = info["pins"].get(pin, (None, None))[1]
    if function is None or not re.fullmatch(r"\w+", data):
        raise CheckError(f"{cell} pin {pin} does not follow the latch's data input")
    return evaluate(function, {state: False, inverse: True}) is True


def latch_open_low(liberty, cell):
    # The enable is a function of the clock pin alone
    _, _, _, enable = liberty.cell(cell)["latch"]
    names = set(re.findall(r"[A-Za-z_]\w*", enable))
    if len(names) != 1:
        raise CheckError(f"{cell} enable '{enable}' is not a single clock pin")
    clock = names.pop()
    return clock, evaluate(enable, {clock: False}) and not evaluate(enable, {clock: True})


# PATH TRACE
def clock_polarity(net, ports, drivers, cells, liberty):
    # Follow a latch's clock back through the tree to its port, counting inverters
    inversions = 0
    for _ in range(200):
        if ports.get(net, ("",))[0] == "input":
            return net, inversions
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise CheckError(f"clock net {net} has {len(sources)} drivers")
        name, pin = sources[0]
        cell, pins = cells[name]
        source_pin, inverting = repeater_inversion(liberty, cell, pin)
        inversions += inverting
        net = pins.get(source_pin)
    raise CheckError(f"clock net {net} does not reach a port")


def trace_chain(chain, module, liberty, directions, segment=None):
    # Walk back from the chain output to its input, counting inverting stages
    drivers = {}
    cells = {}
    for cell, name, pins in module["instances"]:
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if directions(cell, pin) == "output":
                drivers.setdefault(net, []).append((name, pin))

    problems = []
    found = []
    registers = []  # names, output pin, offset, pin shows the complement
    inversions = 0
    repeaters = 0
    inverters = 0
    net = chain["out"]
    for _ in range(4 * chain["length"] + 100):
        if net == chain["in"]:
            break
        if net in module["assigns"]:
            net = module["assigns"][net]
            continue
        sources = drivers.get(net, [])
        if len(sources) != 1:
            problems.append(f"net {net} has {len(sources)} drivers")
            break
        name, pin = sources[0]
        cell, pins = cells[name]
        index = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if segment and index and not CELL_RE.match(cell):
            # A block's own chain counts as one stage of the walk
            inner = segment(cell, int(index.group(1)))
            if inner["trace"]["problems"]:
                problems.append(f"{name}: {inner['trace']['problems'][0]}")
                break
            found.append(("segment", name, cell, int(index.group(1)), inner["chain"]["length"]))
            inner_total = inner["trace"]["inversions"]
            for names, inner_pin, parity, shown in reversed(inner["trace"]["registers"]):
                registers.append(([name] + names, inner_pin, inversions + inner_total - parity, shown))
            inversions += inner_total
            net = pins.get(f"scan_in[{index.group(1)}]")
        elif liberty.cell(cell)["ff"]:
            shown = register_complemented(liberty, cell, pin)
            registers.append(([name], pin, inversions + shown, shown))
            inversions += shift_inversion(liberty, cell, pin)
            found.append(("flop", name))
            net = pins.get("SI")
        elif liberty.cell(cell)["latch"]:
            inversions += latch_inversion(liberty, cell, pin)
            found.append(("latch", name))
            clock_pin, open_low = latch_open_low(liberty, cell)
            try:
                clock, flips = clock_polarity(pins.get(clock_pin), module["ports"], drivers, cells, liberty)
            except CheckError as error:
                problems.append(f"lockup {name}: {error}")
                break
            if clock != chain["clock"]:
                problems.append(f"lockup {name} is clocked by {clock}, the chain by {chain['clock']}")
            # The chain's flops take data on the rising edge, so the lockup must be open while the clock is low
            if open_low == bool(flips % 2):
                problems.append(f"lockup {name} is open while {clock} is high")
            net = pins.get(liberty.cell(cell)["latch"][2])
        else:
            source_pin, inverting = repeater_inversion(liberty, cell, pin)
            inversions += inverting
            inverters += inverting
            repeaters += 1
            net = pins.get(source_pin)
        if net is None:
            problems.append(f"{name} has no scan input connection")
            break
    else:
        problems.append("path does not end at the chain input")

    found.reverse()
    if not problems and found != chain["stages"]:
        for position, (want, got) in enumerate(zip(chain["stages"], found)):
            if want != got:
                problems.append(f"stage {position}: chain file has {' '.join(map(str, want))}, "
                                f"netlist has {' '.join(map(str, got))}")
                break
        else:
            problems.append(f"netlist path has {len(found)} stages, chain file {len(chain['stages'])}")
    # Each offset counts the inversions from a register's value to the chain
    # output, so the rest lie between the chain input and the register.
    ordered = [(names, pin, inversions - offset, shown) for names, pin, offset, shown in reversed(registers)]
    return {"inversions": inversions, "repeaters": repeaters, "inverters": inverters, "problems": problems,
            "registers": ordered}


def file_polarity(chain, module, liberty, segment=None):
    by_name = {name: (cell, pins) for cell, name, pins in module["instances"]}
    inversions = 0
    for stage in chain["stages"]:
        if stage[0] == "segment":
            if segment is None:
                raise CheckError(f"chain {chain['index']}: no netlist for {stage[1]}")
            inner = segment(stage[2], stage[3])
            inversions += file_polarity(inner["chain"], inner["module"], liberty)
            continue
        if stage[1] not in by_name:
            raise CheckError(f"chain {chain['index']}: no instance {stage[1]} in the netlist")
        cell, pins = by_name[stage[1]]
        if stage[0] == "latch":
            output = next(pin for pin, (direction, _) in liberty.cell(cell)["pins"].items() if direction == "output")
            inversions += latch_inversion(liberty, cell, output)
            continue
        output = next((pin for pin in ("QN", "Q") if pin in pins), None)
        if output is None:
            raise CheckError(f"{stage[1]} has no connected output")
        inversions += shift_inversion(liberty, cell, output)
    return inversions


# SPARES AND FLOP COUNT
def read_spares(path):
    # One line a spare: name, master, group, group centre x y, place x y, orientation, and after a metal-only
    # change 'used' or 'free'
    if not os.path.isfile(path):
        return None
    spares = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) not in (8, 9) or not words[2].isdigit() or words[8:] not in ([], ["used"], ["free"]) \
                or not all(re.fullmatch(r"-?\d+(\.\d+)?", word) for word in words[3:7]):
            raise CheckError(f"{path}:{number}: expected 'name master group cx cy x y orient [used|free]', "
                             f"got '{line.strip()}'")
        name = plain(words[0])
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        spares[name] = (words[1], int(words[2]), words[8:] == ["used"])
    if not spares:
        raise CheckError(f"{path}: no spares")
    return spares


# The kit has no scan flop with an asynchronous set or reset, so the two
# reset synchronizers of each level stay off the chains. No other flop may.
KIT_EXCEPTIONS = ("u_rst_sync/stage*", "u_ring_rst_sync/stage*")


def count_flops(label, module, chains, spare_path, liberty, models):
    spares = read_spares(spare_path)
    chain_of = {flop: chain["index"] for chain in chains for flop in chain["flops"]}
    cells = {name: cell for cell, name, _ in module["instances"]}
    problems = []
    for name, (master, group, _) in sorted((spares or {}).items()):
        if name not in cells:
            problems.append(f"spare {name} of group {group} in {spare_path} is not in the netlist")
        elif cells[name] != master:
            problems.append(f"spare {name} is a {cells[name]} in the netlist, {master} in {spare_path}")

    chained = 0
    exceptions = {}
    unchained = []
    spare_flops = []
    for cell, name, _ in module["instances"]:
        match = CELL_RE.match(cell)
        if not match:
            continue
        model = models.get(f"{match.group(1)}_ASAP7_75t_R")
        if model is None:
            raise CheckError(f"no model for {cell}")
        if not model[0] or not liberty.cell(cell)["ff"]:
            continue
        # A spare flop that a change uses is a functional flop and belongs on a chain.
        if spares and name in spares and not spares[name][2]:
            spare_flops.append(name)
            if name in chain_of:
                problems.append(f"spare flop {name} is on chain {chain_of[name]}")
        elif name in chain_of:
            chained += 1
        elif liberty.scan_twin(cell) is None:
            exceptions.setdefault(match.group(1), []).append(name)
        else:
            unchained.append((name, cell))

    for cell, names in sorted(exceptions.items()):
        for name in sorted(names):
            if not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in KIT_EXCEPTIONS):
                problems.append(f"{label}: {name} ({cell}) has no scan twin and is on no chain, but is not a listed "
                                f"kit exception ({', '.join(KIT_EXCEPTIONS)})")
    excepted = sum(len(names) for names in exceptions.values())
    reasons = "; ".join(f"{cell} without scan twin: {', '.join(sorted(names))}"
                        for cell, names in sorted(exceptions.items()))
    line = f"flops {label}: {chained} on chains, {len(unchained)} on no chain, {excepted} kit exceptions"
    if reasons:
        line += f" ({reasons})"
    if spares is None:
        line += f", no spare list at {spare_path}, a level without spares"
    else:
        off = sum(name not in chain_of for name in spare_flops)
        line += f", {off} spares off the chains"
        if off < len(spare_flops):
            line += f" and {len(spare_flops) - off} on a chain"
        used = sum(spare[2] for spare in spares.values())
        line += f" ({len(spares)} spare cells listed" + (f", {used} used by a change" if used else "") + ")"
    listing = [f"  on no chain: {name} {cell}" for name, cell in sorted(unchained)]
    if unchained:
        problems.append(f"{label}: {len(unchained)} flops on no chain although their cells have a scan twin "
                        f"in the kit, listed under the flop count")
    return line, listing, problems


# STORES
def read_store_shape(path):
    text = open(path).read()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    match = re.search(r"\blogic\s*\[(\d+):0\]\s*mem\s*\[(\d+)\]", text)
    if not match:
        raise CheckError(f"{path} has no array 'mem'")
    width, depth = int(match.group(1)) + 1, int(match.group(2))
    if width > 64:
        raise CheckError(f"{name} words are {width} bits, the bench fills 64")
    return name, {"width": width, "depth": depth}


def hierarchical(names):
    # A netlist name such as u_residual.u_macro is one escaped identifier, so it
    # must end in a space before the next dot.
    parts = [name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} " for name in names]
    return ".".join(["dut"] + parts)


def find_stores(level, module, partitions, shapes):
    # The exit from shift keeps only the lane's stores, which hold their enables in reset too
    stores = []
    for cell, name, _ in module["instances"]:
        if cell in shapes:
            stores.append(([name], cell, level == "zfp_lane"))
        elif cell in partitions:
            stores += [([name, inner], inner_cell, cell == "zfp_lane")
                       for inner_cell, inner, _ in partitions[cell]["module"]["instances"] if inner_cell in shapes]
    return [{"number": number, "label": "/".join(names), "reference": hierarchical(names), "cell": cell,
             "covered": covered, **shapes[cell]} for number, (names, cell, covered) in enumerate(stores)]


# PATTERN
def pattern(length, seed):
    bits = [1] * 20 + [0] * 20
    state = seed & 0xFFFF or 1
    while len(bits) < length:
        feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | feedback) & 0xFFFF
        bits.append(feedback)
    return bits[:length]


def port_reference(name, ports):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", name)
    if not match or match.group(1) not in ports:
        raise CheckError(f"the netlist has no port {name}")
    return match.group(1), match.group(2)


# TESTBENCH
def store_lines(stores, exit_check=False):
    lines = [
        "  // STORES",
        "  function automatic logic [63:0] store_word(int unsigned store, int unsigned address);",
        "    logic [63:0] value;",
        f"    value = (64'(store) << 32 | 64'(address)) ^ 64'h{STORE_SEED:x};",
        "    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;",
        "    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;",
        "    return value ^ (value >> 31);",
        "  endfunction",
        "",
        "  // Load before the first clock edge, by reference into the macro models. The simulator warns that",
        "  // mem has a second writer beside the model's always_ff, which is expected here.",
        "  initial begin",
    ]
    for store in stores:
        lines += [
            f"    for (int address = 0; address < {store['depth']}; address++)",
            f"      {store['reference']}.mem[address] = {store['width']}'(store_word({store['number']}, address));",
        ]
    lines += ["  end", ""]
    if not exit_check:
        return lines + compare_task(stores, "compare_stores", "STORE")
    lines += [f"  logic [63:0] shifted_{store['number']} [{store['depth']}];" for store in stores]
    lines.append("")
    return lines + compare_task(stores, "compare_stores", "STORE", "keep") + compare_task(
        stores, "compare_exit", "EXIT", "count")


def compare_task(stores, name, tag, copy=None):
    # copy is "keep" to keep every word as the shift left it, "count" to count the words changed since
    lines = [f"  task automatic {name};", "    logic [63:0] seen;", "    logic [63:0] want;", "    int checked;",
             "    int changed;"]
    if copy == "count":
        lines.append("    int moved;")
    for store in stores:
        number = store["number"]
        lines += ["    checked = 0;", "    changed = 0;"]
        if copy == "count":
            lines.append("    moved = 0;")
        lines += [
            f"    for (int address = 0; address < {store['depth']}; address++) begin",
            f"      seen = 64'({store['reference']}.mem[address]);",
            f"      want = 64'({store['width']}'(store_word({number}, address)));",
            "      checked++;",
        ]
        if copy == "keep":
            lines.append(f"      shifted_{number}[address] = seen;")
        elif copy == "count":
            lines.append(f"      if (seen !== shifted_{number}[address]) moved++;")
        lines += [
            "      if (seen !== want) begin",
            "        if (changed < 3)",
            f"          $display(\"{tag} MISMATCH {store['label']} address %0d expected %h seen %h\", address, want, "
            "seen);",
            "        changed++;",
            "      end",
            "    end",
        ]
        if copy == "count":
            lines.append(f"    $display(\"{tag} RESULT {number} words %0d changed %0d moved %0d\", checked, changed, "
                         "moved);")
        else:
            lines.append(f"    $display(\"{tag} RESULT {number} words %0d changed %0d\", checked, changed);")
    return lines + ["  endtask", ""]


def write_testbench(path, level, module, chains, patterns, expected, stores, exit_plan=None):
    ports = module["ports"]
    for port in HELD_HIGH:
        if port not in ports:
            raise CheckError(f"{level} has no port {port}")
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if clock not in ports:
            raise CheckError(f"{level} has no clock port {clock}")

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append("  // PORTS")
    for name, (direction, msb, lsb) in ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  logic{width} {name};")
    lines.append("")
    lines.append("  // HELD INPUTS")
    lines.append("  initial begin")
    for name, (direction, msb, lsb) in ports.items():
        if direction != "input" or name in clocks:
            continue
        lines.append(f"    {name} = {'1' if name in HELD_HIGH else '0'};")
    lines.append("  end")
    lines.append("")
    lines.append("  // CLOCKS")
    for number, clock in enumerate(clocks):
        delay = f"#{RING_CLOCK_OFFSET_NS * number}; " if number else ""
        lines.append(f"  initial begin {clock} = 0; {delay}forever #{PERIOD_NS // 2} {clock} = ~{clock}; end")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")

    lines.append("  // Macro inputs follow the shifted data, so the macro models' collision checks are off.")
    lines.append("  initial $assertoff(0, dut);")
    lines.append("")
    lines += store_lines(stores, exit_plan is not None)
    lines.append("  // SHIFT")
    longest = max(len(patterns[chain["index"]]) + chain["length"] for chain in chains)
    for chain in chains:
        index = chain["index"]
        count = len(patterns[index])
        cycles = count + chain["length"]
        bits = list(patterns[index])
        lead = []
        if exit_plan is not None:
            bits += exit_plan["tails"][index]
        if exit_plan is not None and longest > cycles:
            # Every chain ends on the same edge, so its fill is still in place when scan_en falls
            lead = [f"    repeat ({longest - cycles}) begin @(posedge {chain['clock']}); "
                    f"@(negedge {chain['clock']}); end"]
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        invert = expected[index] % 2
        port_in = chain["in"]
        port_out = chain["out"]
        lines += [
            f"  localparam bit [{len(bits) - 1}:0] PATTERN_{index} = {len(bits)}'h{value:x};",
            f"  int errors_{index} = 0;",
            f"  int checked_{index} = 0;",
            f"  bit done_{index} = 0;",
            "  initial begin",
            "    logic observed;",
            f"    {port_in} = 0;",
            "    #1;",
            *lead,
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      observed = {port_out};",
            f"      if (cycle >= {chain['length']}) begin",
            "        logic want;",
            f"        want = PATTERN_{index}[cycle - {chain['length']}] ^ 1'b{invert};",
            f"        checked_{index}++;",
            "        if (observed !== want) begin",
            f"          if (errors_{index} < 5)",
            f"            $display(\"SCAN MISMATCH chain {index} cycle %0d: {port_out} = %b, expected %b\", "
            "cycle, observed, want);",
            f"          errors_{index}++;",
            "        end",
            "      end",
            f"      {port_in} = cycle < {len(bits)} ? PATTERN_{index}[cycle] : 1'b0;",
            f"      @(posedge {chain['clock']});",
            f"      @(negedge {chain['clock']});",
            "    end",
            f"    $display(\"SCAN RESULT chain {index} checked %0d errors %0d\", checked_{index}, errors_{index});",
            f"    done_{index} = 1;",
            "  end",
            "",
        ]
    finished = " && ".join(f"done_{chain['index']}" for chain in chains)
    if exit_plan is None:
        lines += ["  initial begin", f"    wait ({finished});", "    compare_stores();", "    $display(\"SCAN DONE\");",
                  "    $finish;", "  end", "", "endmodule", ""]
    else:
        lines += exit_lines(exit_plan["registers"], clocks, finished)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def exit_lines(registers, clocks, finished):
    lines = ["  // EXIT", "  task automatic check_fill;", "    int wrong;", "    string first;", "    wrong = 0;",
             "    first = \"none\";"]
    for names, pin, shown in registers:
        lines.append(f"    if ({hierarchical(names)}.{pin} !== 1'b{int(not shown)}) begin wrong++; "
                     f"if (wrong == 1) first = \"{'/'.join(names)}\"; end")
    lines += [f"    $display(\"EXIT FILL registers {len(registers)} wrong %0d first %s\", wrong, first);",
              "  endtask", ""]
    lines += [
        "  initial begin",
        f"    wait ({finished});",
        "    compare_stores();",
        "    check_fill();",
        "    rst_n = 0;",
        "    ring_rst_n = 0;",
        "    #1;",
        "    scan_en = 0;",
        "    fork",
        *[f"      repeat ({EXIT_EDGES}) @(posedge {clock});" for clock in clocks],
        "    join",
        "    #1;",
        "    compare_exit();",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return lines


# SIMULATION
def simulate(work, top, cell_list, design_list, timeout):
    script = os.path.join(ROOT, "tools", "scan_sim.sh")
    if not os.access(script, os.X_OK):
        raise CheckError(f"{script} is missing or not executable")
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen([script, work, top, cell_list, design_list], stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation timed out after {timeout} s, see {log_path}")
    return status, open(log_path, errors="replace").read(), log_path


def report_exit(level, stores, exit_plan, log, simulator_failed):
    failed = simulator_failed
    fill = re.findall(r"^EXIT FILL registers (\d+) wrong (\d+) first (\S+)$", log, re.M)
    if len(fill) != 1:
        print(f"exit {level}: FAIL (no fill check from the simulator)")
        failed = True
    else:
        registers, wrong, first = int(fill[0][0]), int(fill[0][1]), fill[0][2]
        verdict = "PASS" if not wrong and registers == len(exit_plan["registers"]) else "FAIL"
        detail = f" (first {first})" if wrong else ""
        print(f"exit {level}: {registers - wrong} of {registers} chain registers at 1 when scan_en fell "
              f"{verdict}{detail}")
        failed = failed or verdict == "FAIL"

    found = {}
    for match in re.finditer(r"^EXIT RESULT (\d+) words (\d+) changed (\d+) moved (\d+)$", log, re.M):
        found.setdefault(int(match.group(1)), []).append(tuple(int(group) for group in match.groups()[1:]))
    totals = {True: [0, 0, 0], False: [0, 0, 0]}
    for store in stores:
        results = found.get(store["number"], [])
        words, changed, moved = results[0] if len(results) == 1 else (0, None, None)
        note = None
        if changed is None:
            note = f"{len(results)} results from the simulator"
        elif words != store["depth"]:
            note = f"{words} of {store['depth']} words checked"
        elif changed and store["covered"]:
            note = f"{changed} of {words} words changed"
        if note or simulator_failed:
            verdict = "FAIL"
        else:
            verdict = "PASS" if store["covered"] else "not covered"
        count = "-" if changed is None else f"{changed} ({moved} since the shift)"
        print(f"exit {level} {store['label']} {store['cell']} words {words} changed {count} "
              f"{verdict}{f' ({note})' if note else ''}")
        failed = failed or verdict == "FAIL"
        total = totals[store["covered"]]
        total[0] += 1
        total[1] += words
        total[2] += changed or 0
    for covered, name in ((True, "covered"), (False, "not covered")):
        macros, words, changed = totals[covered]
        if macros:
            print(f"exit {level}: {macros} macros {name}, {words} words checked, {changed} changed")
    for line in re.findall(r"^EXIT MISMATCH.*$", log, re.M)[:SHOWN_MISMATCHES]:
        print("  " + line)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Count the flops on no scan chain, shift a pattern through every "
                                                 "chain of a placed netlist and check that no macro word changes.")
    parser.add_argument("level", choices=("zfp_lane", "zfp_coord", "zfp_top"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--netlist", help="netlist to simulate (default build/LEVEL/3_place.v)")
    parser.add_argument("--chains", help="chain file (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--spares", help="spare list (default reports/spares.txt beside the netlist, none for a "
                                         "level without spares)")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="PARTITION=FILE",
                        help="a partition's netlist for zfp_top (default the file of the same name in "
                             "build/PARTITION)")
    parser.add_argument("--work", help="folder for the bench (default build/scan/LEVEL)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--exit", action="store_true",
                        help="end the shift as a scan dump does, with every chain register left at 1: rst_n and "
                             "ring_rst_n low, then scan_en low for three edges of each clock, and compare every word "
                             "again")
    args = parser.parse_args()

    level = args.level
    netlist = args.netlist or os.path.join(args.build, level, "3_place.v")
    chain_file = args.chains or os.path.join(args.build, level, "scan_chains.txt")
    spare_file = args.spares or os.path.join(os.path.dirname(netlist) or ".", "reports", "spares.txt")
    work = args.work or os.path.join(args.build, "scan", level)
    start = time.time()
    coverage = []
    try:
        if args.spares and not os.path.isfile(args.spares):
            raise CheckError(f"no spare list {args.spares}")
        chains = read_chains(chain_file)
        module = read_module(netlist, level)
        os.makedirs(work, exist_ok=True)

        # Cell, macro and partition models
        kit_files = kit_model_files()
        models = read_model_ports(kit_files)
        macro_files = [os.path.join(ROOT, "rtl", "macro_models", name) for name in MACRO_MODELS]
        for path in macro_files:
            if not os.path.isfile(path):
                raise CheckError(f"no macro model {path}")
        block_ports = {}
        shapes = {}
        for path in macro_files:
            name, directions = read_ansi_ports(path)
            block_ports[name] = directions
            name, shape = read_store_shape(path)
            shapes[name] = shape
        design_files = list(macro_files)
        used = {cell for cell, _, _ in module["instances"]}
        # The partitions go in as their own netlists, so the shift runs through their chains.
        partitions = {}
        if level == "zfp_top":
            chosen = dict(item.split("=", 1) for item in args.partition_netlist)
            for partition in PARTITIONS:
                path = chosen.get(partition, os.path.join(args.build, partition, os.path.basename(netlist)))
                inner = read_module(path, partition)
                partitions[partition] = {
                    "module": inner,
                    "spares": os.path.join(os.path.dirname(path) or ".", "reports", "spares.txt"),
                    "chains": {chain["index"]: chain for chain in
                               read_chains(os.path.join(args.build, partition, "scan_chains.txt"))},
                }
                design_files.append(os.path.abspath(path))
                block_ports[partition] = {name: direction for name, (direction, _, _) in inner["ports"].items()}
                used |= {cell for cell, _, _ in inner["instances"]}
        wrapper_path = os.path.join(work, "vt_cells.v")
        with open(wrapper_path, "w") as handle:
            handle.write(vt_wrappers(used, models))
        design_files.append(wrapper_path)

        def directions(cell, pin):
            base = pin.split("[")[0]
            if cell in block_ports:
                return block_ports[cell].get(base)
            match = CELL_RE.match(cell)
            if match:
                model = models.get(f"{match.group(1)}_ASAP7_75t_R")
                if model:
                    return model[1].get(base)
            return None

        unknown = sorted(cell for cell in used if cell not in block_ports and not CELL_RE.match(cell))
        if unknown:
            raise CheckError(f"no model for {', '.join(unknown)}")

        # Every functional flop on a chain, bar the kit's exceptions and the spares
        liberty = Liberty()
        counted = [(level, module, chains, spare_file)]
        counted += [(f"{partition} in {level}", inner["module"], list(inner["chains"].values()), inner["spares"])
                    for partition, inner in partitions.items()]
        for label, counted_module, counted_chains, counted_spares in counted:
            line, listing, problems = count_flops(label, counted_module, counted_chains, counted_spares, liberty,
                                                  models)
            print(line)
            for entry in listing:
                print(entry)
            coverage += problems
        chained = [flop for chain in chains for flop in chain["flops"]]
        repeated = len(chained) - len(set(chained))
        if repeated:
            coverage.append(f"{repeated} flops listed twice")
        for chain in chains:
            passed = sorted(stage[1] for stage in chain["stages"] if stage[0] == "segment")
            wanted = sorted(name for cell, name, _ in module["instances"] if cell in partitions)
            if passed != wanted:
                coverage.append(f"chain {chain['index']} passes {passed or 'no partition'}, the partitions are "
                                f"{wanted}")

        # Polarity of every chain
        expected = {}
        traces = {}
        segments = {}

        def segment(partition, index):
            if partition not in partitions or index not in partitions[partition]["chains"]:
                raise CheckError(f"no chain {index} of {partition}")
            if (partition, index) not in segments:
                inner = partitions[partition]
                chain = inner["chains"][index]
                segments[partition, index] = {
                    "chain": chain, "module": inner["module"],
                    "trace": trace_chain(chain, inner["module"], liberty, directions)}
            return segments[partition, index]

        for chain in chains:
            port_reference(chain["in"], module["ports"])
            port_reference(chain["out"], module["ports"])
            trace = trace_chain(chain, module, liberty, directions, segment)
            traces[chain["index"]] = trace
            if trace["problems"]:
                expected[chain["index"]] = file_polarity(chain, module, liberty, segment)
            else:
                expected[chain["index"]] = trace["inversions"]

        patterns = {chain["index"]: pattern(chain["length"] + EXTRA_BITS, 0xACE1 + 977 * chain["index"])
                    for chain in chains}
        stores = find_stores(level, module, partitions, shapes)
        if len(stores) != STORE_COUNTS[level]:
            coverage.append(f"{len(stores)} macros found, {level} holds {STORE_COUNTS[level]}")

        exit_plan = None
        if args.exit:
            exit_plan = {"tails": {}, "registers": []}
            for chain in chains:
                registers = traces[chain["index"]]["registers"]
                if traces[chain["index"]]["problems"] or len(registers) != chain["length"]:
                    coverage.append(f"chain {chain['index']}: no fill for the exit, the registers' polarity is "
                                    f"unknown")
                    exit_plan["tails"][chain["index"]] = [0] * chain["length"]
                    continue
                # The last bit shifted in lands in the register next to the input
                exit_plan["tails"][chain["index"]] = [1 ^ parity % 2 for _, _, parity, _ in reversed(registers)]
                exit_plan["registers"] += [(names, pin, shown) for names, pin, _, shown in registers]

        bench = os.path.join(work, "scan_tb.sv")
        write_testbench(bench, level, module, chains, patterns, expected, stores, exit_plan)
        design_files += [os.path.abspath(netlist), bench]

        cell_list = os.path.join(work, "cells.f")
        design_list = os.path.join(work, "design.f")
        with open(cell_list, "w") as handle:
            handle.write("\n".join(kit_files) + "\n")
        with open(design_list, "w") as handle:
            handle.write("\n".join(design_files) + "\n")

        status, log, log_path = simulate(work, "scan_tb", cell_list, design_list, args.timeout)
    except CheckError as error:
        for problem in coverage:
            print(f"scan {level}: FAIL ({problem})")
        print(f"scan {level}: FAIL ({error})")
        return 1

    results = {int(m.group(1)): (int(m.group(2)), int(m.group(3)))
               for m in re.finditer(r"SCAN RESULT chain (\d+) checked (\d+) errors (\d+)", log)}
    simulator_failed = status != 0 or "SCAN DONE" not in log
    failed = simulator_failed or bool(coverage)
    for problem in coverage:
        print(f"scan {level}: FAIL ({problem})")
    if simulator_failed:
        print(f"scan {level}: simulator exit {status}, {'finished' if 'SCAN DONE' in log else 'no SCAN DONE'}, "
              f"see {log_path}")
    for chain in chains:
        index = chain["index"]
        trace = traces[index]
        checked, errors = results.get(index, (0, None))
        notes = list(trace["problems"])
        if errors is None:
            notes.append("no result from the simulator")
        elif errors:
            notes.append(f"{errors} of {checked} bits wrong")
        elif checked != chain["length"] + EXTRA_BITS:
            notes.append(f"{checked} bits checked")
        polarity = "inverted" if expected[index] % 2 else "true"
        verdict = "FAIL" if notes or simulator_failed else "PASS"
        detail = f" ({'; '.join(notes)})" if notes else ""
        print(f"scan {level} chain {index} {chain['clock']} length {chain['length']} "
              f"inversions {expected[index]} (inverters {trace['inverters']} of {trace['repeaters']} repeaters) "
              f"output {polarity} {verdict}{detail}")
        failed = failed or verdict == "FAIL"
    for line in re.findall(r"^SCAN MISMATCH.*$", log, re.M)[:10]:
        print("  " + line)

    # Stores after the shift
    store_results = {}
    for match in re.finditer(r"^STORE RESULT (\d+) words (\d+) changed (\d+)$", log, re.M):
        store_results.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
    checked_words = 0
    changed_words = 0
    for store in stores:
        results = store_results.get(store["number"], [])
        words, changed = results[0] if len(results) == 1 else (0, None)
        checked_words += words
        changed_words += changed or 0
        if changed is None:
            note = f"{len(results)} results from the simulator"
        elif words != store["depth"]:
            note = f"{words} of {store['depth']} words checked"
        elif changed:
            note = f"{changed} of {words} words changed"
        else:
            note = None
        verdict = "FAIL" if note or simulator_failed else "PASS"
        print(f"store {level} {store['label']} {store['cell']} words {words} changed "
              f"{'-' if changed is None else changed} {verdict}{f' ({note})' if note else ''}")
        failed = failed or verdict == "FAIL"
    total_depth = sum(store["depth"] for store in stores)
    if len(store_results) != len(stores) or checked_words != total_depth:
        print(f"scan {level}: FAIL ({len(store_results)} store results for {len(stores)} macros, "
              f"{checked_words} words checked of {total_depth})")
        failed = True
    print(f"store {level}: {len(stores)} macros, {checked_words} words checked, {changed_words} changed")
    for line in re.findall(r"^STORE MISMATCH.*$", log, re.M)[:SHOWN_MISMATCHES]:
        print("  " + line)
    if args.exit:
        failed = report_exit(level, stores, exit_plan, log, simulator_failed) or failed
    print(f"scan {level}: {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
