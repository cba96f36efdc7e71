# Gate-level netlists and cell functions for the ECO scripts

import gzip
import re

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)|(?:\{[^{}]*\})|(?:[^()]*?))\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;', re.M)
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;', re.M)
KEYWORDS = {'input', 'output', 'wire', 'module', 'assign', 'inout', 'reg', 'endmodule'}


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return text


def split_bits(text):
    """Bits of a connection, most significant first"""
    text = text.strip()
    if text.startswith('{'):
        return [net_name(part) for part in text[1:-1].split(',')]
    return [net_name(text)]


def register_base(name):
    """Register name without the suffix that synthesis gives its cell"""
    return re.sub(r'\$_\w+_$', '', name)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        header_end = text.index(');') + 2
        for direction, high, low, name in PORT.findall(text):
            if high:
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                bits = [f'{name}[{index}]' for index in range(high, low + step, step)]
            else:
                bits = [name]
            for bit in bits:
                self.ports[bit] = direction
        body = text[header_end:]
        self.cells = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            connections = {}
            for pin in CONNECTION.finditer(pins):
                connections[pin.group(1)] = pin.group(2).strip()
            self.cells[name] = (master, connections)
        self.assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]


class Library:
    """Pin directions and output functions of the kit's cells, from Liberty"""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as handle:
                self._read(handle.read())

    def _read(self, text):
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            start = cell_match.end()
            depth, index = 1, start
            while depth:
                character = text[index]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            sequential = bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b', body))
            for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body.split('\n    }')[0])
                pins[pin_match.group(1)] = (direction.group(1) if direction else 'input',
                                            function.group(1) if function else None)
            self.cells.setdefault(name, {'pins': pins, 'sequential': sequential})

    def outputs(self, master):
        return [pin for pin, (direction, _) in self.cells[master]['pins'].items() if direction == 'output']

    def is_output(self, master, pin):
        return self.cells[master]['pins'][pin][0] == 'output'

    def function(self, master, pin):
        return self.cells[master]['pins'][pin][1]


def python_function(function):
    """A Liberty function as a Python expression over integers, with MASK for the inverse"""
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\b([A-Za-z]\w*)\b', lambda match: match.group(1) if match.group(1) == 'MASK'
                        else f'pins["{match.group(1)}"]', expression)
    return compile(f'({expression}) & MASK', function, 'eval')
