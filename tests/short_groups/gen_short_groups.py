import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as gc
import wimble_model as wm

SETTINGS = os.path.join(ROOT, "tests", "cases", "short_groups", "settings.txt")
COLUMNS = ("name", "mode", "pairs", "groups", "last", "ssb", "symbols", "spacing", "lead_gap", "transfer",
           "seed")
OPTIONAL_COLUMNS = ("serving_writes",)

# a transfer is raised at least this many clk_w edges after the first beat of the symbol before the named
# one, which has then been read from the FIFO, and the named symbol's first beat comes at least this many
# edges after the raise (146 ns, against the 9 cycles that the interface asks for and the handshake)
RAISE_AFTER_EDGES = 10
NAMED_AFTER_EDGES = 9

EDGE_VALID = 1 << 193
EDGE_START = 1 << 192

CLK_W_PERIOD = 16.276
HCLK_PERIOD = 10.0

# a poll of SIG_VALID sees a new signature about 25 cycles after the pins take the last beat of the group
# that forms it, and the write of SERVING is taken about 2 cycles later
VALID_TO_WRITE_EDGES = 17
# a group is removed about 10 cycles after its last beat is at the pins, so the first group to use a
# write of SERVING is about the one whose last beat comes 5 edges before the write
REMOVAL_LEAD_EDGES = 5

WRITE_WHEN_VALID = 1
WRITE_AFTER_CYCLES = 2


class Setting:
    def __init__(self, line):
        cells = line.split()
        if not len(COLUMNS) <= len(cells) <= len(COLUMNS) + len(OPTIONAL_COLUMNS):
            raise ValueError("%d columns, not %d or %d: %s" % (len(cells), len(COLUMNS),
                                                                len(COLUMNS) + len(OPTIONAL_COLUMNS), line))
        values = dict(zip(COLUMNS + OPTIONAL_COLUMNS, cells))
        self.name = values["name"]
        if values["mode"] != "W":
            raise ValueError("%s: mode %s, the bench runs mode W only" % (self.name, values["mode"]))
        self.pairs = int(values["pairs"])
        self.groups = int(values["groups"])
        self.last = int(values["last"])
        if not (1 <= self.groups <= wm.MAX_GROUPS and 1 <= self.last <= wm.GROUP_BEATS):
            raise ValueError("%s: G %d or L %d out of range" % (self.name, self.groups, self.last))
        self.ssb = parse_ssb(values["ssb"])
        self.symbols = int(values["symbols"])
        # idle clk_w edges between symbols, and after the first symbol
        self.spacing = int(values["spacing"])
        self.lead_gap = int(values["lead_gap"])
        # symbol:frame/slot/symbol@edge, the edge counted from the first beat
        index, rest = values["transfer"].split(":")
        position, edge = rest.split("@")
        frame, slot, symbol = (int(x) for x in position.split("/"))
        self.transfer = (int(index), frame, slot, symbol)
        self.raise_edge = int(edge)
        if not 1 <= self.transfer[0] < self.symbols:
            raise ValueError("%s: transfer for symbol %d of %d" % (self.name, self.transfer[0], self.symbols))
        self.seed = int(values["seed"], 0)
        self.serving_writes = parse_serving_writes(values.get("serving_writes", ""))
        self.line = " ".join(cells)


def parse_ssb(text):
    # "reset" leaves the SSB registers at their reset values
    if text == "reset":
        return {}
    fields = dict(item.split("=") for item in text.split(","))
    unknown = set(fields) - {"cfg", "mask", "pos", "serving"}
    if unknown:
        raise ValueError("unknown SSB field %s" % ", ".join(sorted(unknown)))
    result = {}
    if "cfg" in fields:
        result[0x018] = int(fields["cfg"], 0)
    if "mask" in fields:
        result[0x01C] = int(fields["mask"], 0)
    if "pos" in fields:
        positions = [int(x) for x in fields["pos"].split(".")]
        if len(positions) != 8:
            raise ValueError("pos needs 8 positions")
        result[0x020] = sum(p << (8 * b) for b, p in enumerate(positions[0:4]))
        result[0x024] = sum(p << (8 * b) for b, p in enumerate(positions[4:8]))
    if "serving" in fields:
        result[0x028] = int(fields["serving"], 0)
    return result


