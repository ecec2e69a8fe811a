"""Compare the block's timing models, read in a top, with flat timing of the routed block."""

import argparse
import pathlib
import sys


def read_report(path):
    ports = {}
    insertion = {}
    worst = [float("nan"), float("nan")]
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "port":
            ports[fields[1]] = fields[2:]
        elif fields[0] == "worst":
            worst = [float(value) for value in fields[1:3]]
        elif fields[0] == "insertion":
            insertion[fields[1]] = [float(value) for value in fields[2:4]] + fields[4:]
    return ports, insertion, worst


def read_clock_check(path):
    """Late arrivals of the first and last sink and of the sink nearest their mean, by mode and clock, at the slow corner."""
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("func_w", "func_n", "scan_shift") and len(fields) > 2 and fields[2].isdigit():
            if len(fields) < 10:
                raise ValueError(f"unparsed clock check row: {line.strip()}")
            found[(fields[0], fields[1])] = (float(fields[4]), float(fields[5]), float(fields[8]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check-dir", type=pathlib.Path, required=True)
    parser.add_argument("--models", nargs="+", required=True, help="MODE.CORNER of each model")
    parser.add_argument("--clock-report", type=pathlib.Path, required=True)
    parser.add_argument("--limit-ns", type=float, default=0.020)
    parser.add_argument("--slow-corner", default="ss_100C_1v60")
    args = parser.parse_args()

    failures = []
    lines = []
    if not args.clock_report.is_file():
        failures.append(f"no clock check report {args.clock_report}")
        clock_check = {}
    else:
        try:
            clock_check = read_clock_check(args.clock_report)
        except ValueError as error:
            failures.append(str(error))
            clock_check = {}

    lines.append("port slacks, model in a top against the flat routed block (ns)")
    lines.append(f"{'mode':<11} {'corner':<13} {'ports':>5} {'setup':>8} {'hold':>8}  worst port")
    bound_lines = []
    insertion_lines = []
    worst_lines = []
    for model in args.models:
        mode, corner = model.split(".", 1)
        flat_path = args.check_dir / "flat" / f"{model}.txt"
        top_path = args.check_dir / "top" / f"{model}.txt"
        if not flat_path.is_file() or not top_path.is_file():
            failures.append(f"{model}: no report (flat {flat_path.is_file()}, top {top_path.is_file()})")
            continue
        flat_ports, flat_insertion, flat_worst = read_report(flat_path)
        top_ports, top_insertion, _ = read_report(top_path)
        worst_lines.append(f"{mode:<11} {corner:<13} {flat_worst[0]:>8.3f} {flat_worst[1]:>8.3f}")

        worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
        compared = 0
        bound = 0
        for port, flat in sorted(flat_ports.items()):
            top = top_ports.get(port)
            if top is None:
                failures.append(f"{model}: port {port} missing from the top")
                continue
            for side, index in (("setup", 0), ("hold", 2)):
                flat_kind, flat_slack = flat[index], flat[index + 1]
                top_kind, top_slack = top[index], top[index + 1]
                if "bound" in (flat_kind, top_kind):
                    bound += 1
                    continue
                if flat_kind == "none" and top_kind == "none":
                    continue
                if flat_kind != top_kind:
                    failures.append(f"{model}: {port} {side} is {flat_kind} flat and {top_kind} in the top")
                    continue
                compared += 1
                difference = float(top_slack) - float(flat_slack)
                if abs(difference) > abs(worst[side][0]):
                    worst[side] = (difference, port)
                if abs(difference) > args.limit_ns:
                    failures.append(f"{model}: {port} {side} slack {top_slack} in the top, {flat_slack} flat")
        lines.append(f"{mode:<11} {corner:<13} {compared:>5} {worst['setup'][0]:>+8.4f} {worst['hold'][0]:>+8.4f}"
                     f"  {worst['setup'][1]} (setup), {worst['hold'][1]} (hold)")
        if bound:
            bound_lines.append(f"{model}: {bound} port checks are bounded delays that ignore clock latency, not compared")

        for clock, flat_times in sorted(flat_insertion.items()):
            if clock not in top_insertion:
                failures.append(f"{model}: the model carries no insertion for {clock}")
                continue
            top_times = top_insertion[clock]
            early = top_times[0] - flat_times[0]
            late = top_times[1] - flat_times[1]
            row = (f"{mode:<11} {corner:<13} {clock:<9} {top_times[0]:>7.3f} {top_times[1]:>7.3f}"
                   f" {flat_times[0]:>7.3f} {flat_times[1]:>7.3f} {early:>+7.3f} {late:>+7.3f}")
            if abs(early) > args.limit_ns or abs(late) > args.limit_ns:
                failures.append(f"{model}: {clock} insertion {top_times[0]:.3f}/{top_times[1]:.3f} ns, "
                                f"flat {flat_times[0]:.3f}/{flat_times[1]:.3f} ns")
            if corner == args.slow_corner:
                if (mode, clock) not in clock_check:
                    failures.append(f"{model}: clock check has no row for {clock}")
                else:
                    first, last, middle = clock_check[(mode, clock)]
                    row += f" {first:>7.3f} {last:>7.3f} {middle:>7.3f} {top_times[1] - middle:>+7.3f}"
                    if abs(top_times[1] - middle) > args.limit_ns:
                        failures.append(f"{model}: {clock} late insertion {top_times[1]:.3f} ns, clock check "
                                        f"{middle:.3f} ns")
            insertion_lines.append(row)

    lines.append("")
    lines.extend(bound_lines)
    lines.append("")
    lines.append("insertion at the register nearest the mean arrival, early and late (ns)")
    lines.append(f"{'mode':<11} {'corner':<13} {'clock':<9} {'model':>7} {'':>7} {'flat':>7} {'':>7} "
                 f"{'diff':>7} {'':>7} {'check first':>7} {'last':>7} {'mid':>7} {'diff':>7}")
    lines.extend(insertion_lines)
    lines.append("")
    lines.append("At the slow corner the model's late insertion is held to the clock check's late arrival at the sink")
    lines.append("nearest the mean, which the clock check measures with the same slow-corner rules and via resistances.")
    lines.append("")
    lines.append("worst slack of the flat routed block on these parasitics (ns)")
    lines.append(f"{'mode':<11} {'corner':<13} {'setup':>8} {'hold':>8}")
    lines.extend(worst_lines)
    lines.append("")
    lines.append(f"limit: {args.limit_ns * 1000:.0f} ps")
    lines.append(f"failures: {len(failures)}")
    lines.extend(f"  {failure}" for failure in failures)

    text = "\n".join(lines) + "\n"
    (args.check_dir / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
