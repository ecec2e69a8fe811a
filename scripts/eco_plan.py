"""Plan of the release 1.2 eco: the nets that it reads, found by their function, and the spare gates.

The nets are found by random simulation of the routed netlist: every register output, port and macro
output takes random values (biased where a target needs rare values) and each net whose values equal
a target function of registers, or its complement, is a candidate. The plan is proved afterwards by
the equivalence check of the eco netlist against the patched RTL.
"""

import argparse
import random
import re
import sys

import netlist_sim

WIDTH = 4096
GROUP_CELLS = ('nand2_0', 'nand2_1', 'nor2_0', 'nor2_1', 'inv_0', 'inv_1', 'mux2')


def read_placement(def_path):
    with open(def_path) as layout:
        text = layout.read()
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    places = {}
    pattern = r'-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)'
    for match in re.finditer(pattern, components):
        places[match.group(1).replace('\\', '')] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


class Finder:
    def __init__(self, netlist, liberty, seed):
        cells = netlist_sim.read_liberty(liberty)
        instances, ports, _ = netlist_sim.read_netlist(netlist)
        self.instances = instances
        self.cells = cells
        self.sim = netlist_sim.Simulation(instances, ports, cells, width=WIDTH, seed=seed)
        self.mask = self.sim.mask
        self.rng = random.Random(seed + 1)
        self.fixed = {}

    def random(self):
        return self.rng.getrandbits(WIDTH)

    def set_register(self, name, value):
        net, inverted = self.sim.register_net(name)
        self.fixed[net] = value ^ self.mask if inverted else value

    def bias_constant(self, names, constant):
        """half of the patterns hold the registers at the constant"""
        selected = self.random()
        for bit, name in enumerate(names):
            level = self.mask if (constant >> bit) & 1 else 0
            self.set_register(name, (level & selected) | (self.random() & ~selected & self.mask))

    def bias_equal(self, names, references):
        """half of the patterns make the registers equal to the references"""
        selected = self.random()
        for name, reference in zip(names, references):
            value = self.random()
            self.set_register(reference, value)
            self.set_register(name, (value & selected) | (self.random() & ~selected & self.mask))

    def run(self):
        self.values = self.sim.run(self.fixed)
        self.level = {net: 0 for net in self.sim.sources}
        for inst in self.sim.order:
            cell = self.cells[inst.master]
            level = 1 + max([self.level.get(inst.pins.get(pin), 0) for pin in cell.inputs] or [0])
            for pin in cell.outputs:
                if inst.pins.get(pin) is not None:
                    self.level[inst.pins[pin]] = level
        self.index = {}
        for net, value in self.values.items():
            self.index.setdefault(value, []).append(net)

    def register(self, name):
        return self.sim.register(name)

    def value(self, name):
        return self.register(name) if name in self.sim.register_q else self.values[name]

    def targets(self, functions):
        self.functions = functions
        self.proofs = {}
        return functions(self.value, self.mask)

    def source_net(self, name):
        """net of a register output or a port, and whether the register's net is its complement"""
        if name in self.sim.register_q:
            return self.sim.register_net(name)
        return name, False

    def cone(self, net):
        gates = set()
        sources = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.sim.sources or current not in self.sim.driver:
                sources.add(current)
                continue
            inst, _ = self.sim.driver[current]
            if id(inst) in gates:
                continue
            gates.add(id(inst))
            stack.extend(inst.pins[pin] for pin in self.cells[inst.master].inputs if pin in inst.pins)
        return [inst for inst in self.sim.order if id(inst) in gates], sources

    def target_support(self, combine):
        """the registers and ports that the target depends on, found by flipping each in turn"""
        read = set()

        def recording(name):
            read.add(name)
            return self.value(name)

        base = combine(self.functions(recording, self.mask))
        support = set()
        for name in sorted(read):
            def flipped(other, name=name):
                return self.value(other) ^ self.mask if other == name else self.value(other)
            if combine(self.functions(flipped, self.mask)) != base:
                support.add(name)
        return support

    def prove(self, net, combine, inverted, care=None, limit=20):
        """True or False by every pattern of the inputs of the net and the target; None if too many"""
        gates, sources = self.cone(net)
        support = self.target_support(combine)
        if care is not None:
            support |= self.target_support(care)
        names = {}
        for name in support:
            source, _ = self.source_net(name)
            names[source] = name
        inputs = sorted(sources | set(names))
        if len(inputs) > limit:
            return None, len(inputs)
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        pattern = {}
        for index, source in enumerate(inputs):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, width, period):
                word |= block << start
            pattern[source] = word
        values = dict(pattern)
        for inst in gates:
            scope = {pin: values.get(inst.pins.get(pin), 0) for pin in self.cells[inst.master].inputs}
            for pin, (code, constant) in self.sim.compiled[inst.master].items():
                out = inst.pins.get(pin)
                if out is not None:
                    result = eval(code, {}, scope)
                    values[out] = (mask if result else 0) if constant else result & mask

        def exhaustive(name):
            source, complement = self.source_net(name)
            word = pattern.get(source, 0)
            return word ^ mask if complement else word

        functions = self.functions(exhaustive, mask)
        target = combine(functions)
        if inverted:
            target ^= mask
        where = care(functions) if care is not None else mask
        return (values[net] ^ target) & where == 0, len(inputs)

    def find(self, label, combine, inverted=False, care=None, drive=None):
        """the first net in logic order with the target's values (inverted: its complement), where care
        holds if given, proved over every input pattern where the inputs are few; fails when there is none.
        drive: the cells that the net's driver must be"""
        functions = self.functions(self.value, self.mask)
        target = combine(functions)
        wanted = target ^ self.mask if inverted else target
        if care is None:
            nets = list(self.index.get(wanted, []))
        else:
            where = care(functions)
            nets = [net for net, value in self.values.items() if (value ^ wanted) & where == 0]
        nets = [net for net in nets if net in self.sim.driver and net not in self.sim.sources]
        if drive is not None:
            nets = [net for net in nets if re.fullmatch(drive, self.sim.driver[net][0].master)]
        nets.sort(key=lambda net: (self.level[net], net))
        for net in nets:
            proved, inputs = self.prove(net, combine, inverted, care)
            if proved is False:
                print('eco plan: %s matched %s by simulation, but not over all %d inputs' % (net, label, inputs))
                continue
            self.proofs[label] = ('proved over all %d inputs' % inputs if proved else
                                  'simulated only, %d inputs' % inputs)
            return net
        sys.exit('eco plan: no net computes %s%s' % ('the complement of ' if inverted else '', label))

    def copies(self, target):
        """every net with the target's values or their complement"""
        return self.index.get(target, []) + self.index.get(target ^ self.mask, [])

    def fanout(self, net):
        loads = {}
        for inst in self.sim.order:
            for pin in self.cells[inst.master].inputs:
                loads.setdefault(inst.pins.get(pin), []).append(inst)
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for inst in loads.get(current, []):
                for pin in self.cells[inst.master].outputs:
                    out = inst.pins.get(pin)
                    if out is not None and out not in reached:
                        reached.add(out)
                        stack.append(out)
        return reached


