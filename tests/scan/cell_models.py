"""Behavioural Verilog models of the cells a netlist uses, from Liberty function attributes.

usage: cell_models.py MASTERS OUTPUT LIBERTY...
"""

import gzip
import re
import sys

CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
TOKEN = re.compile(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)


def parse(tokens, position):
    # A simple attribute ends at its semicolon or, where the library leaves that out, at the line end.
    items = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if name in ("\n", ";"):
            continue
        if tokens[position] == ":":
            end = position + 1
            while tokens[end] not in (";", "\n"):
                end += 1
            items.append((name, None, " ".join(tokens[position + 1:end]).strip('"')))
            position = end + 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected token after {name}: {tokens[position]}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token not in (",", "\n")]
        position = end + 1
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position < len(tokens) and tokens[position] == "{":
            children, position = parse(tokens, position + 1)
            position += 1
            items.append((name, arguments, children))
        else:
            items.append((name, arguments, None))
    return items, position


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced braces")


def attribute(items, name):
    for key, arguments, value in items:
        if key == name and arguments is None:
            return value
    return None


def groups(items, name):
    return [(arguments, value) for key, arguments, value in items if key == name and isinstance(value, list)]


def expression(function):
    # Only ! * & + | and juxtaposition are taken, because Liberty binds ^ tighter than AND, unlike Verilog.
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", function)
    output = []
    previous = None
    for token in tokens:
        if previous is not None and re.match(r"[A-Za-z0-9_)]", previous) and re.match(r"[A-Za-z0-9_(!]", token):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("0", "1"):
            output.append("1'b" + token)
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[()]", token):
            output.append(token)
        else:
            raise ValueError(f"operator {token} in {function}")
        previous = token
    return " ".join(output).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(clock):
    clock = clock.strip().strip("()")
    if clock.startswith("!"):
        return "negedge " + clock[1:].strip()
    if re.fullmatch(r"[A-Za-z0-9_]+", clock):
        return "posedge " + clock
    raise ValueError(f"clock expression {clock}")


def bus_width(cell, library, value):
    kind = attribute(value, "bus_type")
    for type_arguments, type_value in groups(library, "type"):
        if type_arguments[0] == kind:
            return int(attribute(type_value, "bit_from")), int(attribute(type_value, "bit_to"))
    raise ValueError(f"{cell}: no type {kind}")


def model(name, items, library):
    ports = []
    body = []
    outputs = []
    for arguments, value in groups(items, "pin"):
        direction = attribute(value, "direction")
        if direction == "internal":
            continue
        ports.append(f"{direction} {arguments[0]}")
        if direction == "output":
            outputs.append((arguments[0], value))
    for arguments, value in groups(items, "bus"):
        high, low = bus_width(name, library, value)
        direction = attribute(value, "direction")
        ports.append(f"{direction} [{high}:{low}] {arguments[0]}")
        if direction == "output":
            outputs.append((arguments[0], value))

    sequential = groups(items, "ff") + groups(items, "latch") + groups(items, "statetable")
    gating = attribute(items, "clock_gating_integrated_cell")
    for arguments, value in groups(items, "ff"):
        for unsupported in ("clear", "preset"):
            if attribute(value, unsupported):
                raise ValueError(f"{name}: ff with {unsupported}")
        state, inverse = arguments
        next_state = expression(attribute(value, "next_state"))
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  wire next_{state} = {next_state};")
        body.append(f"  always @({edge(attribute(value, 'clocked_on'))}) {state} <= next_{state};")
    for arguments, value in groups(items, "latch"):
        state, inverse = arguments
        enable = expression(attribute(value, "enable"))
        data = expression(attribute(value, "data_in"))
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always @* if ({enable}) {state} <= {data};")

    # The ICG latch is open while the clock is low, so the enable (or the test enable) set up in the low
    # phase passes the next high phase.
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate {gating}")
        pins = {arguments[0]: value for arguments, value in groups(items, "pin")}
        clock = next(pin for pin, value in pins.items() if attribute(value, "clock_gate_clock_pin") == "true")
        enable = next(pin for pin, value in pins.items() if attribute(value, "clock_gate_enable_pin") == "true")
        test = [pin for pin, value in pins.items() if attribute(value, "clock_gate_test_pin") == "true"]
        state = next(pin for pin, value in pins.items() if attribute(value, "direction") == "internal")
        terms = " | ".join([enable] + test)
        body.append(f"  reg {state};")
        body.append(f"  always @* if (!{clock}) {state} <= {terms};")
    elif groups(items, "statetable"):
        raise ValueError(f"{name}: statetable without a known clock gate")

    # Macros are outside the chains, so their outputs are simply tied low.
    memory = bool(groups(items, "memory")) or attribute(items, "is_macro_cell") == "true"
    for pin, value in outputs:
        function = attribute(value, "function") or attribute(value, "state_function")
        if function is not None:
            body.append(f"  assign {pin} = {expression(function)};")
        elif memory and not sequential:
            body.append(f"  assign {pin} = '0;")
        else:
            raise ValueError(f"{name}: output {pin} has no function")

    header = f"module {name} (" + ", ".join(ports) + ");"
    return "\n".join([header] + body + ["endmodule", ""])


def main():
    masters_path, output_path, *libraries = sys.argv[1:]
    with open(masters_path) as handle:
        wanted = set(handle.read().split())

    models = {}
    for path in libraries:
        text = read_text(path)
        first = CELL_START.search(text)
        if first is None:
            continue
        library, _ = parse(TOKEN.findall(text[text.index("{") + 1:first.start()]), 0)
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            body = text[match.end():block_end(text, match.end() - 1) - 1]
            items, _ = parse(TOKEN.findall(body), 0)
            models[name] = model(name, items, library)

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("cell_models: no Liberty cell for " + " ".join(missing))

    with open(output_path, "w") as handle:
        handle.write("// generated by tests/scan/cell_models.py from the platform Liberty\n")
        for name in sorted(models):
            handle.write(models[name])


if __name__ == "__main__":
    main()
