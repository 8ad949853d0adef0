# ============================================================================
# netlist.py : structural Verilog reader for placed netlists
# ============================================================================

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
  | (?P<attribute>\(\*.*?\*\))
""", re.S | re.X)


def plain(name):
    return re.fullmatch(r'[A-Za-z_][\w$]*', name) is not None


# Escaped names keep their backslash unless they are plain identifiers, so a
# flattened name like "u_a.b[3]" never meets bit 3 of a vector "u_a.b".
def net_key(name, escaped):
    if escaped and not plain(name):
        return '\\' + name
    return name


def bit_key(name, index):
    return '%s[%d]' % (name, index)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value = int(text)
        return ['1' if (value >> index) & 1 else '0' for index in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace('_', '').lower()
    per_digit = {'b': 1, 'o': 3, 'h': 4, 'd': None}[base]
    if per_digit is None:
        value = int(digits)
        bits = ['1' if (value >> index) & 1 else '0' for index in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in 'xz?':
            bits += ['x'] * per_digit
        else:
            bits += list(format(int(digit, 16), '0%db' % per_digit))
    bits = bits[-width:] if len(bits) >= width else ['0'] * (width - len(bits)) + bits
    return ["1'b" + bit if bit in '01' else "1'bx" for bit in bits]


class Instance:
    __slots__ = ('name', 'master', 'pins')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [bit_key(name, index) for index in range(msb, lsb + step, step)]

    def all_port_bits(self):
        result = {}
        for name in self.port_order:
            for bit in self.port_bits(name):
                result[bit] = self.ports[name][0]
        return result


class Reader:
    def __init__(self, text, source):
        self.items = []
        end = 0
        for match in TOKEN.finditer(text):
            if match.start() != end:
                break
            end = match.end()
            kind = match.lastgroup
            if kind in ('space', 'attribute'):
                continue
            value = match.group(0)
            if kind == 'escaped':
                self.items.append(('name', value[1:], True))
            else:
                self.items.append((kind, value, False))
        if end != len(text):
            line = text.count('\n', 0, end) + 1
            raise NetlistError('%s:%d: unreadable text in the netlist' % (source, line))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ('end', None, False)

    def take(self, value=None):
        item = self.peek()
        if item[0] == 'end':
            raise NetlistError('%s: the netlist ends early' % self.source)
        if value is not None and item[1] != value:
            raise NetlistError('%s: expected %r, found %r near token %d' % (self.source, value, item[1], self.position))
        self.position += 1
        return item


def read_range(reader):
    if reader.peek()[1] != '[':
        return None, None
    reader.take('[')
    msb = int(reader.take()[1])
    reader.take(':')
    lsb = int(reader.take()[1])
    reader.take(']')
    return msb, lsb


def read_expression(reader, module):
    item = reader.peek()
    if item[1] == '{':
        reader.take('{')
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.peek()[1] == ',':
                reader.take(',')
                continue
            break
        reader.take('}')
        return bits
    if item[0] == 'number':
        reader.take()
        return constant_bits(item[1])
    if item[0] != 'name':
        raise NetlistError('%s: unexpected %r in a connection' % (reader.source, item[1]))
    reader.take()
    key = net_key(item[1], item[2])
    if reader.peek()[1] == '[':
        reader.take('[')
        high = int(reader.take()[1])
        low = high
        if reader.peek()[1] == ':':
            reader.take(':')
            low = int(reader.take()[1])
        reader.take(']')
        step = -1 if high >= low else 1
        return [bit_key(key, index) for index in range(high, low + step, step)]
    if key in module.vectors:
        msb, lsb = module.vectors[key]
        step = -1 if msb >= lsb else 1
        return [bit_key(key, index) for index in range(msb, lsb + step, step)]
    return [key]


def read_module(reader):
    reader.take('module')
    module = Module(net_key(reader.take()[1], True))
    if reader.peek()[1] == '(':
        reader.take('(')
        while reader.peek()[1] != ')':
            item = reader.take()
            if item[0] == 'name':
                module.port_order.append(net_key(item[1], item[2]))
        reader.take(')')
    reader.take(';')
    while True:
        item = reader.peek()
        word = item[1]
        if word == 'endmodule' and not item[2]:
            reader.take()
            return module
        if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1') and not item[2]:
            reader.take()
            msb, lsb = read_range(reader)
            while True:
                name_item = reader.take()
                name = net_key(name_item[1], name_item[2])
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if word in ('input', 'output', 'inout'):
                    module.ports[name] = (word, msb, lsb)
                if reader.peek()[1] == ',':
                    reader.take(',')
                    continue
                break
            reader.take(';')
            continue
        if word == 'assign' and not item[2]:
            reader.take()
            while True:
                left = read_expression(reader, module)
                reader.take('=')
                right = read_expression(reader, module)
                if len(right) > len(left):
                    right = right[-len(left):]
                elif len(right) < len(left):
                    right = ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
                if reader.peek()[1] == ',':
                    reader.take(',')
                    continue
                break
            reader.take(';')
            continue
        if item[0] != 'name':
            raise NetlistError('%s: unexpected %r in module %s' % (reader.source, word, module.name))
        master = net_key(reader.take()[1], item[2])
        if reader.peek()[1] == '#':
            reader.take('#')
            reader.take('(')
            depth = 1
            while depth:
                mark = reader.take()[1]
                depth += {'(': 1, ')': -1}.get(mark, 0)
        name_item = reader.take()
        instance = Instance(net_key(name_item[1], name_item[2]), master)
        reader.take('(')
        while reader.peek()[1] != ')':
            if reader.peek()[1] == ',':
                reader.take(',')
                continue
            reader.take('.')
            pin_item = reader.take()
            pin = net_key(pin_item[1], pin_item[2])
            reader.take('(')
            bits = [] if reader.peek()[1] == ')' else read_expression(reader, module)
            reader.take(')')
            instance.pins[pin] = bits
        reader.take(')')
        reader.take(';')
        if instance.name in module.instances:
            raise NetlistError('%s: instance %s appears twice' % (reader.source, instance.name))
        module.instances[instance.name] = instance


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    reader = Reader(text, path)
    modules = {}
    while reader.peek()[0] != 'end':
        item = reader.peek()
        if item[1] == 'module':
            module = read_module(reader)
            modules[module.name] = module
        else:
            raise NetlistError('%s: unexpected %r outside a module' % (path, item[1]))
    if not modules:
        raise NetlistError('%s: no module' % path)
    return modules


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def reference(name, module):
    if name.startswith("1'b"):
        return name
    if name.startswith('\\'):
        return name + ' '
    base, _, rest = name.partition('[')
    if rest and base in module.vectors:
        return name
    if plain(name):
        return name
    return '\\' + name + ' '


def write_module(handle, module, instances, pin_filter, master_name, module_name):
    handle.write('module %s (%s);\n' % (module_name, ', '.join(reference(name, module) for name in module.port_order)))
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = '' if msb is None else '[%d:%d] ' % (msb, lsb)
        handle.write(' %s %s%s;\n' % (direction, width, reference(name, module)))
    used = set()
    lines = []
    for instance in instances:
        pins = []
        for pin, bits in instance.pins.items():
            if not pin_filter(instance, pin):
                continue
            used.update(bits)
            if len(bits) == 1:
                pins.append('.%s(%s)' % (reference(pin, module), reference(bits[0], module)))
            else:
                pins.append('.%s({%s})' % (reference(pin, module), ', '.join(reference(bit, module) for bit in bits)))
        lines.append(' %s %s (%s);\n' % (master_name(instance), reference(instance.name, module), ', '.join(pins)))
    for left, right in module.assigns:
        used.update((left, right))
    vectors = set()
    for name in sorted(used):
        base, _, rest = name.partition('[')
        if name.startswith("1'b") or name in module.ports or (rest and base in module.ports):
            continue
        if rest and base in module.vectors and not name.startswith('\\'):
            vectors.add(base)
            continue
        handle.write(' wire %s;\n' % reference(name, module))
    for base in sorted(vectors):
        msb, lsb = module.vectors[base]
        handle.write(' wire [%d:%d] %s;\n' % (msb, lsb, reference(base, module)))
    handle.writelines(lines)
    for left, right in module.assigns:
        handle.write(' assign %s = %s;\n' % (reference(left, module), reference(right, module)))
    handle.write('endmodule\n')
