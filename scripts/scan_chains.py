#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402


class ChainError(Exception):
    pass


# NETLIST READING
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def bit_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Module:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}        # port name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # instance name -> (cell, {pin: [bit, ...] msb first})
        self.aliases = []      # (target bit, source bit) of each assign
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        if len(modules) != 1:
            raise ChainError(f"{path}: expected one module, found {len(modules)}")
        self.name = modules[0]
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = bit_name(name)
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
                continue
            assign = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
            if assign:
                targets = self.bits(assign.group(1))
                sources = self.bits(assign.group(2))
                if len(targets) != len(sources) or any(not re.fullmatch(r"[^\s{}()~&|^+-]+", bit)
                                                       for bit in targets + sources):
                    raise ChainError(f"{path}: assign statement not read: {statement[:80]}")
                self.aliases += list(zip(targets, sources))
                continue
            match = cell_models.INSTANCE.match(statement)
            if not match:
                raise ChainError(f"{path}: unparsed statement: {statement[:80]}")
            cell, instance, connections = match.groups()
            pins = {}
            for pin, expression in PIN.findall(connections):
                pins[pin] = self.bits(expression)
            if len(pins) != len(PIN_START.findall(connections)):
                raise ChainError(f"{path}: unparsed connections of {instance}")
            self.instances[bit_name(instance)] = (cell, pins)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            items = [item for item in re.split(r",\s*(?![^\[]*\])", expression[1:-1])]
            bits = []
            for item in items:
                bits += self.bits(item)
            return bits
        if re.match(r"\d+'[bh]", expression):
            return ["'" + expression]
        name = bit_name(expression)
        if name in self.widths and not expression.startswith("\\"):
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Connectivity:
    """Drivers of every net bit of one module, with the pin directions of its cells."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.driver = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(name):
                    self.driver[bit] = ("port", name, bit)
        for target, source in module.aliases:
            if target in self.driver:
                raise ChainError(f"{module.path}: net {target} has two drivers")
            self.driver[target] = ("alias", source)
        for instance, (cell, pins) in module.instances.items():
            outputs = self.outputs_of(cell, cells, blocks)
            if outputs is None:
                if pins:
                    raise ChainError(f"{module.path}: no pin directions for {cell} ({instance})")
                continue
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                for index, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    if bit in self.driver:
                        raise ChainError(f"{module.path}: net {bit} has two drivers")
                    self.driver[bit] = ("pin", instance, pin, index)

    @staticmethod
    def outputs_of(cell, cells, blocks):
        if cell in cells:
            return set(cells[cell].outputs)
        if cell in blocks:
            return blocks[cell]
        return None


def block_outputs(paths):
    """Output pins of the macro models and of a partition netlist, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, flags=re.S | re.M):
            names = set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(3)))
            outputs[match.group(1)] = names
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(", text, flags=re.M):
            declared = re.findall(r"^\s*output\s*(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, flags=re.M)
            if declared:
                outputs.setdefault(match.group(1), set()).update(declared)
    return outputs


# CELL CLASSES
def stage_kind(cell):
    """'buffer' or 'inverter' for a one-input cell, ('scan', inverts) for a scan flop, else None."""
    if cell.sequential:
        if not {"SI", "SE", "D"} <= set(cell.inputs) or len(cell.outputs) != 1 or len(cell.sequential) != 1:
            return None
        kind, variables, fields = cell.sequential[0]
        if kind != "ff" or fields["clear"] or fields["preset"]:
            return None
        next_state = cell_models.parse_function(fields["next_state"])
        output = cell_models.parse_function(next(iter(cell.outputs.values())))
        seen = []
        for shifted in (0, 1):
            state = cell_models.evaluate(next_state, {"SI": shifted, "SE": 1, "D": 1 - shifted})
            values = {variables[0]: state}
            if len(variables) > 1:
                values[variables[1]] = 1 - state
            seen.append(cell_models.evaluate(output, values))
        if seen == [0, 1]:
            return ("scan", 0)
        if seen == [1, 0]:
            return ("scan", 1)
        return None
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell_models.parse_function(next(iter(cell.outputs.values())))
    pin = cell.inputs[0]
    values = [cell_models.evaluate(function, {pin: value}) for value in (0, 1)]
    if values == [0, 1]:
        return "buffer"
    if values == [1, 0]:
        return "inverter"
    return None


# TRACING
class Tracer:
    def __init__(self, module, cells, blocks, partitions=None):
        self.module = module
        self.cells = cells
        self.kinds = {name: stage_kind(cell) for name, cell in cells.items()}
        self.net = Connectivity(module, cells, blocks)
        self.partitions = partitions or {}
        self.clock_roots = {}
        self.passes = {}

    def through_buffers(self, bit, what):
        """Follows buffers and inverters back from a bit; returns (driver, inversions)."""
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise ChainError(f"{what}: loop at net {bit}")
            seen.add(bit)
            if bit.startswith("'"):
                return ("constant", bit), inversions
            driver = self.net.driver.get(bit)
            if driver is None:
                raise ChainError(f"{what}: net {bit} has no driver")
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "alias":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            cell, pins = self.module.instances[instance]
            kind = self.kinds.get(cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = pins[self.cells[cell].inputs[0]][0]
                continue
            passing = self.shift_pass(instance)
            if passing:
                inversions += passing[1]
                bit = pins[passing[0]][0]
                continue
            return driver, inversions

    def shift_pass(self, instance):
        """(pin, inverts) for a gate that passes one input while scan_en and scan_mode are 1."""
        if instance in self.passes:
            return self.passes[instance]
        self.passes[instance] = None
        cell, pins = self.module.instances[instance]
        library = self.cells.get(cell)
        if library is None or library.sequential or len(library.outputs) != 1 or len(library.inputs) < 2:
            return None
        held = {}
        free = []
        for pin in library.inputs:
            driver, inversions = self.through_buffers(pins[pin][0], f"input {pin} of {instance}")
            if driver[0] == "port" and driver[1] in ("scan_en", "scan_mode"):
                held[pin] = 1 - inversions % 2
            else:
                free.append(pin)
        if len(free) != 1:
            return None
        function = cell_models.parse_function(next(iter(library.outputs.values())))
        values = [cell_models.evaluate(function, dict(held, **{free[0]: value})) for value in (0, 1)]
        if values in ([0, 1], [1, 0]):
            self.passes[instance] = (free[0], values[0])
        return self.passes[instance]

    def clock_of(self, instance):
        cell, pins = self.module.instances[instance]
        bit = pins["CLK"][0]
        if bit not in self.clock_roots:
            driver, inversions = self.through_buffers(bit, f"clock of {instance}")
            if driver[0] != "port":
                raise ChainError(f"clock of {instance} comes from {driver}, not from a port")
            self.clock_roots[bit] = (driver[1], inversions % 2)
        return self.clock_roots[bit]

    def chain(self, index):
        """Walks scan_out[index] back to a scan_in bit: flops, inversions, clocks, first flops."""
        what = f"chain {index}"
        bit = f"scan_out[{index}]"
        flops = 0
        inversions = 0
        clocks = set()
        order = []
        while True:
            driver, through = self.through_buffers(bit, what)
            inversions += through
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[2])
                if not match:
                    raise ChainError(f"{what}: reaches input port {driver[2]}, not a scan input")
                if int(match.group(1)) != index:
                    raise ChainError(f"{what}: starts at {driver[2]}")
                break
            if driver[0] == "constant":
                raise ChainError(f"{what}: net {bit} is tied to {driver[1]} after {flops} flops")
            _, instance, pin, position = driver
            cell, pins = self.module.instances[instance]
            kind = self.kinds.get(cell)
            if isinstance(kind, tuple) and kind[0] == "scan":
                flops += 1
                inversions += kind[1]
                clocks.add(self.clock_of(instance))
                order.append(instance)
                bit = pins["SI"][0]
                continue
            if cell in self.partitions and pin == "scan_out":
                width = len(pins["scan_out"])
                inner = width - 1 - position
                table = self.partitions[cell][inner]
                flops += table["flops"]
                inversions += table["inversions"]
                clocks.add((self.partition_clock(instance, table["clock"]), table["clock_inverted"]))
                order.append(f"{instance} chain {inner}")
                bit = pins["scan_in"][len(pins["scan_in"]) - 1 - inner]
                continue
            raise ChainError(f"{what}: net {bit} is driven by {cell} {instance}.{pin}, "
                             f"not a chain element, after {flops} flops")
        if len(clocks) != 1:
            raise ChainError(f"{what}: flops on several clocks {sorted(clocks)}")
        clock, inverted = clocks.pop()
        order.reverse()
        return {"flops": flops, "inversions": inversions, "clock": clock, "clock_inverted": inverted,
                "first": order[:2], "last": order[-2:]}

    def partition_clock(self, instance, inner_clock):
        cell, pins = self.module.instances[instance]
        driver, inversions = self.through_buffers(pins[inner_clock][0], f"{inner_clock} of {instance}")
        if driver[0] != "port" or inversions % 2:
            raise ChainError(f"{inner_clock} of {instance} is not driven from a clock port")
        return driver[1]


# FLOW REPORT
def stitch_report(path):
    """Chain lengths and clocks from the placement log; the last stitching in it counts."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"stitch_scan_chains: chain (\d+) on (\w+), (\d+) flops", line)
            if match:
                index = int(match.group(1))
                if index == 0:
                    chains = {}
                chains[index] = {"clock": match.group(2), "flops": int(match.group(3))}
    if not chains:
        raise ChainError(f"{path}: no stitch_scan_chains lines")
    return chains


# COMMANDS
def load_cells(tech, netlists, extern):
    used = cell_models.netlist_cells(netlists)
    return cell_models.read_cells(cell_models.tech_libraries(tech, "TT"), set(used))


def command_trace(args):
    module = Module(args.netlist)
    blocks = block_outputs(args.extern)
    cells = load_cells(args.tech, [args.netlist], args.extern)
    partitions = {}
    expected = {}
    for path in args.partition_table or []:
        with open(path) as handle:
            table = json.load(handle)
        partitions[table["level"]] = {int(key): value for key, value in table["chains"].items()}
    tracer = Tracer(module, cells, blocks, partitions)
    report = stitch_report(args.report)
    chain_count = len(module.port_bits("scan_out"))
    if len(module.port_bits("scan_in")) != chain_count:
        raise ChainError("scan_in and scan_out differ in width")
    link_chains = {int(item) for item in args.link_chains.split(",")} if args.link_chains else set()

    # Expected lengths: the level's own chains from its report, the partitions' from theirs.
    own = len(report)
    for index in range(chain_count):
        if index < own:
            expected[index] = dict(report[index])
        else:
            inner = index - own
            table = next(iter(partitions.values())) if partitions else None
            if table is None:
                raise ChainError(f"chain {index}: the report has {own} chains and no partition table is given")
            width = len(table)
            expected[index] = {"clock": table[inner % width]["report_clock"],
                               "flops": table[inner % width]["report_flops"]}

    chains = {}
    errors = []
    for index in range(chain_count):
        clock = "clk_link" if index in link_chains else "clk_core"
        entry = {"expected_clock": clock, "report_clock": expected[index]["clock"],
                 "report_flops": expected[index]["flops"]}
        try:
            entry.update(tracer.chain(index))
        except ChainError as error:
            errors.append(str(error))
            entry.update({"flops": None, "inversions": None, "clock": None, "clock_inverted": None})
        if entry["flops"] is not None:
            if entry["flops"] != entry["report_flops"]:
                errors.append(f"chain {index}: {entry['flops']} flops in the netlist, "
                              f"{entry['report_flops']} in the stitching report")
            if entry["clock"] != clock or entry["report_clock"] != clock:
                errors.append(f"chain {index}: clock {entry['clock']} in the netlist, "
                              f"{entry['report_clock']} in the report, {clock} expected")
            if entry["clock_inverted"]:
                errors.append(f"chain {index}: clock reaches the flops inverted")
        chains[index] = entry

    # A report newer than the netlist comes from a layout run that has not reached the final stage.
    if errors and os.path.getmtime(args.report) > os.path.getmtime(args.netlist):
        errors.append(f"the stitching report {args.report} is newer than the netlist {args.netlist}, "
                      "so the two come from different layout runs")
    table = {"level": module.name, "netlist": args.netlist, "chains": chains, "errors": errors}
    with open(args.output, "w") as handle:
        json.dump(table, handle, indent=1)
    for index, entry in chains.items():
        print(f"chain {index:2d}  {entry['clock'] or '?':8s}  flops {entry['flops']}  "
              f"(report {entry['report_flops']})  inversions {entry['inversions']}")
    for error in errors:
        print(f"scan_chains: {error}")
    return 0


def command_bench(args):
    """Writes the include that the shift testbench reads: the chain table and the instance."""
    with open(args.table) as handle:
        table = json.load(handle)
    module = Module(args.netlist)
    chains = table["chains"]
    count = len(chains)
    lengths = []
    inverts = []
    links = []
    for index in range(count):
        entry = chains[str(index)]
        # The report's length is what the chain must show; the netlist gives the inversions
        # of everything outside the flops, so a lost flop turns both the delay and the parity.
        flops = entry["report_flops"]
        if entry["inversions"] is None:
            raise ChainError(f"chain {index} could not be traced; see the trace report")
        outside = entry["inversions"] - entry["flops"]
        lengths.append(flops)
        inverts.append((outside + flops) % 2)
        links.append(int(entry["expected_clock"] == "clk_link"))
    pattern = max(lengths) + 64
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        f"localparam bit ON_LINK [CHAINS] = '{{{', '.join(map(str, links))}}};",
        f"localparam int PATTERN = {pattern};",
        f"localparam int CYCLES = {pattern + max(lengths)};",
    ]
    with open(os.path.join(args.output, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lines = []
    connections = []
    for name, (direction, msb, lsb) in module.ports.items():
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in ("clk_core", "clk_link", "scan_in"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "scan_mode", "rst_core_n", "rst_link_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join("  " + text for text in connections))
    lines.append(");")
    with open(os.path.join(args.output, "scan_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def command_judge(args):
    """Passes only when the log has a passing line for every chain of the table and the summary."""
    with open(args.table) as handle:
        table = json.load(handle)
    failures = list(table["errors"])
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")
    results = {}
    summary = None
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+) (clk_core|clk_link): (pass|FAIL)(.*)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4),
                                                match.group(5).strip())
            if line.startswith("SCAN SHIFT "):
                summary = line.strip()
    for index, entry in table["chains"].items():
        index = int(index)
        if index not in results:
            failures.append(f"chain {index}: no result in {args.log}")
            continue
        length, clock, verdict, detail = results[index]
        if length != entry["report_flops"] or clock != entry["expected_clock"]:
            failures.append(f"chain {index}: the bench ran length {length} on {clock}")
        if verdict != "pass":
            failures.append(f"chain {index}: {detail}")
    if summary is None:
        failures.append(f"{args.log}: no SCAN SHIFT line")
    elif summary != "SCAN SHIFT PASS" and not failures:
        failures.append(f"{args.log}: {summary}")
    extra = set(results) - {int(index) for index in table["chains"]}
    if extra:
        failures.append(f"{args.log}: results for chains not in the table: {sorted(extra)}")
    for failure in failures:
        print(f"scan shift {table['level']}: FAIL {failure}")
    if failures:
        return 1
    lengths = sorted({entry["report_flops"] for entry in table["chains"].values()})
    print(f"scan shift {table['level']}: PASS, {len(table['chains'])} chains of "
          f"{', '.join(map(str, lengths))} flops")
    return 0


def command_break(args):
    """Copies a netlist with one flop of one chain bypassed: its successor's SI takes its SI net."""
    module = Module(args.netlist)
    cells = load_cells(args.tech, [args.netlist], [])
    tracer = Tracer(module, cells, block_outputs(args.extern))
    bit = f"scan_out[{args.chain}]"
    order = []
    while True:
        driver, _ = tracer.through_buffers(bit, f"chain {args.chain}")
        if driver[0] != "pin":
            break
        instance = driver[1]
        order.append(instance)
        bit = module.instances[instance][1]["SI"][0]
    order.reverse()
    if args.position + 1 >= len(order):
        raise ChainError(f"chain {args.chain} has {len(order)} flops")
    skipped = order[args.position]
    successor = order[args.position + 1]
    skipped_si = module.instances[skipped][1]["SI"][0]
    successor_si = module.instances[successor][1]["SI"][0]
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(("\\" + successor + " ") if not re.fullmatch(r"\w+", successor)
                                                     else successor) + r"\s*\((?:[^;])*?\.SI\()"
                         + re.escape(successor_si) + r"(\s*\))")
    edited, count = pattern.subn(lambda match: match.group(1) + skipped_si + match.group(2), text)
    if count != 1:
        raise ChainError(f"found {count} SI connections of {successor} to edit")
    with open(args.output, "w") as handle:
        handle.write(edited)
    print(f"scan_chains: chain {args.chain} bypasses flop {args.position} ({skipped}): "
          f"{successor}.SI now on {skipped_si} in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--tech", required=True)
    trace.add_argument("--report", required=True, help="placement log with the stitching lines")
    trace.add_argument("--extern", nargs="*", default=[])
    trace.add_argument("--partition-table", nargs="*")
    trace.add_argument("--link-chains", default="")
    trace.add_argument("-o", "--output", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("--table", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("-o", "--output", required=True, help="folder for the two includes")

    judge = commands.add_parser("judge")
    judge.add_argument("--table", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, required=True, help="the simulator's exit status")

    breaker = commands.add_parser("break")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--tech", required=True)
    breaker.add_argument("--extern", nargs="*", default=[])
    breaker.add_argument("--chain", type=int, required=True)
    breaker.add_argument("--position", type=int, required=True)
    breaker.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    handler = {"trace": command_trace, "bench": command_bench, "judge": command_judge,
               "break": command_break}[args.command]
    try:
        return handler(args)
    except (ChainError, cell_models.LibertyError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
