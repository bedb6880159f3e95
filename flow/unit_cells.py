import re
import sys

# yosys prints one section per module; with the hierarchy kept each instance is a module of its own,
# named after its unit and its path
units = {}
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"^=== (\S+) ===", line)
    if heading:
        module = heading.group(1).lstrip("\\")
        continue
    count = re.match(r"^\s+(?:Number of cells:\s+(\d+)|(\d+)\s+\S+\s+cells)\s*$", line)
    if module and count and module != "design":
        unit = module.split("$")[0]
        entry = units.setdefault(unit, [0, 0])
        entry[0] += 1
        entry[1] += int(count.group(1) or count.group(2))
        module = None

rows = sorted(units.items(), key=lambda item: -item[1][1])
total = sum(cells for _, (_, cells) in rows)
with open(sys.argv[2], "w") as report:
    report.write(f"{'unit':<24} {'instances':>9} {'cells each':>10} {'cells':>8}\n")
    for unit, (instances, cells) in rows:
        report.write(f"{unit:<24} {instances:>9} {cells / instances:>10.0f} {cells:>8}\n")
    report.write(f"{'total':<24} {'':>9} {'':>10} {total:>8}\n")
print(open(sys.argv[2]).read())
