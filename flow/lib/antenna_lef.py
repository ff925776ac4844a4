"""Run-time copy of the cell library's LEF with antenna areas that check_antennas can judge by.

usage: python3 flow/lib/antenna_lef.py KIT_LEF KIT_LIBERTY OUT_LEF

- An antenna cell's pin (CLASS CORE ANTENNACELL, the diode) loses its ANTENNAGATEAREA. The kit gives the diode a
  gate area equal to its diffusion area, but a diode has no gate. With it, check_antennas counts each diode that
  repair adds as gate area too, so the ratio of metal to gate falls as if the protected gate had grown, and a net
  that is several times over the technology LEF's limit in the GDS passes. Without it a diode counts only as
  diffusion, which raises the allowed ratio by the technology LEF's diffusion term.
- An input pin (by the Liberty) with no ANTENNAGATEAREA gains one of 0.06 um2, so that no net into a gate goes
  unjudged. The count is printed.

The script fails if the LEF has no antenna cell with a gate area to remove, so that a changed kit cannot leave the
copy silently equal to the original.
"""
import re
import sys


def liberty_inputs(path):
    text = open(path).read()
    inputs = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([^")]+)"?\s*\)', chunk).group(1)
        pins = re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', chunk, re.S)
        inputs[name] = {pin for pin, direction in pins if direction == "input"}
    return inputs


def main(kit_lef, kit_liberty, out_lef):
    inputs = liberty_inputs(kit_liberty)
    if not inputs:
        sys.exit(f"antenna_lef: no cell read from {kit_liberty}")
    lines = open(kit_lef).read().split("\n")
    out = []
    macro = None
    antenna_cell = False
    pin = None
    pin_has_gate = False
    removed = []
    added = []
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro, antenna_cell, pin = words[1], False, None
        elif macro and words[:3] == ["CLASS", "CORE", "ANTENNACELL"]:
            antenna_cell = True
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin, pin_has_gate = words[1], False
        elif pin and words[:1] == ["ANTENNAGATEAREA"]:
            if antenna_cell:
                removed.append(f"{macro}/{pin}")
                continue
            pin_has_gate = True
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            if not pin_has_gate and not antenna_cell and pin in inputs.get(macro, ()):
                out.append("    ANTENNAGATEAREA 0.060000 ;")
                added.append(f"{macro}/{pin}")
            pin = None
        elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
            macro = None
        out.append(line)
    if not removed:
        sys.exit(f"antenna_lef: no antenna cell in {kit_lef} has a gate area to remove")
    with open(out_lef, "w") as handle:
        handle.write("\n".join(out))
    print(f"antenna_lef: gate area removed from {len(removed)} antenna cell pins ({' '.join(removed)}); "
          f"0.06 um2 given to {len(added)} input pins that had none{': ' + ' '.join(added) if added else ''}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
