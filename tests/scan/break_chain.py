# ==============================================================================
# break_chain.py  Netlist copy with two faulty scan links
# ==============================================================================

import argparse
import re
import sys

import scan_chains

INVERTED_CHAIN = 3
SKIPPED_CHAIN = 7


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one inverted and one skipped scan link.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def instance_span(text, name):
    token = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*sg13g2_\w+\s+" + token + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break_chain: instance {name} not found")
    return match.start(1), match.end(1)


def scan_data(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\((.*?)\)", text[start:end], re.S)
    return match.group(1)


def set_scan_data(text, name, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\.SCD\((.*?)\)", lambda _: f".SCD({net})", text[start:end], count=1, flags=re.S)
    return text[:start] + body + text[end:]


def main():
    arguments = parse_arguments()
    _, chains = scan_chains.trace(arguments.netlist, 8)
    with open(arguments.netlist) as file:
        text = file.read()

    # Inverted link in the middle of one core chain
    flops = chains[INVERTED_CHAIN][0]
    target = flops[len(flops) // 2]
    source = scan_data(text, target)
    text = set_scan_data(text, target, "scan_break_n")
    text = re.sub(r"^(\s*wire\s)", " wire scan_break_n;\n\\1", text, count=1, flags=re.M)
    inverter = f" sg13g2_inv_1 scan_break_inverter (.A({source}), .Y(scan_break_n));\nendmodule"
    text = re.sub(r"^endmodule", lambda match: inverter, text, count=1, flags=re.M)
    print(f"break_chain: chain {INVERTED_CHAIN} flop {len(flops) // 2} ({target}) takes its scan data inverted")

    # Skipped flop in the pass-through chain
    flops = chains[SKIPPED_CHAIN][0]
    skipped = len(flops) // 2
    text = set_scan_data(text, flops[skipped + 1], scan_data(text, flops[skipped]))
    print(f"break_chain: chain {SKIPPED_CHAIN} flop {skipped} ({flops[skipped]}) is bypassed")

    with open(arguments.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
