#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

OCV = 0.05
AGING = 0.04
TYPICAL_ONLY_MARGIN = 0.10
CLOCK_TRANSITION_PS = 60.0
TRUNK_LAYERS = ["M6", "M7"]
FLOP_PATTERN = re.compile(r"^(DFFHQN|SDFH)x\d")
TIME_UNITS_PS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def time_unit_ps(text, path):
    match = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not match or match.group(1) not in TIME_UNITS_PS:
        sys.exit(f"longlife: {path} has no time_unit that this script reads")
    return TIME_UNITS_PS[match.group(1)]


def tightest_transition(paths):
    tightest = None
    for path in paths:
        text = read_text(path)
        scale = time_unit_ps(text, path)
        for match in re.finditer(r"\b(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)\s*;", text):
            value = float(match.group(1)) * scale
            if tightest is None or value < tightest[0]:
                tightest = (value, Path(path).name)
    if tightest is None:
        sys.exit("longlife: no max_transition found in the kit's Liberty")
    return tightest


def flop_delay_tables(path):
    text = read_text(path)
    tables = {}
    cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    for index, cell in enumerate(cells):
        if not FLOP_PATTERN.match(cell.group(1)):
            continue
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        for arc in re.finditer(r'related_pin\s*:\s*"?CLK"?\s*;.*?timing_type\s*:\s*rising_edge\s*;(.*?)(?=timing\s*\(|\bpin\s*\(|$)', body, re.S):
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{.*?values\s*\((.*?)\)\s*;", arc.group(1), re.S)
                if table:
                    rows = re.findall(r'"([^"]+)"', table.group(1))
                    tables[(cell.group(1), kind)] = [[float(value) for value in row.split(",")] for row in rows]
    return tables


def delay_ratio(corner_lib, typical_lib):
    corner = flop_delay_tables(corner_lib)
    typical = flop_delay_tables(typical_lib)
    ratios = []
    for key, rows in corner.items():
        if key not in typical:
            continue
        # slews up to 80 ps and loads up to 11.5 fF, where clock-to-output arcs are used
        for i in range(5):
            for j in range(5):
                ratios.append(rows[i][j] / typical[key][i][j])
    if not ratios:
        sys.exit(f"longlife: no flop clock-to-output arcs shared by {corner_lib} and {typical_lib}")
    return sum(ratios) / len(ratios), len(ratios)


def routing_layers(tech_lef):
    text = Path(tech_lef).read_text()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", match.group(2))
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        if kind and kind.group(1) == "ROUTING":
            layers[match.group(1)] = direction.group(1) if direction else ""
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", nargs="+", default=["LVT"])
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-layers", nargs=2, default=["M4", "M7"],
                        help="lowest and highest layer that the platform allows for clock nets")
    parser.add_argument("--liberty", nargs="*", default=[], help="further Liberty files held to the same limits")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    library = platform / "lib" / "NLDM"
    tags = {vt: vt.replace("VT", "") for vt in args.vt}
    primary = args.vt[0]
    limits = tomllib.loads(Path(args.limits).read_text())
    failures = []
    rows = []

    def sequential(vt, corner):
        return library / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"

    cell_libs = []
    for vt in args.vt:
        for corner in ("SS", "TT", "FF"):
            cell_libs.append(sequential(vt, corner))
            for family, stamp in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122")):
                cell_libs.append(library / f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{stamp}.lib.gz")
    missing = [str(path) for path in cell_libs if not path.exists()]
    if missing:
        sys.exit("longlife: missing kit Liberty files:\n  " + "\n  ".join(missing))

    # transition limits
    kit_transition, kit_source = tightest_transition(cell_libs + [args.sram_lib] + args.liberty)
    data_transition = limits["timing"]["max_slew_ns"] * 1000.0
    for name, specified in (("max_transition_data", data_transition), ("max_transition_clock", CLOCK_TRANSITION_PS)):
        written = min(specified, kit_transition)
        rows.append((name, f"{kit_transition:g} ps ({kit_source})", f"{specified:g} ps", f"{written:g} ps"))
        if specified > kit_transition:
            failures.append(f"{name}: the specification's {specified:g} ps would loosen the kit's {kit_transition:g} ps in {kit_source}")

    # flop delay ratios for the typical-only SRAM view
    slow_ratio, samples = delay_ratio(sequential(primary, "SS"), sequential(primary, "TT"))
    fast_ratio, _ = delay_ratio(sequential(primary, "FF"), sequential(primary, "TT"))
    rows.append(("flop_ratio_slow", f"{slow_ratio:.4f} ({samples} points, {primary})", "-", f"{slow_ratio:.4f}"))
    rows.append(("flop_ratio_fast", f"{fast_ratio:.4f} ({samples} points, {primary})", "-", f"{fast_ratio:.4f}"))
    if not (slow_ratio > 1.0 > fast_ratio):
        failures.append(f"flop delay ratios slow {slow_ratio:.3f} and fast {fast_ratio:.3f} do not bracket the typical corner")

    # cell and net derates by corner role
    derates = {}
    for role in ("slow", "typical", "fast"):
        aging = AGING if role == "slow" else 0.0
        derates[("cell_late", role)] = (1 + OCV) * (1 + aging)
        derates[("cell_early", role)] = 1 - OCV
        derates[("net_late", role)] = 1 + OCV
        derates[("net_early", role)] = 1 - OCV
    scale = {"slow": slow_ratio, "typical": 1.0, "fast": fast_ratio}
    for role in ("slow", "typical", "fast"):
        kit_late = scale[role] * derates[("cell_late", role)]
        kit_early = scale[role] * derates[("cell_early", role)]
        derates[("sram_late", role)] = max(kit_late, 1 + TYPICAL_ONLY_MARGIN)
        derates[("sram_early", role)] = min(kit_early, 1 - TYPICAL_ONLY_MARGIN)
        rows.append((f"sram_late_{role}", f"{kit_late:.4f}", f">= {1 + TYPICAL_ONLY_MARGIN:.2f}", f"{derates[('sram_late', role)]:.4f}"))
        rows.append((f"sram_early_{role}", f"{kit_early:.4f}", f"<= {1 - TYPICAL_ONLY_MARGIN:.2f}", f"{derates[('sram_early', role)]:.4f}"))
        # setup checks grow like delays; hold checks keep the typical value where the kit's ratio would shrink them
        derates[("sram_setup", role)] = derates[("sram_late", role)]
        derates[("sram_hold", role)] = max(scale[role], 1.0)
    # a session with every corner loaded takes the widest window, except for hold checks, which bind at the
    # fast corner: data paths at the slow corner grow by more than the slow hold check does
    for kind in ("cell", "net", "sram"):
        derates[(f"{kind}_late", "all")] = max(derates[(f"{kind}_late", role)] for role in scale)
        derates[(f"{kind}_early", "all")] = min(derates[(f"{kind}_early", role)] for role in scale)
    derates[("sram_setup", "all")] = derates[("sram_late", "all")]
    derates[("sram_hold", "all")] = derates[("sram_hold", "fast")]
    rows.append(("cell_late_slow", "1 (no aging)", f"(1 + {OCV}) x (1 + {AGING})", f"{derates[('cell_late', 'slow')]:.4f}"))
    for key, value in derates.items():
        if key[0].endswith("late") and value < 1.0 and not key[0].startswith("sram"):
            failures.append(f"{key[0]} {key[1]}: derate {value:.4f} below 1")

    # clock trunk and signal layers
    layers = routing_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    names = list(layers)
    low, high = (names.index(layer) if layer in names else -1 for layer in args.clock_layers)
    allowed = names[low:high + 1] if low >= 0 and high >= low else []
    for layer in TRUNK_LAYERS:
        if layer not in allowed:
            failures.append(f"trunk layer {layer} lies outside the kit's clock layers {' '.join(allowed) or 'none'}")
    top_layer = limits["routing"]["top_layer"]
    if top_layer not in names:
        failures.append(f"signal top layer {top_layer} is not a routing layer of the kit")
    trunk = [layer for layer in TRUNK_LAYERS if layer in allowed]
    rows.append(("trunk_layers", " ".join(allowed), " ".join(TRUNK_LAYERS), " ".join(trunk)))
    rows.append(("signal_top_layer", names[-1] if names else "-", top_layer, top_layer))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width = max(len(row[0]) for row in rows)
    report = [f"{'figure':<{width}}  {'kit':<36}  {'specification':<22}  written"]
    report += [f"{name:<{width}}  {kit:<36}  {spec:<22}  {written}" for name, kit, spec, written in rows]
    report += [f"FAIL {failure}" for failure in failures]
    (out / "longlife.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        (out / "longlife.tcl").unlink(missing_ok=True)
        print(f"longlife: {len(failures)} figure(s) would loosen the kit; nothing written", file=sys.stderr)
        return 1

    lines = [
        "# written by flow/longlife.py from the installed kit; times in ps",
        f"set longlife(max_transition_data) {data_transition:g}",
        f"set longlife(max_transition_clock) {CLOCK_TRANSITION_PS:g}",
        f"set longlife(flop_ratio_slow) {slow_ratio:.4f}",
        f"set longlife(flop_ratio_fast) {fast_ratio:.4f}",
    ]
    for (kind, role), value in sorted(derates.items()):
        lines.append(f"set longlife({kind},{role}) {value:.4f}")
    lines += [
        f"set longlife(trunk_layers) {{{' '.join(trunk)}}}",
        f"set longlife(signal_top_layer) {top_layer}",
    ]
    (out / "longlife.tcl").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
