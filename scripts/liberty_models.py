#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, from the functions in their Liberty."""

import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def normalize(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # a simple attribute may end at the line without its semicolon
    return re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        value = self.attributes.get(name, default)
        if isinstance(value, str):
            value = value.strip().strip('"')
        return value


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def parse_groups(text, wanted):
    """The top-level cell groups whose names are in wanted, with their pins and state groups."""
    cells = {}
    position = 0
    pattern = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if brace < 0:
                raise LibertyError("unbalanced braces in cell %s" % name)
            if 0 <= opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        if name in wanted:
            cells[name] = parse_body(Group("cell", [name]), text[start:index - 1])
        position = index
    return cells


def parse_body(group, body):
    """Attributes and sub-groups of one group body; tables are read as plain text."""
    stack = [group]
    tokens = [match.group(0).strip() for match in TOKEN.finditer(body)]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value_end = index + 2
            parts = []
            while value_end < len(tokens) and tokens[value_end] not in (";", "}"):
                parts.append(tokens[value_end])
                value_end += 1
            stack[-1].attributes[word] = " ".join(parts)
            index = value_end + (1 if value_end < len(tokens) and tokens[value_end] == ";" else 0)
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            names = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child = Group(word, names)
                stack[-1].groups.append(child)
                stack.append(child)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, names)
                index = close + 1 + (1 if close + 1 < len(tokens) and tokens[close + 1] == ";" else 0)
            continue
        index += 1
    return group


class Expression:
    """Liberty boolean expression to Verilog: ! and ' bind closest, then ^, then & * and
    juxtaposition, then | and +."""

    def __init__(self, text, pins):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()]", text)
        self.pins = pins
        self.index = 0

    def convert(self):
        if not self.tokens:
            raise LibertyError("empty function")
        result = self.parse_or()
        if self.index != len(self.tokens):
            raise LibertyError("unparsed function text near %s" % self.tokens[self.index])
        return result

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = "~" + self.parse_unary()
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parenthesis in function")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in self.pins:
                raise LibertyError("function names %s, which is no pin or state" % token)
            value = token
        else:
            raise LibertyError("unexpected %s in function" % token)
        while self.peek() == "'":
            self.take()
            value = "~" + value
        return value


def verilog(text, pins):
    return Expression(text, pins).convert()


def cell_model(cell):
    name = cell.names[0]
    pins = [pin for pin in cell.children("pin")]
    if cell.children("bus") or cell.children("bundle"):
        raise LibertyError("cell %s has bus pins; give it a model of its own" % name)
    inputs = [pin.names[0] for pin in pins if pin.get("direction") == "input"]
    outputs = [pin.names[0] for pin in pins if pin.get("direction") == "output"]
    if not outputs:
        raise LibertyError("cell %s has no output" % name)
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]
    known = set(inputs)

    flops = cell.children("ff")
    latches = cell.children("latch")
    gating = cell.get("clock_gating_integrated_cell")
    if gating:
        enables = [pin.names[0] for pin in pins if pin.get("clock_gate_enable_pin") == "true"]
        tests = [pin.names[0] for pin in pins if pin.get("clock_gate_test_pin") == "true"]
        clocks = [pin.names[0] for pin in pins if pin.get("clock_gate_clock_pin") == "true"]
        gated = [pin.names[0] for pin in pins if pin.get("clock_gate_out_pin") == "true"]
        if gating != "latch_posedge_precontrol" or len(enables) != 1 or len(clocks) != 1 or len(gated) != 1:
            raise LibertyError("cell %s: clock gate style %s is not modelled" % (name, gating))
        enable = " | ".join(enables + tests)
        lines += ["  reg open_;",
                  "  always_latch if (!%s) open_ = %s;" % (clocks[0], enable),
                  "  assign %s = %s & open_;" % (gated[0], clocks[0])]
        lines.append("endmodule")
        return "\n".join(lines)

    for flop in flops:
        state, complement = (flop.names + [None])[:2]
        known.update(name for name in (state, complement) if name)
        clock = verilog(flop.get("clocked_on"), known)
        next_state = verilog(flop.get("next_state"), known)
        clear = flop.get("clear")
        preset = flop.get("preset")
        lines.append("  reg %s;" % state)
        events = ["posedge clocked_%s" % state]
        lines.append("  wire clocked_%s = %s;" % (state, clock))
        if clear:
            lines.append("  wire clear_%s = %s;" % (state, verilog(clear, known)))
            events.append("posedge clear_%s" % state)
        if preset:
            lines.append("  wire preset_%s = %s;" % (state, verilog(preset, known)))
            events.append("posedge preset_%s" % state)
        body = []
        both = flop.get("clear_preset_var1", "L")
        if clear and preset:
            body.append("if (clear_%s && preset_%s) %s <= 1'b%d;" % (state, state, state, 1 if both == "H" else 0))
            body.append("else if (clear_%s) %s <= 1'b0;" % (state, state))
            body.append("else if (preset_%s) %s <= 1'b1;" % (state, state))
        elif clear:
            body.append("if (clear_%s) %s <= 1'b0;" % (state, state))
        elif preset:
            body.append("if (preset_%s) %s <= 1'b1;" % (state, state))
        body.append(("else " if len(body) else "") + "%s <= %s;" % (state, next_state))
        lines.append("  always @(%s)" % " or ".join(events))
        lines += ["    " + line for line in body]
        if complement:
            lines.append("  wire %s = ~%s;" % (complement, state))
    for latch in latches:
        state, complement = (latch.names + [None])[:2]
        known.update(name for name in (state, complement) if name)
        enable = verilog(latch.get("enable"), known)
        data = verilog(latch.get("data_in"), known)
        lines += ["  reg %s;" % state, "  always_latch if (%s) %s = %s;" % (enable, state, data)]
        if complement:
            lines.append("  wire %s = ~%s;" % (complement, state))
    if not flops and not latches and cell.children("statetable"):
        raise LibertyError("cell %s: a state table alone is not modelled" % name)

    for pin in pins:
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if not function:
            raise LibertyError("output %s/%s has no function" % (name, pin.names[0]))
        lines.append("  assign %s = %s;" % (pin.names[0], verilog(function, known)))
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(paths):
    cells = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\(.*?\)\s*)?\\?[^\s(]+\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            cells.update(match.group(1) for match in instance.finditer(handle.read()))
    return cells - {"module", "input", "output", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, plain or gzip")
    parser.add_argument("--netlist", action="append", default=[], help="model every cell that this netlist uses")
    parser.add_argument("--cell", action="append", default=[], help="a further cell to model")
    parser.add_argument("--skip", action="append", default=[], help="a cell that has a model elsewhere")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        wanted = (netlist_cells(options.netlist) | set(options.cell)) - set(options.skip)
        defined = set()
        for path in options.netlist:
            with open(path) as handle:
                defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
        wanted -= defined
        found = {}
        for path in options.lib:
            for name, cell in parse_groups(normalize(read_text(path)), wanted).items():
                found.setdefault(name, cell)
        missing = sorted(wanted - set(found))
        if missing:
            raise LibertyError("no Liberty cell for %s" % ", ".join(missing))
        models = [cell_model(found[name]) for name in sorted(found)]
    except (LibertyError, OSError, ValueError) as error:
        print("liberty_models: %s" % error, file=sys.stderr)
        return 1
    with open(options.output, "w") as handle:
        handle.write("// generated by scripts/liberty_models.py from %s\n" % ", ".join(options.lib))
        handle.write("\n\n".join(models) + "\n")
    print("liberty_models: %d cells into %s" % (len(models), options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
