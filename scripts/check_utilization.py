#!/usr/bin/env python3
"""Starting and final utilization of the layout against the outline.

Starting utilization is the area of the floorplan's netlist (standard cells with scan flops, and the SRAMs;
tap cells left out, as the outline was sized without them) over the core. Final utilization is the area of
the routed layout's cells, taps and SRAMs, filler cells left out, over the same core. The core is CORE_AREA
of the flow's settings.

Targets (specification, Floorplan): the starting utilization lies within one point
of 56%, and the final utilization stays at or below 70%, the most that the routing layers met1 to met4
are planned for. The script fails on a missed target and on anything that it cannot read: a missing file,
section or master, a component line that it does not parse, or a count that disagrees with the DEF's own.
A missed starting utilization passes only while the pending list given with --pending holds the key
starting_utilization; every other failure stands.
"""

import argparse
import re
import sys

START_TARGET, START_TOLERANCE = 0.56, 0.01
FINAL_LIMIT = 0.70
FILLER = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")
TAP = re.compile(r"^sky130_fd_sc_hd__tapvpwrvgnd_\d+$")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_core(path):
    for line in open(path):
        match = re.match(r"\s*export\s+CORE_AREA\s*\??=\s*(.*)$", line)
        if match:
            values = [float(value) for value in match.group(1).split()]
            if len(values) != 4:
                break
            return values
    raise SystemExit(f"FAIL no CORE_AREA of four numbers in {path}")


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    if not sizes:
        raise SystemExit("FAIL no cell sizes in the LEF files")
    return sizes


def read_components(path):
    """Masters of every component in the DEF, with the count that its COMPONENTS line gives."""
    declared, masters, inside, text = None, [], False, ""
    for line in open(path):
        if not inside:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared, inside = int(match.group(1)), True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            break
        text += line
        if ";" not in line:
            continue
        statement, text = text.strip(), ""
        match = re.match(r"^-\s+(\S+)\s+(\S+)(\s|;)", statement)
        if not match:
            raise SystemExit(f"FAIL unparsed component in {path}: {statement[:80]}")
        masters.append(match.group(2))
    if declared is None:
        raise SystemExit(f"FAIL no COMPONENTS section in {path}")
    if inside:
        raise SystemExit(f"FAIL COMPONENTS section of {path} does not end")
    if len(masters) != declared:
        raise SystemExit(f"FAIL {path} declares {declared} components and lists {len(masters)}")
    return masters


def areas(masters, sizes, label):
    cells = taps = fillers = srams = 0.0
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        fail(f"{label}: no LEF size for {', '.join(missing[:5])}")
    for master in masters:
        area = sizes.get(master, 0.0)
        if master.startswith("sky130_sram_"):
            srams += area
        elif FILLER.match(master):
            fillers += area
        elif TAP.match(master):
            taps += area
        else:
            cells += area
    return cells, taps, fillers, srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--final", required=True, help="DEF of the routed layout")
    parser.add_argument("--config", required=True, help="the flow's settings, for CORE_AREA")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", help="sign-off's pending list, whose starting_utilization row lists a missed start")
    args = parser.parse_args()
    listed = False
    if args.pending:
        with open(args.pending) as handle:
            listed = any(line.split(maxsplit=1)[:1] == ["starting_utilization"] for line in handle)

    x0, y0, x1, y1 = read_core(args.config)
    core = (x1 - x0) * (y1 - y0)
    sizes = read_sizes(args.lef)
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:,.0f} um2")

    cells, taps, fillers, srams = areas(read_components(args.floorplan), sizes, "floorplan")
    start = (cells + srams) / core
    print(f"starting: cells {cells:,.0f} um2, srams {srams:,.0f} um2, utilization {100 * start:.1f}% "
          f"({100 * (cells + taps + srams) / core:.1f}% with {taps:,.0f} um2 of taps)")
    if taps == 0:
        fail("floorplan: no tap cells, so this is no floorplan of the flow")
    if srams == 0:
        fail("floorplan: no sram in the netlist")
    if abs(start - START_TARGET) > START_TOLERANCE:
        message = f"starting utilization {100 * start:.1f}% is not within one point of {100 * START_TARGET:.0f}%"
        if listed:
            print(f"LISTED {message}, as signoff/pending holds it")
        else:
            fail(message)

    cells, taps, fillers, srams = areas(read_components(args.final), sizes, "final")
    cells += taps
    final = (cells + srams) / core
    print(f"final: cells and taps {cells:,.0f} um2, srams {srams:,.0f} um2, utilization {100 * final:.1f}% "
          f"(fillers {fillers:,.0f} um2 left out; {100 * (cells + srams + fillers) / core:.1f}% with them)")
    if fillers == 0:
        fail("final: no filler cells, so this is no routed layout")
    if final > FINAL_LIMIT:
        fail(f"final utilization {100 * final:.1f}% is over {100 * FINAL_LIMIT:.0f}%")

    if failures:
        print(f"utilization check: {len(failures)} failures")
        return 1
    print("utilization check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
