#!/usr/bin/env python3
"""Fan-in cones of the ECO's registers, from the resynthesized netlist.

Writes a Tcl file for the ECO's cone stage: the cells to create, each pin's
net, and the registers whose data input moves to a new cone. A cone ends at
a register's output or at an input port of the module, which the stage finds
in the database by the register's name or by the top-level net on the port.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL cones: {message}")
    sys.exit(1)


def read_liberty_pins(path):
    directions = {}
    sequential = set()
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                directions[cell][pin] = match.group(1)
                pin = None
                continue
            if re.match(r'\s*(ff|latch)\s*\(', line):
                sequential.add(cell)
    return directions, sequential


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return re.sub(r'\s+', '', text)


def read_module(path, module_pattern):
    with open(path) as file:
        source = file.read()
    modules = {}
    for match in re.finditer(r'^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule', source, re.S | re.M):
        modules[match.group(1)] = match.group(3)
    found = [name for name in modules if re.fullmatch(module_pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} modules match {module_pattern} in {path}")
    return found[0], modules[found[0]], modules


def parse_body(body):
    inputs = {}
    cells = {}
    aliases = []
    for match in re.finditer(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;', body, re.M):
        high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        inputs[name.lstrip('\\')] = width
    for match in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M):
        aliases.append((net_name(match.group(1)), net_name(match.group(2))))
    for match in re.finditer(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', body, re.S | re.M):
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', pins, re.S):
            connections[pin.group(1)] = net_name(pin.group(2))
        cells[name.lstrip('\\')] = (master, connections)
    return inputs, cells, aliases


def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--released', required=True, help='the released synthesized netlist')
    parser.add_argument('--module', required=True, help='module name pattern (regular expression)')
    parser.add_argument('--instance', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--changed', nargs='*', default=[], help='register name patterns whose next state changed')
    parser.add_argument('--scan-master', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty_pins(args.liberty)
    module, body, modules = read_module(args.netlist, args.module)
    inputs, cells, aliases = parse_body(body)
    _, released_body, _ = read_module(args.released, args.module)
    _, released_cells, _ = parse_body(released_body)

    # assign statements join nets; the name that a cell drives stands for all
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = {}
    for name, (master, connections) in cells.items():
        if master not in directions:
            fail(f"cell {name} of unknown master {master}")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"pin {pin} of {master} not in the Liberty")
            if direction == 'output':
                drivers[find(net)] = (name, pin)

    def is_register(name):
        return cells[name][0] in sequential

    registers = [name for name in cells if is_register(name)]
    released_registers = {name for name, (master, _) in released_cells.items() if master in sequential}
    new_registers = sorted(name for name in registers if name not in released_registers)
    changed = sorted(name for name in registers if name in released_registers and
                     any(re.fullmatch(pattern, name) for pattern in args.changed))
    for pattern in args.changed:
        if not any(re.fullmatch(pattern, name) for name in registers):
            fail(f"no register matches {pattern}")
    gone = sorted(released_registers - set(registers))
    if gone:
        fail(f"registers of the released netlist missing from the new one: {' '.join(gone[:5])}")

    # the top-level net on each input port of the instance
    top_match = [text for name, text in modules.items() if re.search(rf'\)\s*{re.escape(args.instance)}\s*\(', text)
                 or re.search(rf'\s\\?{re.escape(args.instance)}\s*\(', text)]
    if len(top_match) != 1:
        fail(f"no single parent module instantiates {args.instance}")
    instance = re.search(rf'\s\\?{re.escape(args.instance)}\s*\((.*?)\);', top_match[0], re.S)
    port_nets = {}
    for pin in re.finditer(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', instance.group(1), re.S):
        port, text = pin.group(1), pin.group(2).strip()
        if text.startswith('{'):
            bits = [net_name(bit) for bit in text.strip('{} ').split(',')]
        else:
            bits = [net_name(text)]
        width = inputs.get(port)
        if width is None:
            continue
        if len(bits) == 1 and width > 1:
            bits = [f"{bits[0]}[{index}]" for index in range(width - 1, -1, -1)]
        if len(bits) != width:
            fail(f"port {port} has {len(bits)} bits connected, {width} declared")
        for index, bit in enumerate(reversed(bits)):
            port_nets[port if width == 1 else f"{port}[{index}]"] = bit

    # cones from the data pins of the targets
    cone = set()
    boundary = {}
    stack = []
    for name in new_registers + changed:
        master, connections = cells[name]
        stack.append(find(connections['D']))
    while stack:
        net = find(stack.pop())
        if net in boundary:
            continue
        driver = drivers.get(net)
        if driver is None:
            if re.fullmatch(r"1'h[01]", net):
                fail(f"constant {net} drives a cone pin without a tie cell")
            port = net
            if port not in port_nets:
                fail(f"net {net} has no driver and is no input port")
            boundary[net] = ('top', port_nets[port])
            continue
        cell, pin = driver
        if is_register(cell):
            if cell in new_registers:
                boundary[net] = ('new', cell)
            else:
                boundary[net] = ('reg', cell)
            continue
        boundary[net] = ('cell', cell)
        if cell in cone:
            continue
        cone.add(cell)
        master, connections = cells[cell]
        for input_pin, input_net in connections.items():
            if directions[master][input_pin] == 'input':
                stack.append(find(input_net))

    prefix = args.instance + '/'

    def db_net(net):
        kind, what = boundary[net]
        if kind == 'top':
            return f"top {tcl_word(escape(what))}"
        if kind == 'reg':
            return f"q {tcl_word(prefix + escape(what))}"
        return f"new {tcl_word(prefix + 'eco_' + escape(net))}"

    with open(args.out, 'w') as out:
        out.write(f"# generated by eco/cones.py from {args.netlist}; do not edit\n")
        out.write(f"set eco_module {tcl_word(module)}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, connections = cells[name]
            pins = ' '.join(f"{tcl_word(pin)} {{{db_net(find(net)) if directions[master][pin] == 'input' and pin == 'D' else ''}}}"
                            for pin, net in sorted(connections.items()) if pin == 'D')
            q_net = prefix + 'eco_' + escape(find(connections['Q']))
            out.write(f"  {{{tcl_word(prefix + escape(name))} {master} {args.scan_master} {tcl_word(q_net)} {pins}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            _, connections = cells[name]
            out.write(f"  {{{tcl_word(prefix + escape(name))} D {{{db_net(find(connections['D']))}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, connections = cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                net = find(net)
                if directions[master][pin] == 'output':
                    pins.append(f"{pin} {{new {tcl_word(prefix + 'eco_' + escape(net))}}}")
                else:
                    pins.append(f"{pin} {{{db_net(net)}}}")
            out.write(f"  {{{tcl_word(prefix + 'eco_' + escape(name))} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
    print(f"cones: {len(new_registers)} new registers, {len(changed)} changed, {len(cone)} cone cells, "
          f"{sum(1 for kind, _ in boundary.values() if kind in ('top', 'reg'))} boundary nets")


if __name__ == '__main__':
    main()
