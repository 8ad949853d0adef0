#!/usr/bin/env python3
# ============================================================================
# scan_bad_netlist.py : faulty scan chain netlists for check-scan-bad
# ============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'checks', 'scan'))

import liberty
import netlist
import scan_chains

FAULTS = {
    'broken-si': 'a register in the middle of a chain takes its own QN on SI',
    'swapped-si': 'two registers of one chain swap their SI nets',
    'scan-enable': 'a register in the middle of a chain has SE tied low',
    'clock-mix': 'a register of the hclk chain is clocked by clk',
    'synchronizer-end': 'scan_out takes the QN of a synchronizer first stage',
}


def parse_arguments():
    parser = argparse.ArgumentParser(description='copy a netlist with one scan fault')
    parser.add_argument('fault', choices=sorted(FAULTS))
    parser.add_argument('--netlist', required=True, help='netlist to copy')
    parser.add_argument('--partition', action='append', default=[], help='netlist of a partition')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--rtl', action='append', default=[])
    parser.add_argument('--chain', type=int, default=0)
    parser.add_argument('--output', required=True)
    return parser.parse_args()


def chain_registers(design, tracer, top, index):
    start, stages = tracer.walk_back(top, 'scan_out[%d]' % index, 'chain %d' % index)
    return [stage for stage in stages if stage[0] == 'flop']


# Rewrite one pin of one instance in the netlist text
def repin(text, module, instance_name, pin, net):
    name = instance_name[1:] if instance_name.startswith('\\') else instance_name
    pattern = re.compile(r'(\s%s\s*\()(.*?)(\);)' % re.escape(netlist.reference(instance_name, module).rstrip()), re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit('instance %s not found in the netlist text' % name)
    body, count = re.subn(r'\.%s\s*\((?:[^()]|\([^()]*\))*\)' % pin,
                          lambda _: '.%s(%s)' % (pin, netlist.reference(net, module)), match.group(2))
    if count != 1:
        raise SystemExit('pin %s of %s found %d times' % (pin, name, count))
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    arguments = parse_arguments()
    modules = netlist.read_netlist(arguments.netlist)
    for path in arguments.partition:
        modules.update(netlist.read_netlist(path))
    files = []
    for pattern in arguments.liberty:
        files += sorted(glob.glob(pattern))
    masters = {instance.master for module in modules.values() for instance in module.instances.values()}
    cells = liberty.read_cells(files, masters - set(modules))
    design = scan_chains.Design(modules, cells)
    tracer = scan_chains.Tracer(design)
    module = modules[arguments.top]
    with open(arguments.netlist) as handle:
        text = handle.read()

    registers = chain_registers(design, tracer, arguments.top, arguments.chain)
    middle = registers[len(registers) // 2][1]
    if arguments.fault == 'broken-si':
        text = repin(text, module, middle, 'SI', design.net_of(arguments.top, middle, 'QN'))
        changed = middle
    elif arguments.fault == 'swapped-si':
        other = registers[len(registers) // 2 + 3][1]
        first_net = design.net_of(arguments.top, middle, 'SI')
        second_net = design.net_of(arguments.top, other, 'SI')
        text = repin(text, module, middle, 'SI', second_net)
        text = repin(text, module, other, 'SI', first_net)
        changed = '%s and %s' % (middle, other)
    elif arguments.fault == 'scan-enable':
        text = repin(text, module, middle, 'SE', "1'b0")
        changed = middle
    elif arguments.fault == 'clock-mix':
        core = None
        for instance in module.instances.values():
            role = tracer.cell_role(instance.master)
            if not role or role[0] != 'flop':
                continue
            if scan_chains.flop_domain(design, tracer, (instance.name,), arguments.top) == 'clk':
                core = instance.name
                break
        if core is None:
            raise SystemExit('no clk register found')
        text = repin(text, module, middle, 'CLK', design.net_of(arguments.top, core, 'CLK'))
        changed = middle
    else:
        names = scan_chains.synchronizer_names(arguments.rtl, 'pcr_sync')
        clock = scan_chains.flop_domain(design, tracer, (middle,), arguments.top)
        stages = [instance.name for instance in module.instances.values()
                  if scan_chains.first_stage((instance.name,), names) and tracer.cell_role(instance.master)
                  and scan_chains.flop_domain(design, tracer, (instance.name,), arguments.top) == clock]
        if not stages:
            raise SystemExit('no synchronizer first stage on %s found' % clock)
        driver = design.drivers[arguments.top]['scan_out[%d]' % arguments.chain]
        if driver[0] != 'pin':
            raise SystemExit('scan_out[%d] is not driven by a cell' % arguments.chain)
        buffer_input = tracer.cell_role(module.instances[driver[1]].master)[1][0]
        text = repin(text, module, driver[1], buffer_input, design.net_of(arguments.top, stages[0], 'QN'))
        changed = stages[0]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print('%s: %s (%s)' % (arguments.fault, FAULTS[arguments.fault], changed.replace('\\', '')))


if __name__ == '__main__':
    main()
