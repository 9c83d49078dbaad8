#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


# LIBERTY READING
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_groups(path):
    """Yields (cell name, body text) for every cell group of one Liberty file."""
    with open_text(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        at = start
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if brace is None:
                raise LibertyError(f"{path}: cell {match.group(1)} has no closing brace")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        yield match.group(1), text[start:at - 1]


def group_bodies(text, kind):
    """Top-level groups of one kind inside a body: [(arguments, body)]."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        at = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", strip_groups(body))
    return match.group(1).strip() if match else None


def strip_groups(body):
    """The body without its nested groups, so that attributes of a timing arc are not read."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = []
        self.statetable = "statetable" in body
        for arguments, pin_body in group_bodies(body, "pin"):
            pin = arguments.strip().strip('"')
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                function = attribute(pin_body, "function")
                self.outputs[pin] = function
            elif direction == "internal":
                continue
            else:
                raise LibertyError(f"{name}: pin {pin} has direction {direction}")
        for kind in ("ff", "latch"):
            for arguments, group_body in group_bodies(body, kind):
                variables = [word.strip().strip('"') for word in arguments.split(",")]
                fields = {}
                for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset",
                            "clear_preset_var1", "clear_preset_var2"):
                    fields[key] = attribute(group_body, key)
                self.sequential.append((kind, variables, fields))


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        for name, body in read_groups(path):
            if wanted is not None and name not in wanted:
                continue
            cells[name] = Cell(name, body)
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence, highest first: ! and ', then ^, then * & and a space, then + |.
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def tokenize(text):
    tokens = []
    at = 0
    text = text.strip()
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise LibertyError(f"cannot read function '{text}' at '{text[at:]}'")
        tokens.append(match.group(1))
        at = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def parse(self):
        tree = self.or_expr()
        if self.peek() is not None:
            raise LibertyError(f"cannot read function '{self.text}'")
        return tree

    def or_expr(self):
        terms = [self.and_expr()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.and_expr())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def and_expr(self):
        factors = [self.xor_expr()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.xor_expr())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor_expr(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def primary(self):
        token = self.take()
        if token == "(":
            node = self.or_expr()
            if self.take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"cannot read function '{self.text}'")
        return ("var", token)


def parse_function(text):
    return Parser(text).parse()


def to_verilog(tree, rename=None):
    kind = tree[0]
    if kind == "var":
        return (rename or {}).get(tree[1], tree[1])
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return "~" + to_verilog(tree[1], rename)
    operator = {"or": " | ", "and": " & ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(node, rename) for node in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(node, values) for node in tree[1]]
    if kind == "or":
        return int(any(results))
    if kind == "and":
        return int(all(results))
    value = 0
    for result in results:
        value ^= result
    return value


# MODELS
def preset_value(letter, clear_value):
    return {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}.get(letter, clear_value)


def write_model(cell):
    if cell.statetable:
        raise LibertyError(f"{cell.name}: statetable cells are not modelled")
    ports = [f"output {pin}" for pin in cell.outputs] + [f"input {pin}" for pin in cell.inputs]
    lines = [f"module {cell.name} ({', '.join(ports)});"]

    # Sequential state
    for kind, variables, fields in cell.sequential:
        state, complement = (variables + [None])[:2]
        names = [state] + ([complement] if complement else [])
        lines.append(f"  reg {', '.join(names)};")
        clear = to_verilog(parse_function(fields["clear"])) if fields["clear"] else None
        preset = to_verilog(parse_function(fields["preset"])) if fields["preset"] else None
        if clear:
            lines.append(f"  wire clear_active = {clear};")
        if preset:
            lines.append(f"  wire preset_active = {preset};")
        both = [preset_value(fields["clear_preset_var1"], "1'bx"),
                preset_value(fields["clear_preset_var2"], "1'bx")]

        def assign(value, complement_value, blocking):
            operator = "=" if blocking else "<="
            text = f"{state} {operator} {value};"
            if complement:
                text += f" {complement} {operator} {complement_value};"
            return text

        def invert(value):
            return {"1'b0": "1'b1", "1'b1": "1'b0"}.get(value, f"~({value})")

        if kind == "ff":
            clock = to_verilog(parse_function(fields["clocked_on"]))
            next_state = to_verilog(parse_function(fields["next_state"]))
            lines.append(f"  wire clock_active = {clock};")
            lines.append(f"  wire next_value = {next_state};")
            events = ["posedge clock_active"]
            events += ["posedge clear_active"] if clear else []
            events += ["posedge preset_active"] if preset else []
            lines.append(f"  always @({' or '.join(events)})")
            blocking = False
        else:
            enable = to_verilog(parse_function(fields["enable"]))
            data = to_verilog(parse_function(fields["data_in"]))
            lines.append(f"  wire enable_active = {enable};")
            lines.append(f"  wire next_value = {data};")
            lines.append("  always @*")
            blocking = True
        branches = []
        if clear and preset:
            branches.append(("clear_active && preset_active", assign(both[0], both[1], blocking)))
        if clear:
            branches.append(("clear_active", assign("1'b0", "1'b1", blocking)))
        if preset:
            branches.append(("preset_active", assign("1'b1", "1'b0", blocking)))
        final = assign("next_value", invert("next_value"), blocking)
        if kind == "latch":
            branches.append(("enable_active", final))
            final = None
        text = ""
        for index, (condition, action) in enumerate(branches):
            text += ("    if" if index == 0 else " else if") + f" ({condition}) begin {action} end"
        if final:
            text += (" else begin " if branches else "    begin ") + final + " end"
        lines.append(text + ("" if text.endswith("end") else ""))

    # Outputs
    for pin, function in cell.outputs.items():
        if function is None:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST CELLS
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def netlist_cells(paths):
    """Cell names of a netlist, each with whether any instance connects a pin."""
    used = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0",
                "supply1", "tri"}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in keywords:
                continue
            connected = bool(match.group(3).strip())
            used[match.group(1)] = used.get(match.group(1), False) or connected
    return used


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    return names


def tech_libraries(cells_mk, corner):
    libraries = []
    with open(cells_mk) as handle:
        for line in handle:
            match = re.match(rf"CELL_LIBS_\w+_{corner}\s*=\s*(.*)", line)
            if match:
                libraries += match.group(1).split()
    if not libraries:
        raise LibertyError(f"{cells_mk}: no CELL_LIBS_*_{corner} lines")
    return libraries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the technology set-up's cells.mk")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--extern", nargs="*", default=[], help="files that define the other modules")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        used = netlist_cells(args.netlist)
        known = defined_modules(args.netlist + args.extern)
        wanted = {name for name in used if name not in known}
        cells = read_cells(tech_libraries(args.tech, args.corner), wanted)
        models = []
        empty = []
        for name in sorted(wanted):
            if name in cells:
                models.append(write_model(cells[name]))
            elif not used[name]:
                # Physical cells (taps) have no Liberty and no pins in the netlist.
                models.append(f"module {name} ();\nendmodule")
                empty.append(name)
            else:
                raise LibertyError(f"cell {name} is in no Liberty file and has connections")
    except (LibertyError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("// Generated by scripts/cell_models.py from the kit's Liberty; not for editing.\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"cell_models: {len(models) - len(empty)} cells from Liberty, {len(empty)} without pins, "
          f"into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
