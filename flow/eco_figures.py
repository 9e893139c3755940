#!/usr/bin/env python3
import argparse
import hashlib
import re
from fnmatch import fnmatchcase
from pathlib import Path


def sections(path):
    section = None
    with open(path) as text:
        for line in text:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in ("COMPONENTS", "NETS") and section is None:
                section = head
                continue
            if head == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section:
                yield section, line


def unescape(name):
    return name.replace("\\", "")


def read(path, wanted=None):
    components = {}
    nets = {}
    segments = {}
    current = None
    routing = False
    for section, line in sections(path):
        if section == "COMPONENTS":
            if line.lstrip().startswith("-"):
                fields = line.split()
                current = unescape(fields[1])
                components[current] = [fields[2], None]
            match = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if current and match:
                components[current][1] = match.group(2, 3, 4)
            continue
        if line.lstrip().startswith("- "):
            current = unescape(line.split()[1])
            nets[current] = hashlib.sha1()
            routing = False
        if "+ ROUTED" in line or "+ FIXED" in line:
            routing = True
        if routing and current:
            nets[current].update(line.strip().encode())
            if wanted is not None and current in wanted:
                match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|V\d+)(.*)", line)
                if match:
                    segments.setdefault(current, set()).add((match.group(1), match.group(2).strip().rstrip(";").strip()))
    return components, {name: digest.hexdigest() for name, digest in nets.items()}, segments


def main():
    parser = argparse.ArgumentParser(description="what an ECO changed between two DEFs of a layout")
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--out", required=True, help="folder for the figures and lists")
    parser.add_argument("--filler", nargs="*", default=["FILLER*"], help="masters counted apart")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def filler(master):
        return any(fnmatchcase(master, pattern) for pattern in args.filler)

    # CELLS
    start_cells, start_nets, _ = read(args.start)
    end_cells, end_nets, _ = read(args.end)
    cells = lambda table: {name for name, (master, place) in table.items() if not filler(master)}
    start_names, end_names = cells(start_cells), cells(end_cells)
    added = sorted(end_names - start_names)
    removed = sorted(start_names - end_names)
    both = start_names & end_names
    resized = sorted(name for name in both if start_cells[name][0] != end_cells[name][0])
    moved = sorted(name for name in both if start_cells[name][1] != end_cells[name][1])
    fillers_start = len(start_cells) - len(start_names)
    fillers_end = len(end_cells) - len(end_names)

    # WIRES
    changed = sorted(name for name in set(start_nets) | set(end_nets) if start_nets.get(name) != end_nets.get(name))
    wanted = set(changed)
    _, _, start_segments = read(args.start, wanted)
    _, _, end_segments = read(args.end, wanted)
    layers = set()
    for name in changed:
        for layer, shape in start_segments.get(name, set()) ^ end_segments.get(name, set()):
            layers.add(layer)
    rerouted = [name for name in changed if name in start_nets and name in end_nets]
    new_nets = [name for name in changed if name not in start_nets]
    gone_nets = [name for name in changed if name not in end_nets]

    figures = {
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_rerouted": len(changed),
        "nets_rerouted_kept": len(rerouted),
        "nets_rerouted_new": len(new_nets),
        "nets_rerouted_removed": len(gone_nets),
        "layers_touched": ",".join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:])))) or "none",
        "fillers_start": fillers_start,
        "fillers_end": fillers_end,
    }
    (out / "figures.txt").write_text("".join(f"{key:<24} {value}\n" for key, value in figures.items()))
    placed = [" ".join([name, end_cells[name][0], *end_cells[name][1]]) for name in added]
    for name, items in (("added", placed), ("removed", removed), ("resized", resized), ("moved", moved),
                        ("rerouted", changed)):
        (out / f"{name}.txt").write_text("".join(f"{item}\n" for item in items))
    print((out / "figures.txt").read_text(), end="")


if __name__ == "__main__":
    main()
