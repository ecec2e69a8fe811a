#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
FUNCTIONAL = ("func_w", "func_n")

# mode, check, corner
VIEWS = [(mode, check, corner)
         for mode in ("func_w", "func_n", "scan_shift")
         for check, corner in (("setup", "ss"), ("hold", "ss"), ("hold", "ff"))]

RAW_CLOCKS = {"hclk", "clk_w", "clk_n"}
# the timer's session and sign-off's own differ by some picoseconds on one path, for reasons not traced
TOLERANCE = 0.020


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def port(name):
    return None if "/" in name else re.sub(r"\[\d+\]$", "", name)


def shift_pin(end):
    return end.endswith("/SCD")


def in_unit(name, *prefixes):
    return name is not None and any(name.startswith(prefix) for prefix in prefixes)


# path classes by start, end, their clocks and the mode, where the first match wins
def ingress_port(start, end, start_clocks, end_clocks, mode):
    return in_unit(port(start), "ing_")


def ingress_to_array(start, end, start_clocks, end_clocks, mode):
    return in_unit(start, "u_ingress.") and in_unit(end, "u_covariance.") and not shift_pin(end)


def product_stages(start, end, start_clocks, end_clocks, mode):
    inside = re.compile(r"u_covariance\.g_value\[\d+\]\.g_term\[\d+\]\.u_product\.")
    return bool(inside.match(start) and inside.match(end)) and not shift_pin(end)


def products_to_accumulators(start, end, start_clocks, end_clocks, mode):
    source = re.compile(r"u_covariance\.g_value\[\d+\]\.(g_term\[\d+\]\.u_product|u_sum)\.")
    target = re.compile(r"u_covariance\.g_value\[\d+\]\.(u_sum|u_accumulator)\.")
    return bool(source.match(start) and target.match(end)) and not shift_pin(end)


def sram_read(start, end, start_clocks, end_clocks, mode):
    return bool(re.search(r"\.u_macro/dout[01]\[\d+\]$", start)) and not shift_pin(end)


def acs_recursion(start, end, start_clocks, end_clocks, mode):
    return in_unit(start, "u_tracker.") and in_unit(end, "u_tracker.u_acs") and not shift_pin(end)


def port_class(prefix, direction):
    def match(start, end, start_clocks, end_clocks, mode):
        name = port(start) if direction == "in" else port(end)
        return in_unit(name, prefix)
    return match


def fifo_crossing(start, end, start_clocks, end_clocks, mode):
    if mode not in FUNCTIONAL or not start_clocks or not end_clocks:
        return False
    return start_clocks <= RAW_CLOCKS and end_clocks <= RAW_CLOCKS and not (start_clocks & end_clocks)


def scan_shift(start, end, start_clocks, end_clocks, mode):
    return in_unit(port(start), "scan_in") or in_unit(port(end), "scan_out") or (mode == "scan_shift" and shift_pin(end))


CLASSES = [
    ("ingress ports", ingress_port),
    ("ingress to array", ingress_to_array),
    ("fifo crossings", fifo_crossing),
    ("product stages", product_stages),
    ("products to accumulators", products_to_accumulators),
    ("sram read", sram_read),
    ("acs recursion", acs_recursion),
    ("ahb in", port_class("ahb_", "in")),
    ("ahb out", port_class("ahb_", "out")),
    ("ssb in", port_class("ssb_", "in")),
    ("ssb out", port_class("ssb_", "out")),
    ("report in", port_class("rpt_", "in")),
    ("report out", port_class("rpt_", "out")),
    ("scan", scan_shift),
]


# hold is cut on the crossings and on the scan ports in functional modes, and on the functional ports in shift
def expected(name, mode, check):
    if name == "fifo crossings":
        return mode in FUNCTIONAL and check == "setup"
    if name == "scan" and mode in FUNCTIONAL:
        return check == "setup"
    if mode == "scan_shift" and name in ("ingress ports", "ahb in", "ahb out", "ssb in", "ssb out", "report in",
                                         "report out"):
        return check == "setup"
    return True


