# ============================================================================
# liberty.py : Liberty cell reader and behavioural cell models
# ============================================================================

import fnmatch
import gzip
import itertools
import re


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Group syntax
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1].replace('\\\n', '')
    return token


def parse_group(text):
    stream = list(tokens(text))
    position = 0

    def statement():
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ':':
            value = unquote(stream[position + 1])
            position += 2
            if stream[position] == ';':
                position += 1
            return ('attr', name, value)
        if stream[position] != '(':
            raise LibertyError('unexpected token %r after %r' % (stream[position], name))
        position += 1
        args = []
        while stream[position] != ')':
            if stream[position] != ',':
                args.append(unquote(stream[position]))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == '{':
            position += 1
            group = Group(name, args)
            while stream[position] != '}':
                item = statement()
                if item[0] == 'attr':
                    group.attrs[item[1]] = item[2]
                elif item[0] == 'group':
                    group.groups.append(item[1])
                else:
                    group.attrs.setdefault(item[1], item[2])
            position += 1
            return ('group', group)
        if position < len(stream) and stream[position] == ';':
            position += 1
        return ('complex', name, args)

    item = statement()
    if item[0] != 'group':
        raise LibertyError('no group in text')
    return item[1]


BRACE = re.compile(r'[{}]')


def block_at(text, start):
    depth = 0
    index = text.index('{', start)
    while True:
        brace = BRACE.search(text, index)
        if brace is None:
            raise LibertyError('unbalanced braces')
        depth += 1 if brace.group(0) == '{' else -1
        index = brace.end()
        if depth == 0:
            return text[start:index]


def open_text(path):
    if path.endswith('.gz'):
        with gzip.open(path, 'rt') as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()^*&+|])")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError('cannot read function %r' % text)
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def primary():
        nonlocal index
        token = peek()
        if token is None:
            raise LibertyError('function %r ends early' % text)
        index += 1
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            if peek() != ')':
                raise LibertyError('function %r has an open parenthesis' % text)
            index += 1
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise LibertyError('unexpected %r in function %r' % (token, text))
        while peek() == "'":
            index += 1
            node = ('not', node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek() == '^':
            index += 1
            node = ('xor', [node, primary()])
        return node

    def conjunction():
        nonlocal index
        terms = [exclusive()]
        while True:
            token = peek()
            if token in ('*', '&'):
                index += 1
                terms.append(exclusive())
            elif token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token)):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def disjunction():
        nonlocal index
        terms = [conjunction()]
        while peek() in ('+', '|'):
            index += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('or', terms)

    node = disjunction()
    if index != len(items):
        raise LibertyError('trailing text in function %r' % text)
    return node


def function_inputs(node):
    if node[0] == 'var':
        return {node[1]}
    if node[0] == 'const':
        return set()
    if node[0] == 'not':
        return function_inputs(node[1])
    result = set()
    for term in node[1]:
        result |= function_inputs(term)
    return result


def evaluate(node, values):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return results[0] ^ results[1]


def verilog_expression(node):
    kind = node[0]
    if kind == 'var':
        return node[1]
    if kind == 'const':
        return "1'b%d" % node[1]
    if kind == 'not':
        return '~' + verilog_expression(node[1])
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(verilog_expression(term) for term in node[1]) + ')'


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

class Pin:
    def __init__(self, name, direction, function=None, msb=None, lsb=None, attrs=None):
        self.name = name
        self.direction = direction
        self.function = function
        self.msb = msb
        self.lsb = lsb
        self.attrs = attrs or {}

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return ['%s[%d]' % (self.name, index) for index in range(self.msb, self.lsb + step, step)]


