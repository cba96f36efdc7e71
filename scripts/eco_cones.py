#!/usr/bin/env python3
# Changed points and their cones between two synthesized netlists

import argparse
import os
import random
import re
import subprocess
import sys

from eco_netlist import Library, Netlist, python_function, register_base, split_bits

VECTOR_BITS = 4096
ROUNDS = 4


def lef_directions(path):
    """Pin directions of a hardened block, from its abstract"""
    directions = {}
    pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'PIN':
            pin = words[1]
        elif len(words) >= 2 and words[0] == 'DIRECTION' and pin:
            directions[re.sub(r'\[\d+\]$', '', pin)] = words[1].lower()
            pin = None
    return directions


class Model:
    """The logic of a netlist between its registers, ports and blocks"""

    def __init__(self, netlist, library, block_directions):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.registers = {}
        self.points = {}
        self.sources = {}
        for name, (master, connections) in netlist.cells.items():
            if master in block_directions:
                self._block(name, master, connections, block_directions[master])
                continue
            if master not in library.cells and not connections:
                continue
            cell = library.cells[master]
            if master.startswith('ICG'):
                for pin in ('ENA', 'SE'):
                    self.points[f'gate:{name}/{pin}'] = split_bits(connections[pin])[0]
                self.sources[split_bits(connections['GCLK'])[0]] = f'gate:{name}/GCLK'
                continue
            if cell['sequential']:
                base = register_base(name)
                self.registers[base] = (name, master, connections)
                for pin, text in connections.items():
                    net = split_bits(text)[0]
                    if library.is_output(master, pin):
                        self.sources[net] = f'reg:{base}/{pin}'
                    elif pin != 'CLK':
                        self.points[f'reg:{base}/{pin}'] = net
                continue
            for pin, text in connections.items():
                if library.is_output(master, pin):
                    self.driver[split_bits(text)[0]] = (name, master, pin)
        for bit, direction in netlist.ports.items():
            if direction == 'input':
                self.sources[bit] = f'port:{bit}'
            else:
                self.points[f'port:{bit}'] = bit
        for left, right in netlist.assigns:
            self.driver.setdefault(left, ('assign', right, None))

    def _block(self, name, master, connections, directions):
        for pin, text in connections.items():
            bits = split_bits(text)
            for index, net in enumerate(bits):
                label = f'pin:{name}/{pin}[{len(bits) - 1 - index}]'
                if directions.get(pin) == 'output':
                    self.sources[net] = label
                else:
                    self.points[label] = net

    def cone(self, net, cells, reused=None):
        """Add the combinational cells behind a net, and return its sources

        A net found in reused is a source too, and the cone stops there."""
        root = net
        stack, seen, leaves = [net], set(), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.sources or re.fullmatch(r"1'[bh][01]", net) or (reused and net != root and net in reused):
                leaves.add(net)
                continue
            if net not in self.driver:
                raise SystemExit(f'eco cones: FAIL, net {net} has no driver')
            name, master, _ = self.driver[net]
            if name == 'assign':
                stack.append(master)
                continue
            cells.add(name)
            for pin, text in self.netlist.cells[name][1].items():
                if not self.library.is_output(master, pin):
                    stack.extend(split_bits(text))
        return leaves

    def depth(self, net):
        """Logic levels from the sources to a net"""
        if not hasattr(self, 'depths'):
            self.depths = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.depths:
                stack.pop()
                continue
            if top in self.sources or top not in self.driver:
                self.depths[top] = 0
                stack.pop()
                continue
            name, master, _ = self.driver[top]
            if name == 'assign':
                inputs = [master]
            else:
                inputs = [split_bits(text)[0] for pin, text in self.netlist.cells[name][1].items()
                          if not self.library.is_output(master, pin)]
            missing = [input_net for input_net in inputs if input_net not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[top] = max([self.depths[input_net] for input_net in inputs] or [0]) + (name != 'assign')
            stack.pop()
        return self.depths[net]

    def simulate(self, values):
        """Evaluate every point, given a value for each source label"""
        mask = (1 << VECTOR_BITS) - 1
        net_values = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}
        for net, label in self.sources.items():
            net_values[net] = values[label]
        functions = {}

        def evaluate(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in net_values:
                    stack.pop()
                    continue
                name, master, pin = self.driver[net]
                if name == 'assign':
                    if master in net_values:
                        net_values[net] = net_values[master]
                        stack.pop()
                    else:
                        stack.append(master)
                    continue
                connections = self.netlist.cells[name][1]
                inputs = {input_pin: split_bits(text)[0] for input_pin, text in connections.items()
                          if not self.library.is_output(master, input_pin)}
                missing = [input_net for input_net in inputs.values() if input_net not in net_values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = python_function(self.library.function(master, pin))
                pins = {input_pin: net_values[input_net] for input_pin, input_net in inputs.items()}
                net_values[net] = eval(functions[key], {'MASK': mask, 'pins': pins})
                stack.pop()
            return net_values[root]

        points = {label: evaluate(net) for label, net in self.points.items()}
        self.values = net_values
        return points


def verilog_function(function, pins, escaped):
    """A Liberty function as a Verilog expression over escaped net names"""
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"(?<!')\b0\b", "1'b0", expression)
    return re.sub(r"\b([A-Za-z]\w*)\b",
                  lambda match: match.group(1) if match.group(1) in ('b1', 'b0') else escaped(pins[match.group(1)]),
                  expression)


def write_logic(model, labels, sources, module, path):
    """The logic behind the given points as a combinational module, sources and points as ports"""
    cells = set()
    for label in labels:
        model.cone(model.points[label], cells)

    def escaped(net):
        if re.fullmatch(r"1'[bh][01]", net):
            return "1'b" + net[-1]
        if net.startswith('src:') or net.startswith('pt:'):
            return '\\' + net + ' '
        return '\\' + module + ':' + net + ' '

    lines = [f'module {module} (']
    ports = [f'  input {escaped("src:" + label)}' for label in sources]
    ports += [f'  output {escaped("pt:" + label)}' for label in labels]
    lines.append(',\n'.join(ports))
    lines.append(');')
    nets = set()
    for net, label in model.sources.items():
        nets.add(net)
        lines.append(f'  wire {escaped(net)};')
        lines.append(f'  assign {escaped(net)} = {escaped("src:" + label)};')
    for name in sorted(cells):
        master, connections = model.netlist.cells[name]
        pins = {pin: split_bits(text)[0] for pin, text in connections.items()}
        for pin in model.library.outputs(master):
            if pin not in pins:
                continue
            if pins[pin] not in nets:
                nets.add(pins[pin])
                lines.append(f'  wire {escaped(pins[pin])};')
            function = model.library.function(master, pin)
            lines.append(f'  assign {escaped(pins[pin])} = {verilog_function(function, pins, escaped)};')
    for left, right in model.netlist.assigns:
        if left not in nets:
            nets.add(left)
            lines.append(f'  wire {escaped(left)};')
            lines.append(f'  assign {escaped(left)} = {escaped(right)};')
    for label in labels:
        lines.append(f'  assign {escaped("pt:" + label)} = {escaped(model.points[label])};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def sibling(model, base, existing):
    """The existing register on the same clock whose name shares the longest start with a new one"""
    clock = split_bits(model.registers[base][2]['CLK'])[0]
    best, best_length = None, -1
    for other in sorted(existing):
        connections = model.registers[other][2]
        if 'CLK' not in connections or split_bits(connections['CLK'])[0] != clock:
            continue
        length = len(os.path.commonprefix([base, other]))
        if length > best_length:
            best, best_length = other, length
    if best is None:
        raise SystemExit(f'eco cones: FAIL, no register shares the clock of {base}')
    return best


def routed_net_names(path):
    """Nets that the routed netlist holds"""
    names = set()
    for match in re.finditer(r'^\s*wire\s+(\\\S+|[\w$]+)', open(path).read(), re.M):
        names.add(match.group(1).lstrip('\\'))
    return names


def matching_nets(old, new, signatures, routed_nets):
    """Nets of the new netlist whose simulated values equal those of a routed net of the start

    Nets that held one value in every vector are left out, since decoded signals that random
    values never reach all look alike. An old net is taken only where it lies no more logic levels
    from the registers than the new one, so the paths through it are no deeper than synthesis
    built them."""
    old_signatures, new_signatures = signatures
    mask = (1 << VECTOR_BITS) - 1
    by_signature = {}
    for net, signature in old_signatures.items():
        if net not in routed_nets or net not in old.driver or old.driver[net][0] == 'assign':
            continue
        if all(value == 0 for value in signature) or all(value == mask for value in signature):
            continue
        by_signature.setdefault(signature, net)
    reused = {}
    for net, signature in new_signatures.items():
        if signature in by_signature and net not in new.sources:
            if old.depth(by_signature[signature]) <= new.depth(net):
                reused[net] = by_signature[signature]
    return reused


def find_gates(old, new, signatures, targets, reused):
    """Changed register inputs whose new function is the old one ANDed or ORed with one net

    The nets tried are those of the new netlist with the fewest cells behind them first, and a
    match is taken only if random values hit both of its cases."""
    old_signatures, new_signatures = signatures
    mask = (1 << VECTOR_BITS) - 1
    nets = [net for net in new_signatures
            if net not in new.sources and net in new.driver and new.driver[net][0] != 'assign']
    sizes = {}

    def size(net):
        if net not in sizes:
            cells = set()
            new.cone(net, cells, reused)
            sizes[net] = len(cells)
        return sizes[net]

    gated = {}
    for label in targets:
        if not label.startswith('reg:') or label not in old.points:
            continue
        old_value = old_signatures.get(old.points[label])
        new_value = new_signatures.get(new.points[label])
        if old_value is None or new_value is None or old_value == new_value:
            continue
        matches = []
        for net in nets:
            value = new_signatures[net]
            if all(a & b == c for a, b, c in zip(old_value, value, new_value)) \
                    and any(a & ~b & mask for a, b in zip(old_value, value)):
                matches.append(('and', net))
            elif all(a | b == c for a, b, c in zip(old_value, value, new_value)) \
                    and any(~a & b & mask for a, b in zip(old_value, value)):
                matches.append(('or', net))
        if matches:
            gated[label] = min(matches, key=lambda match: (size(match[1]), match[1]))
    return gated


def prove_gates(old, new, gated, sources, folder, yosys):
    """Gated registers whose new next state is not the old one with its gate, by a SAT proof of each"""
    if not gated:
        return []
    labels = sorted(gated)
    for label in labels:
        new.points['gate:' + label] = gated[label][1]
    try:
        write_logic(old, labels, sources, 'old_logic', f'{folder}/gates_old.v')
        write_logic(new, ['gate:' + label for label in labels], sources, 'gate_logic', f'{folder}/gates_gate.v')
    finally:
        for label in labels:
            del new.points['gate:' + label]
    write_logic(new, labels, sources, 'new_logic', f'{folder}/gates_new.v')
    ports = [f'\\src:{label} ' for label in sources]
    lines = ['module gated_logic (']
    lines.append(',\n'.join([f'  input {port}' for port in ports] + [f'  output \\pt:{label} ' for label in labels]))
    lines.append(');')
    for label in labels:
        lines.append(f'  wire \\old:{label} ;')
        lines.append(f'  wire \\gate:{label} ;')
    connections = [f'.{port}({port})' for port in ports]
    lines.append('  old_logic old_part (' + ', '.join(connections + [f'.\\pt:{label} (\\old:{label} )' for label in labels]) + ');')
    lines.append('  gate_logic gate_part (' + ', '.join(connections + [f'.\\pt:gate:{label} (\\gate:{label} )' for label in labels]) + ');')
    for label in labels:
        operator = '&' if gated[label][0] == 'and' else '|'
        lines.append(f'  assign \\pt:{label}  = \\old:{label}  {operator} \\gate:{label} ;')
    lines.append('endmodule')
    with open(f'{folder}/gates_wrap.v', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    script = f"""read_verilog {folder}/gates_old.v {folder}/gates_gate.v {folder}/gates_new.v {folder}/gates_wrap.v
flatten
equiv_make gated_logic new_logic equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""
    with open(f'{folder}/gates_prove.ys', 'w') as handle:
        handle.write(script)
    result = subprocess.run([yosys, '-q', '-l', f'{folder}/gates_prove.log', '-s', f'{folder}/gates_prove.ys'],
                            capture_output=True, text=True)
    log = open(f'{folder}/gates_prove.log').read()
    summary = re.search(r'Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven',
                        log)
    if result.returncode != 0 or not summary:
        raise SystemExit(f'eco cones: FAIL, the proof of the gates did not run (see {folder}/gates_prove.log)')
    unproven = [match.group(1) for match in re.finditer(r'Unproven \$equiv \S+: \\pt:(\S+)_gold \\pt:', log)]
    if int(summary.group(1)) != len(labels) or len(unproven) != int(summary.group(3)):
        raise SystemExit(f'eco cones: FAIL, the proof covered {summary.group(1)} of {len(labels)} gates '
                         f'and listed {len(unproven)} of {summary.group(3)} unproven (see {folder}/gates_prove.log)')
    return unproven


def prove_nets(old, new, pairs, sources, folder, yosys):
    """New nets among the pairs that differ from their old partner, by a SAT proof of each"""
    if not pairs:
        return []
    labels = [f'net:{index}' for index in range(len(pairs))]
    for label, (old_net, new_net) in zip(labels, pairs):
        old.points[label] = old_net
        new.points[label] = new_net
    try:
        unproven = prove(old, new, labels, sources, folder, yosys, 'pairs')
    finally:
        for label in labels:
            del old.points[label]
            del new.points[label]
    return [pairs[int(label.split(':')[1])][1] for label in unproven]


def prove(old, new, labels, sources, folder, yosys, stem='points'):
    """Points among the labels whose logic differs, by a SAT proof of each"""
    write_logic(old, labels, sources, 'old_logic', f'{folder}/{stem}_old.v')
    write_logic(new, labels, sources, 'new_logic', f'{folder}/{stem}_new.v')
    script = f"""read_verilog {folder}/{stem}_old.v {folder}/{stem}_new.v
equiv_make old_logic new_logic equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""
    with open(f'{folder}/{stem}_prove.ys', 'w') as handle:
        handle.write(script)
    result = subprocess.run([yosys, '-q', '-l', f'{folder}/{stem}_prove.log', '-s', f'{folder}/{stem}_prove.ys'],
                            capture_output=True, text=True)
    log = open(f'{folder}/{stem}_prove.log').read()
    summary = re.search(r'Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven',
                        log)
    if result.returncode != 0 or not summary:
        raise SystemExit(f'eco cones: FAIL, the proof did not run (see {folder}/{stem}_prove.log)')
    unproven = set()
    for match in re.finditer(r'Unproven \$equiv \S+: \\pt:(\S+)_gold \\pt:', log):
        unproven.add(match.group(1))
    if int(summary.group(1)) != len(labels) or len(unproven) != int(summary.group(3)):
        raise SystemExit(f'eco cones: FAIL, the proof covered {summary.group(1)} of {len(labels)} points '
                         f'and listed {len(unproven)} of {summary.group(3)} unproven (see {folder}/{stem}_prove.log)')
    return unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--block', nargs=2, action='append', default=[], metavar=('MODULE', 'LEF'))
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--routed', help='routed netlist of the start, whose nets the new cones may read')
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    blocks = {module: lef_directions(lef) for module, lef in arguments.block}
    print(f'eco cones: reading {arguments.old} and {arguments.new}', flush=True)
    old = Model(Netlist(arguments.old), library, blocks)
    new = Model(Netlist(arguments.new), library, blocks)

    # Compare every point of both by random simulation
    labels = sorted(set(old.sources.values()) | set(new.sources.values()))
    generator = random.Random(arguments.seed)
    changed = set()
    signatures = ({}, {})
    for round_index in range(ROUNDS):
        values = {label: generator.getrandbits(VECTOR_BITS) for label in labels}
        old_points = old.simulate(values)
        new_points = new.simulate(values)
        for model, signature in zip((old, new), signatures):
            for net, value in model.values.items():
                signature[net] = signature.get(net, ()) + (value,)
        for label in set(old_points) & set(new_points):
            if old_points[label] != new_points[label]:
                changed.add(label)
        print(f'eco cones: round {round_index + 1} of {ROUNDS}, {len(changed)} points differ', flush=True)

    # Prove the others equal, since random values rarely reach a decoded address
    same = sorted((set(old.points) & set(new.points)) - changed)
    unproven = prove(old, new, same, labels, arguments.out, arguments.yosys)
    changed |= unproven
    print(f'eco cones: {len(same)} points compared formally, {len(unproven)} of them differ', flush=True)
    added_points = sorted(set(new.points) - set(old.points))
    removed_points = sorted(set(old.points) - set(new.points))
    added_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    if removed_registers or removed_points:
        print(f'eco cones: FAIL, the patch removes registers or points: {removed_registers[:5]} {removed_points[:5]}')
        return 1

    # Cones of the changed and the new points, in the new netlist
    # Inside a cone, a net whose values match a net of the start that the routed top still holds
    # is read from there, so only the logic that changed is built again. Each such pair is proved
    # equal before it is used, and a pair that fails is dropped.
    targets = sorted(changed | set(added_points))
    routed_nets = routed_net_names(arguments.routed) if arguments.routed else set()
    reused = matching_nets(old, new, signatures, routed_nets)
    for label in targets:
        reused.pop(new.points[label], None)
    print(f'eco cones: {len(reused)} nets of the new netlist match nets of the routed start', flush=True)

    # Keep a changed register's old logic where a single gate mends it
    # Where the new next state is the old one ANDed or ORed with one net of the new netlist, such
    # as the counters' clear, the register keeps its routed cone and a gate joins that net in.
    gated = find_gates(old, new, signatures, targets, reused)
    failed = prove_gates(old, new, gated, labels, arguments.out, arguments.yosys)
    for label in failed:
        del gated[label]
    print(f'eco cones: {len(gated)} changed registers keep their old logic behind one gate, '
          f'{len(failed)} more were found by random values and not proved', flush=True)
    while True:
        cells = set()
        leaves = set()
        for label in targets:
            if label in gated:
                leaves |= new.cone(gated[label][1], cells, reused) | {gated[label][1]}
            else:
                leaves |= new.cone(new.points[label], cells, reused)
        used = sorted(net for net in leaves if net in reused)
        failed = prove_nets(old, new, [(reused[net], net) for net in used], labels, arguments.out, arguments.yosys)
        print(f'eco cones: {len(used)} nets of the start read by the new cones, {len(failed)} of them not equal',
              flush=True)
        if not failed:
            break
        for net in failed:
            del reused[net]

    # The edit list that the layout script applies
    def reference(net, output=False):
        if output:
            return 'net:' + net
        if net in reused and net not in new.sources:
            return 'old:' + reused[net]
        if net in new.sources:
            return new.sources[net]
        if re.fullmatch(r"1'[bh][01]", net):
            return 'tie:' + net[-1]
        return 'net:' + net

    with open(f'{arguments.out}/eco_edits.txt', 'w') as handle:
        handle.write('# generated by scripts/eco_cones.py from the two netlists, do not edit\n')
        for base in added_registers:
            name, master, connections = new.registers[base]
            handle.write(f'register {base} {name} {master} {sibling(new, base, set(old.registers))}\n')
        for name in sorted(cells):
            master, connections = new.netlist.cells[name]
            handle.write(f'cell {name} {master}\n')
            for pin, text in sorted(connections.items()):
                output = new.library.is_output(master, pin)
                handle.write(f'connect {name} {pin} {reference(split_bits(text)[0], output)}\n')
        for label in targets:
            if label in gated:
                function, net = gated[label]
                handle.write(f'gate {label} {function} {reference(net)}\n')
            else:
                handle.write(f'drive {label} {reference(new.points[label])}\n')
    with open(f'{arguments.out}/eco_changed.txt', 'w') as handle:
        handle.write('# generated by scripts/eco_cones.py, do not edit\n')
        for label in targets:
            kind = 'new' if label in added_points else 'changed'
            handle.write(f'{kind} {label}\n')
    masters = {}
    for name in cells:
        masters[new.netlist.cells[name][0]] = masters.get(new.netlist.cells[name][0], 0) + 1
    print(f'eco cones: {len(changed)} changed points, {len(added_points)} new points, '
          f'{len(added_registers)} new registers')
    print(f'eco cones: {len(cells)} cells in their cones, from {len(leaves)} sources')
    print(f'eco cones: edits in {arguments.out}/eco_edits.txt')
    return 0


if __name__ == '__main__':
    sys.exit(main())
