#!/usr/bin/env python3
"""Scan shift testbench generator for octa, and the faults of its self-test."""

import argparse
import re
import sys

CHAINS = 8
MARGIN = 64


def read_chains(path):
    chains = {index: [] for index in range(CHAINS)}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chain, position, name = int(words[0]), int(words[1]), words[2]
            if chain not in chains or position != len(chains[chain]):
                sys.exit(f"scan_shift_tb: bad entry in {path}: {line.strip()}")
            chains[chain].append(name)
    return chains


def write_chains(path, chains):
    with open(path, "w") as listing:
        listing.write("# chain position instance\n")
        for chain, names in chains.items():
            for position, name in enumerate(names):
                listing.write(f"{chain} {position} {name}\n")


def sequence(chain, length):
    """Alternating bits, a walking one, a walking zero, then a pseudo-random tail.

    The tail comes from a 16-bit LFSR seeded by the chain number, so no two chains
    shift the same bits and a swapped or shorted output shows.
    """
    bits = [position % 2 for position in range(16)]
    bits += [1] + [0] * 15
    bits += [0] + [1] * 15
    state = 0xACE1 ^ (chain * 0x1021 + 1)
    while len(bits) < length:
        bits.append(state & 1)
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits[:length]


def escaped(name):
    return "\\" + name + " "


