# ==============================================================================
# area_account.py  Cells that layout adds over synthesis, by kind
# ==============================================================================

import argparse
import collections
import os
import re
import sys

PROGRAM = "area_account"


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count and price the cells of a layout against its synthesized netlist.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="table written here and to stdout")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Cell LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif words[0] == "SIZE" and pin is None:
                    try:
                        width, height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: SIZE of {name} not understood: {line.strip()}")
                    masters[name]["size"] = (width, height)
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2 and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
    return masters


def cell_area(masters, master, instance, source):
    entry = masters.get(master)
    if entry is None or entry["size"] is None:
        fail(f"no LEF size for master {master} (instance {instance} in {source})")
    width, height = entry["size"]
    return width * height


# ------------------------------------------------------------------------------
# DEF components and clock nets
# ------------------------------------------------------------------------------

PLACEMENT_WORDS = {"PLACED", "FIXED", "COVER"}
COMPONENT_WORDS = {"SOURCE": 1, "REGION": 1, "WEIGHT": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                   "GENERATE": 2, "ROUTEHALO": 3}
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        fail(f"{where}: component not understood: {' '.join(words)}")
    name, master = words[1], words[2]
    source = ""
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1:
            fail(f"{where}: component {name} not understood at '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in PLACEMENT_WORDS:
            point = words[index:index + 5]
            if (len(point) != 5 or point[0] != "(" or point[3] != ")" or not NUMBER.match(point[1])
                    or not NUMBER.match(point[2]) or point[4] not in ORIENTATIONS):
                fail(f"{where}: placement of {name} not understood")
            index += 5
        elif key == "UNPLACED":
            pass
        elif key == "HALO":
            if words[index:index + 1] == ["SOFT"]:
                index += 1
            if len(words) - 1 < index + 4 or not all(NUMBER.match(word) for word in words[index:index + 4]):
                fail(f"{where}: halo of {name} not understood")
            index += 4
        elif key == "PROPERTY":
            while index < len(words) - 1 and words[index] != "+":
                index += 1
        elif key in COMPONENT_WORDS:
            count = COMPONENT_WORDS[key]
            if len(words) - 1 < index + count:
                fail(f"{where}: {key} of {name} not understood")
            if key == "SOURCE":
                source = words[index]
            index += count
        else:
            fail(f"{where}: component {name} has an unknown attribute '+ {key}'")
    return unescape(name), master, source


def read_def(path):
    components = {}
    declared = None
    clock_nets = 0
    clock_pins = []
    section = None
    statement = []
    statement_line = 0
    net_pins = []
    net_clock = False
    net_open = False
    net_header = False
    ended = set()

    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"{path}:{number}: COMPONENTS header not understood: {text}")
                    declared = int(words[1])
                    section = "COMPONENTS"
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                continue

            if section == "COMPONENTS":
                if not text or text.startswith("#"):
                    continue
                if text == "END COMPONENTS":
                    if statement:
                        fail(f"{path}:{statement_line}: component without its closing ';'")
                    ended.add(section)
                    section = None
                    continue
                words = text.split()
                if words[0] == "-":
                    if statement:
                        fail(f"{path}:{statement_line}: component without its closing ';'")
                    statement_line = number
                elif words[0] != "+" or not statement:
                    fail(f"{path}:{number}: line in COMPONENTS not understood: {text}")
                statement.extend(words)
                if words[-1] == ";":
                    name, master, source = parse_component(statement, f"{path}:{statement_line}")
                    if name in components:
                        fail(f"{path}:{statement_line}: component {name} is listed twice")
                    components[name] = (master, source)
                    statement = []
                continue

            # Routed nets run to many lines, so only the header words before
            # the first '+' and any USE attribute are looked at
            if text == "END NETS":
                if net_open:
                    fail(f"{path}:{number}: net without its closing ';'")
                ended.add(section)
                section = None
                continue
            if not text or text.startswith("#"):
                continue
            if not net_open:
                if not text.startswith("- "):
                    fail(f"{path}:{number}: line in NETS not understood: {text}")
                net_open, net_header, net_clock, net_pins = True, True, False, []
            if net_header:
                words = text.split()
                for index, word in enumerate(words):
                    if word == "+":
                        net_header = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        net_pins.append((words[index + 1], words[index + 2]))
            if "USE" in text and re.search(r"\+ USE CLOCK\b", text):
                net_clock = True
            if text.endswith(";"):
                if net_clock:
                    clock_nets += 1
                    clock_pins.extend((unescape(instance), pin) for instance, pin in net_pins if instance != "PIN")
                net_open = False

    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if "COMPONENTS" not in ended:
        fail(f"{path}: COMPONENTS section has no END COMPONENTS")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} components and lists {len(components)}")
    if "NETS" not in ended:
        fail(f"{path} has no complete NETS section, which the clock tree count needs")
    return components, clock_nets, clock_pins


# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam", "defparam", "genvar"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)

    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def skip_statement(index):
        depth = 0
        while index < len(tokens):
            word = tokens[index][0]
            if word in "({":
                depth += 1
            elif word in ")}":
                depth -= 1
            elif word == ";" and depth == 0:
                return index + 1
            index += 1
        fail(f"{path}: statement at line {line_of(tokens[-1][1])} has no closing ';'")

    instances = {}
    modules = 0
    index = 0
    while index < len(tokens):
        word, position = tokens[index]
        if word == "module":
            modules += 1
            index = skip_statement(index)
        elif word == "endmodule":
            index += 1
        elif word in DECLARATIONS:
            index = skip_statement(index)
        elif re.match(r"[A-Za-z_]", word):
            master = word
            index += 1
            if index < len(tokens) and tokens[index][0] == "#":
                index += 1
                depth = 0
                while index < len(tokens):
                    depth += {"(": 1, ")": -1}.get(tokens[index][0], 0)
                    index += 1
                    if depth == 0:
                        break
            if index + 1 >= len(tokens) or tokens[index + 1][0] != "(":
                fail(f"{path}:{line_of(position)}: statement not understood near '{word}'")
            name = tokens[index][0]
            name = name[1:] if name.startswith("\\") else name
            if name in instances:
                fail(f"{path}:{line_of(position)}: instance {name} is listed twice")
            instances[name] = master
            index = skip_statement(index)
        else:
            fail(f"{path}:{line_of(position)}: statement not understood near '{word}'")

    if modules != 1:
        fail(f"{path} holds {modules} modules, and a flat netlist of one module is needed")
    return instances


# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Name rules of the added cells, tried in order: (kind, group, pattern)
NAME_RULES = [
    ("spares",         "spare_*",           r"spare_"),
    ("clock tree",     "clkbuf_leaf_*",     r"clkbuf_leaf_"),
    ("clock tree",     "clkbuf_*",          r"clkbuf_"),
    ("clock tree",     "clkload*",          r"clkload"),
    ("clock tree",     "clock_group_*",     r"clock_group_"),
    ("clock tree",     "sram_clkbuf_*",     r"sram_clkbuf_"),
    ("hold repair",    "hold*",             r"hold\d"),
    ("setup repair",   "rebuffer*",         r"rebuffer\d"),
    ("setup repair",   "remap*",            r"remap\d"),
    ("setup repair",   "split*",            r"split\d"),
    ("setup repair",   "clone*",            r"clone\d"),
    ("design repair",  "fanout*",           r"fanout\d"),
    ("design repair",  "load_slew*",        r"load_slew\d"),
    ("design repair",  "max_cap*",          r"max_cap\d"),
    ("design repair",  "wire*",             r"wire\d"),
    ("port buffers",   "input*",            r"input\d+$"),
    ("port buffers",   "output*",           r"output\d+$"),
    ("port buffers",   "port_buffer_*",     r"port_buffer_"),
    ("port buffers",   "scan_out_buffer_*", r"scan_out_buffer_"),
]
NAME_RULES = [(kind, group, re.compile(pattern)) for kind, group, pattern in NAME_RULES]

KINDS = ["clock tree", "hold repair", "setup repair", "design repair", "port buffers",
         "ties", "spares", "antenna diodes", "other"]

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")


def physical_kind(master, masters):
    lef_class = masters.get(master, {}).get("class", "")
    if "decap" in master:
        return "decap"
    if "tap" in master or "WELLTAP" in lef_class:
        return "tap"
    if "fill" in master or lef_class.startswith(PHYSICAL_CLASSES):
        return "filler"
    return None


def stem(master):
    return re.sub(r"_\d+$", "", master)


def name_prefix(name):
    prefix = re.match(r"[^\d\[\]]*", name).group(0).rstrip("_.")
    return (prefix or "(digits)") + "*"


def classify_added(name, master, masters, clock_drivers):
    for kind, group, pattern in NAME_RULES:
        if pattern.match(name):
            return kind, (master if kind == "hold repair" else group)
    if "ANTENNACELL" in masters[master]["class"] or master.endswith("antennanp"):
        return "antenna diodes", master
    if re.search(r"_tie(lo|hi)$", master):
        return "ties", master
    if name in clock_drivers and re.search(r"_(buf|inv)_\d+$", master):
        return "clock tree", "buffers on clock nets"
    return "other", name_prefix(name)


