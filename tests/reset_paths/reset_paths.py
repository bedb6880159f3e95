import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

# the flow's reading options, so the check sees the design that synthesis reads
READ_OPTIONS = ["-D", "SYNTHESIS", "--compat=vcs", "--ignore-assertions"]
SYNCHRONIZER_OUTPUTS = "reset_synchronizer$*/w:reset_out_n"
MARK = "reset_net"
ASSERTED = 0
GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
    "$_NMUX_": ("A", "B", "S"),
}
FLOP = re.compile(r"^\$_(DFF_[NP]|DFF_[NP][NP][01]|ALDFF_[NP][NP])_$")
LATCH = re.compile(r"^\$_DLATCH_[NP]_$")
# clears of the synchronizer stages, asynchronous by design
ASYNC_PINS = {"R", "L"}
QUERY_BATCH = 25

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--work", required=True)
parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the top module")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
parser.add_argument("--jobs", type=int, default=4, help="yosys runs at once for the SAT queries")
parser.add_argument("--query-timeout", type=int, default=60, help="seconds for each SAT query")
parser.add_argument("sources", nargs="+")
args = parser.parse_args()

work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL {message}")
    print("reset_paths: FAIL")
    sys.exit(1)


def run(name, command, quiet=False):
    log = work / f"{name}.log"
    begun = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{name}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{name}: no result within {args.timeout} s")
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"{name}: {command[0]} ended with {result.returncode}, see {log}")
    if not quiet:
        print(f"{name}: {time.time() - begun:.0f} s")


design = json.loads(pathlib.Path(args.design).read_text())
top = design["top"]
reset_ports = [design["reset"]] + design.get("more_resets", [])
if any(reset["active"] != "low" for reset in reset_ports):
    fail("a reset in the design description is not active low")
