# ==============================================================================
# sram_access.py  SRAM access table of the workload with Liberty energies
# ==============================================================================

import argparse
import os
import re
import sys

REQUESTERS = ["check", "lookup", "install", "scrub", "walk", "scan", "spdp", "clear", "signature"]

TABLE_CELLS = {
    "u_participants": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_endpoints": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_permits": "RM_IHPSG13_1P_512x64_c2_bm_bist",
}

MACROS = (
    [f"u_tables.u_participants.g_macro[{m}].u_sram.u_macro" for m in range(3)]
    + [f"u_tables.u_endpoints.g_macro[{m}].u_sram.u_macro" for m in range(2)]
    + [f"u_tables.u_permits.g_way[{w}].u_sram.u_macro" for w in range(4)]
)

# Clock pin states of a read, a write and an idle cycle. The wrappers drive
# A_REN as the complement of A_WEN, and idle pins have A_WEN low.
CONDITIONS = {
    "read": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
    "write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0},
    "idle": {"A_MEN": 0, "A_WEN": 0, "A_REN": 1},
}

ACCESS = re.compile(r"^SRAM_ACCESS (\S+) (\S+) (\d+) (\d+)$")
PINS = re.compile(r"^SRAM_PINS (\S+) (\d+) (\d+)$")
EDGES = re.compile(r"^SRAM_EDGES (\d+)$")
BENCH_CYCLES = re.compile(r"^checks timed .*, cycles (\d+)$")


def label(macro):
    table, index = re.match(r"u_tables\.u_(\w+)\.g_\w+\[(\d)\]", macro).groups()
    return {"participants": "participant", "endpoints": "endpoint", "permits": "permit way"}[table] + f" {index}"


def cell_of(macro):
    return TABLE_CELLS[macro.split(".")[1]]


# ------------------------------------------------------------------------------
# Monitor log
# ------------------------------------------------------------------------------

def read_log(path, errors):
    counts = {}
    pins = {}
    edges = None
    cycles = None
    for line in open(path):
        line = line.rstrip("\n")
        if match := ACCESS.match(line):
            key = (match[1], match[2])
            if key in counts:
                errors.append(f"{match[1]}: {match[2]} line twice")
            counts[key] = (int(match[3]), int(match[4]))
        elif match := PINS.match(line):
            pins[match[1]] = (int(match[2]), int(match[3]))
        elif match := EDGES.match(line):
            edges = int(match[1])
        elif match := BENCH_CYCLES.match(line):
            cycles = int(match[1])

    if cycles is None:
        errors.append("the bench printed no cycles line")
    if edges is None:
        errors.append("the monitor printed no SRAM_EDGES line")
    elif cycles is not None and edges != cycles:
        errors.append(f"the monitor saw {edges} clock edges, the bench counts {cycles} cycles")

    for macro in MACROS:
        if macro not in pins:
            errors.append(f"{macro}: no SRAM_PINS line")
            continue
        reads = writes = 0
        for requester in REQUESTERS:
            if (macro, requester) not in counts:
                errors.append(f"{macro}: no {requester} line")
                continue
            reads += counts[(macro, requester)][0]
            writes += counts[(macro, requester)][1]
        if (reads, writes) != pins[macro]:
            errors.append(f"{macro}: requesters add up to {reads} reads and {writes} writes, "
                          f"the pins show {pins[macro][0]} and {pins[macro][1]}")
    for macro, requester in counts:
        if macro not in MACROS or requester not in REQUESTERS:
            errors.append(f"unknown macro or requester: {macro} {requester}")
    return counts, pins, cycles


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def parse_when(when):
    literals = {}
    for term in when.split("&"):
        term = term.strip()
        if not re.fullmatch(r"!?\s*\w+", term):
            raise ValueError(f"condition {when} is not a plain product")
        literals[term.lstrip("!").strip()] = 0 if term.startswith("!") else 1
    return literals