def write_bench(path, chains):
    cycles = max(len(names) for names in chains.values()) + MARGIN
    lines = []
    emit = lines.append

    emit("// Scan shift testbench for octa, generated from the chain list")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"  localparam int CYCLES = {cycles};")
    emit("  localparam realtime HALF = 25ns;")
    emit("")
    emit("  logic                clk = 1'b0;")
    emit("  logic [7:0]          scan_in;")
    emit("  logic [7:0]          scan_out;")
    emit("  logic [15:0]         res_data;")
    emit("  logic                res_valid;")
    emit("  logic                res_sol;")
    emit("  logic                res_sob;")
    emit("  logic                res_shift;")
    emit("  logic                reg_ack;")
    emit("  logic [15:0]         reg_rdata;")
    emit("  logic [CYCLES-1:0]   pattern [0:7];")
    emit("  int                  length [0:7];")
    emit("  int                  port_bad [0:7];")
    emit("  int                  flop_bad [0:7];")
    emit("  string               first_port [0:7];")
    emit("  string               first_flop [0:7];")
    emit("")
    emit("  // Both resets are asserted: scan_mode must hold them off during shift.")
    emit("  octa dut (")
    emit("    .cur_data  (32'd0),")
    emit("    .cur_valid (1'b0),")
    emit("    .cur_sol   (1'b0),")
    emit("    .cur_sob   (1'b0),")
    emit("    .ref_data  (32'd0),")
    emit("    .ref_valid (1'b0),")
    emit("    .ref_sol   (1'b0),")
    emit("    .ref_sob   (1'b0),")
    emit("    .res_data  (res_data),")
    emit("    .res_valid (res_valid),")
    emit("    .res_sol   (res_sol),")
    emit("    .res_sob   (res_sob),")
    emit("    .res_shift (res_shift),")
    emit("    .reg_req   (1'b0),")
    emit("    .reg_we    (1'b0),")
    emit("    .reg_addr  (8'd0),")
    emit("    .reg_wdata (16'd0),")
    emit("    .reg_ack   (reg_ack),")
    emit("    .reg_rdata (reg_rdata),")
    emit("    .clk_pix   (clk),")
    emit("    .clk_reg   (clk),")
    emit("    .rst_pix_n (1'b0),")
    emit("    .rst_reg_n (1'b0),")
    emit("    .scan_en   (1'b1),")
    emit("    .scan_mode (1'b1),")
    emit("    .scan_in   (scan_in),")
    emit("    .scan_out  (scan_out)")
    emit("  );")
    emit("")
    emit("  always #(HALF) clk = ~clk;")
    emit("")
    emit("  // patterns and lengths")
    emit("  initial begin")
    for chain, names in chains.items():
        bits = "".join(str(bit) for bit in reversed(sequence(chain, cycles)))
        emit(f"    pattern[{chain}] = {cycles}'b{bits};")
        emit(f"    length[{chain}] = {len(names)};")
    emit("  end")
    emit("")
    emit("  task automatic flop(input int chain, input int position, input logic value, input string name);")
    emit("    if (value !== pattern[chain][CYCLES - 1 - position]) begin")
    emit("      if (flop_bad[chain] == 0) begin")
    emit("        first_flop[chain] = $sformatf(\"position %0d (%s) holds %b, expected %b\",")
    emit("                                      position, name, value, pattern[chain][CYCLES - 1 - position]);")
    emit("      end")
    emit("      flop_bad[chain]++;")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  // Shift. Inputs change and outputs are sampled at the falling edge, so sample t")
    emit("  // is the output after t rising edges and must equal bit t - N of the pattern.")
    emit("  initial begin")
    emit("    for (int chain = 0; chain < 8; chain++) begin")
    emit("      port_bad[chain] = 0;")
    emit("      flop_bad[chain] = 0;")
    emit("    end")
    emit("    for (int t = 0; t <= CYCLES; t++) begin")
    emit("      for (int chain = 0; chain < 8; chain++) begin")
    emit("        if (length[chain] > 0 && t >= length[chain]")
    emit("            && scan_out[chain] !== pattern[chain][t - length[chain]]) begin")
    emit("          if (port_bad[chain] == 0) begin")
    emit("            first_port[chain] = $sformatf(\"scan_out after %0d shifts is %b, expected %b\",")
    emit("                                          t, scan_out[chain], pattern[chain][t - length[chain]]);")
    emit("          end")
    emit("          port_bad[chain]++;")
    emit("        end")
    emit("        if (t < CYCLES) begin")
    emit("          scan_in[chain] = pattern[chain][t];")
    emit("        end")
    emit("      end")
    emit("      if (t < CYCLES) begin")
    emit("        #(2 * HALF);")
    emit("      end")
    emit("    end")
    emit("")
    emit("    // every flop against its place in the list")
    for chain, names in chains.items():
        for position, name in enumerate(names):
            emit(f"    flop({chain}, {position}, dut.{escaped(name)}.Q, \"{name}\");")
    emit("")
    emit("    for (int chain = 0; chain < 8; chain++) begin")
    emit("      string message;")
    emit("      message = $sformatf(\"chain %0d: %0d flops\", chain, length[chain]);")
    emit("      if (port_bad[chain] > 0) begin")
    emit("        message = {message, $sformatf(\", %0d of %0d port samples wrong, first %s\",")
    emit("                                      port_bad[chain], CYCLES + 1 - length[chain], first_port[chain])};")
    emit("      end")
    emit("      if (flop_bad[chain] > 0) begin")
    emit("        message = {message, $sformatf(\", %0d flops wrong, first %s\", flop_bad[chain], first_flop[chain])};")
    emit("      end")
    emit("      if (length[chain] == 0 || port_bad[chain] + flop_bad[chain] > 0) begin")
    emit("        $display(\"FAIL %s\", message);")
    emit("      end else begin")
    emit("        $display(\"PASS %s\", message);")
    emit("      end")
    emit("    end")
    emit("    $display(\"DONE\");")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")

    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def break_chains(chains, candidates, netlist_in, netlist_out):
    """Swap two neighbouring flops in one chain's list, drop the last flop of another
    from the list, and cut a third chain in the netlist by tying one flop's scan input low.
    Returns the chains that must fail.
    """
    usable = [chain for chain in candidates if len(chains[chain]) >= 4]
    if len(usable) < 3:
        sys.exit("scan_shift_tb: fewer than three passing chains of four flops or more to break")
    swapped, shortened, cut = usable[0], usable[len(usable) // 2], usable[-1]

    # The swapped pair must expect different bits at the end of the shift, or the swap
    # would go unseen.
    chains[shortened].pop()
    cycles = max(len(names) for names in chains.values()) + MARGIN
    bits = sequence(swapped, cycles)
    names = chains[swapped]
    first = next(position for position in range(1, len(names) - 1)
                 if bits[cycles - 1 - position] != bits[cycles - 2 - position])
    names[first], names[first + 1] = names[first + 1], names[first]

    victim = chains[cut][len(chains[cut]) // 2]
    with open(netlist_in) as source:
        text = source.read()
    start = text.find(escaped(victim))
    if start < 0:
        start = re.search(r"\s" + re.escape(victim) + r"\s", text)
        start = start.start() + 1 if start else -1
    if start < 0:
        sys.exit(f"scan_shift_tb: {victim} not found in {netlist_in}")
    end = text.index(";", start)
    instance, count = re.subn(r"\.SCD\((\\\S+ |[^)]*)\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift_tb: no scan input on {victim}")
    with open(netlist_out, "w") as target:
        target.write(text[:start] + instance + text[end:])
    print(f"faults: chain {swapped} swapped, chain {shortened} one short in the list, "
          f"chain {cut} cut at {victim}")
    return sorted([swapped, shortened, cut])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--bench", metavar="FILE")
    parser.add_argument("--break-netlist", nargs=2, metavar=("NETLIST", "COPY"))
    parser.add_argument("--broken-chains", metavar="FILE")
    parser.add_argument("--candidates", type=int, nargs="*", default=list(range(CHAINS)))
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if arguments.break_netlist:
        expected = break_chains(chains, arguments.candidates, *arguments.break_netlist)
        write_chains(arguments.broken_chains, chains)
        print("expect " + " ".join(str(chain) for chain in expected))
    if arguments.bench:
        cycles = write_bench(arguments.bench, chains)
        lengths = " ".join(str(len(names)) for names in chains.values())
        print(f"chain lengths {lengths}, {cycles} shift cycles")


if __name__ == "__main__":
    main()