def read_facts(path):
    if not path.is_file():
        sys.exit(f"path classes: no timing facts {path}")
    slacks = []
    clocks = {}
    with path.open() as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side, role, _, slack, end, start = fields[1:7]
                slacks.append((side, role, float(slack), end, start))
            elif fields[0] == "sink":
                clocks.setdefault(instance(fields[2]), set()).add(fields[1])
    if not slacks:
        sys.exit(f"path classes: no slack rows in {path}")
    return slacks, clocks


def worst_by_class(slacks, clocks, mode, check):
    roles = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}[check]
    side = "max" if check == "setup" else "min"
    worst = {}
    for path_side, role, slack, end, start in slacks:
        if path_side != side or role not in roles:
            continue
        start_clocks = clocks.get(instance(start), set())
        end_clocks = clocks.get(instance(end), set())
        for name, match in CLASSES:
            if match(start, end, start_clocks, end_clocks, mode):
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, start, end)
                break
    return worst


# the data path of one report: cell stages after the launch, clock-to-out, external delay, max delay and capture edge
def parse_report(text, end):
    found = {}
    match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not match:
        return None
    found["slack"] = float(match.group(1))
    arrival, _, required = text.partition("data arrival time")
    edge = re.compile(r"(-?[\d.]+)\s+-?[\d.]+\s+clock (\S+) \((rise|fall) edge\)")
    launch = edge.search(arrival)
    capture = edge.search(required)
    found["launch"] = (launch.group(2), float(launch.group(1)), launch.group(3)) if launch else None
    found["capture"] = (capture.group(2), float(capture.group(1)), capture.group(3)) if capture else None

    # a max delay that ignores clock latency shows no clock edge, so the clocks come from the path's ends
    for key, label in (("launch", "Startpoint"), ("capture", "Endpoint")):
        named = re.search(label + r": [^()]*\([^)]*clocked by ([^\s)]+)\)", text)
        if found[key] is None and named:
            found[key] = (named.group(1), None, "")
    lines = arrival.splitlines()
    data_start = 0
    for index, line in enumerate(lines):
        if "external delay" in line or re.search(r"/(CLK|clk\d?|GATE|GATE_N) \(", line):
            data_start = index
    cells = [line for line in lines[data_start + 1:] if re.search(r" \(sky130_\S+\)$", line)]
    point = re.compile(r"(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)")
    if cells and "/" in end:
        cells = cells[:-1]
    register_start = bool(re.search(r"/(CLK|clk\d?|GATE|GATE_N) \(", lines[data_start])) if lines else False
    found["clock_to_out"] = None
    if register_start and cells:
        found["clock_to_out"] = float(point.search(cells[0]).group(1))
        cells = cells[1:]
    found["depth"] = len(cells)
    external = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+(?:[\^v]\s+)?(input|output) external delay", text)
    found["external"] = (external.group(2), float(external.group(1))) if external else None
    limit = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+max_delay", required)
    found["max_delay"] = float(limit.group(1)) if limit else None
    return found


def edges(detail):
    return " to ".join(f"{point[0]} {point[2]}".strip() if point else "-" for point in (detail["launch"], detail["capture"]))


def setter(name, detail):
    parts = []
    if detail["max_delay"] is not None:
        parts.append(f"max delay {detail['max_delay']:.3f} ns")
    elif detail["launch"] and detail["capture"]:
        parts.append(f"edges {detail['launch'][1]:.3f} to {detail['capture'][1]:.3f} ns")
    if detail["external"]:
        parts.append(f"{detail['external'][0]} delay {detail['external'][1]:.3f} ns")
    if detail["clock_to_out"] is not None and name == "sram read":
        parts.append(f"sram clock-to-out {detail['clock_to_out']:.3f} ns")
    return ", ".join(parts)