class Cell:
    def __init__(self, name, group, types):
        self.name = name
        self.group = group
        self.pins = {}
        self.supplies = [pg_group.args[0] for pg_group in group.find('pg_pin')]
        for pin_group in group.find('pin'):
            self.add_pin(pin_group, pin_group.args[0])
        for bus_group in group.find('bus'):
            bus_type = bus_group.attr('bus_type')
            if bus_type not in types:
                raise LibertyError('%s: bus %s has unknown type %s' % (name, bus_group.args[0], bus_type))
            msb, lsb = types[bus_type]
            self.pins[bus_group.args[0]] = Pin(bus_group.args[0], bus_group.attr('direction'),
                                               msb=msb, lsb=lsb, attrs=bus_group.attrs)
        self.flops = group.find('ff')
        self.latches = group.find('latch')
        self.tables = group.find('statetable')

    def add_pin(self, pin_group, name):
        direction = pin_group.attr('direction')
        if direction == 'internal':
            return
        function = pin_group.attr('function') or pin_group.attr('state_function')
        self.pins[name] = Pin(name, direction, function, attrs=pin_group.attrs)

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == 'input']

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == 'output']

    def is_sequential(self):
        return bool(self.flops or self.latches or self.tables)

    def pin_bits(self):
        result = {}
        for pin in self.pins.values():
            for bit in pin.bits():
                result[bit] = pin.direction
        for name in self.supplies:
            result[name] = 'supply'
        return result

    # Single-input cells whose output follows the input or its complement
    def buffer_sense(self):
        if self.is_sequential() or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        output = self.outputs()[0]
        if output.function is None or source.msb is not None or output.msb is not None:
            return None
        node = parse_function(output.function)
        if function_inputs(node) != {source.name}:
            return None
        low = evaluate(node, {source.name: 0})
        high = evaluate(node, {source.name: 1})
        if (low, high) == (0, 1):
            return (source.name, output.name, 0)
        if (low, high) == (1, 0):
            return (source.name, output.name, 1)
        return None

    # Scan flop: clock pin, and the inversion from SI to the output with SE high
    def scan_flop(self):
        if len(self.flops) != 1 or self.latches or self.tables:
            return None
        if 'SI' not in self.pins or 'SE' not in self.pins:
            return None
        flop = self.flops[0]
        state, complement = flop.args[0], flop.args[1]
        clock = parse_function(flop.attr('clocked_on'))
        if clock[0] != 'var':
            return None
        next_state = parse_function(flop.attr('next_state'))
        names = function_inputs(next_state)
        outputs = [pin for pin in self.outputs() if pin.function]
        if len(outputs) != 1:
            return None
        output_node = parse_function(outputs[0].function)
        if function_inputs(output_node) - {state, complement}:
            return None
        sense = None
        for combination in range(1 << len(names)):
            values = {name: (combination >> index) & 1 for index, name in enumerate(sorted(names))}
            if values.get('SE', 0) != 1:
                continue
            stored = evaluate(next_state, values)
            seen = evaluate(output_node, {state: stored, complement: 1 - stored})
            this = seen ^ values.get('SI', 0)
            if sense is not None and this != sense:
                return None
            sense = this
        if sense is None:
            return None
        return {'clock': clock[1], 'data_in': 'SI', 'enable': 'SE', 'output': outputs[0].name, 'invert': sense,
                'functional': sorted(names - {'SI', 'SE'})}

    # Clock gate: the clock input and the gated output
    def clock_gate(self):
        if not self.group.attr('clock_gating_integrated_cell'):
            return None
        clock = [pin.name for pin in self.pins.values() if pin.attrs.get('clock_gate_clock_pin') == 'true']
        output = [pin.name for pin in self.pins.values() if pin.attrs.get('clock_gate_out_pin') == 'true']
        enable = [pin.name for pin in self.pins.values() if pin.attrs.get('clock_gate_enable_pin') == 'true']
        if len(clock) != 1 or len(output) != 1:
            return None
        return (clock[0], output[0], enable)


def read_cells(paths, names):
    wanted = set(names)
    cells = {}
    for path in paths:
        if not wanted:
            break
        text = open_text(path)
        types = {}
        for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            group = parse_group(block_at(text, match.start()))
            width = group.attr('bit_width')
            msb = group.attr('bit_from')
            lsb = group.attr('bit_to')
            if msb is None or lsb is None:
                if width is None:
                    continue
                msb, lsb = int(width) - 1, 0
            types[group.args[0]] = (int(msb), int(lsb))
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted:
                continue
            cells[name] = Cell(name, parse_group(block_at(text, match.start())), types)
            wanted.discard(name)
    return cells


# ----------------------------------------------------------------------------
# Verilog models
# ----------------------------------------------------------------------------

# Every table below holds each 0/1/x row. An x input that cannot change the
# result leaves it known, as in the cell, so no model is more pessimistic
# than the cell it stands for.
LEVELS = '01x'


def resolve(levels, compute):
    choices = [(0, 1) if level == 'x' else (int(level),) for level in levels]
    seen = {compute(pick) for pick in itertools.product(*choices)}
    return str(seen.pop()) if len(seen) == 1 else 'x'


def primitive_lines(name, output, inputs, rows, sequential=False):
    lines = [
        'primitive %s (%s, %s);' % (name, output, ', '.join(inputs)),
        '  output %s;' % output,
        '  input %s;' % ', '.join(inputs),
    ]
    if sequential:
        lines.append('  reg %s;' % output)
    lines.append('  table')
    lines += ['    %s;' % row for row in rows]
    lines += ['  endtable', 'endprimitive', '']
    return lines


def port_lines(cell):
    lines = []
    for pin in cell.pins.values():
        width = '' if pin.msb is None else '[%d:%d] ' % (pin.msb, pin.lsb)
        lines.append('  %s %s%s;' % (pin.direction, width, pin.name))
    lines += ['  input %s;' % name for name in cell.supplies]
    return lines


