import re
import sys

# Flop names are those that synthesis gave from the nets they drive, so a
# tag or weight register of an egress can carry a name of its candidates.
GROUPS = [
    ("grant registers", r"^match\.(grant_|egress\[\d+\]\.(tags\.grant_weight|credits\.charge_))"),
    ("NP grant numbers", r"non_posted_granted"),
    ("summary clock gate enables", r"summary\.slot\[\d\]\.gate\."),
    ("summary valid and pointer", r"summary\.(valid|selected|pointer)"),
    ("summary entries", r"summary\.slot\[\d\]\.entry"),
    ("credit counters", r"credits\.(data|header)"),
    ("tag and weight registers", r"^match\.egress\[\d+\]\.(candidates|keys|tags)"),
    ("pop registers", r"^ingress\[\d+\]\.queue\.pop_select"),
]
LINE = re.compile(r"^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((VIOLATED|MET)\)")


def groups(path):
    found = {}
    parsed = 0
    for line in open(path):
        match = LINE.match(line)
        if not match:
            continue
        parsed += 1
        slack = float(match.group(3))
        if slack >= 0:
            continue
        name = match.group(1)
        group = next((label for label, pattern in GROUPS if re.search(pattern, name)), "other")
        worst, count, total = found.get(group, (0.0, 0, 0.0))
        found[group] = (min(worst, slack), count + 1, total + slack)
    if not parsed:
        sys.exit(f"{path}: no endpoint lines")
    return found


runs = [(path, groups(path)) for path in sys.argv[1:]]
labels = [label for label, _ in GROUPS] + ["other"]
print("group," + ",".join(f"{path} worst (ps),{path} endpoints,{path} TNS (ns)" for path, _ in runs))
for label in labels:
    cells = []
    for _, found in runs:
        worst, count, total = found.get(label, (0.0, 0, 0.0))
        cells += [f"{worst:.1f}", str(count), f"{total / 1000:.1f}"]
    print(label + "," + ",".join(cells))
