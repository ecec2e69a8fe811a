"""Bit-parallel random simulation of a flat gate-level netlist, for finding nets by function."""

import random
import re

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_]*')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as liberty:
        for line in liberty:
            match = LIBERTY_CELL.match(line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                cell.sequential = True
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = LIBERTY_ATTRIBUTE.match(line)
            if match and pin is not None:
                key, value = match.groups()
                if key == 'direction':
                    direction = value
                    if value == 'input':
                        cell.inputs.append(pin)
                elif direction == 'output':
                    cell.outputs[pin] = value
    return cells


def liberty_expression(function):
    """Python expression over pin names, for ints of ones and zeros under a mask."""
    text = function.replace('!', '~').replace('+', '|').replace('*', '&')
    text = re.sub(r'\)\s*\(', ') & (', text)
    text = re.sub(r'(\w)\s+(?=[\w(~])', r'\1 & ', text)
    return text


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def _tokens(text):
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == '\\':
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char in '(),;.':
            yield char
            position += 1
        else:
            end = position
            while end < length and not text[end].isspace() and text[end] not in '(),;':
                end += 1
            yield text[position:end]
            position = end


def read_netlist(path):
    """Instances of the top module: master, name and pin-to-net map. Buses are not expanded."""
    with open(path) as verilog:
        text = re.sub(r'//[^\n]*', '', verilog.read())
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    instances = []
    ports = {}
    assigns = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output'):
            rest = statement.split(None, 1)[1]
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
                for bit in range(low, high + 1):
                    ports['%s[%d]' % (name, bit)] = keyword
            else:
                ports[rest.strip()] = keyword
            continue
        if keyword == 'wire':
            continue
        if keyword == 'assign':
            left, right = statement[len('assign'):].split('=')
            assigns.append((left.strip().lstrip('\\').strip(), right.strip().lstrip('\\').strip()))
            continue
        tokens = list(_tokens(statement))
        master, name = tokens[0], tokens[1]
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == '.':
                pin = tokens[index + 1]
                # ( net )
                net = tokens[index + 3]
                if net == ')':
                    net = None
                    index += 4
                else:
                    index += 5
                if net is not None:
                    pins[pin] = net
            else:
                index += 1
        instances.append(Instance(master, name, pins))
    return instances, ports, assigns


class Simulation:
    """Random values on every source net (ports, sequential and macro outputs), propagated."""

    def __init__(self, instances, ports, cells, width=4096, seed=1):
        self.width = width
        self.mask = (1 << width) - 1
        self.rng = random.Random(seed)
        self.cells = cells
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.sources = set()
        self.combinational = []
        self.register_q = {}
        for inst in instances:
            cell = cells.get(inst.master)
            if cell is None or cell.sequential:
                for pin, net in inst.pins.items():
                    if cell is None or pin in cell.outputs:
                        self.sources.add(net)
                        self.driver[net] = (inst, pin)
                if cell is not None and cell.sequential:
                    register = inst.name.split('$')[0]
                    if 'Q' in inst.pins:
                        self.register_q[register] = (inst.pins['Q'], False)
                    elif 'Q_N' in inst.pins:
                        self.register_q[register] = (inst.pins['Q_N'], True)
                continue
            outputs = [(pin, net) for pin, net in inst.pins.items() if pin in cell.outputs]
            if not outputs:
                continue
            for pin, net in outputs:
                self.driver[net] = (inst, pin)
            self.combinational.append(inst)
        for port, direction in ports.items():
            if direction == 'input':
                self.sources.add(port)
        self.compiled = {}
        for name, cell in cells.items():
            self.compiled[name] = {
                pin: (compile(liberty_expression(function), name + '/' + pin, 'eval'),
                      IDENTIFIER.search(function) is None)
                for pin, function in cell.outputs.items()}
        self._order()

    def _order(self):
        loads = {}
        pending = {}
        ready = []
        for inst in self.combinational:
            cell = self.cells[inst.master]
            count = 0
            for pin in cell.inputs:
                net = inst.pins.get(pin)
                if net is None or net in self.sources or net not in self.driver:
                    continue
                count += 1
                loads.setdefault(net, []).append(inst)
            pending[id(inst)] = count
            if count == 0:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            cell = self.cells[inst.master]
            for pin in cell.outputs:
                net = inst.pins.get(pin)
                for load in loads.get(net, []):
                    pending[id(load)] -= 1
                    if pending[id(load)] == 0:
                        ready.append(load)
        if len(order) != len(self.combinational):
            raise RuntimeError('combinational loop: %d of %d gates ordered'
                               % (len(order), len(self.combinational)))
        self.order = order

    def run(self, fixed=None):
        """fixed: net name to value (an int of width bits); other sources are random."""
        fixed = fixed or {}
        values = {}
        for net in self.sources:
            values[net] = fixed[net] if net in fixed else self.rng.getrandbits(self.width)
        for name, value in fixed.items():
            values[name] = value
        mask = self.mask
        for inst in self.order:
            cell = self.cells[inst.master]
            scope = {pin: values.get(inst.pins.get(pin), 0) for pin in cell.inputs}
            for pin, (code, constant) in self.compiled[inst.master].items():
                net = inst.pins.get(pin)
                if net is None:
                    continue
                value = eval(code, {}, scope)
                if constant:
                    values[net] = mask if value else 0
                else:
                    values[net] = value & mask
        self.values = values
        return values

    def register(self, name):
        net, inverted = self.register_q[name]
        value = self.values[net]
        return value ^ self.mask if inverted else value

    def register_net(self, name):
        return self.register_q[name]
