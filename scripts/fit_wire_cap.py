#!/usr/bin/env python3
"""Fit the wire capacitance per micron of met1 to met4 to a routed block's extraction.

The stages before detailed routing estimate a net's capacitance from its length and a capacitance per micron of each
layer. This script reads a routed DEF (the length of each net on each layer) and the extracted SPEF of one or more
corners (each net's total capacitance, pins excluded), fits one figure per layer by least squares over all routed
nets, and writes them as a Tcl table for flow/lib/kit.tcl. Vias and the coupling that dense routing adds are
lumped into the per-micron figures.

usage: fit_wire_cap.py --def final.def --spef max=ss.spef --spef nom=tt.spef --spef min=ff.spef --run NAME --out FILE
"""
import argparse
import sys

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]


def net_lengths(path):
    """Length in um of each regular net on each layer, from a DEF's NETS section."""
    lengths = {}
    units = None
    with open(path) as channel:
        in_nets = False
        net = None
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                layer = None
                previous = None
                text = text[2 + len(text.split()[1]):]
            if net is None:
                continue
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    previous = None
                    index += 2
                elif token == "(":
                    end = tokens.index(")", index)
                    if layer is not None:
                        x, y = tokens[index + 1], tokens[index + 2]
                        if previous is None:
                            point = (float(x), float(y))
                        else:
                            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                            if layer in lengths[net]:
                                lengths[net][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
                    index = end + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
    if units is None:
        sys.exit("fit_wire_cap: no UNITS DISTANCE MICRONS in " + path)
    return {net: {layer: value / units for layer, value in layers.items()} for net, layers in lengths.items()}


def net_capacitance(path):
    """Total capacitance in pF of each net, from a SPEF's *D_NET lines."""
    names = {}
    capacitance = {}
    unit = None
    with open(path) as channel:
        in_map = False
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, value = line.split()
                capacitance[names.get(key, key).replace("\\", "")] = float(value)
    if unit is None:
        sys.exit("fit_wire_cap: no *C_UNIT in " + path)
    return {net: value * unit for net, value in capacitance.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", required=True, help="FLAVOUR=PATH (max, nom or min rules)")
    parser.add_argument("--run", required=True, help="name of the run that the DEF and SPEF come from")
    parser.add_argument("--min-length", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lengths = net_lengths(arguments.def_file)
    if not lengths:
        sys.exit("fit_wire_cap: no routed nets in " + arguments.def_file)
    lines = [
        "# Wire capacitance per micron (pF/um) of met1 to met4 for each corner's extraction rules, fitted to run",
        f"# {arguments.run}'s routed nets. Generated by scripts/fit_wire_cap.py; do not edit by hand.",
        "#   flavour  nets  median |error|  figures",
        "set ::wire_capacitance {",
    ]
    comments = []
    for entry in arguments.spef:
        flavour, path = entry.split("=", 1)
        capacitance = net_capacitance(path)
        rows, totals = [], []
        for net, layers in lengths.items():
            if net not in capacitance:
                continue
            row = [layers[layer] for layer in LAYERS]
            if sum(row) < arguments.min_length:
                continue
            rows.append(row)
            totals.append(capacitance[net])
        if len(rows) < 1000:
            sys.exit(f"fit_wire_cap: only {len(rows)} nets of {path} match the DEF")
        matrix = np.array(rows)
        totals = np.array(totals)
        solution, *_ = np.linalg.lstsq(matrix, totals, rcond=None)
        if (solution <= 0).any():
            sys.exit(f"fit_wire_cap: a layer fitted to zero or less for {flavour}: {solution}")
        error = np.median(np.abs(matrix @ solution - totals) / totals)
        figures = " ".join(f"{layer} {value:.4e}" for layer, value in zip(LAYERS, solution))
        comments.append(f"#   {flavour:7s} {len(rows):6d}  {100 * error:5.1f}%  " +
                        " ".join(f"{layer} {value * 1e3:.3f} fF/um" for layer, value in zip(LAYERS, solution)))
        lines.append(f"    {flavour} {{{figures}}}")
    lines.append("}")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines[:3] + comments + lines[3:]) + "\n")
    print("\n".join(comments))


if __name__ == "__main__":
    main()