def scalar_inputs(cell):
    return [pin.name for pin in cell.inputs() if pin.msb is None]


# Output that depends on inputs alone
def combinational(cell, pin):
    node = parse_function(pin.function)
    inputs = scalar_inputs(cell)
    if not function_inputs(node) or not function_inputs(node) <= set(inputs) or len(inputs) > 8:
        return None
    rows = []
    for levels in itertools.product(LEVELS, repeat=len(inputs)):
        result = resolve(levels, lambda pick: evaluate(node, dict(zip(inputs, pick))))
        rows.append('%s : %s' % (' '.join(levels), result))
    name = '%s_%s_table' % (cell.name, pin.name)
    instance = '  %s %s_lookup (%s, %s);' % (name, pin.name, pin.name, ', '.join(inputs))
    return primitive_lines(name, pin.name, inputs, rows), [instance]


# Edge-triggered flop without asynchronous pins: its state as a primitive.
# The state changes 1 ps after the edge, so clock buffers, which add delta
# cycles and no time, cannot race the shift path.
def edge_flop(cell, flop):
    if flop.attr('clear') or flop.attr('preset'):
        return None
    trigger = parse_function(flop.attr('clocked_on'))
    if trigger[0] == 'var':
        clock, capture = trigger[1], ('01', '0x', 'x1')
    elif trigger[0] == 'not' and trigger[1][0] == 'var':
        clock, capture = trigger[1][1], ('10', '1x', 'x0')
    else:
        return None
    node = parse_function(flop.attr('next_state'))
    inputs = sorted(function_inputs(node) - {clock})
    if clock not in scalar_inputs(cell) or not set(inputs) <= set(scalar_inputs(cell)) or len(inputs) > 6:
        return None
    state, complement = flop.args[0], flop.args[1]
    hold = '?' + ' ?' * len(inputs)
    rows = []
    for levels in itertools.product(LEVELS, repeat=len(inputs)):
        following = resolve(levels, lambda pick: evaluate(node, dict(zip(inputs, pick))))
        data = ' '.join(levels)
        rows.append('(%s) %s : ? : %s' % (capture[0], data, following))
        for edge in capture[1:]:
            for current in LEVELS:
                rows.append('(%s) %s : %s : %s' % (edge, data, current, current if current == following else 'x'))
    others = [edge for edge in ('01', '0x', 'x1', '10', '1x', 'x0') if edge not in capture]
    for edge in others:
        rows.append('(%s) %s : ? : -' % (edge, hold[2:]) if inputs else '(%s) : ? : -' % edge)
    for index in range(len(inputs)):
        marks = ['?'] * len(inputs)
        marks[index] = '*'
        rows.append('? %s : ? : -' % ' '.join(marks))
    name = '%s_%s_state' % (cell.name, state)
    lines = ['  wire %s;' % state]
    if uses(cell, complement):
        lines.append('  wire %s = ~%s;' % (complement, state))
    lines.append('  %s #1 %s_store (%s, %s);' % (name, state, state, ', '.join([clock] + inputs)))
    return primitive_lines(name, state, [clock] + inputs, rows, sequential=True), lines


# Level-sensitive state table, as in a clock gate's latch
def state_table(cell, table):
    inputs = table.args[0].split()
    nodes = table.args[1].split()
    if len(nodes) != 1:
        raise LibertyError('%s: statetable with %d nodes' % (cell.name, len(nodes)))
    node = nodes[0]
    entries = []
    for row in table.attr('table').split(','):
        fields = [field.split() for field in row.replace('\\', ' ').split(':')]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise LibertyError('%s: cannot read statetable row %r' % (cell.name, row))
        levels, current, following = fields[0], fields[1][0], fields[2][0]
        if any(value not in ('L', 'H', '-') for value in levels + [current]):
            raise LibertyError('%s: statetable row %r is not level-sensitive' % (cell.name, row))
        if following not in ('L', 'H', 'N', 'X'):
            raise LibertyError('%s: statetable row %r has an unknown next state' % (cell.name, row))
        entries.append((levels, current, following))

    def lookup(pick):
        values, state = pick[:-1], pick[-1]
        for levels, current, following in entries:
            if all(level == '-' or int(level == 'H') == value for level, value in zip(levels, values)) and \
                    (current == '-' or int(current == 'H') == state):
                return {'L': 0, 'H': 1, 'N': state, 'X': None}[following]
        return None

    rows = []
    for levels in itertools.product(LEVELS, repeat=len(inputs)):
        for current in LEVELS:
            result = resolve(levels + (current,), lookup)
            rows.append('%s : %s : %s' % (' '.join(levels), current, 'x' if result == 'None' else result))
    name = '%s_%s_state' % (cell.name, node)
    lines = ['  wire %s;' % node, '  %s %s_store (%s, %s);' % (name, node, node, ', '.join(inputs))]
    return primitive_lines(name, node, inputs, rows, sequential=True), lines


