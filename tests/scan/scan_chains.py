# ==============================================================================
# scan_chains.py  Scan chains traced through a stitched netlist
# ==============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plan", required=True, help="chain listing written by the stitch stage")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--module", required=True, help="SystemVerilog module to write")
    parser.add_argument("--dut", default="ddsfw_scan_tb.dut", help="path of the top in the testbench")
    return parser.parse_args()


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)

    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    # Port aliases written as assigns
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return cells, drivers, aliases


# Walks back from a scan data net to the flop or port that feeds it, through
# buffers and inverters, and returns the source with the inversion count.
def source_of(net, cells, drivers, aliases):
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net in seen:
            return ("loop", net), inversions
        seen.add(net)
        if net not in drivers:
            return ("port", net), inversions
        name, pin = drivers[net]
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell) and pin == "Q":
            return ("flop", name), inversions
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inversions += 1
        else:
            return ("cell", name), inversions


def trace(netlist, chain_count):
    cells, drivers, aliases = read_netlist(netlist)
    flops = [name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)]
    if not flops:
        sys.exit(f"scan_chains: no scan flops in {netlist}")

    # Successor of each scan source
    following = {}
    link_inversions = {}
    for name in flops:
        source, inversions = source_of(cells[name][1].get("SCD", ""), cells, drivers, aliases)
        following.setdefault(source, []).append(name)
        link_inversions[name] = inversions

    chains = []
    for chain in range(chain_count):
        flop_list = []
        inversions = 0
        source = ("port", f"scan_in[{chain}]")
        note = ""
        while True:
            successors = following.get(source, [])
            if len(successors) > 1:
                note = f"fans out to {len(successors)} scan inputs after {len(flop_list)} flops"
                break
            if not successors:
                break
            name = successors[0]
            if name in flop_list:
                note = "loops"
                break
            flop_list.append(name)
            inversions += link_inversions[name]
            source = ("flop", name)

        end, out_inversions = source_of(f"scan_out[{chain}]", cells, drivers, aliases)
        inversions += out_inversions
        if not note and (not flop_list or end != ("flop", flop_list[-1])):
            note = f"scan_out[{chain}] is not driven by the chain's last flop"
        chains.append((flop_list, inversions, note))
    return flops, chains


def escaped(dut, name):
    return f"{dut}.\\{name} "


def write_table(path, netlist, flops, chains):
    chained = sum(len(flop_list) for flop_list, _, _ in chains)
    with open(path, "w") as file:
        file.write(f"netlist {netlist}\n")
        file.write(f"scan flops {len(flops)}, chained {chained}\n\n")
        file.write(f"{'chain':<7}{'flops':>7}{'inversions':>12}  first / last / note\n")
        for chain, (flop_list, inversions, note) in enumerate(chains):
            first = flop_list[0] if flop_list else "-"
            last = flop_list[-1] if flop_list else "-"
            file.write(f"{chain:<7}{len(flop_list):>7}{inversions:>12}  {first} / {last}"
                       f"{' / ' + note if note else ''}\n")


def read_plan(path, chain_count):
    lengths = [0] * chain_count
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= chain_count:
                sys.exit(f"scan_chains: {path}:{number}: not a chain listing line")
            lengths[int(fields[0])] += 1
    if 0 in lengths:
        sys.exit(f"scan_chains: {path} lists no flop for some chain ({lengths})")
    return lengths


def write_module(path, dut, flops, chains, planned):
    lengths = ", ".join(str(len(flop_list)) for flop_list, _, _ in chains)
    planned_lengths = ", ".join(str(length) for length in planned)
    inversions = ", ".join(str(count) for _, count, _ in chains)
    with open(path, "w") as file:
        file.write("// Written by tests/scan/scan_chains.py from the netlist and the stitch listing\n\n")
        file.write("module ddsfw_scan_chains;\n\n")
        file.write(f"localparam int SCAN_FLOPS = {len(flops)};\n")
        file.write(f"localparam int PLANNED_LENGTH [{len(planned)}] = '{{{planned_lengths}}};\n")
        file.write(f"localparam int COUNTED_LENGTH [{len(chains)}] = '{{{lengths}}};\n")
        file.write(f"localparam int COUNTED_INVERSIONS [{len(chains)}] = '{{{inversions}}};\n\n")

        # Every scan flop of the netlist, in chain order where it is chained
        chained = [name for flop_list, _, _ in chains for name in flop_list]
        listed = set(chained)
        ordered = chained + sorted(name for name in flops if name not in listed)
        file.write("function automatic int unknown_flops();\n")
        file.write("  int count = 0;\n")
        for name in ordered:
            reference = escaped(dut, name)
            file.write(f"  if ($isunknown({reference}.Q)) begin\n")
            file.write("    count++;\n")
            file.write(f"    if (count <= 20) $display(\"SCAN X   flop %s\", \"{name}\");\n")
            file.write("  end\n")
        file.write("  return count;\n")
        file.write("endfunction\n\n")
        file.write("endmodule\n")


def main():
    arguments = parse_arguments()
    planned = read_plan(arguments.plan, arguments.chains)
    flops, chains = trace(arguments.netlist, arguments.chains)
    write_table(arguments.table, arguments.netlist, flops, chains)
    write_module(arguments.module, arguments.dut, flops, chains, planned)
    for chain, (flop_list, inversions, note) in enumerate(chains):
        print(f"scan_chains: chain {chain} {len(flop_list):5d} flops {inversions} inversions"
              f"{'  ' + note if note else ''}")


if __name__ == "__main__":
    main()
