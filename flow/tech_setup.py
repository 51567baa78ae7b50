#!/usr/bin/env python3
"""Technology set-up for Sulmona-PFC, generated from the installed ASAP7 kit."""

import argparse
import gzip
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

LEVELS = {
    "pfc_port": {"signal": ("M2", "M5"), "clock": ("M4", "M5"), "supply_top": "M6"},
    "sulmona_pfc": {"signal": ("M2", "M7"), "clock": ("M4", "M7"), "supply_top": "M9"},
}

# Clock buffers take the fastest threshold voltage, because the insertion
# budget is the tightest in the design. With LVT buffers the partition's
# registers sat 375 ps behind its clock pin at SS (run pfc_port-22), and the
# clock cells are under 2% of the instances, well inside the SLVT share.
CLOCK_VT = "SLVT"
HOLD_VT = "RVT"

# Share of the neighbouring tracks taken, per level. It weights the dense and
# the isolated capacitance below, and is the one number recalibrated from the
# OpenRCX correlation. At 0.6 the global-route estimate read the wires'
# capacitance 15.4% low on the routed partition and 9.0% low on the routed
# top (runs pfc_port-21 and sulmona_pfc-09, checks-04): per routed micron,
# the partition's wires came to 0.78 to 1.0 of the way from the isolated to
# the dense figure, the top's to about 0.8 on M2, M4 and M6, where most of
# its wire lies. Held against those runs' global-route lengths, 0.8 and 0.7
# give each level's total within 1% of its extraction.
TRACK_OCCUPANCY = {"pfc_port": 0.8, "sulmona_pfc": 0.7}

# Setup margin per stage, in ps, on the 1,176 ps period.
#   place  60: clock skew inside the partition after the tree (up to 40)
#              plus the detour from Steiner estimate to global route (20)
#   cts    30: global-route detours and the rebuffering that repair then undoes
#   grt    15: vias, coupling and pin access that only detailed routing and
#              extraction show; a path that meets this must meet at sign-off
#   drt     0: sign-off, with its own 35 ps uncertainty and 5% derates
SETUP_MARGIN_PS = {"place": 60, "cts": 30, "grt": 15, "drt": 0}

# Longest signal wire, in um, that repair_design leaves without a buffer. In
# run pfc_port-21 the extraction put 300 to 670 ps of wire delay on single
# nets of 400 um or more across the bands (read-data and register-response
# buses), which repair at global route had left alone with up to 15 ps to
# spare. Cut at 150 um, a run on M2 to M5 carries at most about 70 ps of wire
# delay at SS.
MAX_WIRE_LENGTH_UM = 150

# Hold margin in ps for every repair after the tree. Flat timing across both
# levels reads hold inside a partition 4 to 6 ps worse than the partition
# alone does.
HOLD_MARGIN_PS = 6


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_macros(path):
    names = re.findall(r"^MACRO\s+(\S+)", read_text(need(path)), re.M)
    if not names:
        fail(f"no MACRO in {path}")
    return names


def liberty_cells(path):
    names = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", read_text(need(path)), re.M)
    if not names:
        fail(f"no cell in {path}")
    return names


def platform_dont_use(config):
    patterns = []
    for line in read_text(need(config)).splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if match:
            if match.group(1) == "=":
                patterns = []
            patterns += match.group(2).split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config}")
    return patterns


def platform_via_resistance(set_rc):
    vias = re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", read_text(need(set_rc)))
    if not vias:
        fail(f"no via resistance in {set_rc}")
    return [(name, float(value)) for name, value in vias]


def tech_layers(tech_lef):
    """Routing layers in order, with width, spacing and direction."""
    layers = []
    text = read_text(need(tech_lef))
    for block in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        body = block.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING", body, re.M) or not re.match(r"M\d+$", block.group(1)):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if not (width and pitch and direction):
            fail(f"layer {block.group(1)} lacks WIDTH, PITCH or DIRECTION in {tech_lef}")
        # M8 and M9 give their spacing only in a table: take pitch less width
        spacing = float(spacing.group(1)) if spacing else float(pitch.group(1)) - float(width.group(1))
        layers.append({"name": block.group(1), "width": float(width.group(1)),
                       "spacing": round(spacing, 4), "direction": direction.group(1)})
    if not layers:
        fail(f"no routing layer in {tech_lef}")
    return layers


def rcx_tables(rules):
    tables = {}
    lines = read_text(need(rules)).splitlines()
    i = 0
    while i < len(lines):
        head = re.match(r"^Metal (\d+) (.+?)\s*$", lines[i])
        if head and i + 1 < len(lines) and lines[i + 1].startswith("DIST"):
            rows = []
            i += 2
            while not lines[i].startswith("END DIST"):
                rows.append([float(x) for x in lines[i].split()])
                i += 1
            tables[(int(head.group(1)), head.group(2))] = rows
        i += 1
    if not tables:
        fail(f"no pattern table in {rules}")
    return tables


