#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_gate_proof.py  :  clock gate's simulation model against the kit cell
# ----------------------------------------------------------------------
# The cell's function is read from the kit's Liberty at run time and
# written into the work folder, so that no kit file enters the project.

import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys

CELL = "sg13g2_slgcp_1"
WRAPPER = "rtl/clock_gate.sv"
MODEL_DEFINE = "CLOCK_GATE_MODEL"
TIME_LIMIT = 300

# planted fault: the model's latch open on the wrong phase
FAULT = ("if (!clk) begin", "if (clk) begin")


def say(text):
    print(f"clock_gate_proof: {text}", flush=True)


def run(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT, env=dict(os.environ, TMPDIR="/tmp"))
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {TIME_LIMIT} s\n", -1
    with open(os.path.join(cwd, log), "w") as out:
        out.write(output)
    return code, output


# ----------------------------------------------------------------------
# Liberty cell to Verilog
# ----------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace that follows start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise RuntimeError("unbalanced braces in the Liberty file")


def liberty_expression(expression, names):
    """A Liberty function as a Verilog expression, for the plain operators."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*+&|^()]|\S", expression)
    verilog = []
    for token in tokens:
        if token in names:
            verilog.append(token)
        elif token in ("*", "&"):
            verilog.append("&")
        elif token in ("+", "|"):
            verilog.append("|")
        elif token in ("!", "^", "(", ")"):
            verilog.append("~" if token == "!" else token)
        else:
            raise RuntimeError(f"unsupported token '{token}' in the function '{expression}'")
    return " ".join(verilog)


def read_cell(liberty):
    with open(liberty) as source:
        text = source.read()
    match = re.search(r'cell\s*\(\s*"?' + CELL + r'"?\s*\)', text)
    if not match:
        raise RuntimeError(f"no cell {CELL} in {liberty}")
    body = group_body(text, match.end())

    pins = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
        pin_body = group_body(body, pin.end())
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"(?<!_)\b(state_function|function)\s*:\s*\"([^\"]*)\"", pin_body)
        pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(2) if function else None)

    table = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{\s*table\s*:\s*"([^"]*)"', body)
    if not table:
        raise RuntimeError(f"no statetable in {CELL}")
    inputs = table.group(1).split()
    states = table.group(2).split()
    if len(states) != 1:
        raise RuntimeError(f"{CELL}: a statetable of {len(states)} nodes is not supported")
    rows = []
    for row in table.group(3).replace("\\\n", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise RuntimeError(f"{CELL}: unsupported statetable row '{row.strip()}'")
        rows.append((fields[0], fields[2][0]))
    return inputs, states[0], rows, pins


def cell_verilog(liberty):
    inputs, state, rows, pins = read_cell(liberty)
    ports = [name for name, (direction, _) in pins.items() if direction in ("input", "output")]
    outputs = [name for name in ports if pins[name][0] == "output"]
    if sorted(set(inputs)) != sorted(name for name in ports if pins[name][0] == "input"):
        raise RuntimeError(f"{CELL}: the statetable's inputs {inputs} are not the cell's inputs")

    # each input value must meet exactly one row
    arms = []
    for values in itertools.product("LH", repeat=len(inputs)):
        hits = [next_state for pattern, next_state in rows
                if all(field in ("-", value) for field, value in zip(pattern, values))]
        if len(hits) != 1:
            raise RuntimeError(f"{CELL}: {len(hits)} statetable rows for {' '.join(values)}")
        bits = "".join("1" if value == "H" else "0" for value in values)
        if hits[0] in ("L", "H"):
            arms.append(f"      {len(inputs)}'b{bits}: {state} = 1'b{1 if hits[0] == 'H' else 0};")
        elif hits[0] != "N":
            raise RuntimeError(f"{CELL}: unsupported next state '{hits[0]}'")

    names = set(ports) | {state}
    lines = [
        f"// {CELL} as its Liberty statetable gives it",
        f"// written by scripts/clock_gate_proof.py from {liberty}",
        f"module {CELL} ({', '.join(ports)});",
    ]
    lines += [f"  {pins[name][0]} {name};" for name in ports]
    lines += [f"  reg {state};", "", "  always @* begin", f"    case ({{{', '.join(inputs)}}})"]
    lines += arms
    lines += ["      default: ;", "    endcase", "  end", ""]
    for name in outputs:
        if not pins[name][1]:
            raise RuntimeError(f"{CELL}: output {name} has no function")
        lines.append(f"  assign {name} = {liberty_expression(pins[name][1], names)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

def aiger(work, label, wrapper, define, start):
    """The wrapper as one reader sees it, as an AIGER file."""
    check = f"select -assert-none t:{CELL}" if define else f"select -assert-count 1 t:{CELL}"
    script = "\n".join([
        "read_verilog cell.v",
        f"read_slang --top clock_gate {'-D ' + define if define else ''} {wrapper}",
        "hierarchy -check -top clock_gate",
        check,
        "proc", "flatten", "opt_clean",
        "select -assert-count 1 t:$dlatch",
        "clk2fflogic",
        f"setundef -init -{start}",
        "techmap", "opt -fast", "aigmap", "opt_clean",
        f"write_aiger -zinit -symbols {label}.aig",
        "",
    ])
    with open(os.path.join(work, f"{label}.ys"), "w") as out:
        out.write(script)
    code, _ = run(["yosys", "-q", "-s", f"{label}.ys"], f"{label}_yosys.log", work)
    if code != 0:
        raise RuntimeError(f"the {label} model was not built (exit {code}), see {work}/{label}_yosys.log")


def prove(work, wrapper, start):
    aiger(work, f"cell_{start}", wrapper, None, start)
    aiger(work, f"model_{start}", wrapper, MODEL_DEFINE, start)
    code, output = run(["yosys-abc", "-c", f"dsec -T {TIME_LIMIT - 30} cell_{start}.aig model_{start}.aig"],
                       f"dsec_{start}.log", work)
    verdicts = re.findall(r"Networks are ([A-Za-z ]+?)\.", output)
    if code != 0 or len(verdicts) != 1:
        return "ERROR", f"no single verdict from dsec (exit {code})"
    verdict = verdicts[0].split(" after")[0]
    return ("PASS" if verdict == "equivalent" else verdict.upper()), f"networks are {verdicts[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the kit's standard cell Liberty")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--case", action="store_true", help="plant a fault in the model, which must not pass")
    args = parser.parse_args()

    work = os.path.abspath(args.out + ("_fault" if args.case else ""))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    failed = False
    try:
        with open(os.path.join(work, "cell.v"), "w") as out:
            out.write(cell_verilog(args.liberty))
        wrapper = os.path.abspath(WRAPPER)
        if args.case:
            with open(WRAPPER) as source:
                text = source.read()
            if text.count(FAULT[0]) != 1:
                raise RuntimeError(f"{WRAPPER} holds '{FAULT[0]}' {text.count(FAULT[0])} times, not once")
            wrapper = os.path.join(work, "clock_gate.sv")
            with open(wrapper, "w") as out:
                out.write(text.replace(*FAULT))
        results = [(start,) + prove(work, wrapper, start) for start in ("zero", "one")]
    except (RuntimeError, OSError) as error:
        say(f"FAIL the proof did not run: {error}")
        return 1

    for start, status, detail in results:
        if args.case:
            if status == "PASS":
                say(f"FAIL latch open while the clock is high, from {start}s: the proof passed ({detail})")
                failed = True
            elif status == "ERROR":
                say(f"FAIL latch open while the clock is high, from {start}s: {detail}")
                failed = True
            else:
                say(f"case latch open while the clock is high, from {start}s: not proved, as it must ({detail})")
        else:
            if status == "PASS":
                say(f"PASS model equals {CELL}, from {start}s: {detail}")
            else:
                say(f"FAIL model against {CELL}, from {start}s: {status}: {detail}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
