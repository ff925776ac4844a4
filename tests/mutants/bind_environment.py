#!/usr/bin/env python3
"""Drive the miter from proof_environment and start both copies in one state."""
import re
import sys

source, target, clock, reset, clock_steps = sys.argv[1:6]

lines = open(source).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("module \\miter"))
stop = next(i for i in range(start, len(lines)) if lines[i] == "end")
body = lines[start + 1:stop]

widths = {}
inputs = []
for line in body:
    match = re.match(r"\s*wire (.*)$", line)
    if match:
        words = match.group(1).split()
        name = words[-1]
        widths[name] = int(words[words.index("width") + 1]) if "width" in words else 1
        if "input" in words:
            inputs.append(name)


def width_of(spec):
    match = re.match(r"^(\S+)(?: \[(\d+)(?::(\d+))?\])?$", spec)
    if not match or match.group(1) not in widths:
        return None
    if match.group(2) is None:
        return widths[match.group(1)]
    if match.group(3) is None:
        return 1
    return int(match.group(2)) - int(match.group(3)) + 1


def free(name):
    return "\\free_" + name[1:]


def concat(specs):
    if not specs:
        return "1'0"
    return "{ " + " ".join(reversed(specs)) + " }"


# register outputs, by the text of their Q connection
register_types = re.compile(r"\$(dff|dffe|adff|adffe|aldff|aldffe|sdff|sdffe|sdffce|dffsr|dffsre|dlatch|adlatch|dlatchsr)$")
registers = {}
kinds = {}
cells = {}
cell_type = None
for index, line in enumerate(body):
    words = line.split()
    if words[:1] == ["cell"]:
        cell_type = words[1]
        cell_line = index
        parameters = []
    elif words[:1] == ["end"]:
        cell_type = None
    elif cell_type and words[:1] == ["parameter"]:
        parameters.append(line.strip())
    elif cell_type and register_types.match(cell_type) and words[:2] == ["connect", "\\Q"]:
        registers[" ".join(words[2:])] = index
        cells[" ".join(words[2:])] = cell_line
        kinds[" ".join(words[2:])] = (cell_type, tuple(sorted(parameters)))

# A register of the mutated copy reads its namesake in the original copy in
# the first step, so both copies start from one state of any value. A
# register that the mutation made of another kind (a reset taken away) keeps
# its own free start value.
wires = ["  wire \\initial_step"]
added = ["  cell $initstate \\initial_state", "    connect \\Y \\initial_step", "  end"]
shared = 0
shared_bits = 0
unshared = 0
for spec in sorted(registers):
    if not spec.startswith("\\gold."):
        continue
    twin = "\\gate." + spec[len("\\gold."):]
    width = width_of(spec)
    if twin not in registers or width is None or width_of(twin) != width or kinds[twin] != kinds[spec]:
        unshared += 1
        continue
    raw = "\\start_raw_%d" % shared
    body[registers[twin]] = "    connect \\Q " + raw
    wires.append("  wire width %d %s" % (width, raw))

    # With clock steps, clk2fflogic holds a register's own free start value
    # until its first edge, which a gated register may not see for many steps.
    # A register without reset is therefore built here the way clk2fflogic
    # builds it, but holding the shared value.
    if clock_steps == "1" and kinds[twin][0] == "$dff":
        stop_cell = next(i for i in range(cells[twin], len(body)) if body[i].split()[:1] == ["end"])
        pins = {}
        for line in body[cells[twin]:stop_cell]:
            words = line.split()
            if words[:1] in (["connect"], ["parameter"]):
                pins[words[1]] = " ".join(words[2:])
        rising = pins["\\CLK_POLARITY"] not in ("0", "1'0")
        first = cells[twin]
        while body[first - 1].lstrip().startswith("attribute"):
            first -= 1
        body[first:stop_cell + 1] = [""] * (stop_cell + 1 - first)
        names = ["\\start_%s_%d" % (part, shared) for part in ("clock", "data", "state", "edge", "low")]
        wires += ["  wire %s" % names[0], "  wire width %d %s" % (width, names[1]),
                  "  wire width %d %s" % (width, names[2]), "  wire %s" % names[3], "  wire %s" % names[4]]
        for name, source, size in ((names[0], pins["\\CLK"], 1), (names[1], pins["\\D"], width), (names[2], twin, width)):
            added += ["  cell $ff %s_cell" % name, "    parameter \\WIDTH %d" % size,
                      "    connect \\D " + source, "    connect \\Q " + name, "  end"]
        added += ["  cell $not %s_cell" % names[4], "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\Y_WIDTH 1", "    connect \\A " + (names[0] if rising else pins["\\CLK"]),
                  "    connect \\Y " + names[4], "  end"]
        added += ["  cell $and %s_cell" % names[3], "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  "    connect \\A " + names[4], "    connect \\B " + (pins["\\CLK"] if rising else names[0]),
                  "    connect \\Y " + names[3], "  end"]
        added += ["  cell $mux %s_cell" % raw, "    parameter \\WIDTH %d" % width, "    connect \\A " + names[2],
                  "    connect \\B " + names[1], "    connect \\S " + names[3], "    connect \\Y " + raw, "  end"]
    added += [
        "  cell $mux \\start_share_%d" % shared,
        "    parameter \\WIDTH %d" % width,
        "    connect \\A " + raw,
        "    connect \\B " + spec,
        "    connect \\S \\initial_step",
        "    connect \\Y " + twin,
        "  end",
    ]
    shared += 1
    shared_bits += width

# the miter inputs become outputs of the environment
data = [name for name in inputs if name not in (clock, reset)]
input_width = sum(widths[name] for name in data)
port = 0
for index, line in enumerate(body):
    match = re.match(r"(\s*wire (?:width \d+ )?)(input|output) \d+ (\S+)$", line)
    if match and match.group(2) == "input":
        body[index] = match.group(1) + match.group(3)
    elif match:
        port += 1
        body[index] = "%soutput %d %s" % (match.group(1), port, match.group(3))
for name in [clock, reset] + data:
    if name in widths:
        port += 1
        wires.append("  wire width %d input %d %s" % (widths[name], port, free(name)))

if clock not in widths:
    wires.append("  wire \\unused_clk")
if not data:
    wires.append("  wire \\unused_data")
added += [
    "  cell \\proof_environment \\environment",
    "    parameter \\INPUT_WIDTH %d" % max(input_width, 1),
    "    parameter \\CLOCK_STEPS %s" % clock_steps,
    "    connect \\free_clk " + (free(clock) if clock in widths else "1'0"),
    "    connect \\free_rst_n " + free(reset),
    "    connect \\free_data " + concat([free(name) for name in data]),
    "    connect \\clk " + (clock if clock in widths else "\\unused_clk"),
    "    connect \\rst_n " + reset,
    "    connect \\data " + (concat(data) if data else "\\unused_data"),
    "  end",
]

lines[start + 1:stop] = wires + body + added
open(target, "w").write("\n".join(lines))
print("registers started from the original copy: %d (%d bits), not shared: %d, environment inputs: %d bits"
      % (shared, shared_bits, unshared, input_width))
