#!/usr/bin/env python3
"""Netlist and SDF for Icarus"""

import os
import re
import shutil
import sys

# Icarus reads an escaped identifier such as \u_clk_ctrl.u_gfmux.u_hr.enable$_DFF_NP0_
# in a netlist, but splits it at the dots when it meets the same name in an SDF
# path, so every escaped name is rewritten to a plain one in both files.
ESCAPED = re.compile(r"\\(\S+)")
SDF_ESCAPE = re.compile(r"\\(.)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def plain(name):
    name = name.replace(".", "__")
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


NET = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\w+)(\s*\()", re.M)
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule"}

# Instances renamed because a net has the same name
instance_renames = {}


MACRO = re.compile(r"^(\s*)(RM_IHPSG13_\w+)\s+(\w+)\s*\((.*?)\);", re.M | re.S)
CLOCK_PIN = re.compile(r"\.(\w*CLK)\(\s*(\w+)\s*\)")


def split_clock_pins(text, names):
    """Give each clock pin of a macro a net of its own, through a zero-delay buffer."""

    # Icarus merges two ports of an instance that one net drives, and then
    # cannot match the SDF path of the second port's clock, so that port gets
    # a buffered copy of the net.
    count = 0

    def macro(match):
        nonlocal count
        indent, cell, name, pins = match.groups()
        seen = {}
        added = []

        def pin(clock):
            nonlocal count
            port, net = clock.groups()
            if net not in seen:
                seen[net] = port
                return clock.group(0)
            copy = f"{net}_{port}"
            while copy in names:
                copy += "_"
            names.add(copy)
            added.append(f"{indent}wire {copy};\n{indent}buf {copy}_split ({copy}, {net});\n")
            count += 1
            return f".{port}({copy})"

        pins = CLOCK_PIN.sub(pin, pins)
        return "".join(added) + f"{indent}{cell} {name} ({pins});"

    text = MACRO.sub(macro, text)
    print(f"mode_switch.py: {count} macro clock pins that share a net with another given a buffered copy")
    return text


def rewrite_netlist(source, target):
    with open(source) as file:
        text = file.read()
    escaped = set(ESCAPED.findall(text))
    renamed = {name: plain(name) for name in escaped}
    existing = set(PLAIN.findall(ESCAPED.sub(" ", text)))
    changed = {new for name, new in renamed.items() if new != name}
    clashes = changed & existing
    if len(set(renamed.values())) != len(renamed) or clashes:
        sys.exit(f"mode_switch.py: renaming would merge names, for example {sorted(clashes)[:3]}")
    text = ESCAPED.sub(lambda match: renamed[match.group(1)], text)

    # Verilog does not allow an instance to share its name with a net, which
    # the clock tree's buffers can do, so such instances get a suffix.
    nets = set(NET.findall(text))
    names = set(PLAIN.findall(text))

    def instance(match):
        cell, name = match.group(2), match.group(4)
        if cell in KEYWORDS or name not in nets:
            return match.group(0)
        new = name + "_cell"
        while new in names:
            new += "_"
        instance_renames[name] = new
        return match.group(1) + cell + match.group(3) + new + match.group(5)

    text = INSTANCE.sub(instance, text)
    text = split_clock_pins(text, names)
    with open(target, "w") as file:
        file.write(text)
    print(f"mode_switch.py: {target} written, {len(renamed)} escaped names made plain, "
          f"{len(instance_renames)} instances named like a net renamed")


def sdf_path(token):
    """Rewrite an instance or instance/pin path of the SDF."""
    name = SDF_ESCAPE.sub(r"\1", token)
    pin = ""
    if "/" in name:
        name, pin = name.rsplit("/", 1)
        pin = "/" + pin
    name = plain(name)
    return instance_renames.get(name, name) + pin


IOPATH = re.compile(r"^(\s*)\(IOPATH (\S+) (\S+) (.*)\)\s*$")
TRIPLE = re.compile(r"\(([^()]*)\)")
BIT = re.compile(r"^(\w+)\[\d+\]$")


def add_wire(cell, wire):
    """Add an interconnect delay to a cell delay, rise to rise and fall to fall."""
    if not cell:
        return cell
    total = []
    for position, value in enumerate(cell.split(":")):
        wire_values = wire.split(":")
        extra = wire_values[min(position, len(wire_values) - 1)]
        total.append(f"{float(value) + float(extra or 0):.3f}" if value else value)
    return ":".join(total)


def largest(first, second):
    """The larger of two delay triples, value by value."""
    values = []
    for one, other in zip(first.split(":"), second.split(":")):
        values.append(max(one, other, key=lambda text: float(text) if text else -1.0))
    return ":".join(values)


def rewrite_cell(block, wires, counts):
    """Rewrite one CELL block of the SDF for Icarus."""
    lines = []
    buses = {}
    instance = None
    skip_depth = 0
    pending_cond = False
    for line in block:
        stripped = line.strip()

        # drop timing checks, which Icarus does not run
        if skip_depth:
            skip_depth += line.count("(") - line.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK"):
            skip_depth = line.count("(") - line.count(")")
            continue

        # drop conditional paths, which Icarus cannot match
        if pending_cond:
            pending_cond = False
            counts["conditional"] += 1
            continue
        if stripped.startswith("(COND"):
            pending_cond = True
            continue

        if stripped.startswith("(INSTANCE "):
            instance = sdf_path(stripped[len("(INSTANCE "):-1])
            line = line.replace(stripped, f"(INSTANCE {instance})")
        match = IOPATH.match(line)
        if match:
            indent, source, sink, delays = match.groups()
            triples = TRIPLE.findall(delays)
            wire = wires.get(f"{instance}/{source}")
            if wire:
                triples = [add_wire(triple, wire[min(index, len(wire) - 1)])
                           for index, triple in enumerate(triples)]
                counts["with wire"] += 1
            counts["cell"] += 1

            # Icarus matches a path to a bus only by the bus name, so the
            # paths to the bits of a bus become one with their largest delay.
            bus = BIT.match(sink)
            if bus:
                key = (source, bus.group(1))
                if key not in buses:
                    buses[key] = triples
                    lines.append(key)
                else:
                    buses[key] = [largest(old, new) for old, new in zip(buses[key], triples)]
                continue
            line = f"{indent}(IOPATH {source} {sink} {' '.join('(' + t + ')' for t in triples)})\n"
        lines.append(line)
    return [line if isinstance(line, str) else
            f"    (IOPATH {line[0]} {line[1]} {' '.join('(' + t + ')' for t in buses[line])})\n"
            for line in lines]


def rewrite_sdf(source, annotate):
    # Icarus does not apply INTERCONNECT entries, so each one is added to the
    # delays of the cell arcs that start at the pin it reaches.
    with open(source) as file:
        lines = file.readlines()
    wires = {}
    for line in lines:
        fields = line.strip().split(" ", 3)
        if fields[0] == "(INTERCONNECT":
            wires[sdf_path(fields[2])] = TRIPLE.findall(fields[3])

    # Icarus looks up every SDF instance by a linear search of its scope,
    # which had not finished after ten minutes on the flat netlist. Each cell
    # therefore gets a file of its own, annotated with the cell as the scope.
    starts = [index for index, line in enumerate(lines) if line.strip() == "(CELL"]
    if not starts:
        sys.exit(f"mode_switch.py: no CELL in {source}")
    header = [line for line in lines[: starts[0]]
              if line.strip().split(" ")[0] in ("(DELAYFILE", "(SDFVERSION", "(DIVIDER", "(TIMESCALE")]
    folder = os.path.join(os.path.dirname(annotate), "sdf")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    counts = {"cell": 0, "with wire": 0, "conditional": 0}
    cells = 0
    with open(annotate, "w") as calls:
        for number, start in enumerate(starts):
            end = starts[number + 1] if number + 1 < len(starts) else len(lines) - 1
            block = rewrite_cell(lines[start:end], wires, counts)
            instance = next((line.strip()[len("(INSTANCE "):-1] for line in block
                             if line.strip().startswith("(INSTANCE ")), None)
            if instance is None:
                continue
            block = [" (INSTANCE)\n" if line.strip().startswith("(INSTANCE ") else line for line in block]
            path = os.path.join(folder, f"{cells}.sdf")
            with open(path, "w") as out:
                out.writelines(header + block + [")\n"])
            calls.write(f'$sdf_annotate("{path}", u_dut.{instance});\n')
            cells += 1
    print(f"mode_switch.py: {cells} cells of SDF written to {folder}, {counts['cell']} cell delays, "
          f"{counts['with wire']} of them with the interconnect delay to their input added, "
          f"{len(wires)} interconnect delays read, {counts['conditional']} conditional delays dropped")


def rewrite_probes(source, target):
    with open(source) as file, open(target, "w") as out:
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"mode_switch.py: unreadable probe line: {line.strip()}")
            macro, instance, pin = fields
            name = plain(instance)
            out.write(f"`define {macro} u_dut.{instance_renames.get(name, name)}.{pin}\n")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 7):
        sys.exit("usage: mode_switch.py NETLIST_IN NETLIST_OUT PROBES_IN PROBES_OUT [SDF_IN ANNOTATE_OUT]")
    rewrite_netlist(sys.argv[1], sys.argv[2])
    rewrite_probes(sys.argv[3], sys.argv[4])
    if len(sys.argv) == 7:
        rewrite_sdf(sys.argv[5], sys.argv[6])