def interpolate(rows, distance):
    """Total capacitance (two neighbours plus planes) at a neighbour distance."""
    totals = [(row[0], 2 * row[1] + row[2]) for row in rows]
    if distance <= totals[0][0]:
        return totals[0][1]
    for (d0, c0), (d1, c1) in zip(totals, totals[1:]):
        if d0 <= distance <= d1:
            return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)
    return totals[-1][1]


def layer_rc(layers, tables, occupancy):
    """Per-layer R (kohm/um) and C (fF/um) for a wire between the planes of its neighbours.

    R is the extraction rules' RESOVER value at minimum width. C comes from the
    OVER n-1 UNDER n+1 pattern (UNDER 2 for M1, OVER n-1 alone for the top layer).
    The rules give, per neighbour distance, the coupling to each neighbour and
    the capacitance to the planes. A wire with neighbours at minimum spacing on
    both sides and an isolated one are mixed by the level's track occupancy. A clock wire on
    a double-spacing rule sees its neighbours one track further out.
    """
    result = {}
    count = len(layers)
    for index, layer in enumerate(layers, start=1):
        resistance = tables.get((index, "RESOVER 0"))
        if index == 1:
            key = (index, "UNDER 2")
        elif index == count:
            key = (index, f"OVER {index - 1}")
        else:
            key = (index, f"OVER {index - 1} UNDER {index + 1}")
        rows = tables.get(key)
        if not resistance or not rows:
            fail(f"extraction rules lack Metal {index} {key[1]} or RESOVER 0")
        spacing = layer["spacing"]
        pitch = layer["width"] + spacing
        dense = interpolate(rows, spacing)
        isolated = interpolate(rows, rows[-1][0])
        double = interpolate(rows, spacing + pitch)
        # rules give pF/um and kohm/um; the flow's units are fF and kohm
        result[layer["name"]] = {
            "r": resistance[0][3],
            "c": 1e3 * (occupancy * dense + (1 - occupancy) * isolated),
            "c_clock": 1e3 * (occupancy * double + (1 - occupancy) * isolated),
            "c_dense": 1e3 * dense,
            "c_isolated": 1e3 * isolated,
        }
    return result


def layer_span(layers, first, last):
    names = [layer["name"] for layer in layers]
    for name in (first, last):
        if name not in names:
            fail(f"layer {name} is not a routing layer of the kit")
    return names[names.index(first):names.index(last) + 1]


