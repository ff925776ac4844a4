#!/usr/bin/env python3
"""Revision B's cell budget and hold-buffer share, from the final DEFs of revisions A and B."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd",
                       "lef", "sky130_fd_sc_hd.lef")
CHANGE_LIMIT = 1500
HOLD_SHARE_LIMIT_PCT = 8.0
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
FLOP = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr)")

# The resizer names its hold buffers holdN, and only hold repair places delay cells.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf4s)")


def read_lef(path):
    cells = {}
    name = None
    size = None
    kind = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, kind = words[1], None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:])
            elif name and words[0] == "SIZE" and size is None:
                size = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                cells[name] = (size or 0.0, kind or "")
                name = None
    return cells


def read_components(path, places=None):
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                components[words[1]] = words[2]
                if places is not None:
                    places[words[1]] = " ".join(words[3:])
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components


def is_hold_buffer(name, master):
    return bool(HOLD_NAME.match(name) or DELAY_CELL.match(master))


def check(start_def, final_def, lef_path):
    cells = read_lef(lef_path)
    start_places = {}
    final_places = {}
    start = read_components(start_def, start_places)
    final = read_components(final_def, final_places)

    def standard(master):
        return master in cells and cells[master][1] not in PHYSICAL_CLASSES

    # cell budget
    added = [name for name, master in final.items() if name not in start and standard(master)]
    resized = [name for name, master in final.items()
               if name in start and start[name] != master and standard(master)]
    changes = len(added) + len(resized)
    budget_ok = changes <= CHANGE_LIMIT
    print(f"{'PASS' if budget_ok else 'FAIL'} cells added or resized: {changes} "
          f"({len(added)} added, {len(resized)} resized), at most {CHANGE_LIMIT}")

    # hold-buffer share
    cell_area = sum(cells[master][0] for master in final.values() if standard(master))
    hold_area = 0.0
    eco_hold_area = 0.0
    for name, master in final.items():
        if standard(master) and is_hold_buffer(name, master):
            hold_area += cells[master][0]
            if name not in start:
                eco_hold_area += cells[master][0]
    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    eco_share = 100.0 * eco_hold_area / cell_area if cell_area else 100.0
    share_ok = share < HOLD_SHARE_LIMIT_PCT
    print(f"{'PASS' if share_ok else 'FAIL'} hold buffers: {share:.2f}% of {cell_area:.0f} um2 of cells "
          f"({eco_share:.2f}% added by the ECO), under {HOLD_SHARE_LIMIT_PCT:.0f}%")

    # macros in place, no flop added
    macros = [name for name, master in start.items() if master == SRAM]
    moved = [name for name in macros if final.get(name) != SRAM or final_places.get(name) != start_places[name]]
    macros_ok = len(macros) == 10 and not moved
    print(f"{'PASS' if macros_ok else 'FAIL'} macros unchanged: {len(macros) - len(moved)} of {len(macros)} "
          f"in their places, 10 expected{' (moved: ' + ' '.join(moved) + ')' if moved else ''}")
    new_flops = [name for name, master in final.items() if name not in start and FLOP.match(master)]
    flops_ok = not new_flops
    print(f"{'PASS' if flops_ok else 'FAIL'} flops added: {len(new_flops)}, none allowed")

    return budget_ok and share_ok and macros_ok and flops_ok


# bad copies for the self-test
def write_with_extra(source, target, extra):
    with open(source) as def_file:
        text = def_file.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{source}: no COMPONENTS section")
    count = int(match.group(1)) + len(extra)
    lines = "".join(f"    - {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master in extra)
    text = text[:match.start()] + f"COMPONENTS {count} ;\n" + lines + text[match.end():]
    with open(target, "w") as def_file:
        def_file.write(text)


def run_check(start_def, final_def, lef_path):
    result = subprocess.run([sys.executable, __file__, "--start", start_def, "--final", final_def,
                             "--lef", lef_path], capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def self_test(start_def, lef_path):
    cells = read_lef(lef_path)
    start = read_components(start_def)
    cell_area = sum(cells[master][0] for master in start.values()
                    if master in cells and cells[master][1] not in PHYSICAL_CLASSES)
    delay = "sky130_fd_sc_hd__dlygate4sd3_1"
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        print("unchanged copy")
        code, output = run_check(start_def, start_def, lef_path)
        if "PASS cells added or resized: 0 " not in output:
            print("self-test: an unchanged copy failed the cell budget")
            failures += 1

        print("one buffer over the cell budget")
        over_budget = os.path.join(folder, "over_budget.def")
        write_with_extra(start_def, over_budget,
                         [(f"eco_extra_{index}", "sky130_fd_sc_hd__buf_1") for index in range(CHANGE_LIMIT + 1)])
        code, output = run_check(start_def, over_budget, lef_path)
        if code == 0 or "FAIL cells added or resized" not in output:
            print("self-test: a copy over the cell budget passed")
            failures += 1

        # Both databases get the same delay cells, so only the share fails, not the budget.
        print("hold buffers over their share")
        count = int(0.09 * cell_area / (cells[delay][0] * 0.91)) + 1
        heavy = os.path.join(folder, "hold_heavy.def")
        write_with_extra(start_def, heavy, [(f"hold{900000 + index}", delay) for index in range(count)])
        code, output = run_check(heavy, heavy, lef_path)
        if code == 0 or "FAIL hold buffers" not in output or "PASS cells added" not in output:
            print("self-test: a copy with hold buffers over their share passed")
            failures += 1

        print("one flop added")
        with_flop = os.path.join(folder, "with_flop.def")
        write_with_extra(start_def, with_flop, [("eco_extra_flop", "sky130_fd_sc_hd__dfxtp_1")])
        code, output = run_check(start_def, with_flop, lef_path)
        if code == 0 or "FAIL flops added" not in output:
            print("self-test: a copy with an added flop passed")
            failures += 1

        print("one macro moved")
        moved_macro = os.path.join(folder, "moved_macro.def")
        with open(start_def) as def_file:
            text = def_file.read()
        text, count = re.subn(r"(- \S+ " + SRAM + r" \+ \w+ \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 460),
                              text, count=1)
        with open(moved_macro, "w") as def_file:
            def_file.write(text)
        code, output = run_check(start_def, moved_macro, lef_path)
        if count != 1 or code == 0 or "FAIL macros unchanged" not in output:
            print("self-test: a copy with a moved macro passed")
            failures += 1

    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", default="build/octa/final.def", help="revision A's final DEF")
    parser.add_argument("--final", default="build/octa_b/final.def", help="revision B's final DEF")
    parser.add_argument("--lef", default=KIT_LEF, help="the kit's cell LEF")
    parser.add_argument("--self-test", action="store_true", help="expect bad copies of --start to fail")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            passed = self_test(arguments.start, arguments.lef)
        else:
            passed = check(arguments.start, arguments.final, arguments.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL check_eco_b: {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
