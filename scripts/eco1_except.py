#!/usr/bin/env python3
# Frozen exceptions of ECO 1

import json
import sys

cones = sys.argv[1] if len(sys.argv) > 1 else "build/eco1/cones/cones.json"
config = sys.argv[2] if len(sys.argv) > 2 else "signoff/wqe_engine_eco1.toml"
begin = "# removed cells: written by scripts/eco1_except.py from the ECO stage's cones.json"
end = "# end of removed cells"

# read the cells that the stage swept
with open(cones) as channel:
    removed = json.load(channel)["cells_removed"]
print(f"except: {len(removed)} removed cells in {cones}")

# write them between the markers of the configuration
with open(config) as channel:
    text = channel.read()
if text.count(begin) != 1 or text.count(end) != 1:
    sys.exit(f"except: FAIL, {config} lacks one pair of markers")
names = ",\n".join(f'  "{name}"' for name in sorted(removed))
block = f"{begin}\nexcept = [\n{names}\n]\n{end}"
head, rest = text.split(begin)
tail = rest.split(end)[1]
updated = head + block + tail
if updated != text:
    with open(config, "w") as channel:
        channel.write(updated)
    print(f"except: {config} updated")
else:
    print(f"except: {config} unchanged")
