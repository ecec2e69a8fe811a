#!/usr/bin/env python3
"""Scan chains of a placed or routed DEF held to the scan targets, traced from the DEF's connectivity."""

import argparse
import re
import sys
import time

LONGEST_OVER_SPLIT_LIMIT = 0.05
ROOT_SPREAD_LIMIT = 1
SCAN_ENABLE_FANOUT_LIMIT = 64
ROOTS = {
    "u_hclk_mux.u_nand_out": "hclk",
    "hclk_mux_copy_nand_out": "hclk",
    "hclk_mux_copy_nand_out_1": "hclk",
    "hclk_mux_copy_nand_out_2": "hclk",
    "u_ingress.u_root_mux.u_nand_out": "ingress",
}

CELL = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(rf"^{CELL}(sdf|sedf)\w+_\d+$")
BUFFER = re.compile(rf"^{CELL}(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(rf"^{CELL}(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(rf"^{CELL}(sdlclkp|dlclkp)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# first stage of wimble_sync (stage[0], one bit or a vector) and of wimble_reset_sync (stage_0)
FIRST_STAGE = re.compile(r"(^|\.)(stage\[0\](\[\d+\])*|stage_0)(\$|$)")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        masters = read_components(handle, path)
        nets, ports = read_nets(handle, path, masters)
    return masters, nets, ports


def read_components(lines, path):
    declared = None
    for line in lines:
        match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
        if match:
            declared = int(match.group(1))
            break
    if declared is None:
        raise InputError(f"no COMPONENTS section in {path}")

    masters, text = {}, ""
    for line in lines:
        if line.startswith("END COMPONENTS"):
            break
        text += line
        if ";" not in line:
            continue
        statement, text = text.strip(), ""
        match = re.match(r"^-\s+(\S+)\s+(\S+)(\s|;)", statement)
        if not match:
            raise InputError(f"unparsed component in {path}: {statement[:100]}")
        masters[match.group(1)] = match.group(2)
    else:
        raise InputError(f"COMPONENTS section of {path} does not end")
    if len(masters) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def read_nets(lines, path, masters):
    declared = None
    for line in lines:
        match = re.match(r"^NETS\s+(\d+)\s*;", line)
        if match:
            declared = int(match.group(1))
            break
    if declared is None:
        raise InputError(f"no NETS section in {path}")

    # nets: name -> [(instance or PIN, pin)], ports: port -> net
    nets, ports = {}, {}
    name, connections, state = None, None, "between"
    for line in lines:
        if state == "routing":
            if line.rstrip().endswith(";"):
                state = "between"
            continue
        words = line.split()
        if state == "between":
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"unparsed net line in {path}: {line.strip()[:100]}")
            name, connections, state = words[1], [], "connections"
            if name in nets:
                raise InputError(f"net {name} appears twice in {path}")
            nets[name] = connections
            words = words[2:]

        # connections until the first attribute
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise InputError(f"unparsed connection of net {name} in {path}: {line.strip()[:100]}")
                instance, pin = words[index + 1], words[index + 2]
                if instance == "PIN":
                    ports[pin] = name
                elif instance not in masters:
                    raise InputError(f"net {name} in {path} connects to unknown component {instance}")
                connections.append((instance, pin))
                index += 4
            elif word.startswith("+"):
                state = "routing"
                break
            elif word == ";":
                state = "between"
                break
            else:
                raise InputError(f"unparsed connection of net {name} in {path}: {line.strip()[:100]}")
        if state == "routing" and line.rstrip().endswith(";"):
            state = "between"
    else:
        raise InputError(f"NETS section of {path} does not end")
    if state != "between":
        raise InputError(f"net {name} in {path} does not end")
    if len(nets) != declared:
        raise InputError(f"{path} declares {declared} nets and lists {len(nets)}")
    return nets, ports


class Design:
    def __init__(self, masters, nets, ports):
        self.masters, self.nets, self.ports = masters, nets, ports
        self.pins = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                pins = self.pins.setdefault(instance, {})
                if pin in pins:
                    raise InputError(f"pin {instance} {pin} is on nets {pins[pin]} and {net}")
                pins[pin] = net

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.nets.get(net, [])
                   if instance != "PIN" and pin in OUTPUT_PINS]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance == "PIN" or pin not in OUTPUT_PINS]

    def passing(self, instance):
        """Output pin and inversion of a buffer or inverter, or None for any other cell."""
        master = self.masters.get(instance, "")
        if BUFFER.match(master):
            return "X", 0
        if INVERTER.match(master):
            return "Y", 1
        return None