def vector(prefix, bits, low=0):
    return ['%s[%d]' % (prefix, bit) for bit in range(low, low + bits)]


def functions(value, mask):
    """the target functions, from a getter of register and port values"""

    def equal_constant(names, constant):
        result = mask
        for bit, name in enumerate(names):
            result &= value(name) if (constant >> bit) & 1 else value(name) ^ mask
        return result

    def equal_vectors(names, references):
        result = mask
        for name, reference in zip(names, references):
            result &= ~(value(name) ^ value(reference)) & mask
        return result

    def at_most(names, constant):
        less = 0
        equal = mask
        for bit in reversed(range(len(names))):
            if (constant >> bit) & 1:
                less |= equal & (value(names[bit]) ^ mask)
                equal &= value(names[bit])
            else:
                equal &= value(names[bit]) ^ mask
        return less | equal

    # report unit: a record offered to a full queue
    incoming = (value('u_ingress.u_control.rec_valid') | value('u_alignment.rec_valid') |
                value('u_tracker.rec_valid') | value('u_estimator.rec_valid'))
    port_drop = incoming & equal_constant(vector('u_report.queue_count', 4), 8)

    # tracker queue: the two closings and the places left after the head's release
    symbol = vector('u_estimator.sym_symbol', 4)
    event = value('u_estimator.sym_valid') & value('u_estimator.sym_aligned') & at_most(symbol, 13)
    same_slot = equal_vectors(vector('u_tracker.u_slots.open_frame', 10) + vector('u_tracker.u_slots.open_slot', 5),
                              vector('u_estimator.sym_frame', 10) + vector('u_estimator.sym_slot', 5))
    close_open = event & value('u_tracker.u_slots.open_valid') & (same_slot ^ mask)
    close_merged = event & equal_constant(symbol, 13)
    tracker_ready = (value('u_ingress.u_control.rec_valid') | value('u_alignment.rec_valid')) ^ mask
    release = equal_constant(vector('u_tracker.state', 3), 6) & ((value('u_tracker.rec_valid') ^ mask) | tracker_ready)
    valid_0 = value('u_tracker.u_slots.queue_valid[0]')
    valid_1 = value('u_tracker.u_slots.queue_valid[1]')
    taken_0 = (release & valid_1) | ((release ^ mask) & valid_0)
    taken_1 = (release ^ mask) & valid_1

    # register read of ID: the read data load of a register access, at word 0
    waiting = value('u_regs.phase_active') & (value('u_regs.ahb_hreadyout') ^ mask)
    core_reset_n = ((value('test_mode') & value('ahb_hresetn')) |
                    ((value('test_mode') ^ mask) & value('u_core_reset.stage_1')))
    register_class = equal_constant(vector('u_regs.phase_class', 3), 1)

    return {
        'port_drop': port_drop,
        'close_open': close_open,
        'close_merged': close_merged,
        'taken_0': taken_0,
        'taken_1': taken_1,
        # lost: three or more of the two closings and the two taken places
        'lost': ((close_open | close_merged) & taken_0 & taken_1) | (close_open & close_merged & (taken_0 | taken_1)),
        'register_load': waiting & core_reset_n & (value('u_regs.phase_write') ^ mask) & register_class,
        'id_word': equal_constant(vector('u_regs.phase_addr', 14, 2), 0),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--plan', required=True, help='Tcl file written for the eco script')
    parser.add_argument('--spares-used', required=True, help='list of the spare cells put in use')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    finder = Finder(args.netlist, args.liberty, args.seed)
    mask = finder.mask

    # bias: a full report queue, a symbol of the open slot, symbol 13, the record state, register 0
    finder.bias_constant(vector('u_report.queue_count', 4), 8)
    finder.bias_equal(vector('u_tracker.u_slots.open_frame', 10) + vector('u_tracker.u_slots.open_slot', 5),
                      vector('u_estimator.sym_frame', 10) + vector('u_estimator.sym_slot', 5))
    finder.bias_constant(vector('u_estimator.sym_symbol', 4), 13)
    finder.bias_constant(vector('u_tracker.state', 3), 6)
    finder.bias_constant(vector('u_regs.phase_addr', 14, 2), 0)
    finder.bias_constant(vector('u_regs.phase_class', 3), 1)
    finder.run()
    values = finder.targets(functions)

    nets = {
        'close_merged_n': finder.find('close_merged', lambda t: t['close_merged'], inverted=True),
        'taken_1_n': finder.find('taken_1', lambda t: t['taken_1'], inverted=True),
        'open_and_taken_0': finder.find('close_open & taken_0', lambda t: t['close_open'] & t['taken_0']),
        'open_or_taken_0': finder.find('close_open | taken_0', lambda t: t['close_open'] | t['taken_0']),
        'port_drop_n': finder.find('port_drop', lambda t: t['port_drop'], inverted=True),
        'register_load': finder.find('register_load', lambda t: t['register_load']),
        'id_word_n': finder.find('id_word', lambda t: t['id_word'], inverted=True),
    }
    port_drop = values['port_drop']
    lost = values['lost']
    register_load = values['register_load']
    id_word = values['id_word']

    # the gates, as built from the nets above, against the targets
    def nand(a, b):
        return (a & b) ^ mask

    def nor(a, b):
        return (a | b) ^ mask

    def mux(a0, a1, s):
        return (a1 & s) | (a0 & (s ^ mask))

    value = {name: finder.values[net] for name, net in nets.items()}
    # lost = close_merged & taken_1 ? close_open | taken_0 : close_open & taken_0 & (close_merged | taken_1),
    # with the late open and taken nets on data inputs and the mux selected by the earlier pair
    merged_and_taken_1 = nor(value['close_merged_n'], value['taken_1_n'])
    merged_or_taken_1 = nand(value['close_merged_n'], value['taken_1_n'])
    three_n = nand(value['open_and_taken_0'], merged_or_taken_1)
    built_lost = mux(three_n ^ mask, value['open_or_taken_0'], merged_and_taken_1)
    built_drop_n = nor(value['port_drop_n'] ^ mask, built_lost)
    if built_lost != lost or built_drop_n != (port_drop | lost) ^ mask:
        sys.exit('eco plan: the lost-slot gates do not compute the lost slot')
    id_read_n = nand(value['register_load'], value['id_word_n'] ^ mask)
    if id_read_n != (register_load & id_word) ^ mask:
        sys.exit('eco plan: the ID gate does not compute the ID read')

    # every copy of the port drop must come from the one that the eco cuts
    copies = set(finder.copies(port_drop)) - {nets['port_drop_n']}
    outside = copies - finder.fanout(nets['port_drop_n'])
    if outside:
        sys.exit('eco plan: copies of the port drop outside the cut: %s' % ' '.join(sorted(outside)))

    # loads moved to the new nets: every load of the port drop, and the D pin of the read data bit 1
    loads = {}
    for inst in finder.instances:
        for pin, net in inst.pins.items():
            cell = finder.cells.get(inst.master)
            if cell is not None and pin in cell.inputs:
                loads.setdefault(net, []).append((inst.name, pin))
    drop_loads = loads.get(nets['port_drop_n'], [])
    read_bit = [inst for inst in finder.instances if inst.name.split('$')[0] == 'u_regs.ahb_hrdata[1]']
    if len(read_bit) != 1 or 'D' not in read_bit[0].pins:
        sys.exit('eco plan: no read data register for bit 1')
    read_bit = read_bit[0]
    nets['read_data_1'] = read_bit.pins['D']

    # spare groups: the nearest whole group to the nets of the lost slot, and the nearest other
    # group to the read data register and the nets of the ID read
    places = read_placement(args.def_path)
    groups = {}
    for name, place in places.items():
        match = re.match(r'spare_(\d+_\d+)_(\w+)$', name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = place

    def driver_place(net):
        inst, _ = finder.sim.driver[net]
        return places[inst.name]

    def centre(group):
        points = list(groups[group].values())
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest(points, used):
        def cost(group):
            x, y = centre(group)
            return sum(abs(x - px) + abs(y - py) for px, py in points)
        free = [group for group in groups if group not in used and all(cell in groups[group] for cell in GROUP_CELLS)]
        return min(free, key=lambda group: (cost(group), group))

    lost_points = [driver_place(nets[name]) for name in
                   ('close_merged_n', 'taken_1_n', 'open_or_taken_0', 'open_and_taken_0', 'port_drop_n')]
    lost_points += [places[name] for name, _ in drop_loads]
    lost_group = nearest(lost_points, set())
    id_group = nearest([places[read_bit.name], driver_place(nets['read_data_1']), driver_place(nets['register_load'])],
                       {lost_group})
    # the word decode's driver is weak and far from the register, so an inverter beside it drives the long wire
    decode_group = nearest([driver_place(nets['id_word_n'])], {lost_group})

    def spare(group, cell):
        return 'spare_%s_%s' % (group, cell)

    # gates: instance, then pin and net pairs; new nets start with eco_
    gates = [
        (spare(lost_group, 'nor2_0'), [('A', nets['close_merged_n']), ('B', nets['taken_1_n']), ('Y', 'eco_merged_and_taken_1')]),
        (spare(lost_group, 'nand2_0'), [('A', nets['close_merged_n']), ('B', nets['taken_1_n']), ('Y', 'eco_merged_or_taken_1')]),
        (spare(lost_group, 'nand2_1'), [('A', nets['open_and_taken_0']), ('B', 'eco_merged_or_taken_1'), ('Y', 'eco_three_n')]),
        (spare(lost_group, 'inv_0'), [('A', 'eco_three_n'), ('Y', 'eco_three')]),
        (spare(lost_group, 'mux2'), [('A0', 'eco_three'), ('A1', 'eco_open_or_taken_0'), ('S', 'eco_merged_and_taken_1'), ('X', 'eco_slot_lost')]),
        (spare(lost_group, 'inv_1'), [('A', nets['port_drop_n']), ('Y', 'eco_port_drop')]),
        (spare(lost_group, 'nor2_1'), [('A', 'eco_port_drop'), ('B', 'eco_slot_lost'), ('Y', 'eco_drop_n')]),
        (spare(decode_group, 'inv_0'), [('A', nets['id_word_n']), ('Y', 'eco_id_word')]),
        (spare(id_group, 'nand2_0'), [('A', nets['register_load']), ('B', 'eco_id_word'), ('Y', 'eco_id_read_n')]),
        (spare(id_group, 'mux2'), [('A0', 'eco_one'), ('A1', nets['read_data_1']), ('S', 'eco_id_read_n'), ('X', 'eco_read_data_1_id')]),
        (spare(id_group, 'tie'), [('HI', 'eco_one')]),
    ]
    # the eco's one new cell: the late tracker nets come from small gates about 100 um from the spare
    # group, and with that wire on them the lost slot misses setup at the slow corner in every arrangement
    # of the group's seven gates tried (by 0.076 ns at best). A buffer beside the driver of the net that
    # enters the mux's data pin takes its wire, and stands in the filler run nearest that driver.
    # (name, master, input net, output net, driver)
    buffers = [('eco_buffer_open_or_taken_0', 'sky130_fd_sc_hd__buf_4', nets['open_or_taken_0'], 'eco_open_or_taken_0',
                finder.sim.driver[nets['open_or_taken_0']][0].name)]

    # loads moved: (instance, pin, new net)
    moves = [(name, pin, 'eco_drop_n') for name, pin in drop_loads]

    opens = []
    moves.append((read_bit.name, 'D', 'eco_read_data_1_id'))

    with open(args.plan, 'w') as plan:
        plan.write('# generated by scripts/eco_plan.py from %s\n' % args.netlist)
        plan.write('set eco_found {\n')
        for name in sorted(nets):
            plan.write('    %s {%s}\n' % (name, nets[name]))
        plan.write('}\n')
        plan.write('set eco_groups {lost %s id %s decode %s}\n' % (lost_group, id_group, decode_group))
        plan.write('set eco_gates {\n')
        for inst, pins in gates:
            plan.write('    {%s} {%s}\n' % (inst, ' '.join('%s {%s}' % pair for pair in pins)))
        plan.write('}\n')
        plan.write('set eco_buffers {\n')
        for name, master, net_in, net_out, driver in buffers:
            plan.write('    {%s %s {%s} %s {%s}}\n' % (name, master, net_in, net_out, driver))
        plan.write('}\n')
        plan.write('set eco_opens {\n')
        for inst, pin in opens:
            plan.write('    {{%s} %s}\n' % (inst, pin))
        plan.write('}\n')
        plan.write('set eco_moves {\n')
        for inst, pin, net in moves:
            plan.write('    {{%s} %s %s}\n' % (inst, pin, net))
        plan.write('}\n')
    with open(args.spares_used, 'w') as listing:
        listing.write('# generated by scripts/eco_plan.py: the spare cells that the eco puts in use\n')
        for inst, _ in gates:
            listing.write(inst + '\n')
    labels = {'close_merged_n': 'close_merged', 'taken_1_n': 'taken_1',
              'open_or_taken_0': 'close_open | taken_0',
              'open_and_taken_0': 'close_open & taken_0', 'port_drop_n': 'port_drop',
              'register_load': 'register_load', 'id_word_n': 'id_word'}
    for name in sorted(nets):
        print('eco plan: %-18s %-10s %s' % (name, nets[name], finder.proofs.get(labels.get(name), 'its load')))
    print('eco plan: groups lost %s, id %s, decode %s; %d loads moved' % (lost_group, id_group, decode_group, len(moves)))


if __name__ == '__main__':
    main()
