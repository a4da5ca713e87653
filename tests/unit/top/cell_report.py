import re
import sys

stat = open(sys.argv[1]).read()
ltp = open(sys.argv[2]).read()
own = sys.argv[3:]

counts = {}
for block in re.split(r"\n=== ", stat)[1:]:
    name = block.split(" ===")[0].strip().lstrip("\\")
    match = re.search(r"^\s+(\d+)\s+[0-9.E+]+\s+cells$", block, re.M)
    if match:
        counts[name] = int(match.group(1))
if not counts:
    sys.exit("FAIL: no module counts parsed")

depths = [int(value) for value in re.findall(r"Longest topological path in \S+ \(length=(\d+)\)", ltp)]
if len(depths) != len(own):
    sys.exit(f"FAIL: {len(depths)} path lengths for {len(own)} modules")
level_of = dict(zip(own, depths))

for name, count in counts.items():
    base = name.split("$")[0]
    levels = f"   levels {level_of[base]}" if base in level_of else ""
    print(f"cells {name:<28} {count:>7}{levels}")
