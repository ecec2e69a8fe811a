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

# the bench's case arrays
EDGE_LIMIT = 16384
ACTION_LIMIT = 64
TRANSFER_LIMIT = 16
PHASE_LIMIT = 8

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
WRITE_AT_EDGE = 3
# a write started at an edge is taken about one edge later, at the end of its data phase
AT_EDGE_TAKEN_EDGES = 1
NO_GROUP = 0xFFFF

# settings in phases: idle edges before the first beat of each phase, and the edge of those at which the
# phase's transfer is raised
PHASE_LEAD_EDGES = 20
TRANSFER_LEAD_EDGES = 2

# actions of the bench before the first edge of a phase, in this order
ACTION_QUIET = 1
ACTION_WAIT_VALID = 2
ACTION_WRITE = 3
ACTION_FRONT_RESET = 4
ACTION_END = (1 << 72) - 1

# flags of a case: the block is switched to mode N before its configuration, and beats may be lost
RUN_MODE_N = 1
RUN_LOSSES = 2

CLK_N_PERIOD = 21.701
MODE_N_GROUPS = 9
MODE_N_LAST = 60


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

    model = GroupLog(config, setting.pairs)
    play(model, edges, setting.serving_writes, CLK_W_PERIOD, {setting.transfer[0]: setting.transfer[1:]})
    if any(group >= len(model.closed) for _, group in model.serving_switches):
        raise ValueError("%s: a SERVING write comes after the last aligned group" % setting.name)
    return edges, model


def play(model, edges, serving_writes, period, transfers, gaps=(), writes=None):
    # the model takes each SERVING write from about the group that the RTL removes first after it, and
    # the bench leaves the interference bytes of the groups near each write out of its map check
    write_edge = None
    waiting = list(serving_writes)
    number = -1
    for edge, (sym_start, data) in ((e, beat) for e, beat in enumerate(edges) if beat is not None):
        if write_edge is None and waiting and waiting[0][0] == WRITE_AT_EDGE:
            write_edge = waiting[0][2] + AT_EDGE_TAKEN_EDGES
        if write_edge is not None and edge >= write_edge - REMOVAL_LEAD_EDGES:
            _, value, _ = waiting.pop(0)
            model.config.serving = value
            model.serving_switches.append((write_edge, len(model.closed)))
            write_edge = None
            if waiting and waiting[0][0] == WRITE_AFTER_CYCLES:
                write_edge = model.serving_switches[-1][0] + round(waiting[0][2] * HCLK_PERIOD / period)
        gap = False
        if sym_start:
            number += 1
            for address, value in (writes or {}).get(number, []):
                apply_write(model.config, address, value)
            if number in transfers:
                model.transfer(*transfers[number])
            gap = number in gaps
        model.serial += 1
        model.beat(sym_start, data, gap)
        if waiting and write_edge is None and waiting[0][0] == WRITE_WHEN_VALID:
            if model.signature_valid() >> waiting[0][2] & 1:
                write_edge = edge + VALID_TO_WRITE_EDGES
    if waiting:
        raise ValueError("a SERVING write comes after the last beat")


