# ----------------------------------------------------------------------------
# cell_models.py  --  Zero-delay cell models from Liberty functions
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need a model")
parser.add_argument("--provided", nargs="*", default=[], help="cells modelled elsewhere (macros)")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------


def group_end(text, start):
    # Index just past the brace that closes the group opened at start
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def groups(text, kind):
    # (name, body) of every top-level group of one kind inside text
    result = []
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{")
    while True:
        match = pattern.search(text, position)
        if match is None:
            return result
        end = group_end(text, match.end() - 1)
        result.append((match.group(1).strip(), text[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_level(body):
    # The body without its nested groups, so that attributes of pins and
    # timing arcs are not taken for the cell's own
    text = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            text.append(char)
    return "".join(text)

# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

# Liberty precedence from high to low: ' and !, ^, & (also * and a space), | (also +)
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def to_verilog(function):
    tokens = []
    for match in TOKEN.finditer(function.strip()):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("name", "1'b" + match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            term = "~" + unary()
        elif (kind, value) == ("op", "("):
            term = "(" + disjunction() + ")"
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {function}")
        elif kind == "name":
            term = value
        else:
            raise ValueError(f"cannot read function {function}")
        while peek() == ("op", "'"):
            take()
            term = f"~({term})"
        return term

    def exclusive():
        term = unary()
        while peek() == ("op", "^"):
            take()
            term = f"({term} ^ {unary()})"
        return term

    def conjunction():
        term = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "&"), ("op", "*")):
                take()
            elif not (kind == "name" or (kind, value) in (("op", "("), ("op", "!"))):
                return term
            term = f"({term} & {exclusive()})"

    def disjunction():
        term = conjunction()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            term = f"({term} | {conjunction()})"
        return term

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {function}")
    return result

# ----------------------------------------------------------------------------
# One module per cell
# ----------------------------------------------------------------------------


def cell_module(name, body):
    pins = {}
    for pin_name, pin_body in groups(body, "pin"):
        level = own_level(pin_body)
        pins[pin_name] = {"direction": attribute(level, "direction"),
                          "function": attribute(level, "function"),
                          "role": next((role for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                          "clock_gate_test_pin", "clock_gate_out_pin")
                                        if attribute(level, role) == "true"), None)}
    ports = [pin for pin, info in pins.items() if info["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    cell_level = own_level(body)
    if attribute(cell_level, "clock_gating_integrated_cell"):
        # Positive-edge gate: the enable latch is open while the clock is low
        role = {info["role"]: pin for pin, info in pins.items() if info["role"]}
        clock = role["clock_gate_clock_pin"]
        enables = [role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role]
        lines += ["  reg enable_latch;",
                  f"  always @(*) if (!{clock}) enable_latch = {' | '.join(enables)};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
                  "endmodule"]
        return "\n".join(lines)

    for kind in ("ff", "latch"):
        for variables, state_body in groups(body, kind):
            state, inverse = [item.strip() for item in variables.split(",")]
            if attribute(state_body, "clear") or attribute(state_body, "preset"):
                return None
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            if kind == "ff":
                clock = to_verilog(attribute(state_body, "clocked_on"))
                following = to_verilog(attribute(state_body, "next_state"))
                lines.append(f"  always @(posedge {clock}) {state} <= {following};")
            else:
                enable = to_verilog(attribute(state_body, "enable"))
                data = to_verilog(attribute(state_body, "data_in"))
                lines.append(f"  always @(*) if ({enable}) {state} = {data};")

    for pin in ports:
        if pins[pin]["direction"] == "output":
            if pins[pin]["function"] is None:
                return None
            lines.append(f"  assign {pin} = {to_verilog(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)

# ----------------------------------------------------------------------------
# Cells that the netlists use
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)", re.M)
used = {}
for path in arguments.netlist:
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        # An instance written as NAME (); has no pins at all
        empty = match.group(3) == ")"
        used[match.group(1)] = used.get(match.group(1), True) and empty

models = {}
for path in arguments.liberty:
    text = open(path).read()
    for name, body in groups(text, "cell"):
        if name in used and name not in arguments.provided and name not in models:
            models[name] = cell_module(name, body)

output = ["// Generated by tests/scan/cell_models.py from the kit's Liberty functions. Do not edit.",
          "`timescale 1ns/1ps", ""]
missing = []
for name in sorted(used):
    if name in arguments.provided:
        continue
    if models.get(name):
        output += [models[name], ""]
    elif used[name]:
        # Physical-only cells (taps, fill) have no pins and no function
        output += [f"module {name} ();", "endmodule", ""]
    else:
        missing.append(name)

if missing:
    sys.exit(f"cell_models: no Liberty function for {', '.join(missing)}")
with open(arguments.output, "w") as handle:
    handle.write("\n".join(output))
print(f"cell_models: {len(used) - len(arguments.provided)} cells modelled in {arguments.output}")