def parse_serving_writes(text):
    # 3@valid5 writes SERVING 3 once SIG_VALID bit 5 reads 1, and 5@+20 writes SERVING 5 twenty hclk
    # cycles after the write before
    writes = []
    for item in filter(None, text.split(",")):
        value, when = item.split("@")
        if when.startswith("valid"):
            kind, argument = WRITE_WHEN_VALID, int(when[len("valid"):])
            if not 0 <= argument < wm.SSB_INDICES:
                raise ValueError("SERVING write %s: no SSB index %d" % (item, argument))
        elif when.startswith("+") and writes:
            kind, argument = WRITE_AFTER_CYCLES, int(when[1:])
        else:
            raise ValueError("SERVING write %s: expected VALUE@validN, or VALUE@+CYCLES after another write" % item)
        if not 0 <= int(value) < wm.SSB_INDICES:
            raise ValueError("SERVING write %s: no SSB index %s" % (item, value))
        writes.append((kind, int(value), argument))
    return writes


def read_settings(path):
    settings = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                settings.append(Setting(line))
    names = [s.name for s in settings]
    if len(set(names)) != len(names):
        raise ValueError("a setting name is used twice in %s" % path)
    return settings


class GroupLog(wm.WimbleModel):
    # every aligned group with the serial of its last beat and the bytes that it leaves in the map
    def __init__(self, config, pairs):
        super().__init__(config, pairs)
        self.serial = -1
        self.closed = []
        self.serving_switches = []

    def close_group(self, group, values):
        super().close_group(group, values)
        context = self.context
        if context.aligned:
            word = context.map_base + (group >> 1)
            lane = 2 * (group & 1)
            data = self.map_data[word] >> (8 * lane)
            self.closed.append((self.serial, word, lane, data & 0xFF, (data >> 8) & 0xFF))


