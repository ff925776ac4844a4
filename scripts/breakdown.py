#!/usr/bin/env python3
# Power and cell-area breakdown of the octa block from its stage databases and sign-off's power and activity
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["floorplan", "place", "scan", "cts", "grt", "route", "repair_1", "repair", "fix", "final"]
HISTORY = ["synth"] + STAGES
STAGE_NOTES = {
    "floorplan": "against synth.v",
    "place": "against floorplan.odb, power grid included",
    "repair_1": "first repair round, against route.odb",
    "repair": "later repair rounds, against repair_1.odb",
}
UNITS = ["u_input", "u_mem", "u_correlator", "u_peak", "u_warp", "u_differential", "u_regs", "u_settings",
         "top-level glue", "clock tree"]
GLUE = "top-level glue"
TREE = "clock tree"
TAPS = "well taps"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM_FIXED_MW = 5.0
PIXEL_PERIOD_S = 12.019e-9

FLOP = re.compile(r"__s?e?df\w*_\d+$")
LATCH = re.compile(r"__dl(x|r)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
DELAY = re.compile(r"__(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
TIE = re.compile(r"__conb_\d+$")
TREE_ROLE = re.compile(r"^clk_(pix|reg)_(trunk|node|repeater|leaf|macro|delay)_")
TREE_ROLES = ["trunk", "repeater", "node", "leaf", "macro", "delay", "gate", "gate clone", "other"]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need_file(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# Tcl backslash escapes, as the activity file writes them
def untcl(text):
    return re.sub(r"\\(.)", r"\1", text)


# database dumps

def run_dump(database, dump, full, log, reuse):
    script = Path(__file__).with_name("breakdown.tcl")
    if reuse and dump.is_file() and dump.stat().st_mtime > max(database.stat().st_mtime, script.stat().st_mtime):
        lines = dump.read_text().splitlines()
        if lines and lines[0] == f"database\t{database}" and lines[-1] == "end":
            return
    settings = {"DATABASE": str(database), "DUMP": str(dump), "DETAIL": "full" if full else "cells"}
    command = ["openroad", "-exit", "-no_init", "-threads", "4", "-log", str(log), str(script)]
    result = subprocess.run(command, env={**os.environ, **settings}, stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"openroad on {database} exited with {result.returncode}: {result.stderr.strip()} (log {log})")
    if not dump.is_file():
        fail(f"openroad on {database} wrote no {dump}")


def read_dump(dump):
    content = {"cells": {}, "nets": {}, "pins": [], "ports": [], "spacers": None, "wire_file": None}
    ended = False
    with open(dump) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "inst" and len(fields) == 5:
                    content["cells"][fields[1]] = (fields[2], fields[3], float(fields[4]))
                elif kind == "pin" and len(fields) == 5:
                    content["pins"].append(tuple(fields[1:]))
                elif kind == "net" and len(fields) == 3:
                    content["nets"][fields[1]] = fields[2]
                elif kind == "port" and len(fields) == 4:
                    content["ports"].append(tuple(fields[1:]))
                elif kind == "spacers" and len(fields) == 3:
                    content["spacers"] = (int(fields[1]), float(fields[2]))
                elif kind == "wire_file" and len(fields) == 2:
                    content["wire_file"] = Path(fields[1])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                elif kind != "database" or len(fields) != 2:
                    fail(f"{dump}:{number}: cannot parse {line.strip()!r}")
            except ValueError:
                fail(f"{dump}:{number}: bad number in {line.strip()!r}")
    if not ended or content["spacers"] is None:
        fail(f"{dump} is incomplete")
    return content


def read_wire_lengths(path):
    lengths = {}
    with open(need_file(path)) as channel:
        header = channel.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            fail(f"{path}: unexpected header {' '.join(header)!r}")
        for number, line in enumerate(channel, 2):
            fields = line.split()
            if len(fields) != 4 or fields[0] != "drt:":
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            lengths[fields[1].replace("\\", "")] = float(fields[2])
    return lengths


# synthesis reports

def read_synth_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s+(sky130_\S+)\s+\\?(\S+)\s+\($")
    ended = False
    with open(need_file(path)) as channel:
        for line in channel:
            match = pattern.match(line)
            if match:
                cells[match.group(2)] = match.group(1)
            elif line.startswith("endmodule"):
                ended = True
    if not ended or not cells:
        fail(f"{path} has no complete module")
    return cells


def read_synth_cell_count(path):
    match = re.search(r"^\s+(\d+)\s+\S+\s+cells$", need_file(path).read_text(), re.M)
    if not match:
        fail(f"{path}: no cell count")
    return int(match.group(1))


# Local cells and area of each module of the hierarchical synthesis, macros taken out, summed by unit
def read_synth_modules(path, macro_area):
    units = defaultdict(lambda: [0, 0.0])
    unit = None
    for line in need_file(path).read_text().splitlines():
        if line.startswith("=== design hierarchy"):
            break
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            parts = header.group(1).split("$")[-1].split(".")
            unit = parts[1] if len(parts) > 1 and parts[1] in UNITS else GLUE
            continue
        if unit is None:
            continue
        count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if count:
            units[unit][0] += int(count.group(1))
        macros = re.match(r"^\s+(\d+)\s+\S+\s+sky130_sram_\S+$", line)
        if macros:
            units[unit][0] -= int(macros.group(1))
            units[unit][1] -= int(macros.group(1)) * macro_area
        area = re.match(r"^\s+Chip area for (top )?module '\S+': ([0-9.]+)$", line)
        if area:
            units[unit][1] += float(area.group(2))
    if not units:
        fail(f"{path}: no module statistics")
    return units


# sign-off reports

def read_power(path):
    power = {}
    with open(need_file(path)) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: bad number in {line.strip()!r}")
    if not power:
        fail(f"{path} is empty")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = False
    with open(need_file(path)) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith('set "::so::activity('):
                match = pattern.match(line.rstrip("\n"))
                if not match or trailer:
                    fail(f"{path}:{number}: cannot parse {line.strip()!r}")
                try:
                    activity[untcl(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: bad number in {line.strip()!r}")
            elif line.startswith("foreach"):
                trailer = True
    # The file ends with the loop that applies the table, so a file without it was cut short.
    if not trailer:
        fail(f"{path} ends without its annotation loop")
    return activity


def read_sink_latency(path):
    latency = defaultdict(list)
    with open(need_file(path)) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                try:
                    latency[fields[1]].append(float(fields[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not latency:
        fail(f"{path} has no sink lines")
    return latency


def read_figures(path):
    try:
        figures = json.loads(need_file(path).read_text())["figures"]
        return {name: float(figures[name]) for name in
                ["cell_area_um2", "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figure {error}")


# names and classes of cells

def gate_base(name, gates):
    match = re.match(r"^(.+)_(\d+)$", name)
    if match and match.group(1) in gates:
        return match.group(1)
    return name


def unit_of_name(name):
    match = re.match(r"^(u_[a-z_]+)\.", name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return GLUE


def name_prefix(name):
    match = re.match(r"^([A-Za-z_]+?)_?\d", name)
    return match.group(1) if match else name


def macro_label(name):
    match = re.match(r"^u_mem\.u_(ref|cur)(\d)\.u_(lo|hi)\.", name)
    if not match:
        return name
    return f"{match.group(1).upper()}{match.group(2)}{'L' if match.group(3) == 'lo' else 'H'}"


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


class Design:
    def __init__(self, dump):
        self.cells = dump["cells"]
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        for inst, pin, direction, net in dump["pins"]:
            self.pins[inst][pin] = (direction, net)
            if direction != "OUTPUT":
                self.loads[net].append((inst, pin))
        self.port_net = {}
        self.output_ports = defaultdict(list)
        for port, direction, net in dump["ports"]:
            self.port_net[port] = net
            if direction == "OUTPUT":
                self.output_ports[net].append(port)
        self.registers = {name for name, cell in self.cells.items() if FLOP.search(cell[0]) or LATCH.search(cell[0])}
        self.flops = {name for name in self.registers if FLOP.search(self.cells[name][0])}
        self.gates = {name for name, cell in self.cells.items() if CLOCK_GATE.search(cell[0])}
        self.macros = sorted(name for name, cell in self.cells.items() if cell[1] == "BLOCK")

    def outputs(self, name):
        return [net for direction, net in self.pins[name].values() if direction == "OUTPUT"]

    def clock_role(self, name):
        match = TREE_ROLE.match(name)
        if match:
            return match.group(2)
        if name in self.gates:
            return "gate" if gate_base(name, self.gates) == name else "gate clone"
        return "other"


# Clock trees from the ports down to the clock pins, through buffers and clock gates. A sink records the buffers,
# delay cells and all cells on its path and the RTL clock gate that it is behind.
def trace_clocks(design):
    tree = {"cells": {}, "nets": defaultdict(set), "sinks": [], "diodes": set()}
    for clock in ["clk_pix", "clk_reg"]:
        if clock not in design.port_net:
            fail(f"final.odb has no port {clock}")
        queue = [(design.port_net[clock], 0, 0, 0, None)]
        while queue:
            net, buffers, delays, stages, gate = queue.pop()
            tree["nets"][clock].add(net)
            for inst, pin in design.loads[net]:
                master, kind, area = design.cells[inst]
                if inst in design.gates and pin == "CLK":
                    tree["cells"][inst] = clock
                    queue.append((design.pins[inst]["GCLK"][1], buffers, delays, stages + 1,
                                  gate_base(inst, design.gates)))
                elif BUFFER.search(master) and pin == "A":
                    tree["cells"][inst] = clock
                    delay = 1 if design.clock_role(inst) == "delay" else 0
                    queue.append((design.outputs(inst)[0], buffers + 1, delays + delay, stages + 1, gate))
                elif (inst in design.registers and pin in ("CLK", "CLK_N", "GATE", "GATE_N")
                      or kind == "BLOCK" and pin in ("clk0", "clk1")):
                    tree["sinks"].append((clock, inst, buffers, delays, stages, gate))
                elif kind == "CORE_ANTENNACELL":
                    tree["diodes"].add(inst)
                else:
                    fail(f"clock {clock} reaches pin {pin} of {inst} ({master}), which the breakdown does not know")
    for name in design.gates:
        if name not in tree["cells"]:
            fail(f"clock gate {name} is on no clock tree")
    return tree


# Unit of every cell. Registers, macros and clock gates carry it in their name. Every other cell is followed
# forward to the first registers, macro pins, clock-gate enables and output ports that it reaches, and takes the
# unit that most of them belong to.
def assign_units(design, tree):
    cells = design.cells
    sink_bit = {}
    sink_unit = {}
    for name in sorted(design.registers | design.gates | set(design.macros)):
        sink_bit[name] = len(sink_bit)
        sink_unit[name] = unit_of_name(name)
    for net in sorted(design.output_ports):
        for port in design.output_ports[net]:
            sink_bit["port:" + port] = len(sink_bit)
            sink_unit["port:" + port] = GLUE
    unit_mask = defaultdict(int)
    for name, bit in sink_bit.items():
        unit_mask[sink_unit[name]] |= 1 << bit

    logic = [name for name, cell in cells.items() if name not in sink_bit and name not in tree["cells"]
             and cell[1] not in ("CORE_WELLTAP", "CORE_ANTENNACELL")]
    followers = {name: set() for name in logic}

    def reached(net):
        value = 0
        for port in design.output_ports.get(net, []):
            value |= 1 << sink_bit["port:" + port]
        for load, pin in design.loads[net]:
            if load in sink_bit:
                value |= 1 << sink_bit[load]
        return value

    direct = {}
    for name in logic:
        direct[name] = 0
        for net in design.outputs(name):
            direct[name] |= reached(net)
            followers[name].update(load for load, pin in design.loads[net] if load in followers)

    # Each set of sinks is a bit mask over all sinks. A cell's mask is filled once every cell that it drives has
    # its own, from the registers back.
    waiting = {name: len(loads) for name, loads in followers.items()}
    drivers = defaultdict(list)
    for name, loads in followers.items():
        for load in loads:
            drivers[load].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    mask = {}
    while ready:
        name = ready.pop()
        value = direct[name]
        for load in followers[name]:
            value |= mask[load]
        mask[name] = value
        for driver in drivers[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(mask) != len(logic):
        fail(f"{len(logic) - len(mask)} cells lie on combinational loops")

    # Ties between units go to the earlier one in UNITS.
    def majority(value):
        if value == 0:
            return GLUE
        return max(((value & unit_mask[unit]).bit_count(), -index, unit) for index, unit in enumerate(UNITS))[2]

    unit = {}
    unreached = 0
    for name, (master, kind, area) in cells.items():
        if name in tree["cells"] or name in tree["diodes"]:
            unit[name] = TREE
        elif name in sink_bit:
            unit[name] = sink_unit[name]
        elif kind == "CORE_WELLTAP":
            unit[name] = TAPS
        elif kind == "CORE_ANTENNACELL":
            net = design.pins[name]["DIODE"][1]
            value = reached(net)
            for load, pin in design.loads[net]:
                value |= mask.get(load, 0)
            unit[name] = majority(value)
        else:
            unreached += mask[name] == 0
            unit[name] = majority(mask[name])
    return unit, unreached


# Each stage's database against the one before it: added, resized and removed cells
def stage_changes(history, master_area):
    changes = {}
    resized_at = defaultdict(dict)
    for before, after in zip(HISTORY, HISTORY[1:]):
        old = history[before]
        new = history[after]
        added = [name for name in new if name not in old]
        removed = [name for name in old if name not in new]
        resized = [name for name in new if name in old and new[name] != old[name]]
        for name in resized:
            resized_at[name][after] = master_area[new[name]] - master_area[old[name]]
        buffers = [name for name in added if BUFFER.search(new[name])]
        holds = [name for name in added if name.startswith("hold") or DELAY.search(new[name])]
        changes[after] = {
            "added": len(added), "added_um2": sum(master_area[new[name]] for name in added),
            "added_buffers": len(buffers), "added_buffers_um2": sum(master_area[new[name]] for name in buffers),
            "added_hold": len(holds), "added_hold_um2": sum(master_area[new[name]] for name in holds),
            "resized": len(resized), "resized_um2": sum(resized_at[name][after] for name in resized),
            "removed": len(removed), "removed_um2": sum(master_area[old[name]] for name in removed),
        }
    return changes, resized_at


# Area class and role of every final cell. A cell counts at the area it had when it first appeared, and each
# later change of master counts under the stage that made it.
def area_classes(design, tree, history, resized_at):
    classes = defaultdict(lambda: [0, 0.0])
    roles = {}
    for name, (master, kind, area) in design.cells.items():
        if kind == "BLOCK":
            roles[name] = "SRAM macro"
            continue
        origin = next(stage for stage in HISTORY if name in history[stage])
        role = design.clock_role(name) if name in tree["cells"] else None
        if kind == "CORE_WELLTAP":
            label, roles[name] = TAPS, "well tap"
        elif kind == "CORE_ANTENNACELL":
            label, roles[name] = "antenna diodes", "antenna diode"
        elif TIE.search(master):
            label, roles[name] = "tie cells", "tie cell"
        elif role in ("trunk", "node", "repeater", "leaf", "macro"):
            label, roles[name] = "clock tree buffers", f"clock {role} buffer"
        elif role == "delay":
            label, roles[name] = "clock tree delay cells", "clock delay cell"
        elif role == "gate":
            label, roles[name] = "clock gates (RTL)", "clock gate"
        elif role == "gate clone":
            label, roles[name] = "clock gate clones", "clock gate clone"
        elif role == "other":
            label, roles[name] = f"buffers on clock nets, {origin}", f"clock {name_prefix(name)} ({origin})"
        elif name.startswith("hold") or (origin != "synth" and DELAY.search(master)):
            label, roles[name] = f"hold buffers, {origin}", "hold buffer"
        elif origin == "synth" and name in design.registers:
            label, roles[name] = "registers (synthesis)", "register"
        elif origin == "synth" and BUFFER.search(master):
            label, roles[name] = "buffers and inverters (synthesis)", "synthesis buffer or inverter"
        elif origin == "synth":
            label, roles[name] = "logic (synthesis)", "synthesis logic"
        else:
            kind_of = "buffers" if BUFFER.search(master) else "other cells"
            label, roles[name] = f"{kind_of} added, {origin}", f"{name_prefix(name)} ({origin})"
        classes[label][0] += 1
        classes[label][1] += area - sum(resized_at[name].values())
        for stage, delta in resized_at[name].items():
            classes[f"cells resized, {stage}"][0] += 1
            classes[f"cells resized, {stage}"][1] += delta
    return classes, roles


def power_groups(design, tree, power):
    groups = defaultdict(float)
    for name, row in power.items():
        if name not in design.cells:
            groups["fill"] += row[4]
        elif design.cells[name][1] == "BLOCK":
            groups["macros (Liberty)"] += row[4]
        elif name in tree["cells"]:
            groups["clock network"] += row[4]
        elif name in design.registers:
            groups["sequential"] += row[4]
        else:
            groups["combinational"] += row[4]
    return groups


# tables

def rst_table(headers, rows):
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in text_rows]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in text_rows:
        cells = [cell.ljust(width) if column == 0 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, text, *tables):
    parts = [title, "-" * len(title), ""]
    if text:
        parts += [text, ""]
    for table in tables:
        parts += [table, ""]
    return "\n".join(parts)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power and area breakdown of the octa block")
    parser.add_argument("--build", required=True, type=Path, help="build folder with the stage databases")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--out", required=True, type=Path, help="folder for the dumps, the tables and the JSON")
    parser.add_argument("--reuse", action="store_true", help="keep dumps in --out that are newer than their database")
    args = parser.parse_args()
    started = time.time()

    # inputs
    build = args.build
    signoff = args.signoff
    databases = {stage: need_file(build / f"{stage}.odb") for stage in STAGES}
    power_file = need_file(signoff / "power" / "instances.tsv")
    activity_file = need_file(signoff / "activity" / "activity.tcl")
    sta_files = {corner: need_file(signoff / "timing" / "func" / corner / "sta.tsv") for corner in CORNERS}
    figures = read_figures(signoff / "report.json")
    synth_cells = read_synth_netlist(build / "synth.v")
    synth_count = read_synth_cell_count(build / "synth_area.rpt")
    if synth_count != len(synth_cells):
        fail(f"synth.v holds {len(synth_cells)} cells, synth_area.rpt counts {synth_count}")
    power = read_power(power_file)
    activity = read_activity(activity_file)
    latency = {corner: read_sink_latency(path) for corner, path in sta_files.items()}

    # dumps, one openroad session at a time
    args.out.mkdir(parents=True, exist_ok=True)
    dumps = {}
    for stage in STAGES:
        dump = args.out / f"{stage}.tsv"
        run_dump(databases[stage], dump, stage == "final", args.out / f"{stage}_openroad.log", args.reuse)
        dumps[stage] = read_dump(dump)
    design = Design(dumps["final"])
    cells = design.cells
    lengths = read_wire_lengths(dumps["final"]["wire_file"])
    history = {"synth": synth_cells}
    master_area = {}
    for stage in STAGES:
        history[stage] = {name: cell[0] for name, cell in dumps[stage]["cells"].items()}
        master_area.update((cell[0], cell[2]) for cell in dumps[stage]["cells"].values())
    for master in set(synth_cells.values()) - master_area.keys():
        fail(f"synth.v master {master} is in no database")

    # power table against the final database
    missing = cells.keys() - power.keys()
    if missing:
        fail(f"{power_file} lacks {len(missing)} instances of final.odb, for example {min(missing)}")
    extra = [name for name in power.keys() - cells.keys() if not power[name][0].startswith("sky130_fd_sc_hd__fill_")]
    if extra:
        fail(f"{power_file} lists {len(extra)} instances that final.odb lacks, for example {min(extra)}")
    if len(power) - len(cells) != dumps["final"]["spacers"][0]:
        fail(f"{power_file} lists {len(power) - len(cells)} fill cells, final.odb {dumps['final']['spacers'][0]}")
    for name, cell in cells.items():
        if power[name][0] != cell[0]:
            fail(f"{name} is {cell[0]} in final.odb and {power[name][0]} in {power_file}")
    total_w = sum(row[4] for row in power.values())
    fixed_mw = SRAM_FIXED_MW * len(design.macros)
    if abs(total_w * 1e3 + fixed_mw - figures["power_mw"]) > 0.01:
        fail(f"instances.tsv sums to {total_w * 1e3:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f} mW")

    # attribution
    tree = trace_clocks(design)
    unit, unreached = assign_units(design, tree)
    changes, resized_at = stage_changes(history, master_area)
    classes, roles = area_classes(design, tree, history, resized_at)
    groups = power_groups(design, tree, power)

    # Sign-off's cell_area_um2 leaves the well taps out, so they are compared apart.
    all_area = sum(area for count, area in classes.values())
    tap_area = classes[TAPS][1]
    cell_area = all_area - tap_area
    if abs(cell_area - figures["cell_area_um2"]) > 0.05:
        fail(f"area classes without taps sum to {cell_area:.2f} um2, "
             f"sign-off's cell_area_um2 is {figures['cell_area_um2']:.2f}")
    if abs(sum(groups.values()) - total_w) > 1e-9 * total_w:
        fail("power groups do not add up to instances.tsv")

    sections = []
    result = {"build": str(build), "signoff": str(signoff), "power_table_mw": total_w * 1e3,
              "sram_fixed_mw": fixed_mw, "power_mw": total_w * 1e3 + fixed_mw, "cell_area_um2": cell_area,
              "well_tap_um2": tap_area, "unreached_cells": unreached}

    # power by group
    rows = [[label, mw(groups[label]), share(groups[label], total_w)]
            for label in ["clock network", "sequential", "combinational", "macros (Liberty)"]]
    rows.append(["total of instances.tsv", mw(total_w), "100.0"])
    rows.append(["macros, fixed figure", f"{fixed_mw:.3f}", "-"])
    rows.append(["total", f"{total_w * 1e3 + fixed_mw:.3f}", "-"])
    sections.append(section(
        "Power by group",
        "The clock network holds the tree buffers, the delay cells of the tree and every clock gate with its "
        f"clones. Sign-off reports clock {figures['clock_power_mw']:.3f}, sequential "
        f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f} and macro "
        f"{figures['macro_power_mw']:.3f} mW, and power_mw {figures['power_mw']:.3f} mW.",
        rst_table(["group", "mW", "% of table"], rows)))
    result["power_groups_mw"] = {label: value * 1e3 for label, value in groups.items()}

    # power by unit
    unit_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, cell in cells.items():
        row = unit_power[unit[name]]
        row[0] += 1
        for column in range(1, 5):
            row[column] += power[name][column]
        if cell[1] == "BLOCK":
            row[5] += power[name][4]
    rows = []
    for name in UNITS + [TAPS]:
        row = unit_power[name]
        rows.append([name, row[0], *[mw(value) for value in row[1:]], share(row[4], total_w)])
    sums = [sum(row[column] for row in unit_power.values()) for column in range(6)]
    if abs(sums[4] - total_w) > 1e-9 * total_w:
        fail("unit power does not add up to instances.tsv")
    rows.append(["total", sums[0], *[mw(value) for value in sums[1:]], "100.0"])
    sections.append(section(
        "Power by unit",
        "Registers, macros and clock gates belong to the unit in their name, and u_reset_pix and u_reset_reg to "
        "the top-level glue. Every other cell, repair buffers included, is followed forward to the first "
        "registers, macro pins, clock-gate enables and output ports that it reaches, and takes the unit that "
        "most of them belong to. Output ports count as top-level glue, and an antenna diode goes with the loads "
        "of its net. The clock tree holds the tree buffers, delay cells, clock gates and the diodes on clock "
        f"nets. {unreached} cells reach no sink.",
        rst_table(["unit", "cells", "internal", "switching", "leakage", "total mW", "of which SRAM", "%"], rows)))
    result["power_units_mw"] = {name: unit_power[name][4] * 1e3 for name in unit_power}

    # area by unit
    unit_area = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (master, kind, area) in cells.items():
        if kind == "BLOCK":
            continue
        row = unit_area[unit[name]]
        row[0] += area
        row[1] += area if name in design.registers else 0.0
        row[2] += area if name not in synth_cells else sum(resized_at[name].values())
    synth_units = read_synth_modules(build / "synth_modules.rpt", cells[design.macros[0]][2])
    rows = []
    for name in UNITS:
        row = unit_area[name]
        synth = [synth_units[name][0], f"{synth_units[name][1]:.1f}"] if name in synth_units else ["-", "-"]
        rows.append([name, f"{row[0]:.1f}", share(row[0], cell_area), f"{row[1]:.1f}", f"{row[2]:.1f}", *synth])
    rows.append(["total", f"{cell_area:.1f}", "100.0", f"{sum(row[1] for row in unit_area.values()):.1f}",
                 f"{sum(row[2] for name, row in unit_area.items() if name != TAPS):.1f}",
                 sum(row[0] for row in synth_units.values()), f"{sum(row[1] for row in synth_units.values()):.1f}"])
    rows.append([TAPS, f"{tap_area:.1f}", "-", "-", "-", "-", "-"])
    sections.append(section(
        "Cell area by unit",
        "Final cells without the macros and fill, by the units above, as a share of sign-off's cell_area_um2, "
        "which leaves the well taps out. The flow column holds the cells added after synthesis and the growth of "
        "resized cells. The synthesis columns are the local cells and area of the hierarchical synthesis, "
        "before flattening and with plain flops.",
        rst_table(["unit", "um2", "%", "registers", "flow", "synth cells", "synth um2"], rows)))
    result["area_units_um2"] = {name: row[0] for name, row in unit_area.items()}

    # area by class
    fixed_order = ["registers (synthesis)", "logic (synthesis)", "buffers and inverters (synthesis)",
                   "clock tree buffers", "clock tree delay cells", "clock gates (RTL)", "clock gate clones",
                   "tie cells", "antenna diodes"]
    staged = [label for label in classes if label not in fixed_order and label != TAPS]
    staged.sort(key=lambda label: (HISTORY.index(label.rsplit(", ", 1)[-1]), label))
    rows = []
    for label in [label for label in fixed_order if label in classes] + staged:
        rows.append([label, classes[label][0], f"{classes[label][1]:.1f}", share(classes[label][1], cell_area)])
    cell_count = len(cells) - len(design.macros) - classes[TAPS][0]
    rows.append(["total, as cell_area_um2", cell_count, f"{cell_area:.1f}", "100.0"])
    rows.append([TAPS, classes[TAPS][0], f"{tap_area:.1f}", "-"])
    rows.append(["total with taps", cell_count + classes[TAPS][0], f"{all_area:.1f}", "-"])
    sections.append(section(
        "Cell area by class",
        "A final cell counts at the area that it had when it first appeared, and every later change of master "
        "counts under the stage that made it, so a resized cell is counted once among the cells and again in the "
        f"resized rows. Without the well taps the total equals sign-off's cell_area_um2 "
        f"({figures['cell_area_um2']:.2f} um2).",
        rst_table(["class", "cells", "um2", "%"], rows)))
    result["area_classes"] = {label: {"cells": count, "um2": area} for label, (count, area) in classes.items()}

    # changes by stage
    rows = []
    for stage in STAGES:
        change = changes[stage]
        rows.append([stage, change["added"], f"{change['added_um2']:.1f}", change["added_buffers"],
                     change["added_hold"], f"{change['added_hold_um2']:.1f}", change["resized"],
                     f"{change['resized_um2']:+.1f}", change["removed"], f"{change['removed_um2']:.1f}",
                     STAGE_NOTES.get(stage, "")])
    sections.append(section(
        "Changes by stage",
        "Each stage's database against the one before it, including cells that a later stage removed.",
        rst_table(["stage", "added", "um2", "buffers", "hold", "hold um2", "resized", "um2", "removed", "um2",
                   "compared"], rows)))
    result["stages"] = changes

    # clk_pix tree
    pix_cells = [name for name, clock in tree["cells"].items() if clock == "clk_pix"]
    by_role = defaultdict(lambda: [0, 0.0, 0.0])
    for name in pix_cells:
        row = by_role[(design.clock_role(name), cells[name][0])]
        row[0] += 1
        row[1] += cells[name][2]
        row[2] += power[name][4]
    rows = [[role, short(master), count, f"{area:.1f}", mw(watts)] for (role, master), (count, area, watts) in
            sorted(by_role.items(), key=lambda item: (TREE_ROLES.index(item[0][0]), item[0][1]))]
    rows.append(["total", "", len(pix_cells), f"{sum(cells[name][2] for name in pix_cells):.1f}",
                 mw(sum(power[name][4] for name in pix_cells))])
    role_table = rst_table(["role", "master", "cells", "um2", "mW"], rows)
    pix_sinks = [sink for sink in tree["sinks"] if sink[0] == "clk_pix"]
    rows = []
    for label, selection in [("flop clock pins", [sink for sink in pix_sinks if sink[1] in design.registers]),
                             ("macro clock pins", [sink for sink in pix_sinks if sink[1] in design.macros]),
                             ("all sinks", pix_sinks)]:
        rows.append([label, len(selection), min(sink[2] for sink in selection), max(sink[2] for sink in selection),
                     min(sink[2] - sink[3] for sink in selection), max(sink[2] - sink[3] for sink in selection),
                     min(sink[4] for sink in selection), max(sink[4] for sink in selection)])
    level_table = rst_table(["sinks", "count", "buffers min", "max", "without delay cells min", "max",
                             "with gates min", "max"], rows)
    missing = [net for net in tree["nets"]["clk_pix"] if net not in lengths]
    if missing:
        fail(f"{len(missing)} clock nets have no routed length in final.odb, for example {min(missing)}")
    pix_wire = sum(lengths[net] for net in tree["nets"]["clk_pix"])
    node_levels = sorted({int(match.group(1)) for match in
                          (re.match(r"^clk_pix_node_(\d+)_", name) for name in pix_cells) if match})
    pix_diodes = [name for name in tree["diodes"] if design.pins[name]["DIODE"][1] in tree["nets"]["clk_pix"]]
    latency_text = ", ".join(f"{min(latency[corner]['clk_pix']):.3f} to {max(latency[corner]['clk_pix']):.3f} "
                             f"at {corner}" for corner in CORNERS)
    sections.append(section(
        "Clock tree of clk_pix",
        f"The tree has {len(pix_cells)} cells on {len(tree['nets']['clk_pix'])} nets with {pix_wire:.1f} um of "
        f"routed wire (segment length of the detailed route in final.odb), node levels {node_levels[0]} to "
        f"{node_levels[-1]}, {len(pix_diodes)} antenna diodes on its nets and {len(pix_sinks)} sinks. Levels "
        "count the buffers (delay cells included) from the port to each clock pin, and the last columns count "
        "the clock gates too. The flop clock latency in sign-off's timing runs from "
        f"{latency_text} (ns).",
        role_table, level_table))
    result["clk_pix"] = {
        "cells": len(pix_cells), "nets": len(tree["nets"]["clk_pix"]), "wire_um": pix_wire, "sinks": len(pix_sinks),
        "roles": {f"{role} {short(master)}": row[0] for (role, master), row in by_role.items()},
        "buffer_levels": [min(sink[2] for sink in pix_sinks), max(sink[2] for sink in pix_sinks)],
        "power_mw": sum(power[name][4] for name in pix_cells) * 1e3,
        "latency_ns": {corner: [min(latency[corner]["clk_pix"]), max(latency[corner]["clk_pix"])]
                       for corner in CORNERS}}

    # clock gates
    gated = defaultdict(list)
    for clock, inst, buffers, delays, stages, gate in tree["sinks"]:
        if gate is not None and inst in design.flops:
            gated[gate].append(inst)
    gated_count = sum(len(names) for names in gated.values())
    rows = []
    result["clock_gates"] = {"cells": len(design.gates), "gated_flops": gated_count, "flops": len(design.flops)}
    for base in sorted({gate_base(name, design.gates) for name in design.gates}):
        members = {name for name in design.gates if gate_base(name, design.gates) == base}
        duties = []
        for name in members:
            if f"{name}.GATE" not in activity:
                fail(f"{activity_file} has no activity for {name}.GATE")
            duties.append(activity[f"{name}.GATE"][1])
        gated_nets = {design.pins[name]["GCLK"][1] for name in members}
        leaves = [name for name in tree["cells"] if design.pins[name].get("A", ("", ""))[1] in gated_nets]
        flop_watts = sum(power[name][4] for name in gated[base])
        gate_watts = sum(power[name][4] for name in list(members) + leaves)
        duty = f"{min(duties):.3f}" if max(duties) - min(duties) < 1e-6 else f"{min(duties):.3f}-{max(duties):.3f}"
        rows.append([base, len(members), len(leaves), duty, len(gated[base]), mw(flop_watts), mw(gate_watts)])
        result["clock_gates"][base] = {"cells": len(members), "leaves": len(leaves), "duty": [min(duties), max(duties)],
                                       "flops": len(gated[base]), "flop_mw": flop_watts * 1e3,
                                       "gates_and_leaves_mw": gate_watts * 1e3}
    sections.append(section(
        "Clock gates",
        f"The block holds {len(design.gates)} sdlclkp cells, the three RTL gates and their clones. The flops behind "
        f"them, counted through the leaf buffers, are {gated_count} of {len(design.flops)} flops "
        f"({share(gated_count, len(design.flops))}%). The duty is the share of time with GATE high in the workload.",
        rst_table(["clock gate", "cells", "leaves", "enable duty", "flops", "flops mW", "gates and leaves mW"],
                  rows)))

    # largest items
    item_power = defaultdict(float)
    item_area = defaultdict(float)
    item_count = Counter()
    for name, (master, kind, area) in cells.items():
        key = (roles[name], short(master))
        item_power[key] += power[name][4]
        item_count[key] += 1
        item_area[key] += area if kind != "BLOCK" else 0.0
    top_power = sorted(item_power.items(), key=lambda item: -item[1])[:10]
    top_area = sorted(item_area.items(), key=lambda item: -item[1])[:10]
    power_table = rst_table(["role", "master", "cells", "mW", "% of table", "um2"], [
        [role, master, item_count[(role, master)], mw(watts), share(watts, total_w), f"{item_area[(role, master)]:.1f}"]
        for (role, master), watts in top_power])
    area_table = rst_table(["role", "master", "cells", "um2", "% with taps", "mW"], [
        [role, master, item_count[(role, master)], f"{area:.1f}", share(area, all_area), mw(item_power[(role, master)])]
        for (role, master), area in top_area])
    sections.append(section(
        "Largest items",
        "The ten largest contributors of power and of area, by role and master. The SRAM macros count at their "
        "Liberty power without the fixed figure, and not at all in area. Area shares are of every standard cell "
        f"with the well taps ({all_area:.1f} um2). Cells added by the flow are named by their instance prefix "
        "and the stage that added them.",
        power_table, area_table))
    result["top_power"] = [{"role": role, "master": master, "cells": item_count[(role, master)], "mw": watts * 1e3}
                           for (role, master), watts in top_power]
    result["top_area"] = [{"role": role, "master": master, "cells": item_count[(role, master)], "um2": area}
                          for (role, master), area in top_area]

    # SRAM macros
    rows = []
    result["sram"] = {}
    for name in design.macros:
        pins = {}
        for pin in ["clk0", "clk1", "csb0", "csb1"]:
            if f"{name}.{pin}" not in activity:
                fail(f"{activity_file} has no activity for {name}.{pin}")
            pins[pin] = activity[f"{name}.{pin}"]
        toggles = {pin: pins[pin][0] * PIXEL_PERIOD_S for pin in pins}
        selected = {pin: 1.0 - pins[pin][1] for pin in ["csb0", "csb1"]}
        rows.append([macro_label(name), f"{toggles['clk0']:.3f}", f"{toggles['clk1']:.3f}",
                     f"{selected['csb0']:.3f}", f"{selected['csb1']:.3f}", *[mw(value) for value in power[name][1:]]])
        result["sram"][macro_label(name)] = {"instance": name, "toggles_per_cycle": toggles, "selected": selected,
                                             "power_mw": [value * 1e3 for value in power[name][1:]]}
    rows.append(["total", "", "", "", "", *[mw(sum(power[name][column] for name in design.macros))
                                            for column in range(1, 5)]])
    sections.append(section(
        "SRAM macros",
        "Toggles per clk_pix cycle of the clock pins and the share of time with each chip select asserted (csb "
        "low) in the workload, with each macro's power from the table.",
        rst_table(["macro", "clk0", "clk1", "csb0 on", "csb1 on", "internal", "switching", "leakage", "total mW"],
                  rows)))

    # flops
    flop_counts = defaultdict(Counter)
    flop_power = defaultdict(float)
    for name in design.flops:
        master = cells[name][0]
        kind = "reset" if "dfrtp" in master else "set" if "dfstp" in master else "plain"
        drive = re.search(r"_(\d+)$", master).group(1)
        for key in [kind, "_" + drive, "all"]:
            flop_counts[unit[name]][key] += 1
        flop_power[unit[name]] += power[name][4]
    resized_flops = Counter(stage for name in design.flops for stage in resized_at[name])
    columns = ["all", "plain", "reset", "set", "_1", "_2", "_4"]
    rows = [[name, *[flop_counts[name][key] for key in columns], mw(flop_power[name])]
            for name in UNITS if name in flop_counts]
    total_counts = sum(flop_counts.values(), Counter())
    rows.append(["total", *[total_counts[key] for key in columns], mw(sum(flop_power.values()))])
    sections.append(section(
        "Flops by class",
        "Plain flops are sdfxtp, reset and set flops sdfrtp and sdfstp, by drive strength. Flops resized by "
        "stage: " + ", ".join(f"{stage} {resized_flops[stage]}" for stage in STAGES if resized_flops[stage]) + ".",
        rst_table(["unit", "flops", "plain", "reset", "set", "_1", "_2", "_4", "mW"], rows)))
    result["flops"] = {name: dict(counts) for name, counts in flop_counts.items()}
    result["flops_resized"] = dict(resized_flops)

    title = "Whydah-OCTA power and area breakdown"
    intro = (f"Generated by scripts/breakdown.py, do not edit. Build {build}, sign-off {signoff}. Power is "
             f"sign-off's per-instance table at tt on the workload, "
             f"{total_w * 1e3:.3f} mW, and sign-off's power figure adds {SRAM_FIXED_MW:.0f} mW for each of the "
             f"{len(design.macros)} SRAM macros. Area is that of the final database.")
    text = "\n".join([title, "=" * len(title), "", intro, ""] + sections)
    result["seconds"] = round(time.time() - started, 1)
    (args.out / "breakdown.rst").write_text(text)
    (args.out / "breakdown.json").write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"breakdown: {error}", file=sys.stderr)
        sys.exit(1)