def scan_output(design, flop):
    net = design.net(flop, "Q")
    if net is not None:
        return net, 0
    return design.net(flop, "Q_N"), 1


def chain_stops(design, net):
    """Scan inputs and ports that a net reaches through buffers and inverters, with the inversions on the way."""
    stops, pending, seen = [], [(net, 0)], {net}
    while pending:
        net, inversions = pending.pop()
        for instance, pin in design.loads(net):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("PIN", pin, inversions))
            elif pin == "SCD" and SCAN_FLOP.match(design.masters[instance]):
                stops.append((instance, pin, inversions))
            elif pin == "A" and design.passing(instance):
                output, inversion = design.passing(instance)
                next_net = design.net(instance, output)
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    pending.append((next_net, inversions + inversion))
    return stops


def trace_chain(design, index, owners):
    flops, inversions = [], 0
    net = design.ports.get(f"scan_in[{index}]")
    if net is None:
        return flops, inversions, f"no net on scan_in[{index}]"
    while True:
        stops = chain_stops(design, net)
        place = f"after {plain(flops[-1])}" if flops else f"at scan_in[{index}]"
        if not stops:
            return flops, inversions, f"breaks {place}"
        if len(stops) > 1:
            names = ", ".join(plain(stop[0]) if stop[0] != "PIN" else stop[1] for stop in stops[:4])
            return flops, inversions, f"forks {place} into {len(stops)} paths ({names})"
        instance, pin, path_inversions = stops[0]
        inversions += path_inversions
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                return flops, inversions, f"ends on port {pin} instead of scan_out[{index}]"
            return flops, inversions, None
        if instance in owners:
            if owners[instance] == index:
                return flops, inversions, f"loops back to {plain(instance)}"
            return flops, inversions, f"joins chain {owners[instance]} at {plain(instance)}"
        owners[instance] = index
        flops.append(instance)
        net, inversion = scan_output(design, instance)
        inversions += inversion
        if net is None:
            return flops, inversions, f"breaks at {plain(instance)}, whose output is unconnected"


def clock_root(design, net, cache):
    """Chain root that a clock net comes from through buffers, inverters, delay cells and gates."""
    path = []
    while True:
        if net is None or net in path:
            root = None
            break
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = design.driver(net)
        if driver is None:
            root = None
            break
        instance, pin = driver
        if plain(instance) in ROOTS:
            root = ROOTS[plain(instance)]
            break
        passing = design.passing(instance)
        if passing and pin == passing[0]:
            net = design.net(instance, "A")
        elif CLOCK_GATE.match(design.masters[instance]) and pin == "GCLK":
            net = design.net(instance, "CLK")
        else:
            root = None
            break
    for visited in path:
        cache[visited] = root
    return root


def scan_enable_parity(design, net, cache, tree):
    """Inversions (mod 2) from port scan_en through buffers and inverters, or None for any other source."""
    path, inversions = [], []
    while True:
        if net is None or net in path:
            parity = None
            break
        if net in cache:
            parity = cache[net]
            break
        tree.add(net)
        if ("PIN", "scan_en") in design.nets[net]:
            parity = cache[net] = 0
            break
        driver = design.driver(net)
        passing = design.passing(driver[0]) if driver else None
        if not passing or driver[1] != passing[0]:
            parity = cache[net] = None
            break
        path.append(net)
        inversions.append(passing[1])
        net = design.net(driver[0], "A")
    for visited, inversion in zip(reversed(path), reversed(inversions)):
        parity = None if parity is None else parity ^ inversion
        cache[visited] = parity
    return parity


