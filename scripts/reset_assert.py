#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

RESETS = ["rst_core_n", "rst_link_n"]
SCAN_TIES = ["scan_mode", "scan_en"]
SYNCHRONIZERS = ["sync_bit", "reset_sync"]

# Flop types and their control pins
FLOPS = {
    "$dff": [], "$dffe": ["EN"],
    "$sdff": ["SRST"], "$sdffe": ["SRST", "EN"], "$sdffce": ["SRST", "EN"],
    "$adff": ["ARST"], "$adffe": ["ARST", "EN"],
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
WHOLE = {
    "$add", "$sub", "$mul", "$neg", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$pmux", "$demux", "$bmux",
}
IGNORED = {"$scopeinfo"}


def elaborate(design, out, replace, models):
    files = list(design["files"])
    for swap in replace:
        original, copy = swap.split("=", 1)
        if original not in files:
            raise SystemExit(f"FAIL reset assertion: {original} is not in the design's files")
        files[files.index(original)] = copy
    top = design["top"]
    boxes = " ".join(f"--blackboxed-module {name}" for name in design["macros"] if name != "voq_port")
    ports = " ".join(f"{top}/{name}" for name in SCAN_TIES)
    ties = "\n".join(f"connect -set {name} 1'b0" for name in SCAN_TIES)
    marks = " ".join(f"{name}$*" for name in SYNCHRONIZERS)
    script = f"""read_slang --top {top} --keep-hierarchy --ignore-assertions {boxes} {' '.join(models + files)}
hierarchy -top {top}
proc
delete -port {ports}
cd {top}
{ties}
cd ..
setattr -set reset_synchronizer 1 {marks}
setattr -mod -unset keep_hierarchy *
flatten
check -assert
opt
memory_collect
memory_map
opt
opt_dff
opt_clean
stat
write_json {out}/{top}.json
"""
    with open(f"{out}/elaborate.ys", "w") as handle:
        handle.write(script)
    status = subprocess.run(["yosys", "-q", "-l", f"{out}/yosys.log", f"{out}/elaborate.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"FAIL reset assertion {top}: yosys exited with {status}, log in {out}/yosys.log")
    with open(f"{out}/{top}.json") as handle:
        return json.load(handle)["modules"][top]


class Netlist:
    def __init__(self, module, macros):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.consumers = defaultdict(list)
        self.driver = {}
        self.flops = []
        self.macros = []
        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind in FLOPS:
                self.flops.append(name)
            elif kind in macros:
                self.macros.append(name)
            elif kind not in BITWISE and kind not in WHOLE:
                unknown.add(kind)
                continue
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = name
                    else:
                        self.consumers[bit].append(name)
        if unknown:
            raise SystemExit(f"FAIL reset assertion: unparsed cell types {sorted(unknown)}")
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.scopes = {cell["attributes"].get("hdlname", "").replace(" ", "."):
                       cell["attributes"].get("module_src", "").split(":")[0]
                       for cell in self.cells.values() if cell["type"] == "$scopeinfo"}
        self.fanins = {}

    def fanin(self, name):
        """Output bit to the input bits that reach it, for a combinational cell."""
        if name in self.fanins:
            return self.fanins[name]
        cell = self.cells[name]
        pins = cell["connections"]
        result = {}
        if cell["type"] in BITWISE:
            signed = int(cell["parameters"].get("A_SIGNED", "0"), 2) == 1
            for index, bit in enumerate(pins["Y"]):
                sources = []
                for pin in ("A", "B"):
                    bits = pins.get(pin, [])
                    if index < len(bits):
                        sources.append(bits[index])
                    elif bits and signed:
                        sources.append(bits[-1])
                if "S" in pins:
                    sources.append(pins["S"][index] if cell["type"] == "$bwmux" else pins["S"][0])
                result[bit] = sources
        else:
            inputs = [bit for pin, bits in pins.items()
                      if cell["port_directions"][pin] == "input" for bit in bits]
            for pin, bits in pins.items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        result[bit] = inputs
        self.fanins[name] = result
        return result

    def best_name(self, bit, source=None):
        candidates = self.names.get(bit)
        if not candidates:
            return f"net {bit}"
        if source:
            own = [name for name in candidates
                   if self.scopes.get(re.sub(r"\.?[^.]*$", "", name)) == source]
            if own:
                return min(own, key=len)
        return min(candidates, key=lambda name: (name.count("."), len(name)))


def word(name):
    return re.sub(r"\[\d+\]$", "", name)


def choose(select, when_true, when_false):
    if select == "1":
        return when_true
    if select == "0":
        return when_false
    return when_true if when_true == when_false else None


def any_true(values):
    if "1" in values:
        return "1"
    return "0" if all(value == "0" for value in values) else None


def all_true(values):
    if "0" in values:
        return "0"
    return "1" if all(value == "1" for value in values) else None


def invert(value):
    return {"0": "1", "1": "0"}.get(value)


def evaluate(cell, known):
    """Output bits that the known input bits decide. Arithmetic and shifts stay unknown."""
    kind = cell["type"]
    pins = cell["connections"]
    outputs = pins.get("Y", [])

    def value(bit):
        return bit if bit in ("0", "1") else known.get(bit)

    def extended(pin, width):
        bits = pins[pin]
        signed = int(cell["parameters"].get(pin + "_SIGNED", "0"), 2) == 1
        return [value(bits[index]) if index < len(bits) else (value(bits[-1]) if signed else "0")
                for index in range(width)]

    def single(out):
        return {bit: (out if index == 0 else "0") for index, bit in enumerate(outputs)}

    if kind in BITWISE:
        width = len(outputs)
        a = extended("A", width)
        b = extended("B", width) if "B" in pins else [None] * width
        result = {}
        for index, bit in enumerate(outputs):
            if kind in ("$pos", "$buf"):
                result[bit] = a[index]
            elif kind == "$not":
                result[bit] = invert(a[index])
            elif kind == "$and":
                result[bit] = all_true([a[index], b[index]])
            elif kind == "$or":
                result[bit] = any_true([a[index], b[index]])
            elif kind in ("$xor", "$xnor"):
                same = None if None in (a[index], b[index]) else a[index] == b[index]
                result[bit] = None if same is None else ("1" if same == (kind == "$xnor") else "0")
            else:
                select = value(pins["S"][index] if kind == "$bwmux" else pins["S"][0])
                result[bit] = choose(select, b[index], a[index])
        return result
    if kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or"):
        a = any_true([value(bit) for bit in pins["A"]])
        b = any_true([value(bit) for bit in pins["B"]]) if "B" in pins else None
        out = {"$logic_not": invert(a), "$logic_and": all_true([a, b]),
               "$logic_or": any_true([a, b])}.get(kind, a)
        return single(out)
    if kind == "$reduce_and":
        return single(all_true([value(bit) for bit in pins["A"]]))
    if kind in ("$eq", "$ne"):
        width = max(len(pins["A"]), len(pins["B"]))
        pairs = list(zip(extended("A", width), extended("B", width)))
        if any(None not in pair and pair[0] != pair[1] for pair in pairs):
            equal = "0"
        elif all(None not in pair and pair[0] == pair[1] for pair in pairs):
            equal = "1"
        else:
            equal = None
        return single(equal if kind == "$eq" else invert(equal))
    if kind == "$pmux":
        width = len(outputs)
        selects = [value(bit) for bit in pins["S"]]
        words = [pins["B"][index * width:(index + 1) * width] for index in range(len(selects))]
        if selects.count("1") > 1:
            return {}
        if "1" in selects and None not in selects:
            live = [words[selects.index("1")]]
        else:
            live = [word for word, select in zip(words, selects) if select != "0"]
            live += [] if "1" in selects else [pins["A"]]
        result = {}
        for position, bit in enumerate(outputs):
            values = {value(candidate[position]) for candidate in live}
            result[bit] = values.pop() if len(values) == 1 else None
        return result
    return {}


def flop_next(cell, index, known):
    """The flop bit's next value from the known values at its pins, or None."""
    pins = cell["connections"]
    parameters = cell["parameters"]

    def value(bit):
        return bit if bit in ("0", "1") else known.get(bit)

    def active(pin):
        state = value(pins[pin][0])
        return None if state is None else ("1" if state == parameters[pin + "_POLARITY"][-1] else "0")

    def constant(name):
        return parameters[name][-1 - index]

    d = value(pins["D"][index])
    q = value(pins["Q"][index])
    enable = active("EN") if "EN" in pins else "1"
    if cell["type"] == "$sdffce":
        state = choose(enable, choose(active("SRST"), constant("SRST_VALUE"), d), q)
    else:
        state = choose(enable, d, q)
        if "SRST" in pins:
            state = choose(active("SRST"), constant("SRST_VALUE"), state)
    if "ARST" in pins:
        state = choose(active("ARST"), constant("ARST_VALUE"), state)
    return state


def reset_stages(netlist):
    """Synchronizer stages, flops fed by reset logic alone, which only delay a reset, and
    the nets of that reset logic."""
    cells = netlist.cells
    stages = {name for name in netlist.flops if "reset_synchronizer" in cells[name]["attributes"]}
    pure = {bit for reset in RESETS for bit in netlist.ports[reset]["bits"]}
    changed = True
    while changed:
        changed = False
        for name in netlist.flops:
            if name in stages:
                pure.update(bit for bit in cells[name]["connections"]["Q"])
                continue
            pins = cells[name]["connections"]
            inputs = [bit for pin in ["D"] + FLOPS[cells[name]["type"]] for bit in pins[pin]]
            if all(bit in pure or bit in ("0", "1") for bit in inputs):
                stages.add(name)
                changed = True
        for name, cell in cells.items():
            if cell["type"] not in BITWISE and cell["type"] not in WHOLE:
                continue
            for out, sources in netlist.fanin(name).items():
                if out not in pure and all(bit in pure or bit in ("0", "1") for bit in sources):
                    pure.add(out)
                    changed = True
    return stages, pure


def hold(netlist, stages, reset):
    """Net values while one raw reset is held asserted and every other input, and every
    register but the reset stages, is unknown."""
    cells = netlist.cells
    known = {bit: "0" for bit in netlist.ports[reset]["bits"]}
    pending = deque(known)
    while pending:
        bit = pending.popleft()
        for name in netlist.consumers[bit]:
            cell = cells[name]
            if name in stages:
                outputs = {q: flop_next(cell, index, known)
                           for index, q in enumerate(cell["connections"]["Q"])}
            elif cell["type"] in BITWISE or cell["type"] in WHOLE:
                outputs = evaluate(cell, known)
            else:
                continue
            for out, state in outputs.items():
                if state is not None and known.get(out) != state:
                    known[out] = state
                    pending.append(out)
    return known


def analyse(netlist, level):
    for reset in RESETS:
        if reset not in netlist.ports:
            raise SystemExit(f"FAIL reset assertion {level}: no input {reset}")
    family_bit = {reset: 1 << index for index, reset in enumerate(RESETS)}
    cells = netlist.cells

    # ASSERTION FAMILIES
    # Forward through logic, and from a flop's ARST to its Q.
    reach = defaultdict(int)
    queue = deque()
    for reset in RESETS:
        for bit in netlist.ports[reset]["bits"]:
            reach[bit] |= family_bit[reset]
            queue.append(bit)
    while queue:
        bit = queue.popleft()
        for name in netlist.consumers[bit]:
            cell = cells[name]
            if cell["type"] in FLOPS:
                targets = cell["connections"]["Q"] if bit in cell["connections"].get("ARST", []) else []
            elif name in netlist.macros:
                targets = []
            else:
                targets = [out for out, sources in netlist.fanin(name).items() if bit in sources]
            for out in targets:
                if reach[out] | reach[bit] != reach[out]:
                    reach[out] |= reach[bit]
                    queue.append(out)

    # CLEARED BY
    # A register is cleared by a reset that drives its own SRST or ARST while the raw
    # reset is held, or that settles its next value through logic that mixes the reset
    # with data, as a reset folded into the data does. A register with a reset pin of
    # its own that takes another reset as its whole data is not cleared by that one.
    stages, pure = reset_stages(netlist)
    held = {reset: hold(netlist, stages, reset) for reset in RESETS}

    def cleared_by(cell, index, reset):
        known = held[reset]
        pins = cell["connections"]
        controls = [pin for pin in ("SRST", "ARST") if pin in pins]
        for pin in controls:
            state = known.get(pins[pin][0]) if isinstance(pins[pin][0], int) else pins[pin][0]
            if state == cell["parameters"][pin + "_POLARITY"][-1]:
                return True
        if controls and pins["D"][index] in pure:
            return False
        return flop_next(cell, index, known) is not None

    def arrival(bits, reset):
        """First reset net, walking back from the register along the reset's assertion."""
        bits = [bit for bit in bits if reach[bit] & family_bit[reset]]
        seen = set(bits)
        pending = deque(bits)
        unnamed = None
        while pending:
            bit = pending.popleft()
            if bit in pure and bit in netlist.names:
                return netlist.best_name(bit)
            if bit in pure and unnamed is None:
                unnamed = netlist.best_name(bit)
            driver = netlist.driver.get(bit)
            if driver is None or cells[driver]["type"] in FLOPS or driver in netlist.macros:
                continue
            for source in netlist.fanin(driver).get(bit, []):
                if isinstance(source, int) and reach[source] & family_bit[reset] and source not in seen:
                    seen.add(source)
                    pending.append(source)
        return unnamed or "logic alone"

    # REGISTERS
    counts = defaultdict(int)
    violations = defaultdict(int)
    cleared_families = 0
    clocks = {bit for flop in netlist.flops for bit in cells[flop]["connections"]["CLK"]}
    for name in netlist.flops + netlist.macros:
        cell = cells[name]
        pins = cell["connections"]
        if name in netlist.macros:
            data = [bit for pin, bits in pins.items() if cell["port_directions"][pin] == "input"
                    and not set(bits) <= clocks for bit in bits]
            entries = [(name, data, None)]
            counts["macros"] += 1
        elif "reset_synchronizer" in cell["attributes"]:
            counts["exempt"] += len(pins["Q"])
            continue
        else:
            source = cell["attributes"].get("src", "").split(":")[0]
            controls = [bit for pin in FLOPS[cell["type"]] for bit in pins[pin]]
            entries = [(netlist.best_name(q, source), [d] + controls, index)
                       for index, (q, d) in enumerate(zip(pins["Q"], pins["D"]))]
            counts["bits"] += len(entries)
        for register, bits, index in entries:
            cleared = 0
            for reset in RESETS:
                if index is not None and cleared_by(cell, index, reset):
                    cleared |= family_bit[reset]
            cleared_families |= cleared
            arriving = 0
            for bit in bits:
                if isinstance(bit, int):
                    arriving |= reach[bit]
            counts["reached"] += arriving != 0
            counts["uncleared"] += (arriving & ~cleared) != 0
            for reset in RESETS:
                if arriving & ~cleared & family_bit[reset]:
                    via = arrival([bit for bit in bits if isinstance(bit, int)], reset)
                    violations[(word(register), reset, word(via))] += 1

    # REPORT
    print(f"reset assertion {level}: {counts['exempt']} synchronizer stage bits exempt "
          f"({', '.join(SYNCHRONIZERS)}), because their first stage takes a reset or a "
          f"crossing as data by design")
    for (register, reset, via), bits in sorted(violations.items()):
        print(f"VIOLATION {level} {register} ({bits} bits): {reset} arrives through {via}")
    missing = [reset for reset in RESETS if not cleared_families & family_bit[reset]]
    for reset in missing:
        print(f"ERROR: {level}: {reset} clears no register, so the netlist has lost it")
    figures = (f"{counts['bits']} register bits and {counts['macros']} macros, "
               f"{counts['reached']} reached by a reset's assertion")
    if violations or missing:
        print(f"FAIL reset assertion {level}: {figures}, {counts['uncleared']} of them not cleared by it")
        return 1
    print(f"PASS reset assertion {level}: {figures}, all cleared by it")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    args = parser.parse_args()
    start = time.time()
    with open(args.design) as handle:
        design = json.load(handle)
    module = elaborate(design, args.out, args.replace, args.models)
    status = analyse(Netlist(module, set(design["macros"])), design["top"])
    print(f"reset assertion {design['top']}: {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