def apply_write(config, address, value):
    # one register write on a configuration that is in use, field by field
    written = wm.Config.from_writes([(address, value)])
    fields = {0x010: ("groups", "last_beats"), 0x014: ("thr_d", "thr_u"),
              0x018: ("ssb_first_rb", "ssb_period", "ssb_offset"), 0x01C: ("ssb_mask",),
              0x028: ("serving",), 0x02C: ("penalty", "depth")}
    if address in (0x020, 0x024):
        base = 4 * ((address - 0x020) // 4)
        config.ssb_pos[base:base + 4] = written.ssb_pos[base:base + 4]
    elif address in fields:
        for name in fields[address]:
            setattr(config, name, getattr(written, name))
    else:
        raise ValueError("no write of register %03X between phases" % address)


def config_writes(setting):
    writes = [(0x010, setting.groups | (setting.last << 8))]
    writes += sorted(setting.ssb.items())
    return writes


def hex_lines(items, digits):
    return "".join("%0*X\n" % (digits, item) for item in items)


def case_files(writes, edges, transfers, model, serving_writes, actions=(), flags=0):
    edge_words = [0 if edge is None else EDGE_VALID | (EDGE_START if edge[0] else 0) | edge[1] for edge in edges]
    switches = [(kind << 36) | (value << 32) | (argument << 16) | (group if group < len(model.closed) else NO_GROUP)
                for (kind, value, argument), (_, group) in zip(serving_writes, model.serving_switches)]
    return {
        "config.hex": hex_lines([(a << 32) | d for a, d in writes] + [0xFFFF << 32], 12),
        "edges.hex": hex_lines(edge_words + [0xF << 192], 49),
        "ssb.hex": hex_lines([(edge << 24) | (frame << 9) | (slot << 4) | symbol
                              for edge, frame, slot, symbol in transfers] + [0xFFFF << 24], 10),
        "groups.hex": hex_lines([(serial << 32) | (word << 20) | (lane << 16) | (power << 8) | interference
                                 for serial, word, lane, power, interference in model.closed]
                                + [(1 << 48) - 1], 12),
        "map.hex": hex_lines(model.map_data, 8),
        "map_mask.hex": hex_lines(model.map_mask, 1),
        "symbols.hex": hex_lines(model.symbol_records + [wm.SENTINEL_RECORD], 16),
        "serving.hex": hex_lines(switches + [(1 << 40) - 1], 10),
        "actions.hex": hex_lines([(edge << 56) | (kind << 52) | (address << 32) | data
                                  for edge, kind, address, data in actions] + [ACTION_END], 18),
        "run.hex": hex_lines([flags], 1),
    }


def write_setting(setting, folder):
    edges, model = expected(setting)
    os.makedirs(folder, exist_ok=True)

    files = case_files(config_writes(setting), edges, [(setting.raise_edge,) + setting.transfer[1:]], model,
                       setting.serving_writes)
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


class Phase:
    # serving=V@C writes SERVING V C hclk cycles after the phase's first beat, and V@+C C cycles after the
    # write before
    def __init__(self, fields, run):
        known = {"symbols", "transfer", "valid", "writes", "fe_reset", "serving"}
        unknown = set(fields) - known
        if unknown:
            raise ValueError("%s: unknown phase field %s" % (run, ", ".join(sorted(unknown))))
        self.symbols = int(fields["symbols"])
        if self.symbols < 1:
            raise ValueError("%s: a phase of %d symbols" % (run, self.symbols))
        self.transfer = None
        if "transfer" in fields:
            self.transfer = tuple(int(x) for x in fields["transfer"].split("/"))
            if len(self.transfer) != 3:
                raise ValueError("%s: transfer %s, expected FRAME/SLOT/SYMBOL" % (run, fields["transfer"]))
        self.valid = int(fields.get("valid", "0"), 0)
        self.writes = []
        for item in filter(None, fields.get("writes", "").split(",")):
            address, data = item.split(":")
            self.writes.append((int(address, 0), int(data, 0)))
        self.front_reset = "fe_reset" in fields
        if self.front_reset and self.transfer is not None:
            raise ValueError("%s: a transfer in a phase that starts with fe_rst_n, whose gap cancels it" % run)
        self.serving_writes = []
        for item in filter(None, fields.get("serving", "").split(",")):
            value, when = item.split("@")
            if not 0 <= int(value) < wm.SSB_INDICES:
                raise ValueError("%s: SERVING write %s, no SSB index %s" % (run, item, value))
            if when.startswith("+") and self.serving_writes:
                self.serving_writes.append((WRITE_AFTER_CYCLES, int(value), int(when[1:])))
            elif when.isdigit() and not self.serving_writes:
                self.serving_writes.append((WRITE_AT_EDGE, int(value), int(when)))
            else:
                raise ValueError("%s: SERVING write %s, expected VALUE@CYCLES, then VALUE@+CYCLES" % (run, item))


class Run:
    def __init__(self, line):
        cells = line.split()
        fields = dict(cell.split("=", 1) for cell in cells[2:])
        self.name = cells[1]
        self.line = " ".join(cells)
        known = {"mode", "pairs", "groups", "last", "ssb", "seed", "losses"}
        unknown = set(fields) - known
        if unknown or known - {"losses"} - set(fields):
            raise ValueError("%s: fields %s, expected %s" % (self.name, ", ".join(sorted(fields)),
                                                            ", ".join(sorted(known))))
        self.mode = fields["mode"]
        if self.mode not in ("W", "N"):
            raise ValueError("%s: mode %s" % (self.name, self.mode))
        self.pairs = int(fields["pairs"])
        self.groups = int(fields["groups"])
        self.last = int(fields["last"])
        if not (1 <= self.groups <= wm.MAX_GROUPS and 1 <= self.last <= wm.GROUP_BEATS):
            raise ValueError("%s: G %d or L %d out of range" % (self.name, self.groups, self.last))
        self.ssb = parse_ssb(fields["ssb"])
        self.seed = int(fields["seed"], 0)
        # with losses=counted the bench checks the RTL's records and map writes against each other, which
        # it can do only where every beat is a symbol
        self.losses = fields.get("losses", "none") == "counted"
        if self.losses and (self.groups, self.last) != (1, 1):
            raise ValueError("%s: losses counted only with G 1 and L 1" % self.name)
        self.phases = []

    def add_phase(self, line):
        cells = line.split()[1:]
        fields = dict(cell.split("=", 1) if "=" in cell else (cell, "") for cell in cells)
        phase = Phase(fields, self.name)
        if phase.serving_writes and self.losses:
            raise ValueError("%s: SERVING writes in a run whose losses are counted" % self.name)
        # the first beat of a stream is a gap, which cancels a transfer that waits for it
        if phase.transfer is not None and not self.phases and self.mode == "W":
            raise ValueError("%s: a transfer in the first phase, whose first beat opens the stream" % self.name)
        self.phases.append(phase)


def read_runs(path):
    runs = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.split()[0] == "setting":
                runs.append(Run(line))
            elif line.split()[0] == "phase" and runs:
                runs[-1].add_phase(line)
            else:
                raise ValueError("%s: expected a setting or a phase line: %s" % (path, line))
    names = [run.name for run in runs]
    if len(set(names)) != len(names):
        raise ValueError("a setting name is used twice in %s" % path)
    for run in runs:
        if not run.phases:
            raise ValueError("%s: no phase" % run.name)
    return runs


def is_run_file(path):
    with open(path) as handle:
        words = [line.split()[0] for line in handle if line.strip() and not line.lstrip().startswith("#")]
    return bool(words) and words[0] == "setting"


def write_run(run, folder):
    writes = [(0x010, run.groups | (run.last << 8))] + sorted(run.ssb.items())
    config = wm.Config.from_writes(writes)
    rng = gc.Random(run.seed)
    period = CLK_N_PERIOD if run.mode == "N" else CLK_W_PERIOD

    # phases on the edges of the ingress clock in force
    edges = []
    actions = []
    transfers = []
    raised = []
    gaps = set()
    phase_writes = {}
    serving_writes = []
    number = 0
    for index, phase in enumerate(run.phases):
        start = len(edges)
        if index > 0:
            actions.append((start, ACTION_QUIET, 0, 0))
        if phase.valid:
            actions.append((start, ACTION_WAIT_VALID, 0, phase.valid))
        actions += [(start, ACTION_WRITE, address, data) for address, data in phase.writes]
        if phase.front_reset:
            actions.append((start, ACTION_FRONT_RESET, 0, 0))
            gaps.add(number)
        phase_writes[number] = phase.writes
        if phase.transfer is not None:
            raised.append((start + TRANSFER_LEAD_EDGES,) + phase.transfer)
        edges += [None] * PHASE_LEAD_EDGES
        first = len(edges)
        for beats in symbol_beats(rng, config, phase.symbols):
            edges += beats
        for kind, value, argument in phase.serving_writes:
            if kind == WRITE_AT_EDGE:
                argument = first + round(argument * HCLK_PERIOD / period)
            serving_writes.append((kind, value, argument))
        if phase.transfer is not None:
            transfers.append((number, phase.transfer))
        number += phase.symbols
    if len(edges) >= EDGE_LIMIT or len(actions) >= ACTION_LIMIT or len(raised) >= TRANSFER_LIMIT or \
            len(run.phases) > PHASE_LIMIT:
        raise ValueError("%s: %d edges, %d actions, %d transfers and %d phases, the bench takes %d, %d, %d and %d"
                         % (run.name, len(edges), len(actions), len(raised), len(run.phases), EDGE_LIMIT - 1,
                            ACTION_LIMIT - 1, TRANSFER_LIMIT - 1, PHASE_LIMIT))

    # the symbol start that closes the switch window comes before the configuration, so it opens a
    # symbol of the mode's default GROUPS, which the next symbol start cuts short
    model = GroupLog(config, run.pairs)
    if run.mode == "N":
        config.groups, config.last_beats = MODE_N_GROUPS, MODE_N_LAST
        model.beat(True, 0, gap=True)
        config.groups, config.last_beats = run.groups, run.last
    else:
        gaps.add(0)
    play(model, edges, serving_writes, period, dict(transfers), gaps, phase_writes)

    flags = (RUN_MODE_N if run.mode == "N" else 0) | (RUN_LOSSES if run.losses else 0)
    files = case_files(writes, edges, raised, model, serving_writes, actions, flags)
    lines = [run.line, "PAIRS = %d." % run.pairs]
    for index, phase in enumerate(run.phases):
        lines.append("phase %d: %d symbols of %d beats%s%s%s%s%s."
                     % (index, phase.symbols, 72 * (run.groups - 1) + run.last,
                        ", transfer %d/%d/%d" % phase.transfer if phase.transfer else "",
                        ", after SIG_VALID %02X" % phase.valid if phase.valid else "",
                        "".join(", write %03X = %X" % w for w in phase.writes),
                        ", after an fe_rst_n pulse" if phase.front_reset else "",
                        ", %d SERVING writes" % len(phase.serving_writes) if phase.serving_writes else ""))
    aligned = sum(1 for record in model.symbol_records if (record >> 30) & 1)
    lines.append("%d beats over %d edges of clk_%s, %d SYMBOL records, %d aligned, %d aligned groups, "
                 "%d map words, signatures valid %02X."
                 % (sum(1 for e in edges if e is not None), len(edges), run.mode.lower(),
                    len(model.symbol_records), aligned, len(model.closed), sum(1 for m in model.map_mask if m),
                    model.signature_valid()))
    for (kind, value, argument), (edge, group) in zip(serving_writes, model.serving_switches):
        lines.append("SERVING %d at about edge %d, taken by the model %s."
                     % (value, edge, "from group %d (beat %d)" % (group, model.closed[group][0])
                        if group < len(model.closed) else "while no aligned group follows"))
    files["setting.txt"] = "\n".join(lines) + "\n"
    os.makedirs(folder, exist_ok=True)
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

    phased = is_run_file(options.settings)
    settings = read_runs(options.settings) if phased else read_settings(options.settings)
    known = {s.name for s in settings}
    unknown = [name for name in options.names if name not in known]
    if unknown:
        parser.error("unknown setting %s" % ", ".join(unknown))
    chosen = [s for s in settings if not options.names or s.name in options.names]

    os.makedirs(options.out, exist_ok=True)
    index = []
    for setting in chosen:
        folder = os.path.join(options.out, setting.name)
        model = write_run(setting, folder) if phased else write_setting(setting, folder)
        index.append("%s %d\n" % (setting.name, setting.pairs))
        print("%-16s PAIRS %d  G %2d L %2d  %4d SYMBOL records  %4d aligned groups  signatures %02X"
              % (setting.name, setting.pairs, setting.groups, setting.last, len(model.symbol_records),
                 len(model.closed), model.signature_valid()))
    with open(os.path.join(options.out, "index.txt"), "w") as handle:
        handle.write("".join(index))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