def removed_group(master):
    if re.search(r"_(buf|inv)_\d+$", master):
        return "buffers and inverters"
    if re.search(r"_tie(lo|hi)$", master):
        return "ties"
    if re.search(r"_(s?df|dl)\w*_\d+$", master):
        return "registers and latches"
    if re.search(r"gcp_\d+$", master):
        return "clock gates"
    return "logic"


# ------------------------------------------------------------------------------
# Account
# ------------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.cells = 0
        self.timing = 0
        self.area = 0.0

    def add(self, area, timing=False):
        self.cells += 1
        self.timing += int(timing)
        self.area += area


def account(arguments):
    for path in [arguments.def_file, arguments.netlist] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    masters = read_lef(arguments.lef)
    components, clock_nets, clock_pins = read_def(arguments.def_file)
    synthesis = read_netlist(arguments.netlist)

    clock_drivers = {instance for instance, pin in clock_pins
                     if instance in components and pin in masters.get(components[instance][0], {}).get("outputs", ())}

    def is_macro(master):
        return masters.get(master, {}).get("class", "").startswith("BLOCK")

    # Synthesis side
    synthesis_cells = Tally()
    synthesis_macros = Tally()
    for name, master in synthesis.items():
        area = cell_area(masters, master, name, arguments.netlist)
        (synthesis_macros if is_macro(master) else synthesis_cells).add(area)

    # Layout side
    placed = Tally()
    placed_macros = Tally()
    physical = collections.defaultdict(Tally)
    kinds = {kind: Tally() for kind in KINDS}
    groups = collections.defaultdict(Tally)
    # Master changes keep the area change in their tally
    resized = Tally()
    scan = Tally()
    swapped = Tally()
    scan_drive_changes = 0
    swapped_pairs = collections.Counter()
    other_sources = collections.defaultdict(collections.Counter)
    clock_kinds = collections.Counter()

    for name, (master, source) in components.items():
        area = cell_area(masters, master, name, arguments.def_file)
        physical_type = physical_kind(master, masters)
        if physical_type:
            physical[physical_type].add(area)
            continue
        if is_macro(master):
            placed_macros.add(area)
            continue
        placed.add(area)
        timing = source == "TIMING"

        if name not in synthesis:
            kind, group = classify_added(name, master, masters, clock_drivers)
            kinds[kind].add(area, timing)
            groups[kind, group].add(area, timing)
            if kind == "other":
                other_sources[group][source or "none"] += 1
            if name in clock_drivers:
                clock_kinds[kind] += 1
            continue

        before = synthesis[name]
        if before == master:
            continue
        delta = area - cell_area(masters, before, name, arguments.netlist)
        if stem(master) == stem(before):
            resized.add(delta)
        elif re.sub(r"(^|_)s(df)", r"\1\2", stem(master)) == stem(before):
            scan.add(delta)
            scan_drive_changes += int(master[len(stem(master)):] != before[len(stem(before)):])
        else:
            swapped.add(delta)
            swapped_pairs[before, master] += 1

    removed = Tally()
    removed_groups = collections.defaultdict(Tally)
    for name, master in synthesis.items():
        if name in components or is_macro(master):
            continue
        area = cell_area(masters, master, name, arguments.netlist)
        removed.add(area)
        removed_groups[removed_group(master)].add(area)
    macros_removed = sum(1 for name, master in synthesis.items() if is_macro(master) and name not in components)

    added = Tally()
    for kind in KINDS:
        added.cells += kinds[kind].cells
        added.timing += kinds[kind].timing
        added.area += kinds[kind].area

    # Table
    lines = []
    rule = "-" * 78
    lines.append("Cells added by layout over synthesis")
    lines.append(f"  layout   {arguments.def_file}")
    lines.append(f"  netlist  {arguments.netlist}")
    lines.append("")
    lines.append(f"{'Kind':<32}{'Cells':>9}{'TIMING':>9}{'Area (um2)':>15}{'Share':>9}")
    lines.append(rule)

    def share(area):
        return f"{100.0 * area / placed.area:8.2f}%" if placed.area else f"{'':>9}"

    def row(label, cells, timing, area, indent=0):
        timing_text = f"{timing:>9,d}" if timing is not None else f"{'':>9}"
        return f"{' ' * indent + label:<32}{cells:>9,d}{timing_text}{area:>15,.1f}{share(area)}"

    for kind in KINDS:
        tally = kinds[kind]
        lines.append(row(kind, tally.cells, tally.timing, tally.area))
        members = sorted(((key[1], member) for key, member in groups.items() if key[0] == kind),
                         key=lambda item: (-item[1].cells, item[0]))
        if kind == "other" or len(members) > 1:
            for group, member in members:
                lines.append(row(group, member.cells, member.timing, member.area, indent=2))
    lines.append(rule)
    lines.append(row("added", added.cells, added.timing, added.area))
    lines.append(row("removed", -removed.cells, None, 0.0 - removed.area))
    for group in sorted(removed_groups, key=lambda key: -removed_groups[key].cells):
        lines.append(row(group, -removed_groups[group].cells, None, 0.0 - removed_groups[group].area, indent=2))
    lines.append(row("resized (area change)", resized.cells, None, resized.area))
    lines.append(row("scan replacement (area change)", scan.cells, None, scan.area))
    if swapped.cells:
        lines.append(row("other master change", swapped.cells, None, swapped.area))
        for (before, after), count in swapped_pairs.most_common():
            lines.append(f"  {before} to {after}: {count}")
    lines.append(rule)

    net_cells = placed.cells - synthesis_cells.cells
    net_area = placed.area - synthesis_cells.area
    lines.append("")
    lines.append("Totals of standard cells, without macros and physical-only cells")
    lines.append("")
    lines.append(f"{'':<32}{'Cells':>9}{'Area (um2)':>15}")
    lines.append(f"{'synthesis':<32}{synthesis_cells.cells:>9,d}{synthesis_cells.area:>15,.1f}")
    lines.append(f"{'placed':<32}{placed.cells:>9,d}{placed.area:>15,.1f}")
    lines.append(f"{'placed less synthesis':<32}{net_cells:>9,d}{net_area:>15,.1f}")
    lines.append(f"{'added':<32}{added.cells:>9,d}{added.area:>15,.1f}")
    lines.append(f"{'removed':<32}{removed.cells:>9,d}{removed.area:>15,.1f}")
    lines.append(f"{'resized':<32}{resized.cells:>9,d}{resized.area:>15,.1f}")
    lines.append(f"{'scan replacement':<32}{scan.cells:>9,d}{scan.area:>15,.1f}")
    lines.append(f"{'macros in synthesis':<32}{synthesis_macros.cells:>9,d}{synthesis_macros.area:>15,.1f}")
    lines.append(f"{'macros placed':<32}{placed_macros.cells:>9,d}{placed_macros.area:>15,.1f}")
    lines.append("")

    balance = added.area - removed.area + resized.area + scan.area + swapped.area
    if added.cells - removed.cells != net_cells or abs(balance - net_area) > 0.5:
        fail(f"the account does not balance: cells {added.cells - removed.cells} against {net_cells}, "
             f"area {balance:.1f} against {net_area:.1f}")

    notes = []
    notes.append(f"Added {added.cells:,d} less removed {removed.cells:,d} is {net_cells:,d}, the placed "
                 f"count less the synthesized one, and the areas balance the same way.")
    notes.append("TIMING counts the added cells that the DEF marks + SOURCE TIMING.")
    notes.append(f"Share is of the placed standard-cell area. Resized cells keep their function "
                 f"and change drive; {scan_drive_changes:,d} of the scan replacements changed drive too.")
    clock_note = (f"Clock nets: {clock_nets:,d} are marked USE CLOCK, and {sum(clock_kinds.values()):,d} "
                  f"added cells drive them")
    strays = [f"{count:,d} {kind}" for kind, count in sorted(clock_kinds.items()) if kind != "clock tree"]
    if strays:
        clock_note += ", counted by name under " + ", ".join(strays)
    notes.append(clock_note + ".")
    if macros_removed or synthesis_macros.cells != placed_macros.cells:
        notes.append(f"Macros differ: {synthesis_macros.cells} in synthesis, {placed_macros.cells} placed.")
    for group, sources in sorted(other_sources.items()):
        notes.append(f"Other, {group}: " + ", ".join(f"{count:,d} with source {source}"
                                                   for source, count in sorted(sources.items())) + ".")
    notes.append("Not counted: " + ", ".join(f"{physical[kind].cells:,d} {kind}"
                                             for kind in ("filler", "tap", "decap"))
                 + f" cells ({sum(tally.area for tally in physical.values()):,.1f} um2).")
    for note in notes:
        lines.append(note)

    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    table = account(arguments)
    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    with open(arguments.out + ".partial", "w") as out:
        out.write(table)
    os.replace(arguments.out + ".partial", arguments.out)
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
