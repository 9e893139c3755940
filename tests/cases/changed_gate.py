#!/usr/bin/env python3
# Writes a copy of a flat netlist with one gate changed, an input that the equivalence check must refuse.
# The gate is the first inverter from a register that loads an input port to SRAM pins alone, both
# through buffers and inverters at most. It becomes a buffer of about its size, so that the SRAM takes
# the complement of what the port held a cycle before, whatever state the rest of the design is in.
import re
import sys
from collections import defaultdict

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# CELLS AND NETS
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\);", re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = []
readers = defaultdict(list)
drivers = {}
register_data = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(connection.findall(body))
    cells.append((match, master, pins))
    for pin, value in pins.items():
        if pin != "Y":
            for net in value.strip("{} ").split(","):
                readers[net.strip()].append((master, pins))
    if "Y" in pins:
        drivers[pins["Y"]] = (master, pins)
    if "QN" in pins and "D" in pins:
        register_data[pins["QN"]] = pins["D"]
inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
assigned = set(re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", text, re.M))


def loads_input(net):
    if net not in register_data:
        return False
    net = register_data[net]
    while net in drivers and re.match(r"(INV|BUF)x", drivers[net][0]):
        net = drivers[net][1]["A"]
    return re.sub(r"\[.*", "", net) in inputs


def reaches_only_macros(net):
    ends = 0
    pending = [net]
    while pending:
        net = pending.pop()
        if net in assigned:
            return False
        for master, pins in readers[net]:
            if re.match(r"(INV|BUF)x", master):
                pending.append(pins["Y"])
            elif "_ASAP7_" not in master:
                ends += 1
            else:
                return False
    return ends > 0


# CHANGE
buffer_size = {"1": "2", "2": "2", "3": "3", "4": "4", "5": "5", "6": "6f", "8": "8", "11": "10", "13": "12"}
for match, master, pins in cells:
    inverter = re.match(r"INVx(\d+)(_ASAP7_75t_\w+)$", master)
    if (inverter and inverter.group(1) in buffer_size and loads_input(pins["A"])
            and reaches_only_macros(pins["Y"])):
        changed = f"BUFx{buffer_size[inverter.group(1)]}{inverter.group(2)}"
        text = text[:match.start(1)] + changed + text[match.end(1):]
        break
else:
    sys.exit(f"{source} holds no inverter from an input register to SRAM pins alone")

with open(target, "w") as handle:
    handle.write(text)
print(f"{match.group(2)}: {master} became {changed}")
