#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace and shift simulation
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty
import netlist


class ScanError(Exception):
    pass


def index_ranges(text):
    result = []
    for part in text.split(','):
        if '-' in part:
            first, last = part.split('-')
            result += list(range(int(first), int(last) + 1))
        else:
            result.append(int(part))
    return result


def vector_bit(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.problems = []
        self.directions = {}
        self.connections = {}
        for module in modules.values():
            self.connect(module)

    def pin_directions(self, master):
        if master not in self.directions:
            if master in self.modules:
                self.directions[master] = self.modules[master].all_port_bits()
            elif master in self.cells:
                self.directions[master] = self.cells[master].pin_bits()
            else:
                self.directions[master] = {}
        return self.directions[master]

    def pin_nets(self, instance):
        if id(instance) not in self.connections:
            self.connections[id(instance)] = self.map_pins(instance)
        return self.connections[id(instance)]

    def map_pins(self, instance):
        directions = self.pin_directions(instance.master)
        result = {}
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            if pin in directions:
                names = [pin]
            else:
                names = [name for name in directions if vector_bit(name)[0] == pin]
                names.sort(key=lambda name: -vector_bit(name)[1])
                if self.master_range_reversed(instance.master, pin):
                    names.reverse()
            if len(names) != len(bits):
                raise ScanError('%s (%s): pin %s takes %d bits, %d connected'
                                % (instance.name, instance.master, pin, len(names), len(bits)))
            for name, net in zip(names, bits):
                result[name] = (net, directions[name])
        return result

    def master_range_reversed(self, master, pin):
        if master in self.modules:
            _, msb, lsb = self.modules[master].ports[pin]
        else:
            found = self.cells[master].pins[pin]
            msb, lsb = found.msb, found.lsb
        return msb is not None and msb < lsb

    def connect(self, module):
        drivers = {}
        for bit, direction in module.all_port_bits().items():
            if direction in ('input', 'inout'):
                drivers.setdefault(bit, []).append(('port', bit))
        for left, right in module.assigns:
            drivers.setdefault(left, []).append(('assign', right))
        for instance in module.instances.values():
            for pin, (net, direction) in self.pin_nets(instance).items():
                if direction in ('output', 'inout'):
                    drivers.setdefault(net, []).append(('pin', instance.name, pin))
        for net, found in drivers.items():
            if len(found) > 1 and not net.startswith("1'b"):
                self.problems.append('%s: net %s has %d drivers' % (module.name, net, len(found)))
        self.drivers[module.name] = {net: found[0] for net, found in drivers.items()}

    def net_of(self, module, instance_name, pin):
        instance = self.modules[module].instances[instance_name]
        nets = self.pin_nets(instance)
        if pin not in nets:
            raise ScanError('%s.%s (%s) has no connection on pin %s'
                            % (module, instance_name, instance.master, pin))
        return nets[pin][0]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, design):
        self.design = design
        self.partition_paths = {}
        self.clock_roots = {}

    def cell_role(self, master):
        cell = self.design.cells.get(master)
        if cell is None:
            return None
        if not hasattr(cell, 'role'):
            cell.role = ('buffer', cell.buffer_sense()) if cell.buffer_sense() else None
            if cell.role is None and cell.scan_flop():
                cell.role = ('flop', cell.scan_flop())
            if cell.role is None and cell.clock_gate():
                cell.role = ('gate', cell.clock_gate())
        return cell.role

    # Backward from a net to an input port: the stages in shift order
    def walk_back(self, module, net, where):
        stages = []
        seen = set()
        while True:
            if net in seen:
                raise ScanError('%s: the chain loops back on net %s' % (where, net))
            seen.add(net)
            if net.startswith("1'b"):
                raise ScanError('%s: the chain is tied to %s' % (where, net))
            driver = self.design.drivers[module].get(net)
            if driver is None:
                raise ScanError('%s: net %s has no driver' % (where, net))
            if driver[0] == 'port':
                stages.reverse()
                return driver[1], stages
            if driver[0] == 'assign':
                net = driver[1]
                continue
            _, instance_name, pin = driver
            instance = self.design.modules[module].instances[instance_name]
            if instance.master in self.design.modules:
                try:
                    port, inner = self.partition_path(instance.master, pin)
                except ScanError as error:
                    raise ScanError('%s: inside %s, %s' % (where, instance_name, error))
                stages.append(('partition', instance_name, instance.master, port, pin, inner))
                net = self.design.net_of(module, instance_name, port)
                continue
            role = self.cell_role(instance.master)
            if role and role[0] == 'buffer' and pin == role[1][1]:
                stages.append(('inverter' if role[1][2] else 'buffer', instance_name, role[1][2]))
                net = self.design.net_of(module, instance_name, role[1][0])
                continue
            if role and role[0] == 'flop' and pin == role[1]['output']:
                stages.append(('flop', instance_name, role[1]['invert'], module))
                net = self.design.net_of(module, instance_name, role[1]['data_in'])
                continue
            raise ScanError('%s: net %s is driven by %s (%s), pin %s, which is no buffer, inverter or scan flop'
                            % (where, net, instance_name, instance.master, pin))

    def partition_path(self, master, port):
        key = (master, port)
        if key not in self.partition_paths:
            self.partition_paths[key] = self.walk_back(master, port, '%s %s' % (master, port))
        return self.partition_paths[key]

    # Clock root of a pin, as a port of the module that holds it
    def clock_root(self, module, net, where):
        key = (module, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        start = net
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise ScanError('%s: the clock loops on net %s' % (where, net))
            seen.add(net)
            driver = self.design.drivers[module].get(net)
            if driver is None:
                raise ScanError('%s: clock net %s has no driver' % (where, net))
            if driver[0] == 'port':
                result = (driver[1], inverted)
                break
            if driver[0] == 'assign':
                net = driver[1]
                continue
            _, instance_name, pin = driver
            master = self.design.modules[module].instances[instance_name].master
            role = self.cell_role(master)
            if role and role[0] == 'buffer' and pin == role[1][1]:
                inverted ^= role[1][2]
                net = self.design.net_of(module, instance_name, role[1][0])
                continue
            if role and role[0] == 'gate' and pin == role[1][1]:
                net = self.design.net_of(module, instance_name, role[1][0])
                continue
            raise ScanError('%s: clock net %s is driven by %s (%s), which is no buffer, inverter or clock gate'
                            % (where, net, instance_name, master))
        self.clock_roots[(module, start)] = result
        return result


# Stages of a whole chain, each instance named by its path through the partitions
def flatten(stages, prefix=()):
    result = []
    for stage in stages:
        if stage[0] == 'partition':
            _, instance_name, master, port_in, port_out, inner = stage
            result.append(('enter', prefix + (instance_name,), port_in))
            result += flatten(inner, prefix + (instance_name,))
            result.append(('leave', prefix + (instance_name,), port_out))
        else:
            result.append((stage[0], prefix + (stage[1],), stage[2]))
    return result


def display(path):
    return '/'.join(part.lstrip('\\') for part in path)


# Scan flops, and other registers, below a module
def hierarchy_flops(design, tracer, module, prefix, found, others):
    for instance in design.modules[module].instances.values():
        if instance.master in design.modules:
            hierarchy_flops(design, tracer, instance.master, prefix + (instance.name,), found, others)
            continue
        role = tracer.cell_role(instance.master)
        if role and role[0] == 'flop':
            found.add(prefix + (instance.name,))
        elif instance.master in design.cells and design.cells[instance.master].is_sequential() and not role:
            others.append(prefix + (instance.name,))


def module_at(modules, top, path):
    name = top
    for part in path[:-1]:
        name = modules[name].instances[part].master
    return name


def flop_domain(design, tracer, path, top):
    module = top
    owners = []
    for part in path[:-1]:
        owners.append((module, part))
        module = design.modules[module].instances[part].master
    clock_pin = tracer.cell_role(design.modules[module].instances[path[-1]].master)[1]['clock']
    net = design.net_of(module, path[-1], clock_pin)
    root, inverted = tracer.clock_root(module, net, display(path))
    for owner, instance_name in reversed(owners):
        net = design.net_of(owner, instance_name, root)
        root, more = tracer.clock_root(owner, net, display(path))
        inverted ^= more
    return root + (' inverted' if inverted else '')


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

# With scan_en high a scan flop ignores its functional data pin and a clock
# gate its functional enable, so scan_out depends only on the logic behind
# the SI, SE, clock and asynchronous pins of the flops on its chain. The cut
# pins are left open and read as X: a flop that still takes its data pin
# puts an X on scan_out instead of passing. Each partition instance gets its
# own copy of the partition module, cut for the chains that it carries.
class ShiftCone:
    def __init__(self, design, tracer, top):
        self.design = design
        self.tracer = tracer
        self.top = top
        self.kept = {}

    def module_at(self, path):
        name = self.top
        for part in path:
            name = self.design.modules[name].instances[part].master
        return name

    def followed_pins(self, instance):
        role = self.tracer.cell_role(instance.master)
        cut = set()
        if role and role[0] == 'flop':
            cut = set(role[1]['functional'])
        if role and role[0] == 'gate':
            cut = set(role[1][2])
        return [pin for pin, (net, direction) in self.design.pin_nets(instance).items()
                if direction == 'input' and pin not in cut]

    def collect(self, outputs):
        self.kept = {(): {}}
        pending = [((), net) for net in outputs]
        seen = set()
        while pending:
            path, net = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            name = self.module_at(path)
            driver = self.design.drivers[name].get(net)
            if driver is None:
                continue
            if driver[0] == 'port':
                if path:
                    parent = path[:-1]
                    self.kept[parent].setdefault(path[-1], set()).add(driver[1])
                    pending.append((parent, self.design.net_of(self.module_at(parent), path[-1], driver[1])))
                continue
            if driver[0] == 'assign':
                pending.append((path, driver[1]))
                continue
            instance = self.design.modules[name].instances[driver[1]]
            follow = self.kept[path].setdefault(instance.name, set())
            if instance.master in self.design.modules:
                self.kept.setdefault(path + (instance.name,), {})
                pending.append((path + (instance.name,), driver[2]))
                continue
            nets = self.design.pin_nets(instance)
            for pin in self.followed_pins(instance):
                if pin not in follow:
                    follow.add(pin)
                    pending.append((path, nets[pin][0]))

    def module_name(self, path):
        if not path:
            return self.top
        return re.sub(r'\W', '_', '%s__%s' % (self.module_at(path), '_'.join(part.lstrip('\\') for part in path)))

    def write(self, file_name):
        count = 0
        with open(file_name, 'w') as handle:
            for path in sorted(self.kept, key=len, reverse=True):
                module = self.design.modules[self.module_at(path)]
                kept = self.kept[path]
                instances = [instance for instance in module.instances.values() if instance.name in kept]
                count += sum(1 for instance in instances
                             if instance.master not in self.design.modules and instance.pins)

                def pin_filter(instance, pin, kept=kept):
                    directions = self.design.pin_directions(instance.master)
                    bits = [pin] if pin in directions else [bit for bit in directions if vector_bit(bit)[0] == pin]
                    return any(bit in kept[instance.name] or directions[bit] == 'output' for bit in bits)

                def master_name(instance, path=path):
                    if instance.master in self.design.modules:
                        return self.module_name(path + (instance.name,))
                    return instance.master

                netlist.write_module(handle, module, instances, pin_filter, master_name, self.module_name(path))
                handle.write('\n')
        return count


# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

def synchronizer_names(rtl_files, module_name):
    names = set()
    pattern = re.compile(r'^\s*%s\b\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\(' % re.escape(module_name), re.M | re.S)
    for path in rtl_files:
        with open(path) as handle:
            text = re.sub(r'//[^\n]*', '', handle.read())
        names.update(pattern.findall(text))
    return names


def first_stage(path, names):
    parts = path[-1].lstrip('\\').split('.')
    return len(parts) >= 2 and parts[-2] in names and re.fullmatch(r'stage0_reg(\[\d+\])?', parts[-1]) is not None


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, stimulus_path, top_module, chains, observed, cycles, clocks, high, scan_in, scan_out):
    module = top_module
    count = len(chains)
    inputs = []
    outputs = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = '' if msb is None else '[%d:%d] ' % (msb, lsb)
        if direction == 'input':
            inputs.append((name, width))
        else:
            outputs.append((name, width))
    lines = [
        '// ' + '=' * 76,
        '// scan_tb.v : shift testbench written by scan_chains.py',
        '// ' + '=' * 76,
        '',
        '`timescale 1ps/1ps',
        '',
        'module scan_tb;',
        '',
        '  localparam CHAINS = %d;' % count,
        '  localparam CYCLES = %d;' % cycles,
        '  localparam PERIOD = 10000;',
        '',
    ]
    for name, width in inputs:
        value = "1'b1" if name in high else '0'
        if name == scan_in:
            value = '0'
        lines.append('  reg %s%s = %s;' % (width, name, value))
    for name, width in outputs:
        lines.append('  wire %s%s;' % (width, name))
    lines += [
        '',
        '  reg [CHAINS-1:0] stimulus [0:CYCLES-1];',
        '  reg [CHAINS-1:0] parity = %d\'b%s;' % (count, ''.join(str(chain['parity']) for chain in reversed(chains))),
        '  reg [CHAINS-1:0] watched = %d\'b%s;' % (count, ''.join('1' if chain['index'] in observed else '0'
                                                                for chain in reversed(chains))),
        '  integer length [0:CHAINS-1];',
        '  integer compared [0:CHAINS-1];',
        '  integer mismatches [0:CHAINS-1];',
        '  integer unknowns [0:CHAINS-1];',
        '  integer first_fail [0:CHAINS-1];',
        '  integer cycle;',
        '  integer chain;',
        '  integer failed;',
        '  reg expected;',
        '  reg seen;',
        '',
        '  %s dut (' % module.name,
    ]
    connections = ['    .%s(%s)' % (name, name) for name in module.port_order]
    lines.append(',\n'.join(connections))
    lines += ['  );', '']
    for clock in clocks:
        lines.append('  always #(PERIOD / 2) %s = ~%s;' % (clock, clock))
    lines += ['', '  initial begin', '    $readmemb("%s", stimulus);' % stimulus_path]
    for index, chain in enumerate(chains):
        lines.append('    length[%d] = %d;' % (index, chain['length']))
    lines += [
        '    for (chain = 0; chain < CHAINS; chain = chain + 1) begin',
        '      compared[chain] = 0;',
        '      mismatches[chain] = 0;',
        '      unknowns[chain] = 0;',
        '      first_fail[chain] = -1;',
        '    end',
        '',
        '    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin',
        '      %s = stimulus[cycle];' % scan_in,
        '      #(PERIOD - 100);',
        '      for (chain = 0; chain < CHAINS; chain = chain + 1) begin',
        '        if (watched[chain] && cycle + 1 >= length[chain]) begin',
        '          expected = stimulus[cycle + 1 - length[chain]][chain] ^ parity[chain];',
        '          seen = %s[chain];' % scan_out,
        '          compared[chain] = compared[chain] + 1;',
        "          if (seen !== 1'b0 && seen !== 1'b1)",
        '            unknowns[chain] = unknowns[chain] + 1;',
        '          else if (seen !== expected)',
        '            mismatches[chain] = mismatches[chain] + 1;',
        "          if (seen !== expected && first_fail[chain] < 0)",
        '            first_fail[chain] = cycle + 1;',
        '        end',
        '      end',
        '      #100;',
        '    end',
        '',
        '    failed = 0;',
        '    for (chain = 0; chain < CHAINS; chain = chain + 1) begin',
        '      if (watched[chain]) begin',
        '        $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d first_fail %0d",',
        '                 chain, length[chain], compared[chain], mismatches[chain], unknowns[chain],',
        '                 first_fail[chain]);',
        '        if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] <= length[chain])',
        '          failed = 1;',
        '      end',
        '    end',
        '    if (failed)',
        '      $display("SHIFT FAIL");',
        '    else',
        '      $display("SHIFT PASS");',
        '    $finish;',
        '  end',
        '',
        'endmodule',
    ]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description='scan chain trace and shift simulation')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True, help='netlist file, the top level first')
    parser.add_argument('--liberty', action='append', default=[], help='Liberty file or glob')
    parser.add_argument('--blackbox', action='append', default=[], help='cells modelled by their ports alone')
    parser.add_argument('--domain', action='append', required=True, help='CHAINS:CLOCK, e.g. 0-18:clk')
    parser.add_argument('--partition', action='append', default=[], help='INSTANCE:CHAINS, e.g. u_bank_nw:0-3')
    parser.add_argument('--high', action='append', default=[], help='input held at 1 in shift mode')
    parser.add_argument('--rtl', action='append', default=[], help='RTL files of the level')
    parser.add_argument('--synchronizer', default='pcr_sync')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--jobs', type=int, default=3, help='simulations run at once')
    parser.add_argument('--scope', choices=('full', 'cone'), default='full',
                        help='simulate the whole netlist, or only the logic that can reach scan_out in shift mode')
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    failures = []

    # Netlists and cells
    modules = {}
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise ScanError('netlist %s is missing' % path)
        for name, module in netlist.read_netlist(path).items():
            if name in modules:
                raise ScanError('module %s is defined twice' % name)
            modules[name] = module
    if arguments.top not in modules:
        raise ScanError('no module %s in %s' % (arguments.top, ' '.join(arguments.netlist)))
    masters = {}
    for module in modules.values():
        for instance in module.instances.values():
            masters.setdefault(instance.master, []).append(bool(instance.pins))
    wanted = [master for master in masters if master not in modules]
    library_files = []
    for pattern in arguments.liberty:
        library_files += sorted(glob.glob(pattern)) or [pattern]
    for path in library_files:
        if not os.path.isfile(path):
            raise ScanError('Liberty file %s is missing' % path)
    cells = liberty.read_cells(library_files, wanted)
    physical = []
    for master in wanted:
        if master in cells:
            continue
        if not any(masters[master]):
            physical.append(master)
            continue
        raise ScanError('cell %s has no Liberty view' % master)
    models_path = os.path.join(arguments.work, 'cells.v')
    liberty.write_models(models_path, cells, arguments.blackbox, physical)

    design = Design(modules, cells)
    failures += design.problems
    tracer = Tracer(design)
    top = modules[arguments.top]

    # Expected chains
    if arguments.scan_in not in top.ports or arguments.scan_out not in top.ports:
        raise ScanError('%s has no ports %s and %s' % (top.name, arguments.scan_in, arguments.scan_out))
    chain_count = len(top.port_bits(arguments.scan_in))
    if len(top.port_bits(arguments.scan_out)) != chain_count:
        raise ScanError('%s and %s differ in width' % (arguments.scan_in, arguments.scan_out))
    domains = {}
    for item in arguments.domain:
        indices, clock = item.split(':')
        for index in index_ranges(indices):
            domains[index] = clock
    if sorted(domains) != list(range(chain_count)):
        raise ScanError('clock domains are given for chains %s, the netlist has %d chains'
                        % (sorted(domains), chain_count))
    partitions = {}
    for item in arguments.partition:
        instance_name, indices = item.split(':')
        if instance_name not in top.instances or top.instances[instance_name].master not in modules:
            raise ScanError('partition %s is not in %s, or has no netlist' % (instance_name, top.name))
        for offset, index in enumerate(index_ranges(indices)):
            partitions[index] = (instance_name, offset)
    synchronizers = synchronizer_names(arguments.rtl, arguments.synchronizer)

    # Trace every chain back from its output
    chains = []
    for index in range(chain_count):
        port_out = '%s[%d]' % (arguments.scan_out, index)
        port_in = '%s[%d]' % (arguments.scan_in, index)
        where = 'chain %d' % index
        try:
            start, stages = tracer.walk_back(top.name, port_out, where)
        except ScanError as error:
            failures.append(str(error))
            chains.append(None)
            continue
        if start != port_in:
            failures.append('%s: %s leads back to %s, not %s' % (where, port_out, start, port_in))
        flat = flatten(stages)
        flops = [stage for stage in flat if stage[0] == 'flop']
        parity = 0
        for stage in flat:
            if stage[0] in ('flop', 'inverter'):
                parity ^= stage[2]
        crossed = [(stage[1], stage[2]) for stage in flat if stage[0] == 'enter' and len(stage[1]) == 1]
        entered = [item[0][0] for item in crossed]
        chain = {
            'index': index,
            'length': len(flops),
            'parity': parity,
            'inverters': sum(1 for stage in flat if stage[0] == 'inverter'),
            'buffers': sum(1 for stage in flat if stage[0] == 'buffer'),
            'flops': [stage[1] for stage in flops],
            'partitions': entered,
        }
        if not flops:
            failures.append('%s: %s reaches %s through no register' % (where, port_in, port_out))
        expected = partitions.get(index)
        if expected is None and entered:
            failures.append('%s: crosses partition %s' % (where, ' '.join(entered)))
        if expected is not None:
            instance_name, offset = expected
            want = [((instance_name,), '%s[%d]' % (arguments.scan_in, offset))]
            if crossed != want:
                failures.append('%s: should cross %s at %s, crosses %s'
                                % (where, instance_name, want[0][1],
                                   ' '.join('%s %s' % (display(item[0]), item[1]) for item in crossed) or 'nothing'))
        clocks = {}
        for path in chain['flops']:
            try:
                clocks.setdefault(flop_domain(design, tracer, path, top.name), []).append(path)
            except ScanError as error:
                failures.append(str(error))
        chain['domains'] = sorted(clocks)
        if len(clocks) > 1:
            first, second = sorted(clocks)[:2]
            failures.append('%s: mixes clock domains %s (%s on %s, %s on %s)'
                            % (where, ' and '.join(sorted(clocks)), display(clocks[first][0]), first,
                               display(clocks[second][0]), second))
        elif clocks and sorted(clocks) != [domains[index]]:
            failures.append('%s: registers on %s, expected %s' % (where, sorted(clocks)[0], domains[index]))
        if flops and first_stage(chain['flops'][-1], synchronizers):
            failures.append('%s: ends on synchronizer first stage %s' % (where, display(chain['flops'][-1])))
        chains.append(chain)

    # Full scan
    all_flops = set()
    other_registers = []
    hierarchy_flops(design, tracer, top.name, (), all_flops, other_registers)
    for path in other_registers:
        cell = cells[design.modules[module_at(modules, top.name, path)].instances[path[-1]].master]
        if not any(flop.attr('clear') or flop.attr('preset') for flop in cell.flops):
            failures.append('register %s (%s) is no scan flop and has no asynchronous set or reset'
                            % (display(path), cell.name))
    on_chains = {}
    for chain in chains:
        if chain is None:
            continue
        for path in chain['flops']:
            if path in on_chains:
                failures.append('register %s is on chains %d and %d' % (display(path), on_chains[path], chain['index']))
            on_chains[path] = chain['index']
    missing = sorted(all_flops - set(on_chains))
    if missing:
        failures.append('%d scan registers are on no chain, e.g. %s'
                        % (len(missing), ' '.join(display(path) for path in missing[:3])))
    found_synchronizers = sorted(path for path in all_flops if first_stage(path, synchronizers))
    if synchronizers and not found_synchronizers:
        failures.append('no first stage of %s instances %s found in the netlist'
                        % (arguments.synchronizer, ' '.join(sorted(synchronizers))))

    # Chain table and balance
    report = os.path.join(arguments.work, 'chains.rpt')
    traced = [chain for chain in chains if chain]
    lengths = [chain['length'] for chain in traced]
    with open(report, 'w') as handle:
        handle.write('%-6s %-6s %-10s %7s %8s %10s %7s  %s\n'
                     % ('chain', 'clock', 'partition', 'length', 'buffers', 'inverters', 'parity', 'last register'))
        for index, chain in enumerate(chains):
            if chain is None:
                handle.write('%-6d %-6s\n' % (index, 'untraced'))
                continue
            handle.write('%-6d %-6s %-10s %7d %8d %10d %7d  %s\n' % (
                index, ','.join(chain['domains']) or '-', ','.join(chain['partitions']) or '-', chain['length'],
                chain['buffers'], chain['inverters'], chain['parity'],
                display(chain['flops'][-1]) if chain['flops'] else '-'))
        handle.write('\n')
        rows = [('scan registers', '%d' % len(all_flops)),
                ('on chains', '%d' % len(on_chains)),
                ('other registers', '%d' % len(other_registers))]
        if lengths:
            mean = sum(lengths) / len(lengths)
            long_chain = max(traced, key=lambda chain: chain['length'])
            short_chain = min(traced, key=lambda chain: chain['length'])
            rows += [('longest chain', '%d (chain %d)' % (long_chain['length'], long_chain['index'])),
                     ('shortest chain', '%d (chain %d)' % (short_chain['length'], short_chain['index'])),
                     ('mean length', '%.1f' % mean),
                     ('longest / mean', '%.2f' % (max(lengths) / mean))]
            groups = {}
            for chain in traced:
                kind = 'through partitions' if chain['partitions'] else 'own registers'
                groups.setdefault('%s, %s' % (domains[chain['index']], kind), []).append(chain['length'])
            for name in sorted(groups):
                values = groups[name]
                rows.append((name, '%d chains, %d to %d, spread %d'
                             % (len(values), min(values), max(values), max(values) - min(values))))
        rows.append(('synchronizer first stages', '%d' % len(found_synchronizers)))
        for label, value in rows:
            handle.write('%-28s %s\n' % (label, value))
        for path in found_synchronizers:
            place = on_chains.get(path)
            where = 'on no chain' if place is None else 'chain %d, register %d of %d' % (
                place, chains[place]['flops'].index(path) + 1, chains[place]['length'])
            handle.write('  %-50s %s\n' % (display(path), where))
        for path in other_registers:
            handle.write('  %-50s off the chains\n' % display(path))
    with open(report) as handle:
        sys.stdout.write(handle.read())
    print('trace: %.1f s' % (time.time() - started))

    if failures:
        for failure in failures:
            print('FAIL %s' % failure)
        print('SCAN FAIL (faults in the chains, not simulated)')
        return 1

    # Shift simulation
    longest = max(lengths)
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    stimulus_path = os.path.join(arguments.work, 'stimulus.mem')
    with open(stimulus_path, 'w') as handle:
        for _ in range(cycles):
            bits = [str(generator.getrandbits(1)) for _ in range(chain_count)]
            handle.write(''.join(reversed(bits)) + '\n')
    clocks = sorted(set(domains.values()))
    for clock in clocks:
        if clock not in top.ports or top.ports[clock][0] != 'input':
            raise ScanError('clock %s is no input of %s' % (clock, top.name))
    def cell_count(name):
        count = 0
        for instance in modules[name].instances.values():
            if instance.master in modules:
                count += cell_count(instance.master)
            elif instance.pins:
                count += 1
        return count

    total = cell_count(top.name)

    # Every run drives all chains; a cone run watches the scan_out bits of its group
    runs = []
    if arguments.scope == 'full':
        runs.append((list(range(chain_count)), [os.path.abspath(path) for path in arguments.netlist]))
        print('simulated: whole netlist, %d cell instances' % total)
    else:
        loads = [0] * max(1, arguments.jobs)
        groups = [[] for _ in loads]
        for chain in sorted(chains, key=lambda chain: -chain['length']):
            lightest = loads.index(min(loads))
            groups[lightest].append(chain['index'])
            loads[lightest] += chain['length']
        cone = ShiftCone(design, tracer, top.name)
        for number, group in enumerate(group for group in groups if group):
            folder = os.path.join(arguments.work, 'group%d' % number)
            os.makedirs(folder, exist_ok=True)
            cone.collect(['%s[%d]' % (arguments.scan_out, index) for index in group])
            source = os.path.join(folder, 'shift_cone.v')
            kept = cone.write(source)
            runs.append((sorted(group), [source]))
            print('simulated: shift cone of chains %s, %d of %d cell instances'
                  % (','.join(str(index) for index in sorted(group)), kept, total))

    def simulate(number, observed, sources):
        folder = os.path.join(arguments.work, 'group%d' % number)
        os.makedirs(folder, exist_ok=True)
        testbench_path = os.path.join(folder, 'scan_tb.v')
        write_testbench(testbench_path, os.path.abspath(stimulus_path), top, chains, observed, cycles, clocks,
                        set(arguments.high), arguments.scan_in, arguments.scan_out)
        binary = os.path.join(folder, 'scan.vvp')
        log_path = os.path.join(folder, 'simulation.log')
        commands = [['iverilog', '-g2005', '-s', 'scan_tb', '-o', binary, models_path] + sources + [testbench_path],
                    ['vvp', '-n', binary]]
        with open(log_path, 'w') as log:
            for command in commands:
                log.write('# %s\n' % ' '.join(command))
                log.flush()
                try:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
                except subprocess.TimeoutExpired:
                    return log_path, '%s timed out after %d s' % (command[0], arguments.timeout)
                if result.returncode != 0:
                    return log_path, '%s stopped with code %d, see %s' % (command[0], result.returncode, log_path)
        return log_path, None

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(lambda item: simulate(item[0], *item[1]), enumerate(runs)))

    # Simulation verdict
    results = {}
    for (observed, _), (log_path, problem) in zip(runs, outcomes):
        if problem:
            print('FAIL %s' % problem)
            print('SCAN FAIL (simulation did not run)')
            return 1
        with open(log_path) as handle:
            text = handle.read()
        found = {}
        for match in re.finditer(r'^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) '
                                 r'first_fail (-?\d+)$', text, re.M):
            found[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        verdicts = re.findall(r'^SHIFT (PASS|FAIL)$', text, re.M)
        if sorted(found) != observed or len(verdicts) != 1:
            print('FAIL the simulation log %s lacks chain results or its verdict' % log_path)
            print('SCAN FAIL (simulation unread)')
            return 1
        if verdicts[0] != 'PASS':
            failures.append('the testbench of %s reports a failure' % log_path)
        results.update(found)
    if sorted(results) != list(range(chain_count)):
        print('FAIL chains %s were not simulated' % sorted(set(range(chain_count)) - set(results)))
        print('SCAN FAIL (simulation incomplete)')
        return 1
    print('%-6s %8s %9s %11s %8s %11s' % ('chain', 'length', 'compared', 'mismatches', 'unknown', 'first fail'))
    for index in range(chain_count):
        length, compared, mismatches, unknowns, first_fail = results[index]
        print('%-6d %8d %9d %11d %8d %11s' % (index, length, compared, mismatches, unknowns,
                                              first_fail if first_fail >= 0 else '-'))
        if mismatches or unknowns:
            failures.append('chain %d: %d mismatches and %d unknown bits at scan_out, first after shift %d'
                            % (index, mismatches, unknowns, first_fail))
        if compared <= longest:
            failures.append('chain %d: only %d bits compared' % (index, compared))
    print('simulation: %d shifts, %.1f s in all' % (cycles, time.time() - started))
    for failure in failures:
        print('FAIL %s' % failure)
    if failures:
        print('SCAN FAIL')
        return 1
    print('SCAN PASS (%d chains, %d registers, longest %d)' % (chain_count, len(on_chains), longest))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ScanError, liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print('FAIL %s' % error)
        print('SCAN FAIL (the check could not run)')
        sys.exit(1)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print('SCAN FAIL (the check crashed)')
        sys.exit(1)
