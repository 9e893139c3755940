#!/usr/bin/env python3
# Writes the except list of the ECO's frozen table: the release cells that the ECO removed and the
# registers that it added, from the figures and the patch report of make eco1_figures.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
arguments = parser.parse_args()

removed = [line.strip() for line in open(arguments.removed) if line.strip()]
added = re.findall(r"^\s*added register (\S+)", open(arguments.report).read(), re.M)
if not removed or not added:
    sys.exit("eco_except: no removed cells or no added registers found")
block = "except = [\n" + "".join(f'    "{name}",\n' for name in removed + added) + "]\n"

text = open(arguments.config).read()
current = re.search(r"^except = \[\n.*?^\]\n", text, re.M | re.S)
if current is None:
    sys.exit(f"eco_except: no except list in {arguments.config}")
if current.group(0) == block:
    print(f"eco_except: {len(removed)} removed cells and {len(added)} added registers, as listed")
    sys.exit(0)
if arguments.check:
    sys.exit(f"eco_except: the except list of {arguments.config} differs from the build's")
open(arguments.config, "w").write(text[:current.start()] + block + text[current.end():])
print(f"eco_except: wrote {len(removed)} removed cells and {len(added)} added registers")
