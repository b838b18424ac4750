#!/usr/bin/env python3
# ===========================================================================
# cones.py   Changed registers and their fan-in cones
# ===========================================================================
"""Compare two synthesized netlists of the chip top register by register and
write the fan-in cones that the new one needs as a Tcl patch for the routed
database.

A register has changed when it is new, or when its cell, the leaves of its
data cone, or the root of its clock or reset differ from the old netlist.
The leaves are register and macro outputs, pads, ports and constants, so
two syntheses of an unchanged function give the same leaves whatever ABC
made of the gates between them."""

import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(paths):
    """Cell name -> (output pins, combinational)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth > 0:
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = set()
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 400]
                if re.search(r'direction\s*:\s*"?output', tail.split('pin (')[0].split('pin(')[0]):
                    outputs.add(pin.group(2))
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            has_function = bool(re.search(r'\bfunction\s*:', body))
            cells[name] = (outputs, has_function and not sequential)
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

CONTROL_PINS = ('CLK', 'RESET_B', 'SET_B')
AUTOMATIC = re.compile(r'^_\d+_$')
TOKEN = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        module = re.search(r'\bmodule\s+orbit_das\b(.*?)\bendmodule', text, re.S).group(1)
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        statements = module.split(';')
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r'^(wire|input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$', statement)
            if declaration:
                kind, _, msb, lsb, name = declaration.groups()
                name = name.lstrip('\\')
                self.widths[name] = (int(msb), int(lsb)) if msb is not None else None
                if kind == 'input':
                    self.inputs.update(self.bits(name))
                elif kind == 'output':
                    self.outputs.update(self.bits(name))
                continue
            assign = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
            if assign:
                left = self.expand(assign.group(1))
                right = self.expand(assign.group(2))
                for a, b in zip(left, right):
                    self.aliases[a] = b
                continue
            instance = re.match(r'^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', statement, re.S)
            if instance and instance.group(1) not in ('module', 'wire', 'input', 'output', 'assign'):
                cell_type, name, body = instance.groups()
                pins = {}
                for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
                    bits = self.expand(pin.group(2))
                    if len(bits) == 1:
                        pins[pin.group(1)] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins['%s[%d]' % (pin.group(1), len(bits) - 1 - offset)] = bit
                self.cells[name.lstrip('\\')] = (cell_type, pins)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            expression = expression[1:expression.rindex('}')]
        result = []
        for token in TOKEN.findall(expression):
            token = token.strip()
            constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
                result += ['const:%d' % ((value >> i) & 1) for i in range(width - 1, -1, -1)]
                continue
            select = re.match(r'^\\?(\S+?)\s*\[(\d+)\]$', token)
            if token.startswith('\\'):
                name = token[1:].strip()
                bit = re.match(r'^(\S+)\s+\[(\d+)\]$', token[1:].strip())
                if bit and bit.group(1) in self.widths and self.widths[bit.group(1)] is not None:
                    result.append('%s[%s]' % bit.groups())
                elif name in self.widths:
                    result += self.bits(name)
                else:
                    result.append(name)
            elif select and select.group(1) in self.widths:
                result.append('%s[%s]' % select.groups())
            else:
                result += self.bits(token)
        return result


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------


class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        for name, (cell_type, pins) in netlist.cells.items():
            outputs = library.get(cell_type, (set(), False))[0]
            for pin, net in pins.items():
                if pin in outputs or re.sub(r'\[\d+\]$', '', pin) in outputs:
                    self.driver[net] = (name, pin)
        self.leaves = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def combinational(self, name):
        cell_type = self.netlist.cells[name][0]
        if cell_type.startswith('sg13g2_IOPad'):
            return False
        return self.library.get(cell_type, (set(), False))[1]

    def source(self, net):
        """Leaf name of a net: a cell output, a port or a constant. A cell
        that synthesis named by number is named by its output net, which
        keeps its name from one synthesis to the next."""
        net = self.resolve(net)
        if net.startswith('const:'):
            return net
        if net in self.driver:
            name, pin = self.driver[net]
            cell_type = self.netlist.cells[name][0]
            if cell_type.startswith('sg13g2_tiehi'):
                return 'const:1'
            if cell_type.startswith('sg13g2_tielo'):
                return 'const:0'
            if AUTOMATIC.match(name):
                return 'net:' + net
            return '%s/%s' % (name, pin)
        if net in self.netlist.inputs:
            return 'port:' + net
        return 'open:' + net

    def cone(self, net, cells):
        """Leaves of a net's cone; the cone's cells are added to cells."""
        net = self.resolve(net)
        if net in self.leaves:
            if cells is not None:
                self.collect(net, cells)
            return self.leaves[net]
        stack = [net]
        order = []
        visiting = set()
        while stack:
            current = stack.pop()
            if current in self.leaves or current in visiting:
                continue
            driver = self.driver.get(current)
            if driver is None or not self.combinational(driver[0]):
                self.leaves[current] = frozenset([self.source(current)])
                continue
            visiting.add(current)
            order.append(current)
            name = driver[0]
            cell_type, pins = self.netlist.cells[name]
            outputs = self.library[cell_type][0]
            for pin, input_net in pins.items():
                if pin not in outputs:
                    stack.append(self.resolve(input_net))
        for current in reversed(order):
            name = self.driver[current][0]
            cell_type, pins = self.netlist.cells[name]
            outputs = self.library[cell_type][0]
            result = set()
            for pin, input_net in pins.items():
                if pin not in outputs:
                    input_net = self.resolve(input_net)
                    if input_net in self.leaves:
                        result |= self.leaves[input_net]
                    else:
                        result |= self.cone(input_net, None)
            self.leaves[current] = frozenset(result)
        if cells is not None:
            self.collect(net, cells)
        return self.leaves[net]

    def collect(self, net, cells):
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None or not self.combinational(driver[0]) or driver[0] in cells:
                continue
            cells.add(driver[0])
            cell_type, pins = self.netlist.cells[driver[0]]
            for pin, input_net in pins.items():
                if pin not in self.library[cell_type][0]:
                    stack.append(self.resolve(input_net))


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--force', action='append', default=[],
                        help='register name pattern taken as changed whatever its leaves')
    parser.add_argument('--keep', action='append', default=[],
                        help='register name pattern taken as unchanged whatever its data cone leaves, '
                             'where synthesis drew an unchanged function from other leaves; the '
                             'equivalence check of the sign-off proves it')
    parser.add_argument('--beside', action='append', default=[],
                        help='NEW=OLD: a new register whose name matches the pattern NEW and that has no '
                             'register of its bus in the old netlist stands beside the first old '
                             'register whose name matches the pattern OLD')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Graph(Netlist(arguments.old), library)
    new = Graph(Netlist(arguments.new), library)

    def registers(graph):
        found = {}
        for name, (cell_type, pins) in graph.netlist.cells.items():
            if cell_type in library and not library[cell_type][1] and 'D' in pins and 'CLK' in pins \
                    and not cell_type.startswith('sg13g2_IOPad'):
                found[name] = (cell_type, pins)
        return found

    # Registers that synthesis named by number are matched by their output
    def keyed(graph):
        result = {}
        for name, (cell_type, pins) in registers(graph).items():
            key = name
            if AUTOMATIC.match(name):
                key = 'net:' + graph.resolve(pins['Q'])
            result[key] = (name, cell_type, pins)
        return result

    old_keyed = keyed(old)
    new_keyed = keyed(new)

    # A register that synthesis had merged with another, and that the patch
    # splits off, keeps the old cell under its own name where other cones
    # read the old cell in its place. The old cell then keeps its data cone
    # and its loads, and only the other register is new.
    votes = defaultdict(lambda: defaultdict(int))
    for key, (name, cell_type, pins) in new_keyed.items():
        if key not in old_keyed:
            continue
        new_leaves = new.cone(pins['D'], None)
        old_leaves = old.cone(old_keyed[key][2]['D'], None)
        gained = new_leaves - old_leaves
        lost = old_leaves - new_leaves
        if len(gained) == 1 and len(lost) == 1:
            votes[next(iter(gained))][next(iter(lost))] += 1
    renames = []
    for key, (name, cell_type, pins) in sorted(new_keyed.items()):
        if key in old_keyed:
            continue
        ballot = votes.get('%s/Q' % name, {})
        if not ballot:
            continue
        leaf, count = max(ballot.items(), key=lambda item: item[1])
        other = leaf.rsplit('/', 1)[0]
        if other in old.netlist.cells and old.netlist.cells[other][0] == cell_type:
            renames.append((other, name, new.resolve(pins['Q'])))
    for other, name, _ in renames:
        old.netlist.cells[name] = old.netlist.cells.pop(other)
        for net, (driver, pin) in list(old.driver.items()):
            if driver == other:
                old.driver[net] = (name, pin)
    if renames:
        old.leaves = {}
        old_keyed = keyed(old)

    old_registers = {key: (t, p) for key, (n, t, p) in old_keyed.items()}
    new_registers = {key: (t, p) for key, (n, t, p) in new_keyed.items()}
    unknown = sorted({t for t, _ in new.netlist.cells.values() if t not in library})
    if unknown:
        sys.exit('cones: no Liberty for %s' % ' '.join(unknown))

    changed = []
    reasons = {}
    for name, (cell_type, pins) in sorted(new_registers.items()):
        if name not in old_registers:
            reasons[name] = 'new register'
        else:
            old_type, old_pins = old_registers[name]
            why = []
            if old_type != cell_type:
                why.append('cell %s was %s' % (cell_type, old_type))
            if new.cone(pins['D'], None) != old.cone(old_pins['D'], None) \
                    and not any(re.fullmatch(pattern, name) for pattern in arguments.keep):
                why.append('data cone leaves differ')
            for pin in CONTROL_PINS:
                if (pin in pins) != (pin in old_pins):
                    why.append('%s pin differs' % pin)
                elif pin in pins and new.cone(pins[pin], None) != old.cone(old_pins[pin], None):
                    why.append('%s cone leaves differ' % pin)
            if any(re.fullmatch(pattern, name) for pattern in arguments.force) and not why:
                why.append('named as changed')
            if not why:
                continue
            reasons[name] = '; '.join(why)
        changed.append(name)
    removed = sorted(set(old_registers) - set(new_registers))

    # Inputs of macros, pads and latches are compared the same way
    register_names = {name for name, _, _ in new_keyed.values()}
    changed_pins = []
    for name, (cell_type, pins) in sorted(new.netlist.cells.items()):
        if name in register_names or new.combinational(name) or name not in old.netlist.cells:
            continue
        outputs = library[cell_type][0]
        old_pins = old.netlist.cells[name][1]
        for pin, net in sorted(pins.items()):
            if pin in outputs or re.sub(r'\[\d+\]$', '', pin) in outputs or pin not in old_pins:
                continue
            if new.cone(net, None) != old.cone(old_pins[pin], None):
                changed_pins.append((name, pin))

    cells = set()
    for name, pin in changed_pins:
        new.cone(new.netlist.cells[name][1][pin], cells)
    for key in changed:
        pins = new_registers[key][1]
        if key not in old_registers or new.cone(pins['D'], None) != old.cone(old_registers[key][1]['D'], None):
            new.cone(pins['D'], cells)

    # A control pin takes the net of an unchanged register that has the same
    # one. Where no register has it (a reset that the patch adds), the cone
    # that makes the net is copied like a data cone.
    def control_siblings(key, name, pin, net):
        target = new.resolve(net)
        siblings = sorted(old_keyed[other][0] for other, (_, other_pins) in new_registers.items()
                          if other in old_registers and other not in changed
                          and pin in other_pins and new.resolve(other_pins[pin]) == target)
        # Registers of the same unit first, since they stand nearby
        unit = name.split('.')[0]
        near = [other for other in siblings if other.split('.')[0] == unit]
        return (near or siblings)[:64]

    def register_name(key):
        return old_keyed[key][0] if key in old_keyed else new_keyed[key][0]

    for key in changed:
        pins = new_registers[key][1]
        old_pins = old_registers[key][1] if key in old_registers else {}
        for pin in CONTROL_PINS:
            if pin not in pins:
                continue
            if old_pins and pin in old_pins and new.cone(pins[pin], None) == old.cone(old_pins[pin], None):
                continue
            if not control_siblings(key, register_name(key), pin, pins[pin]):
                new.cone(pins[pin], cells)

    # Nets inside the cone are new; every other net is a leaf named by its
    # driver in the new netlist, which the database also has.
    # The database has the old netlist's names, so a leaf is named as the
    # old netlist names it, unless the patch adds it.
    old_sources = {}
    for net in old.driver:
        old_sources.setdefault(old.source(net), '%s/%s' % old.driver[net])

    def leaf(source):
        if source.startswith('const:') or source.startswith('port:'):
            return source
        if source in old_sources:
            return old_sources[source]
        if source.startswith('net:'):
            net = source[4:]
            name, pin = new.driver[net]
            return '%s/%s' % (name, pin)
        return source

    def reference(net):
        net = new.resolve(net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] in cells:
            return 'n:' + net
        return 'l:' + leaf(new.source(net))

    with open(arguments.patch, 'w') as handle:
        handle.write('# Generated by eco/cones.py from %s and %s\n' % (arguments.old, arguments.new))
        handle.write('set eco_renames {\n')
        for other, name, net in renames:
            handle.write('  {%s %s %s}\n' % (tcl_word(other), tcl_word(name), tcl_word(net)))
        handle.write('}\n')
        handle.write('set eco_registers {\n')
        for key in changed:
            cell_type, pins = new_registers[key]
            name = old_keyed[key][0] if key in old_keyed else new_keyed[key][0]
            state = 'new' if key not in old_registers else 'changed'
            beside = name
            chosen_beside = False
            if state == 'new':
                partners = [old_name for old_name, new_name, _ in renames if old_name == name]
                pattern = re.escape(re.sub(r'\[\d+\]', '[0]', name)).replace(r'\[0\]', r'\[\d+\]')
                neighbours = sorted(old_keyed[other][0] for other in old_registers
                                    if re.fullmatch(pattern, old_keyed[other][0]))
                chosen = sorted(old_keyed[other][0] for entry in arguments.beside
                                if re.fullmatch(entry.split('=', 1)[0], name)
                                for other in old_registers
                                if re.fullmatch(entry.split('=', 1)[1], old_keyed[other][0]))
                if partners:
                    beside = [new_name for old_name, new_name, _ in renames if old_name == name][0]
                elif neighbours:
                    beside = neighbours[0]
                elif chosen:
                    beside = chosen[0]
                    chosen_beside = True
                else:
                    sys.exit('cones: no register beside which %s can stand' % name)
            connections = []
            old_pins = old_registers[key][1] if key in old_registers else {}
            for pin, net in sorted(pins.items()):
                if pin == 'D':
                    if not old_pins or new.cone(net, None) != old.cone(old_pins['D'], None):
                        connections += [pin, reference(net)]
                elif pin in CONTROL_PINS:
                    leaves = new.cone(net, None)
                    if not old_pins or pin not in old_pins or leaves != old.cone(old_pins[pin], None):
                        siblings = control_siblings(key, name, pin, net)
                        # A register placed beside a named one may hang on
                        # its clock leaf, which the patch keeps even where it
                        # changes that register's other pins.
                        if chosen_beside and pin == 'CLK' and beside in new_registers and beside in old_registers \
                                and new.resolve(new_registers[beside][1].get('CLK', '')) == new.resolve(net) \
                                and new.cone(net, None) == old.cone(old_registers[beside][1]['CLK'], None):
                            siblings = [beside] + [other for other in siblings if other != beside]
                        if siblings:
                            connections += [pin, 's:' + ' '.join(siblings)]
                        else:
                            connections += [pin, reference(net)]
                elif pin in library[cell_type][0]:
                    connections += [pin, 'q:' + new.resolve(net)]
            handle.write('  {%s %s %s %s {%s}}\n' % (tcl_word(name), cell_type, state, tcl_word(beside),
                                                     ' '.join(tcl_word(c) for c in connections)))
        handle.write('}\n')
        handle.write('set eco_pins {\n')
        for name, pin in changed_pins:
            handle.write('  {%s %s %s}\n' % (tcl_word(name), tcl_word(pin),
                                             tcl_word(reference(new.netlist.cells[name][1][pin]))))
        handle.write('}\n')
        handle.write('set eco_cells {\n')
        for name in sorted(cells):
            cell_type, pins = new.netlist.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in library[cell_type][0]:
                    connections += [pin, 'n:' + new.resolve(net)]
                else:
                    connections += [pin, reference(net)]
            handle.write('  {%s %s {%s}}\n' % (tcl_word(name), cell_type,
                                              ' '.join(tcl_word(c) for c in connections)))
        handle.write('}\n')

    # Cells of the released cones that the new ones replace, a bound on
    # what the patch leaves dead
    old_cells = set()
    for key in changed:
        if key in old_registers:
            old_pins = old_registers[key][1]
            new_pins = new_registers[key][1]
            if new.cone(new_pins['D'], None) != old.cone(old_pins['D'], None):
                old.cone(old_pins['D'], old_cells)

    leaves = set()
    for key in changed:
        leaves |= new.cone(new_registers[key][1]['D'], None)
    with open(arguments.summary, 'w') as handle:
        handle.write('changed registers %d\n' % len(changed))
        handle.write('new registers %d\n' % sum(1 for n in changed if n not in old_registers))
        handle.write('removed registers %d\n' % len(removed))
        handle.write('changed macro, pad and latch pins %d\n' % len(changed_pins))
        for other, name, _ in renames:
            handle.write('renamed %s to %s\n' % (other, name))
        handle.write('cone cells %d\n' % len(cells))
        handle.write('replaced cone cells %d\n' % len(old_cells))
        handle.write('cone leaves %d\n' % len(leaves))
        for name in changed:
            handle.write('register %s: %s\n' % (name, reasons[name]))
        for name in removed:
            handle.write('removed %s\n' % name)
        for name, pin in changed_pins:
            handle.write('pin %s/%s: cone leaves differ\n' % (name, pin))
        types = defaultdict(int)
        for name in cells:
            types[new.netlist.cells[name][0]] += 1
        for cell_type, count in sorted(types.items()):
            handle.write('cell %-28s %d\n' % (cell_type, count))
    if removed:
        sys.exit('cones: registers removed by the patch: %s' % ' '.join(removed))
    opens = sorted(leaf for leaf in leaves if leaf.startswith('open:'))
    if opens:
        sys.exit('cones: cone leaves with no driver: %s' % ' '.join(opens[:10]))


if __name__ == '__main__':
    main()