def read_liberty(path):
    """Clock pin energies of the cell in path, rise and fall in pJ per toggle."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) \
            or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise ValueError(f"{path}: energy unit is not pJ")
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)[1]
    clock = group_body(text, re.search(r"\bpin\s*\(\s*A_CLK\s*\)", text).start())
    states = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", clock):
        body = group_body(clock, match.start())
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)[1]
        energy = {}
        for edge in ("rise", "fall"):
            power = re.search(rf'\b{edge}_power\s*\(\s*"?(\w+)"?\s*\)', body)
            if power[1] != "scalar":
                raise ValueError(f"{path}: {edge}_power under {when} is a table, not a scalar")
            energy[edge] = float(re.search(r"values\s*\(\s*\"?([-0-9.eE+]+)", group_body(body, power.start()))[1])
        states.append((parse_when(when), energy["rise"], energy["fall"]))
    return cell, states


def condition_energy(states, condition):
    for literals, rise, fall in states:
        if literals == condition:
            return rise, fall
    raise ValueError(f"no clock pin condition {condition}")


def duty_product(states, duty):
    """Cycle energy with the pin duties taken as independent."""
    energy = 0.0
    for literals, rise, fall in states:
        weight = 1.0
        for pin, value in literals.items():
            weight *= duty[pin] if value else 1.0 - duty[pin]
        energy += weight * (rise + fall)
    return energy


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

def read_signoff(path, errors):
    figures = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1].startswith("RM_IHPSG13_1P_"):
            figures[fields[0]] = (fields[1], 1e3 * float(fields[5]))
    for macro in MACROS:
        if macro not in figures:
            errors.append(f"{path}: no row for {macro}")
        elif figures[macro][0] != cell_of(macro):
            errors.append(f"{path}: {macro} is {figures[macro][0]}, not {cell_of(macro)}")
    return figures


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(rows, header, formats):
    cells = [header] + [[format(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="workload log with the monitor's lines")
    parser.add_argument("--liberty", action="append", required=True, help="typical Liberty of a macro")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--signoff", help="instances.tsv of the sign-off power run")
    parser.add_argument("--out", required=True, help="folder for sram_access.txt and .tsv")
    parser.add_argument("--table-cell", action="append", default=[], metavar="UNIT=CELL",
                        help="macro of a table unit, where the level's differs from the base")
    arguments = parser.parse_args()
    for entry in arguments.table_cell:
        unit, _, cell = entry.partition("=")
        if unit not in TABLE_CELLS or not cell:
            parser.error(f"--table-cell {entry}: no such table unit or no cell")
        TABLE_CELLS[unit] = cell

    errors = []
    counts, pins, cycles = read_log(arguments.log, errors)
    energies = dict(read_liberty(path) for path in arguments.liberty)
    for cell in sorted(set(TABLE_CELLS.values()) - set(energies)):
        errors.append(f"no Liberty for {cell}")
    signoff = read_signoff(arguments.signoff, errors) if arguments.signoff else {}
    if errors:
        for error in errors:
            print(f"sram_access: {error}")
        sys.exit(1)

    period = arguments.period
    cycle_energy = {cell: {name: sum(condition_energy(states, condition))
                           for name, condition in CONDITIONS.items()}
                    for cell, states in energies.items()}

    # Energies
    lines = [f"SRAM accesses of the workload run, {cycles} cycles of {period} ns (the bench's cycles line)", ""]
    rows = []
    for cell, states in sorted(energies.items()):
        for name, condition in CONDITIONS.items():
            rise, fall = condition_energy(states, condition)
            when = " & ".join(("" if value else "!") + pin for pin, value in condition.items())
            rows.append([cell, name, when, rise, fall, (rise + fall) / 2, rise + fall])
    lines.append("Clock pin internal power, typical corner. The values are scalars, so slew and load do not enter.")
    lines += table(rows, ["cell", "state", "when", "rise pJ", "fall pJ", "pJ/toggle", "pJ/cycle"],
                   ["s", "s", "s", ".4f", ".4f", ".4f", ".4f"])
    lines.append("")

    # Macro and requester
    rows = []
    tsv = ["macro\trequester\treads\twrites\treads_per_cycle\twrites_per_cycle\tpower_mw"]
    by_requester = {requester: [0.0, 0.0, 0.0] for requester in REQUESTERS + ["idle"]}
    by_macro = {}
    for macro in MACROS:
        energy = cycle_energy[cell_of(macro)]
        for requester in REQUESTERS:
            reads, writes = counts[(macro, requester)]
            power = (reads * energy["read"] + writes * energy["write"]) / cycles / period
            tsv.append(f"{macro}\t{requester}\t{reads}\t{writes}\t{reads / cycles:.6f}\t{writes / cycles:.6f}\t{power:.6f}")
            total = by_requester[requester]
            total[0] += reads / cycles
            total[1] += writes / cycles
            total[2] += power
            if reads or writes:
                rows.append([label(macro), requester, reads / cycles, writes / cycles, power])
        reads, writes = pins[macro]
        idle = (cycles - reads - writes) * energy["idle"] / cycles / period
        access = (reads * energy["read"] + writes * energy["write"]) / cycles / period
        by_requester["idle"][2] += idle
        duty = {"A_MEN": (reads + writes) / cycles, "A_WEN": writes / cycles, "A_REN": 1.0 - writes / cycles}
        independent = duty_product(energies[cell_of(macro)], duty) / period
        by_macro[macro] = (reads / cycles, writes / cycles, access, idle, independent)
    lines.append("Accesses per cycle and their power at the clock period. Pairs with no access are left out.")
    lines += table(rows, ["macro", "requester", "reads", "writes", "mW"], ["s", "s", ".4f", ".4f", ".3f"])
    lines.append("")

    # Macros against sign-off
    rows = []
    header = ["macro", "reads", "writes", "access mW", "idle mW", "total mW", "duty mW"]
    if signoff:
        header.append("sign-off mW")
    sums = [0.0] * (len(header) - 1)
    for macro in MACROS:
        reads, writes, access, idle, independent = by_macro[macro]
        row = [reads, writes, access, idle, access + idle, independent]
        if signoff:
            row.append(signoff[macro][1])
        sums = [total + value for total, value in zip(sums, row)]
        rows.append([label(macro)] + row)
    rows.append(["all macros"] + sums)
    lines.append("Power of each macro from its accesses and idle cycles, beside the same energies weighted by")
    lines.append("independent pin duties" + (" and the sign-off figure of the whole instance." if signoff else "."))
    lines += table(rows, header, ["s", ".4f", ".4f"] + [".3f"] * (len(header) - 3))
    lines.append("")

    # Requesters
    rows = [[requester] + values for requester, values in by_requester.items()]
    rows.append(["all"] + [sum(values[i] for values in by_requester.values()) for i in range(3)])
    lines.append("Macro accesses per cycle of each requester, over all nine macros, and their power.")
    lines.append("The configuration port reaches no table arbiter and has no row.")
    lines += table(rows, ["requester", "reads", "writes", "mW"], ["s", ".4f", ".4f", ".3f"])

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "sram_access.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "sram_access.tsv"), "w") as handle:
        handle.write("\n".join(tsv) + "\n")


if __name__ == "__main__":
    main()