def uses(cell, name):
    for pin in cell.outputs():
        if pin.function and name in function_inputs(parse_function(pin.function)):
            return True
    return False


# Flops with asynchronous pins, and latches, as processes
def process_flop(cell, flop, latch):
    state, complement = flop.args[0], flop.args[1]
    clear = flop.attr('clear')
    preset = flop.attr('preset')
    enable = verilog_expression(parse_function(flop.attr('enable' if latch else 'clocked_on')))
    data = verilog_expression(parse_function(flop.attr('data_in' if latch else 'next_state')))
    clear_value = verilog_expression(parse_function(clear)) if clear else "1'b0"
    preset_value = verilog_expression(parse_function(preset)) if preset else "1'b0"
    both = {'L': "1'b0", 'H': "1'b1"}
    first = both.get(flop.attr('clear_preset_var1'), "1'bx")
    second = both.get(flop.attr('clear_preset_var2'), "1'bx")
    lines = [
        '  reg %s;' % state,
        '  reg %s;' % complement,
        '  wire %s_enable = %s;' % (state, enable),
        '  wire %s_clear = %s;' % (state, clear_value),
        '  wire %s_preset = %s;' % (state, preset_value),
        '  wire %s_next = %s;' % (state, data),
        '',
    ]
    if latch:
        lines += [
            '  always @(%s_enable or %s_next)' % (state, state),
            "    if (%s_enable !== 1'b0 && %s_clear !== 1'b1 && %s_preset !== 1'b1) begin" % (state, state, state),
            "      %s <= #1 %s_enable === 1'b1 ? %s_next : 1'bx;" % (state, state, state),
            "      %s <= #1 %s_enable === 1'b1 ? ~%s_next : 1'bx;" % (complement, state, state),
            '    end',
        ]
    else:
        lines += [
            '  always @(posedge %s_enable)' % state,
            "    if (%s_clear !== 1'b1 && %s_preset !== 1'b1) begin" % (state, state),
            '      %s <= #1 %s_next;' % (state, state),
            '      %s <= #1 ~%s_next;' % (complement, state),
            '    end',
        ]
    lines += [
        '',
        '  always @(%s_clear or %s_preset)' % (state, state),
        "    if (%s_clear === 1'b1 && %s_preset === 1'b1) begin" % (state, state),
        '      %s <= #1 %s;' % (state, first),
        '      %s <= #1 %s;' % (complement, second),
        "    end else if (%s_clear === 1'b1) begin" % state,
        "      %s <= #1 1'b0;" % state,
        "      %s <= #1 1'b1;" % complement,
        "    end else if (%s_preset === 1'b1) begin" % state,
        "      %s <= #1 1'b1;" % state,
        "      %s <= #1 1'b0;" % complement,
        '    end',
    ]
    return lines


def model(cell, blackbox=False):
    head = []
    body = port_lines(cell)
    if not blackbox:
        for flop in cell.flops:
            made = edge_flop(cell, flop)
            body.append('')
            if made:
                head += made[0]
                body += made[1]
            else:
                body += process_flop(cell, flop, latch=False)
        for latch in cell.latches:
            body.append('')
            body += process_flop(cell, latch, latch=True)
        for table in cell.tables:
            made = state_table(cell, table)
            head += made[0]
            body += [''] + made[1]
        if cell.outputs():
            body.append('')
        for pin in cell.outputs():
            if pin.function is None or pin.msb is not None:
                raise LibertyError('%s: output %s has no function' % (cell.name, pin.name))
            made = combinational(cell, pin)
            if made:
                head += made[0]
                body += made[1]
            else:
                body.append('  assign %s = %s;' % (pin.name, verilog_expression(parse_function(pin.function))))
    names = list(cell.pins) + cell.supplies
    lines = head + ['module %s (%s);' % (cell.name, ', '.join(names))] + body + ['endmodule']
    return '\n'.join(lines)


def write_models(path, cells, blackboxes, physical):
    parts = [
        '// ' + '=' * 76,
        '// %s : cell models made from Liberty by liberty.py' % path.split('/')[-1],
        '// ' + '=' * 76,
        '',
        '`timescale 1ps/1ps',
    ]
    for name in sorted(cells):
        blackbox = any(fnmatch.fnmatchcase(name, pattern) for pattern in blackboxes)
        parts.append('')
        parts.append(model(cells[name], blackbox))
    for name in sorted(physical):
        parts.append('')
        parts.append('module %s;' % name)
        parts.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(parts) + '\n')
