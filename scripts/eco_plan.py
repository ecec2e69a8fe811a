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

    def find(self, label, target, inverted=False):
        """one net with the target's values (inverted: its complement); fails when there is none"""
        wanted = target ^ self.mask if inverted else target
        nets = [net for net in self.index.get(wanted, []) if net in self.sim.driver and
                net not in self.sim.sources]
        if not nets:
            sys.exit('eco plan: no net computes %s%s' % ('the complement of ' if inverted else '', label))
        # the first in logic order, from which buffered and inverted copies are taken
        nets.sort(key=lambda net: (self.level[net], net))
        return nets[0]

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
    register = finder.register

    def equal_constant(names, constant):
        result = mask
        for bit, name in enumerate(names):
            value = register(name)
            result &= value if (constant >> bit) & 1 else value ^ mask
        return result

    def equal_vectors(names, references):
        result = mask
        for name, reference in zip(names, references):
            result &= ~(register(name) ^ register(reference)) & mask
        return result

    def at_most(names, constant):
        less = 0
        equal = mask
        for bit in reversed(range(len(names))):
            value = register(names[bit])
            if (constant >> bit) & 1:
                less |= equal & (value ^ mask)
                equal &= value
            else:
                equal &= value ^ mask
        return less | equal

    # report unit: a record offered to a full queue
    incoming = (register('u_ingress.u_control.rec_valid') | register('u_alignment.rec_valid') |
                register('u_tracker.rec_valid') | register('u_estimator.rec_valid'))
    port_drop = incoming & equal_constant(vector('u_report.queue_count', 4), 8)

    # tracker queue: the two closings and the places left after the head's release
    symbol = vector('u_estimator.sym_symbol', 4)
    event = register('u_estimator.sym_valid') & register('u_estimator.sym_aligned') & at_most(symbol, 13)
    same_slot = equal_vectors(vector('u_tracker.u_slots.open_frame', 10) + vector('u_tracker.u_slots.open_slot', 5),
                              vector('u_estimator.sym_frame', 10) + vector('u_estimator.sym_slot', 5))
    close_open = event & register('u_tracker.u_slots.open_valid') & (same_slot ^ mask)
    close_merged = event & equal_constant(symbol, 13)
    tracker_ready = (register('u_ingress.u_control.rec_valid') | register('u_alignment.rec_valid')) ^ mask
    release = equal_constant(vector('u_tracker.state', 3), 6) & ((register('u_tracker.rec_valid') ^ mask) | tracker_ready)
    valid_0 = register('u_tracker.u_slots.queue_valid[0]')
    valid_1 = register('u_tracker.u_slots.queue_valid[1]')
    taken_0 = (release & valid_1) | ((release ^ mask) & valid_0)
    taken_1 = (release ^ mask) & valid_1
    # lost: three or more of the two closings and the two taken places
    lost = ((close_open | close_merged) & taken_0 & taken_1) | (close_open & close_merged & (taken_0 | taken_1))

    # register read of ID: the read data load of a register access, at word 0
    phase_active = register('u_regs.phase_active')
    waiting = phase_active & (register('u_regs.ahb_hreadyout') ^ mask)
    core_reset_n = ((finder.values['test_mode'] & finder.values['ahb_hresetn']) |
                    ((finder.values['test_mode'] ^ mask) & register('u_core_reset.stage_1')))
    register_class = equal_constant(vector('u_regs.phase_class', 3), 1)
    register_load = waiting & core_reset_n & (register('u_regs.phase_write') ^ mask) & register_class
    id_word = equal_constant(vector('u_regs.phase_addr', 14, 2), 0)

    nets = {
        'close_merged_n': finder.find('close_merged', close_merged, inverted=True),
        'taken_1_n': finder.find('taken_1', taken_1, inverted=True),
        'open_or_taken_0': finder.find('close_open | taken_0', close_open | taken_0),
        'open_and_taken_0': finder.find('close_open & taken_0', close_open & taken_0),
        'port_drop_n': finder.find('port_drop', port_drop, inverted=True),
        'register_load': finder.find('register_load', register_load),
        'id_word': finder.find('id_word', id_word),
    }

    # the gates, as built from the nets above, against the targets
    def nand(a, b):
        return (a & b) ^ mask

    def nor(a, b):
        return (a | b) ^ mask

    def mux(a0, a1, s):
        return (a1 & s) | (a0 & (s ^ mask))

    value = {name: finder.values[net] for name, net in nets.items()}
    # lost = (close_open | taken_0) & (close_open & taken_0 ? close_merged | taken_1 : close_merged & taken_1),
    # with the late open and taken nets last
    merged_and_taken_1 = nor(value['close_merged_n'], value['taken_1_n'])
    merged_or_taken_1 = nand(value['close_merged_n'], value['taken_1_n'])
    second_pair = mux(merged_and_taken_1, merged_or_taken_1, value['open_and_taken_0'])
    built_lost = nand(value['open_or_taken_0'], second_pair) ^ mask
    built_drop_n = nor(value['port_drop_n'] ^ mask, built_lost)
    if built_lost != lost or built_drop_n != (port_drop | lost) ^ mask:
        sys.exit('eco plan: the lost-slot gates do not compute the lost slot')
    id_read_n = nand(value['register_load'], value['id_word'])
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
    id_group = nearest([places[read_bit.name], driver_place(nets['read_data_1']),
                        driver_place(nets['register_load']), driver_place(nets['id_word'])], {lost_group})

    def spare(group, cell):
        return 'spare_%s_%s' % (group, cell)

    # gates: instance, then pin and net pairs; new nets start with eco_
    gates = [
        (spare(lost_group, 'nor2_0'), [('A', nets['close_merged_n']), ('B', nets['taken_1_n']), ('Y', 'eco_merged_and_taken_1')]),
        (spare(lost_group, 'nand2_0'), [('A', nets['close_merged_n']), ('B', nets['taken_1_n']), ('Y', 'eco_merged_or_taken_1')]),
        (spare(lost_group, 'mux2'), [('A0', 'eco_merged_and_taken_1'), ('A1', 'eco_merged_or_taken_1'), ('S', nets['open_and_taken_0']), ('X', 'eco_second_pair')]),
        (spare(lost_group, 'nand2_1'), [('A', 'eco_second_pair'), ('B', nets['open_or_taken_0']), ('Y', 'eco_slot_lost_n')]),
        (spare(lost_group, 'inv_0'), [('A', 'eco_slot_lost_n'), ('Y', 'eco_slot_lost')]),
        (spare(lost_group, 'inv_1'), [('A', nets['port_drop_n']), ('Y', 'eco_port_drop')]),
        (spare(lost_group, 'nor2_1'), [('A', 'eco_port_drop'), ('B', 'eco_slot_lost'), ('Y', 'eco_drop_n')]),
        (spare(id_group, 'nand2_0'), [('A', nets['register_load']), ('B', nets['id_word']), ('Y', 'eco_id_read_n')]),
        (spare(id_group, 'mux2'), [('A0', 'eco_one'), ('A1', nets['read_data_1']), ('S', 'eco_id_read_n'), ('X', 'eco_read_data_1_id')]),
        (spare(id_group, 'tie'), [('HI', 'eco_one')]),
    ]
    # loads moved: (instance, pin, new net)
    moves = [(name, pin, 'eco_drop_n') for name, pin in drop_loads]
    moves.append((read_bit.name, 'D', 'eco_read_data_1_id'))

    with open(args.plan, 'w') as plan:
        plan.write('# generated by scripts/eco_plan.py from %s\n' % args.netlist)
        plan.write('set eco_found {\n')
        for name in sorted(nets):
            plan.write('    %s {%s}\n' % (name, nets[name]))
        plan.write('}\n')
        plan.write('set eco_groups {lost %s id %s}\n' % (lost_group, id_group))
        plan.write('set eco_gates {\n')
        for inst, pins in gates:
            plan.write('    {%s} {%s}\n' % (inst, ' '.join('%s {%s}' % pair for pair in pins)))
        plan.write('}\n')
        plan.write('set eco_moves {\n')
        for inst, pin, net in moves:
            plan.write('    {{%s} %s %s}\n' % (inst, pin, net))
        plan.write('}\n')
    with open(args.spares_used, 'w') as listing:
        listing.write('# generated by scripts/eco_plan.py: the spare cells that the eco puts in use\n')
        for inst, _ in gates:
            listing.write(inst + '\n')
    for name in sorted(nets):
        print('eco plan: %-18s %s' % (name, nets[name]))
    print('eco plan: groups lost %s, id %s; %d loads moved' % (lost_group, id_group, len(moves)))


if __name__ == '__main__':
    main()