def symbol_beats(rng, config, count):
    # the serving cell on one beam in every group, at a level of its own in each symbol
    beats = []
    for _ in range(count):
        source = gc.Source(gc.SERVING * (40 + rng.below(121)) // 100, gc.BEAM)
        beats.append(gc.make_symbol(rng, config, lambda group, source=source: [source]))
    return beats


def schedule(setting, symbols):
    # clk_w edges in order, with None for an idle edge. The named symbol waits for the transfer where it must.
    named = setting.transfer[0]
    edges = []
    starts = []
    for number, beats in enumerate(symbols):
        if number > 0:
            edges += [None] * (setting.lead_gap if number == 1 else setting.spacing)
        if number == named:
            if setting.raise_edge < starts[named - 1] + RAISE_AFTER_EDGES:
                raise ValueError("%s: transfer raised at edge %d, less than %d edges after symbol %d starts"
                                 % (setting.name, setting.raise_edge, RAISE_AFTER_EDGES, named - 1))
            edges += [None] * max(0, setting.raise_edge + NAMED_AFTER_EDGES - len(edges))
        starts.append(len(edges))
        edges += beats
    return edges


def expected(setting):
    config = wm.Config.from_writes(config_writes(setting))
    rng = gc.Random(setting.seed)
    symbols = symbol_beats(rng, config, setting.symbols)
    edges = schedule(setting, symbols)

    # the model takes each SERVING write from about the group that the RTL removes first after it, and
    # the bench leaves the interference bytes of the groups near each write out of its map check
    model = GroupLog(config, setting.pairs)
    write_edge = None
    waiting = list(setting.serving_writes)
    number = -1
    for edge, (sym_start, data) in ((e, beat) for e, beat in enumerate(edges) if beat is not None):
        if write_edge is not None and edge >= write_edge - REMOVAL_LEAD_EDGES:
            _, value, _ = waiting.pop(0)
            model.config.serving = value
            model.serving_switches.append((write_edge, len(model.closed)))
            write_edge = None
            if waiting and waiting[0][0] == WRITE_AFTER_CYCLES:
                write_edge = model.serving_switches[-1][0] + round(waiting[0][2] * HCLK_PERIOD / CLK_W_PERIOD)
        if sym_start:
            number += 1
            if number == setting.transfer[0]:
                model.transfer(*setting.transfer[1:])
        model.serial += 1
        model.beat(sym_start, data)
        if waiting and write_edge is None and waiting[0][0] == WRITE_WHEN_VALID:
            if model.signature_valid() >> waiting[0][2] & 1:
                write_edge = edge + VALID_TO_WRITE_EDGES
    if waiting or any(group >= len(model.closed) for _, group in model.serving_switches):
        raise ValueError("%s: a SERVING write comes after the last aligned group" % setting.name)
    return edges, model


def config_writes(setting):
    writes = [(0x010, setting.groups | (setting.last << 8))]
    writes += sorted(setting.ssb.items())
    return writes


def hex_lines(items, digits):
    return "".join("%0*X\n" % (digits, item) for item in items)


def write_setting(setting, folder):
    edges, model = expected(setting)
    os.makedirs(folder, exist_ok=True)

    edge_words = [0 if edge is None else EDGE_VALID | (EDGE_START if edge[0] else 0) | edge[1] for edge in edges]
    _, frame, slot, symbol = setting.transfer
    files = {
        "config.hex": hex_lines([(a << 32) | d for a, d in config_writes(setting)] + [0xFFFF << 32], 12),
        "edges.hex": hex_lines(edge_words + [0xF << 192], 49),
        "ssb.hex": hex_lines([(setting.raise_edge << 24) | (frame << 9) | (slot << 4) | symbol, 0xFFFF << 24], 10),
        "groups.hex": hex_lines([(serial << 32) | (word << 20) | (lane << 16) | (power << 8) | interference
                                 for serial, word, lane, power, interference in model.closed]
                                + [(1 << 48) - 1], 12),
        "map.hex": hex_lines(model.map_data, 8),
        "map_mask.hex": hex_lines(model.map_mask, 1),
        "symbols.hex": hex_lines(model.symbol_records + [wm.SENTINEL_RECORD], 16),
        "serving.hex": hex_lines([(kind << 36) | (value << 32) | (argument << 16) | group
                                  for (kind, value, argument), (_, group) in zip(setting.serving_writes,
                                                                                 model.serving_switches)]
                                 + [(1 << 40) - 1], 10),
    }
    aligned = sum(1 for record in model.symbol_records if (record >> 30) & 1)
    ssb = sum(1 for record in model.symbol_records if (record >> 29) & 1)
    files["setting.txt"] = (
        "%s\n"
        "PAIRS = %d.\n"
        "%d symbols, %d beats over %d clk_w edges, transfer raised at edge %d.\n"
        "%d aligned groups, %d aligned symbols, %d SSB symbols, %d map words, signatures valid %02X.\n"
        % (setting.line, setting.pairs, setting.symbols, sum(1 for e in edges if e is not None), len(edges),
           setting.raise_edge, len(model.closed), aligned, ssb, sum(1 for m in model.map_mask if m),
           model.signature_valid()))
    for (kind, value, argument), (edge, group) in zip(setting.serving_writes, model.serving_switches):
        files["setting.txt"] += (
            "SERVING %d %s, about clk_w edge %d, taken by the model from group %d (beat %d).\n"
            % (value, "once SIG_VALID bit %d reads 1" % argument if kind == WRITE_WHEN_VALID else
               "%d hclk cycles after the write before" % argument, edge, group, model.closed[group][0]))
    for name, content in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(content)
    return model


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="settings to write (all when none is given)")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--out", default=os.path.join("build", "short_groups", "cases"))
    options = parser.parse_args(arguments)

    settings = read_settings(options.settings)
    known = {s.name for s in settings}
    unknown = [name for name in options.names if name not in known]
    if unknown:
        parser.error("unknown setting %s" % ", ".join(unknown))
    chosen = [s for s in settings if not options.names or s.name in options.names]

    os.makedirs(options.out, exist_ok=True)
    index = []
    for setting in chosen:
        model = write_setting(setting, os.path.join(options.out, setting.name))
        index.append("%s %d\n" % (setting.name, setting.pairs))
        print("%-16s PAIRS %d  G %2d L %2d  %3d symbols  %4d aligned groups  signatures %02X"
              % (setting.name, setting.pairs, setting.groups, setting.last, setting.symbols, len(model.closed),
                 model.signature_valid()))
    with open(os.path.join(options.out, "index.txt"), "w") as handle:
        handle.write("".join(index))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