def cell_set(platform, vts):
    """Cells that both the LEF and the slow Liberty of each threshold voltage define."""
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    cells = {}
    for vt in vts:
        tag = VT_TAGS[vt]
        lef_names = set(lef_macros(lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
        lib_names = set()
        for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            lib_names |= set(liberty_cells(lib_dir / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"))
        lib_names |= set(liberty_cells(lib_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
        cells[vt] = sorted(lef_names & lib_names)
    return cells


def drive(name):
    """Drive strength from an ASAP7 cell name (BUFx12f -> 12, CKINVDCx6p67 -> 6.67)."""
    match = re.match(r"^[A-Z0-9]+?x(\d+)(?:p(\d+))?", name)
    if not match:
        return None
    return float(f"{match.group(1)}.{match.group(2) or 0}")


def excluded(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"],
                        help="threshold voltages the flow loads (ASAP7_USE_VT)")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        fail(f"no ASAP7 platform at {platform}")
    for vt in args.vt:
        if vt not in VT_TAGS:
            fail(f"unknown threshold voltage {vt}")
    for vt in (CLOCK_VT, HOLD_VT):
        if vt not in args.vt:
            fail(f"{vt} is needed for clock or hold cells but not loaded")

    cells = cell_set(platform, args.vt)
    every_cell = [name for vt in args.vt for name in cells[vt]]

    # don't-use list
    kit_dont_use = platform_dont_use(platform / "config.mk")
    for pattern in kit_dont_use:
        if not any(fnmatchcase(name, pattern) for name in every_cell):
            fail(f"platform don't-use pattern {pattern} matches no cell")
    own_dont_use = []
    for vt in args.vt:
        tag = VT_TAGS[vt]
        flops = [name for name in cells[vt]
                 if re.match(r"^(DFF|SDF)\w*x1_", name)]
        if not flops:
            fail(f"no x1 flop found in {vt}")
        own_dont_use += flops
        # DFFHQx4 has Q where its scan twin would need QN, so no scan swap exists for it
        name = f"DFFHQx4_ASAP7_75t_{tag}"
        if name not in cells[vt]:
            fail(f"{name} is missing from the kit")
        own_dont_use.append(name)
    dont_use = kit_dont_use + sorted(set(own_dont_use))

    # clock cells
    clock_cells = []
    for name in cells[CLOCK_VT]:
        if not re.match(r"^(BUF|INV|CKINVDC|ICG)x", name):
            continue
        strength = drive(name)
        if strength is None or strength < 2:
            continue
        if name.startswith("ICG"):
            clock_cells.append(name)
        elif not excluded(name, dont_use):
            clock_cells.append(name)
    for family in ("BUF", "INV", "ICG"):
        if not any(name.startswith(family) for name in clock_cells):
            fail(f"no {family} cell of x2 or more in {CLOCK_VT}")

    # hold-fix cells
    # Buffers above x4 add area and input load without adding delay, so they are left out.
    hold_cells = [name for name in cells[HOLD_VT]
                  if name.startswith("BUFx") and drive(name) <= 4 and not excluded(name, dont_use)]
    if not hold_cells:
        fail(f"no {HOLD_VT} buffer left for hold repair")

    # per-layer RC
    layers = tech_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    tables = rcx_tables(platform / "rcx_patterns.rules")
    rcs = {level: layer_rc(layers, tables, TRACK_OCCUPANCY[level]) for level in LEVELS}
    vias = platform_via_resistance(platform / "setRC.tcl")

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    header = "# Generated by flow/tech_setup.py from the installed ASAP7 kit; do not edit\n"

    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "clock_cells.txt").write_text("\n".join(clock_cells) + "\n")
    (out / "hold_cells.txt").write_text("\n".join(hold_cells) + "\n")

    table = []
    for level, rc in rcs.items():
        table.append(f"{level}, track occupancy {TRACK_OCCUPANCY[level]}")
        table.append("layer  dir  R ohm/um  C fF/um  C clock  C dense  C isolated")
        for layer in layers:
            values = rc[layer["name"]]
            table.append(f"{layer['name']:<6} {layer['direction'][0]:<4} {1e3 * values['r']:8.1f}  "
                         f"{values['c']:7.4f}  {values['c_clock']:7.4f}  {values['c_dense']:7.4f}  "
                         f"{values['c_isolated']:10.4f}")
        table.append("")
    (out / "layer_rc.txt").write_text("\n".join(table) + "\n")

    margins = ["stage  setup margin ps"]
    margins += [f"{stage:<6} {value:>15}" for stage, value in SETUP_MARGIN_PS.items()]
    margins.append(f"hold margin after the tree {HOLD_MARGIN_PS} ps")
    (out / "margins.txt").write_text("\n".join(margins) + "\n")

    for level, plan in LEVELS.items():
        rc = rcs[level]
        signal = layer_span(layers, *plan["signal"])
        clock = layer_span(layers, *plan["clock"])
        layer_span(layers, plan["signal"][0], plan["supply_top"])
        clock_layer = plan["clock"][1]
        signal_r = sum(rc[name]["r"] for name in signal) / len(signal)
        signal_c = sum(rc[name]["c"] for name in signal) / len(signal)
        lines = [header]
        lines.append(f"set tech_level {level}")
        lines.append(f"set signal_layers {signal[0]}-{signal[-1]}")
        lines.append(f"set clock_layers {clock[0]}-{clock[-1]}")
        lines.append(f"set supply_top_layer {plan['supply_top']}")
        lines.append(f"set clock_cells {{{' '.join(clock_cells)}}}")
        lines.append(f"set hold_cells {{{' '.join(hold_cells)}}}")
        lines.append(f"set dont_use_cells {{{' '.join(dont_use)}}}")
        lines.append("array set setup_margin {" +
                     " ".join(f"{stage} {value}" for stage, value in SETUP_MARGIN_PS.items()) + "}")
        lines.append(f"set hold_margin {HOLD_MARGIN_PS}")
        lines.append(f"set max_wire_length {MAX_WIRE_LENGTH_UM}")
        lines.append("")
        lines.append("# layer RC for global route")
        for layer in layers:
            values = rc[layer["name"]]
            lines.append(f"set_layer_rc -layer {layer['name']} -resistance {values['r']:.6g} "
                         f"-capacitance {values['c']:.6g}")
        for name, value in vias:
            lines.append(f"set_layer_rc -via {name} -resistance {value:.6g}")
        lines.append("")
        lines.append("# wire RC for placement and clock tree")
        lines.append(f"set_wire_rc -signal -resistance {signal_r:.6g} -capacitance {signal_c:.6g}")
        lines.append(f"set_wire_rc -clock -resistance {rc[clock_layer]['r']:.6g} "
                     f"-capacitance {rc[clock_layer]['c_clock']:.6g}")
        (out / f"{level}.tcl").write_text("\n".join(lines) + "\n")

    print(f"tech_setup: wrote {out} ({len(dont_use)} don't-use entries, "
          f"{len(clock_cells)} clock cells, {len(hold_cells)} hold cells)")


if __name__ == "__main__":
    main()
