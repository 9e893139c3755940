#!/usr/bin/env python3
# Writes a copy of a bus slack report that stops before the hold line of one bus, as a timing
# session that ended there would leave it: an input that the bus report must refuse.
import sys

source, target = sys.argv[1:3]
bus = sys.argv[3] if len(sys.argv) > 3 else "reconstruction"

cut = f"bus {bus} hold "
kept = []
with open(source) as original:
    for line in original:
        if line.startswith(cut):
            break
        kept.append(line)
    else:
        sys.exit(f"{source} holds no hold line for bus {bus}")
with open(target, "w") as copy:
    copy.writelines(kept)
print(f"{target}: {source} cut before the hold line of {bus}, {len(kept)} lines kept")