def read_details(path):
    if not path.is_file():
        sys.exit(f"path classes: no path report {path}")
    details = {}
    for block in path.read_text().split("### ")[1:]:
        head, _, body = block.partition("\n")
        details[head.strip()] = body
    return details


def main():
    parser = argparse.ArgumentParser(description="worst path of each path class from a sign-off run's timing facts")
    parser.add_argument("signoff_out", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--select", type=Path, help="write the worst paths here, one file per mode and corner")
    parser.add_argument("--details", type=Path, help="folder of the timer's reports of the selected paths")
    parser.add_argument("--table", type=Path, help="also write the table here")
    arguments = parser.parse_args()

    facts = {}
    for mode, check, corner in VIEWS:
        key = (mode, corner)
        if key not in facts:
            facts[key] = read_facts(arguments.signoff_out / "timing" / mode / CORNERS[corner] / "sta.tsv")

    missing = []
    rows = []
    selections = {}
    for mode, check, corner in VIEWS:
        slacks, clocks = facts[(mode, corner)]
        worst = worst_by_class(slacks, clocks, mode, check)
        for name, _ in CLASSES:
            if name not in worst:
                if expected(name, mode, check):
                    missing.append(f"{mode} {check} {corner}: {name}")
                continue
            slack, start, end = worst[name]
            selections.setdefault((mode, corner), []).append((check, name, start, end))
            rows.append([mode, check, corner, name, slack, start, end])

    if arguments.select:
        arguments.select.mkdir(parents=True, exist_ok=True)
        for (mode, corner), paths in selections.items():
            with (arguments.select / f"{mode}_{corner}.tsv").open("w") as out:
                for check, name, start, end in paths:
                    out.write(f"{check}\t{name}\t{start}\t{end}\n")

    header = ("mode", "check", "corner", "class", "slack_ns", "timer_ns", "depth", "clocks", "set by", "start", "end")
    table = [header]
    mismatches = []
    reports = {}
    for mode, check, corner, name, slack, start, end in rows:
        depth, clocks, set_by, timer = "-", "-", "-", "-"
        if arguments.details:
            if (mode, corner) not in reports:
                reports[(mode, corner)] = read_details(arguments.details / f"{mode}_{corner}.rpt")
            text = reports[(mode, corner)].get(f"{check} {name}")
            detail = parse_report(text, end) if text else None
            if detail is None:
                missing.append(f"{mode} {check} {corner}: {name} has no path in the timer's report")
            else:
                depth = str(detail["depth"])
                clocks = edges(detail)
                set_by = setter(name, detail)
                timer = f"{detail['slack']:.3f}"
                # hclk port delays count from the mean clock arrival, which the timer's own session places apart
                # from sign-off's, so only paths between registers and from the ingress pins are compared
                mean_referenced = name.startswith(("ahb", "ssb", "report"))
                if not mean_referenced and abs(detail["slack"] - slack) > TOLERANCE:
                    mismatches.append(f"{mode} {check} {corner} {name}: sign-off {slack:.4f} ns, timer {detail['slack']:.4f} ns")
        table.append((mode, check, corner, name, f"{slack:.3f}", timer, depth, clocks, set_by, start, end))

    widths = [max(len(str(row[column])) for row in table) for column in range(len(header) - 2)]
    text = []
    for row in table:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        text.append("  ".join(cells + [str(row[-2]), "->", str(row[-1])]).rstrip())
    text.append(f"classes without a path: {len(missing)}")
    text.extend(f"  {item}" for item in missing)
    text.append(f"slack differences over {TOLERANCE * 1000:.0f} ps: {len(mismatches)}")
    text.extend(f"  {item}" for item in mismatches)
    print("\n".join(text))
    if arguments.table:
        arguments.table.write_text("\n".join(text) + "\n")
    if missing or mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