missing = [source for source in args.sources if not pathlib.Path(source).is_file()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

# flat netlist of simple gates
# Flops keep their enables and clears as logic in front of D, because opt_dff is never run, so the next value of
# every flop is the function of its D input.
netlist_json = work / "netlist.json"
netlist_json.unlink(missing_ok=True)
parameters = [option for parameter in args.parameter for option in ("-G", parameter)]
macros = [option for macro in design.get("macros", []) for option in ("--blackboxed-module", macro)]
script = work / "netlist.ys"
script.write_text("\n".join([
    " ".join(["read_slang", *READ_OPTIONS, "--top", top, *parameters, *macros,
              "--no-implicit-memories --best-effort-hierarchy", *args.sources]),
    f"hierarchy -check -top {top}",
    f"select -assert-min 1 {SYNCHRONIZER_OUTPUTS}",
    f"setattr -set {MARK} 1 {SYNCHRONIZER_OUTPUTS}",
    "proc",
    "flatten",
    "opt_clean",
    "techmap",
    "opt_expr",
    "opt_clean",
    f"write_json {netlist_json}",
]) + "\n")
run("netlist", ["yosys", "-q", "-l", str(work / "netlist.log"), "-s", str(script)])

begun = time.time()
netlist = json.loads(netlist_json.read_text())
netlist_json.unlink()
module = netlist["modules"][top]
blackboxes = {name for name, found in netlist["modules"].items() if found.get("attributes", {}).get("blackbox")}

# connectivity
gates = {}
driver = {}
loads = defaultdict(list)
storage = {}
instances = {}
scope_files = {"": module.get("attributes", {}).get("src", "").split(":")[0]}
for name, cell in module["cells"].items():
    kind = cell["type"]
    connections = cell["connections"]
    if kind == "$scopeinfo":
        attributes = cell.get("attributes", {})
        scope_files[attributes.get("hdlname", "")] = attributes.get("module_src", "").split(":")[0]
    elif kind in GATES:
        inputs = tuple(connections[pin][0] for pin in GATES[kind])
        output = connections["Y"][0]
        gates[name] = (kind, inputs, output)
        driver[output] = name
        for pin, bit in zip(GATES[kind], inputs):
            loads[bit].append((name, pin))
    elif FLOP.match(kind) or LATCH.match(kind):
        storage[name] = cell
        for pin, bits in connections.items():
            if pin != "Q":
                loads[bits[0]].append((name, pin))
    elif kind in blackboxes:
        instances[name] = cell
        for pin, bits in connections.items():
            if cell["port_directions"][pin] == "input":
                for index, bit in enumerate(bits):
                    loads[bit].append((name, f"{pin}[{index}]" if len(bits) > 1 else pin))
    else:
        fail(f"cell {name} of type {kind} is not understood")
for name, port in module["ports"].items():
    if port["direction"] == "output":
        for index, bit in enumerate(port["bits"]):
            loads[bit].append(("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name))

# gates in evaluation order
pending = {name: sum(1 for bit in inputs if bit in driver) for name, (kind, inputs, output) in gates.items()}
ready = [name for name, count in pending.items() if count == 0]
order = {}
while ready:
    name = ready.pop()
    order[name] = len(order)
    for load, pin in loads.get(gates[name][2], ()):
        if load in pending:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
if len(order) != len(gates):
    looped = sorted(name for name in gates if name not in order)
    fail(f"{len(looped)} gates lie on or behind a combinational loop, such as {looped[0]}")

# reset nets
resets = {}
for name, net in module["netnames"].items():
    if MARK in net.get("attributes", {}):
        if len(net["bits"]) != 1 or isinstance(net["bits"][0], str):
            fail(f"reset net {name} is not a single driven bit")
        resets[net["bits"][0]] = name
synchronized = len(resets)
for reset in reset_ports:
    port = module["ports"].get(reset["port"])
    if port is None or port["direction"] != "input" or len(port["bits"]) != 1:
        fail(f"no single-bit input {reset['port']}")
    resets[port["bits"][0]] = reset["port"]
if synchronized == 0 or len(resets) != synchronized + len(reset_ports):
    fail(f"{synchronized} reset synchronizer outputs found, or one of them is a reset port")

# names
aliases = defaultdict(list)
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    scope = net.get("attributes", {}).get("hdlname", name).split(" ")[:-1]
    width = len(net["bits"])
    offset = net.get("offset", 0)
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, str):
            continue
        index = offset + (width - 1 - position if net.get("upto") else position)
        aliases[bit].append((name if width == 1 else f"{name}[{index}]", " ".join(scope)))


def label(name):
    """The output net's name in the scope of the source line that made the flop, or a cell's own name."""
    cell = storage.get(name)
    if cell is None:
        return name
    found = aliases.get(cell["connections"]["Q"][0], [])
    source = cell.get("attributes", {}).get("src", "").split(":")[0]
    local = [alias for alias, scope in found if scope_files.get(scope) == source]
    candidates = local or [alias for alias, scope in found]
    return min(candidates, key=lambda alias: (len(alias), alias)) if candidates else name


def ternary(kind, values):
    if kind in ("$_BUF_", "$_NOT_"):
        result = values[0]
        return None if result is None else result ^ (kind == "$_NOT_")
    if kind in ("$_MUX_", "$_NMUX_"):
        low, high, select = values
        result = low if select == 0 else high if select == 1 else low if low == high else None
        return None if result is None else result ^ (kind == "$_NMUX_")
    left, right = values
    if kind == "$_ANDNOT_":
        right = None if right is None else 1 - right
    if kind == "$_ORNOT_":
        right = None if right is None else 1 - right
    if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        result = 0 if 0 in (left, right) else 1 if left == right == 1 else None
    elif kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        result = 1 if 1 in (left, right) else 0 if left == right == 0 else None
    else:
        result = None if None in (left, right) else left ^ right
    return None if result is None else result ^ (kind in ("$_NAND_", "$_NOR_", "$_XNOR_"))


def constant(bit):
    return {"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else None


def register_of(bit, reset_bit):
    """True where the bit is the reset net through buffers and inverters alone."""
    while bit != reset_bit:
        name = driver.get(bit)
        if name is None or bit in resets or gates[name][0] not in ("$_BUF_", "$_NOT_"):
            return False
        bit = gates[name][1][0]
    return True


behind_gate = {}


def clocked_by(latch):
    """Flops and other loads that the gated clock behind a latch reaches."""
    if latch in behind_gate:
        return behind_gate[latch]
    flops, others = [], []
    stack, seen = [storage[latch]["connections"]["Q"][0]], set()
    while stack:
        bit = stack.pop()
        for name, pin in loads.get(bit, ()):
            if name in gates:
                output = gates[name][2]
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
            elif name in storage and FLOP.match(storage[name]["type"]) and pin == "C":
                flops.append(name)
            elif not (name in storage and pin == "E"):
                others.append(f"{label(name)} {pin}")
    behind_gate[latch] = (flops, others)
    return behind_gate[latch]


# each reset net, asserted with every other source unknown
# A known value of D under three-valued evaluation holds for every value of the other sources, so it proves the
# clear. D left unknown goes to a SAT query.
violations = []
queries = {}
gate_checks = []
counts = defaultdict(int)
outputs_reached = set()
for reset_bit, reset_name in sorted(resets.items(), key=lambda item: item[1]):
    cone, endpoints = set(), []
    stack, seen = [reset_bit], {reset_bit}
    while stack:
        bit = stack.pop()
        for name, pin in loads.get(bit, ()):
            if name in gates:
                output = gates[name][2]
                if output in resets or name in cone:
                    continue
                cone.add(name)
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
            else:
                endpoints.append((name, pin))

    values = {reset_bit: ASSERTED}
    for name in sorted(cone, key=order.get):
        kind, inputs, output = gates[name]
        values[output] = ternary(kind, [values.get(bit) if not isinstance(bit, str) else constant(bit) for bit in inputs])

    def cleared(flop):
        bit = storage[flop]["connections"]["D"][0]
        if isinstance(bit, str) or values.get(bit) is not None:
            return True
        queries.setdefault((flop, reset_bit), None)
        return None

    for name, pin in sorted(set(endpoints)):
        if name == "port":
            outputs_reached.add(pin)
        elif name in instances:
            violations.append((label(name), reset_name, f"reaches {pin} of a macro, which no reset clears"))
        elif pin in ASYNC_PINS:
            counts["asynchronous"] += 1
        elif pin != "D":
            violations.append((label(name), reset_name, f"reaches pin {pin}, neither its data input nor a clear"))
        elif LATCH.match(storage[name]["type"]):
            counts["gates"] += 1
            flops, others = clocked_by(name)
            if others:
                violations.append((label(name), reset_name, f"reaches the enable of a clock gate whose clock also "
                                                            f"reaches {', '.join(others[:3])}"))
            else:
                gate_checks.append((name, reset_bit, [flop for flop in flops if not cleared(flop)]))
        elif register_of(storage[name]["connections"]["D"][0], reset_bit):
            counts["registers"] += 1
        else:
            counts["flops"] += 1
            if cleared(name):
                counts["cleared"] += 1
            else:
                gate_checks.append((name, reset_bit, [name]))
print(f"evaluation: {time.time() - begun:.0f} s")


def cone_module(index, flop, reset_bit):
    """RTLIL of the gates behind D, with every other source a free input, and D with every such input low."""
    start = storage[flop]["connections"]["D"][0]
    used, sources = set(), set()
    stack = [start]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in used or bit in sources:
            continue
        name = driver.get(bit)
        if name is None or bit in resets:
            sources.add(bit)
            continue
        used.add(bit)
        stack.extend(gates[name][1])
    sources.discard(reset_bit)
    wires = ["  wire input 1 \\reset", "  wire output 2 \\d"]
    wires += [f"  wire input {port} \\n{bit}" for port, bit in enumerate(sorted(sources), start=3)]
    wires += [f"  wire \\n{bit}" for bit in used]
    body = []

    # each undefined constant is an input of its own
    def signal(bit):
        if bit == reset_bit:
            return "\\reset"
        if bit in ("0", "1"):
            return f"1'{bit}"
        if isinstance(bit, str):
            wires.append(f"  wire input {len(wires) + 1} \\undefined_{len(wires)}")
            return f"\\undefined_{len(wires) - 1}"
        return f"\\n{bit}"

    value = {}

    def low(bit):
        if bit == reset_bit:
            return ASSERTED
        return int(bit == "1") if isinstance(bit, str) else value.get(bit, 0)

    for bit in sorted(used, key=lambda bit: order[driver[bit]]):
        kind, inputs, output = gates[driver[bit]]
        body += [f"  cell {kind} \\g{bit}"]
        body += [f"    connect \\{pin} {signal(source)}" for pin, source in zip(GATES[kind], inputs)]
        body += [f"    connect \\Y \\n{bit}", "  end"]
        value[bit] = ternary(kind, [low(source) for source in inputs])
    body.append(f"  connect \\d {signal(start)}")
    text = "\n".join([f"module \\query_{index}"] + wires + body + ["end"]) + "\n"
    return text, low(start)


# SAT query per undecided flop
# Each query asks whether D can differ, with the reset asserted, from its value with every other source low. No
# model proves the clear, and a model shows a second value. The queries run in small batches, because each sat
# command takes time in proportion to the modules loaded.
answers = {}
for old in work.glob("queries_*"):
    old.unlink()
if queries:
    begun = time.time()
    keys = sorted(queries)
    batches = []
    for first in range(0, len(keys), QUERY_BATCH):
        texts, commands = [], []
        for index in range(first, min(first + QUERY_BATCH, len(keys))):
            text, low = cone_module(index, *keys[index])
            texts.append(text)
            commands += [f"log query {index}",
                         f"sat -set reset {ASSERTED} -prove d {low} -show d -timeout {args.query_timeout} query_{index}"]
        batch = work / f"queries_{len(batches)}"
        batch.with_suffix(".il").write_text("".join(texts))
        batch.with_suffix(".ys").write_text("\n".join([f"read_rtlil {batch.with_suffix('.il')}"] + commands) + "\n")
        batches.append(batch)
    with ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda batch: run(batch.name, ["yosys", "-q", "-l", str(batch.with_suffix(".log")), "-s",
                                                     str(batch.with_suffix(".ys"))], quiet=True), batches))
    for batch in batches:
        current = None
        for line in batch.with_suffix(".log").read_text().splitlines():
            if match := re.fullmatch(r"query (\d+)", line.strip()):
                current = keys[int(match.group(1))]
            elif current and "SAT proof finished - no model found: SUCCESS!" in line:
                answers[current] = True
            elif current and "SAT proof finished - model found: FAIL!" in line:
                answers[current] = False
        batch.with_suffix(".il").unlink()
    print(f"queries: {len(keys)} in {len(batches)} batches, cleared {sum(answers.values())}, not cleared "
          f"{sum(1 for answer in answers.values() if not answer)}, {time.time() - begun:.0f} s")

for name, reset_bit, flops in gate_checks:
    undecided = [flop for flop in flops if (flop, reset_bit) not in answers]
    failing = [flop for flop in flops if answers.get((flop, reset_bit)) is False]
    if LATCH.match(storage[name]["type"]):
        if failing:
            behind = len(clocked_by(name)[0])
            violations.append((label(name), resets[reset_bit],
                               f"reaches the enable of a clock gate, and {len(failing)} of {behind} flops behind it "
                               f"are not cleared, such as {label(failing[0])}"))
    elif failing:
        violations.append((label(name), resets[reset_bit], "reaches the data input of a flop that it does not clear"))
    elif not undecided:
        counts["cleared"] += 1
    if undecided:
        violations.append((label(name), resets[reset_bit], f"undecided: no SAT answer for {label(undecided[0])} "
                                                           f"within {args.query_timeout} s"))

# results
print(f"reset nets {len(resets)}: {synchronized} synchronizer outputs and ports "
      f"{' '.join(reset['port'] for reset in reset_ports)}")
print(f"flop D inputs reached, counted once for each reset net: {counts['flops'] + counts['registers']}, "
      f"cleared {counts['cleared']}, registers of the reset {counts['registers']}")
print(f"clock gate enables reached {counts['gates']}, asynchronous clears reached {counts['asynchronous']}")
if outputs_reached:
    ports = sorted({re.sub(r"\[\d+\]$", "", output) for output in outputs_reached})
    print(f"outputs reached, not judged: {' '.join(ports)}")
for flop, reset_name, reason in sorted(violations):
    print(f"FAIL {flop} {reset_name}: {reason}")
print(f"reset_paths: {'FAIL' if violations else 'PASS'}, {len(violations)} violations")
sys.exit(1 if violations else 0)
