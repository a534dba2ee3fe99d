"""Zero-delay SystemVerilog models of the standard cells, generated from the kit's Liberty.

The gate-level activity run simulates the final netlist with Verilator, which reads no UDP, so the
kit's own Verilog models cannot serve. Each cell's model follows its Liberty groups: a pin function
becomes an assign, an ff group a flop with its clear and preset, a latch group a latch, a statetable
clock gate a latch on the low clock phase, and three_state an enable. A cell that uses a group this
script does not know fails the run.

usage: power_models.py LIBERTY OUT.sv
"""
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def groups(text, kind):
    """(name, body) of every group `kind (name) { ... }` at the top level of text."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        found.append((match.group(1).replace('"', "").strip(), text[match.end():index - 1], match.start()))
    # Keep only groups not nested in another group of the same kind.
    top = []
    end = -1
    for name, body, start in found:
        if start > end:
            top.append((name, body))
            end = start + len(body)
    return top


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    """A Liberty Boolean function as a SystemVerilog expression."""
    text = function
    # Postfix negation: NAME' and (...)'.
    while "'" in text:
        index = text.index("'")
        if index and text[index - 1] == ")":
            depth = 0
            start = index - 1
            while True:
                depth += {")": 1, "(": -1}.get(text[start], 0)
                if depth == 0:
                    break
                start -= 1
        else:
            start = index
            while start and (text[start - 1].isalnum() or text[start - 1] == "_"):
                start -= 1
        if start == index:
            fail(f"cannot read the function '{function}'")
        text = text[:start] + "!" + text[start:index] + text[index + 1:]
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        fail(f"cannot read the function '{function}'")
    return text


def edge(signal):
    """The event on which an active-high expression of one pin rises."""
    match = re.fullmatch(r"\(?\s*(~?)\s*(\w+)\s*\)?", signal)
    if not match:
        fail(f"cannot take an edge of '{signal}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell, body):
    # The test_cell group repeats the pins for the scan view; the cell's own groups describe it.
    for _, test_body in groups(body, "test_cell"):
        body = body.replace(test_body, "")
    pins = []
    for name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((name, direction, pin_body))
    for name, bus_body in groups(body, "bus"):
        fail(f"{cell} has a bus pin {name}")
    ports = ", ".join(f"{'input' if d == 'input' else 'output'} wire {n}" for n, d, _ in pins)
    lines = [f"module {cell} ({ports});"]
    state = {}
    for kind in ("ff", "latch"):
        for names, group_body in groups(body, kind):
            q, qn = [name.strip() for name in names.split(",")]
            lines.append(f"  reg {q};")
            lines.append(f"  wire {qn} = ~{q};")
            clear = attribute(group_body, "clear")
            preset = attribute(group_body, "preset")
            if kind == "ff":
                clock = expression(attribute(group_body, "clocked_on"))
                data = expression(attribute(group_body, "next_state"))
                events = [edge(clock)]
                if clear:
                    events.append(edge(expression(clear)))
                if preset:
                    events.append(edge(expression(preset)))
                lines.append(f"  always @({' or '.join(events)})")
            else:
                enable = expression(attribute(group_body, "enable"))
                data = expression(attribute(group_body, "data_in"))
                lines.append("  always @*")
            branches = []
            if clear:
                branches.append(f"if ({expression(clear)}) {q} <= 1'b0;")
            if preset:
                branches.append(f"if ({expression(preset)}) {q} <= 1'b1;")
            if kind == "ff":
                branches.append(f"{q} <= {data};")
            else:
                branches.append(f"if ({enable}) {q} <= {data};")
            lines.append("    " + "\n    else ".join(branches))
            state[q] = True
    tables = groups(body, "statetable")
    if tables:
        # The kit's clock gates: int_GATE follows GATE (or GATE | SCE) while CLK is low.
        inputs = [pin for pin, direction, _ in pins if direction == "input"]
        enable = " | ".join(pin for pin in ("GATE", "SCE") if pin in inputs)
        if "CLK" not in inputs or not enable:
            fail(f"{cell} has a state table that is not a clock gate")
        lines.append("  reg int_GATE;")
        lines.append(f"  always @* if (!CLK) int_GATE = {enable};")
    for name, direction, pin_body in pins:
        if direction != "output":
            continue
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if function is None:
            fail(f"{cell}/{name} has no function")
        value = expression(function)
        three_state = attribute(pin_body, "three_state")
        if three_state:
            value = f"({expression(three_state)}) ? 1'bz : ({value})"
        lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        fail("usage: power_models.py LIBERTY OUT.sv")
    liberty, out_file = sys.argv[1:]
    with open(liberty) as source:
        text = source.read()
    library = groups(text, "library")
    if not library:
        fail(f"{liberty} has no library group")
    cells = groups(library[0][1], "cell")
    if not cells:
        fail(f"{liberty} has no cell")
    models = [f"// Generated by scripts/power_models.py from {liberty.split('/')[-1]}; do not edit.",
              "// Zero-delay models for the gate-level activity run."]
    for cell, body in cells:
        if not cell.startswith("sg13g2_"):
            continue
        models.append(model(cell, body))
    with open(out_file, "w") as target:
        target.write("\n\n".join(models) + "\n")
    print(f"power_models: {len(models) - 2} cell models in {out_file}")


main()