def length_faults(lengths, roots):
    """Chains of one root within one register of each other, and the longest near an even split of all."""
    faults = []
    if not lengths or not sum(lengths):
        return faults
    by_root = {}
    for length, root in zip(lengths, roots):
        by_root.setdefault(root, []).append(length)
    for root, found in sorted(by_root.items()):
        print(f"root {root}: {len(found)} chains of {min(found)} to {max(found)}")
        if max(found) - min(found) > ROOT_SPREAD_LIMIT:
            faults.append(("scan_chain_lengths", f"chains of root {root} are {min(found)} to {max(found)} long, "
                           f"more than {ROOT_SPREAD_LIMIT} apart"))
    split = sum(lengths) / len(lengths)
    over = max(lengths) / split - 1
    print(f"longest {max(lengths)}, even split {split:.1f}, {100 * over:.1f}% over")
    if over > LONGEST_OVER_SPLIT_LIMIT:
        faults.append(("scan_chain_lengths", f"the longest chain of {max(lengths)} is {100 * over:.1f}% over the "
                       f"even split of {split:.1f}, more than {100 * LONGEST_OVER_SPLIT_LIMIT:.0f}%"))
    return faults


def read_listing(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    listing = {}
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            raise InputError(f"unparsed line in {path}: {line.strip()[:100]}")
        listing[int(words[0])] = (int(words[1]), words[2], plain(words[3]), plain(words[4]))
    if not lines or lines[0].split()[:2] != ["chain", "length"] or not listing:
        raise InputError(f"{path} is no chain listing")
    return listing


def read_pending(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return {line.split()[0] for line in lines if line.split()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", help="the flow's chain listing, compared with the traced chains")
    parser.add_argument("--pending", help="open misses, one key at the start of a line")
    parser.add_argument("--chains-expected", type=int, default=16)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        pending = read_pending(args.pending) if args.pending else set()
        listing = read_listing(args.chains) if args.chains else None
        design = Design(*read_def(args.def_path))
    except InputError as error:
        print(f"FAIL scan_input {error}")
        print("scan check: 1 failures")
        return 1

    failures = []
    listed = []

    def fail(key, message):
        if key in pending:
            listed.append(key)
            print(f"LISTED {key} {message}")
        else:
            failures.append(key)
            print(f"FAIL {key} {message}")

    flops = sorted(instance for instance, master in design.masters.items() if SCAN_FLOP.match(master))
    print(f"{args.def_path}: {len(design.masters)} components, {len(design.nets)} nets, {len(flops)} scan flops")

    # chain ports
    expected = args.chains_expected
    for direction in ("scan_in", "scan_out"):
        indices = sorted(int(match.group(1)) for port in design.ports
                         for match in [re.match(rf"^{direction}\[(\d+)\]$", port)] if match)
        if indices != list(range(expected)):
            fail("scan_chain_count", f"{direction} ports {indices} where {expected} chains are expected")

    # chains from scan_in to scan_out
    owners, chains = {}, []
    for index in range(expected):
        members, inversions, fault = trace_chain(design, index, owners)
        chains.append((members, inversions, fault))
        if fault:
            fail("scan_chain_trace", f"chain {index} {fault}")

    unchained = [flop for flop in flops if flop not in owners]
    if unchained:
        fail("scan_chain_flops", f"{len(unchained)} of {len(flops)} scan flops are in no chain "
             f"({', '.join(plain(flop) for flop in unchained[:5])})")

    # clock roots
    cache, unrooted, roots = {}, [], []
    for flop in flops:
        clock = design.net(flop, "CLK") or design.net(flop, "CLK_N")
        if clock_root(design, clock, cache) is None:
            unrooted.append(flop)
    if unrooted:
        fail("scan_chain_roots", f"{len(unrooted)} scan flops reach neither chain root "
             f"({', '.join(plain(flop) for flop in unrooted[:5])})")
    for index, (members, _, _) in enumerate(chains):
        found = {}
        for flop in members:
            root = clock_root(design, design.net(flop, "CLK") or design.net(flop, "CLK_N"), cache)
            found.setdefault(root or "none", flop)
        roots.append("/".join(sorted(found)) or "none")
        if len(found) > 1:
            fail("scan_chain_roots", f"chain {index} mixes clock roots: "
                 + ", ".join(f"{root} ({plain(flop)})" for root, flop in sorted(found.items())))

    # chain table
    print(f"{'chain':<6} {'root':<8} {'length':>6} {'inv':>4}  first / last")
    for index, (members, inversions, fault) in enumerate(chains):
        first = plain(members[0]) if members else "-"
        last = plain(members[-1]) if members else "-"
        status = "  (broken)" if fault else ""
        print(f"{index:<6} {roots[index]:<8} {len(members):>6} {inversions:>4}  {first} / {last}{status}")

    # lengths
    lengths = [len(members) for members, _, _ in chains]
    for key, message in length_faults(lengths, roots):
        fail(key, message)

    # synchronizer first stage at a chain end
    for index, (members, _, fault) in enumerate(chains):
        if members and not fault and FIRST_STAGE.search(plain(members[-1])):
            fail("scan_chain_sync_end", f"chain {index} ends on synchronizer first stage {plain(members[-1])}")

    # scan enable tree
    cache, tree, strays = {}, set(), []
    for flop in flops:
        if scan_enable_parity(design, design.net(flop, "SCE"), cache, tree) != 0:
            strays.append(flop)
    if strays:
        fail("scan_enable_tree", f"{len(strays)} scan flops take SCE other than from scan_en through buffers "
             f"or inverter pairs ({', '.join(plain(flop) for flop in strays[:5])})")
    tree = {net for net in tree if cache.get(net) is not None}
    fanouts = sorted(((len(design.loads(net)) - (("PIN", "scan_en") in design.nets[net]), net) for net in tree),
                     reverse=True)
    if fanouts:
        print(f"scan_en tree: {len(tree)} nets, largest fanout {fanouts[0][0]} ({fanouts[0][1]})")
    heavy = [(count, net) for count, net in fanouts if count > SCAN_ENABLE_FANOUT_LIMIT]
    if heavy:
        fail("scan_enable_tree", f"{len(heavy)} scan_en nets drive more than {SCAN_ENABLE_FANOUT_LIMIT} pins ("
             + ", ".join(f"{net} {count}" for count, net in heavy[:5]) + ")")

    # flow listing
    if listing is not None:
        if len(listing) != len(chains):
            fail("scan_chain_listing", f"the listing has {len(listing)} chains and the DEF {len(chains)}")
        for index, (members, _, _) in enumerate(chains):
            if index not in listing:
                fail("scan_chain_listing", f"chain {index} is not in the listing")
                continue
            traced = (len(members), roots[index], plain(members[0]) if members else "-",
                      plain(members[-1]) if members else "-")
            for field, listed_value, traced_value in zip(("length", "root", "first", "last"),
                                                         listing[index], traced):
                if listed_value != traced_value:
                    fail("scan_chain_listing", f"chain {index} {field} is {listed_value} in the listing "
                         f"and {traced_value} in the DEF")

    print(f"runtime {time.monotonic() - start:.1f} s")
    if listed:
        print(f"listed as pending: {', '.join(sorted(set(listed)))}")
    if failures:
        print(f"scan check: {len(failures)} failures")
        return 1
    print("scan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
