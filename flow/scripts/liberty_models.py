#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from the functions in their Liberty files."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^[ \t]*(cell|pin|pg_pin|ff|latch|statetable)[ \t]*\(([^)]*)\)', re.M)
ATTRIBUTE = re.compile(
    r'^[ \t]*(direction|function|clocked_on|next_state|enable|data_in|clear|preset|'
    r'clear_preset_var1|clear_preset_var2|clock_gating_integrated_cell|clock_gate_\w+_pin)'
    r'[ \t]*:[ \t]*"?([^";]*)"?[ \t]*;', re.M)
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        return stream.read()


def parse_liberty(path, cells):
    """Add the cells of one Liberty file to cells: name -> dict of pins, storage and flags."""
    text = read_text(path)
    events = [(m.start(), 'group', m.group(1), m.group(2)) for m in GROUP.finditer(text)]
    events += [(m.start(), 'attribute', m.group(1), m.group(2).strip()) for m in ATTRIBUTE.finditer(text)]
    events.sort()

    cell = None
    target = None
    for _, kind, name, value in events:
        if kind == 'group':
            if name == 'cell':
                cell_name = value.strip().strip('"')
                cell = None
                target = None
                if cell_name not in cells:
                    cell = {'name': cell_name, 'pins': {}, 'storage': [], 'gate': False,
                            'statetable': False, 'source': path}
                    cells[cell_name] = cell
            elif cell is None:
                continue
            elif name == 'pin':
                pin_name = value.strip().strip('"')
                target = cell['pins'].setdefault(pin_name, {'name': pin_name})
            elif name in ('ff', 'latch'):
                variables = [v.strip().strip('"') for v in value.split(',')]
                target = {'kind': name, 'variables': variables}
                cell['storage'].append(target)
            elif name == 'statetable':
                cell['statetable'] = True
                target = None
            else:
                target = None
        elif cell is not None:
            if name == 'clock_gating_integrated_cell':
                cell['gate'] = value
            elif name.startswith('clock_gate_') and target is not None and 'kind' not in target:
                target['gate_role'] = name
            elif target is not None:
                target.setdefault(name, value)


# Liberty Boolean functions
# Precedence from loose to tight: + |, ^, * & and juxtaposition, then ! and the postfix '.
class Expression:
    def __init__(self, text, names):
        self.tokens = TOKEN.findall(text)
        if ''.join(self.tokens) != re.sub(r'\s+', '', text):
            raise ValueError(f'cannot tokenize function "{text}"')
        self.position = 0
        self.names = names

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f'unexpected "{self.peek()}" in function')
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ('+', '|', '^', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary(self):
        token = self.take()
        if token == '!':
            result = '~' + self.parse_unary()
        elif token == '(':
            result = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses in function')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            if token not in self.names:
                raise ValueError(f'unknown name "{token}" in function')
            result = token
        else:
            raise ValueError(f'unexpected "{token}" in function')
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result


def verilog(function, names):
    return Expression(function, names).parse()


def storage_lines(storage, names):
    lines = []
    state, inverse = storage['variables']
    clear = verilog(storage['clear'], names) if 'clear' in storage else None
    preset = verilog(storage['preset'], names) if 'preset' in storage else None
    both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': '~' + state, 'X': "1'bx"}
    lines.append(f'  reg {state};')

    if storage['kind'] == 'ff':
        clock = verilog(storage['clocked_on'], names)
        lines.append(f'  wire {state}_clock = {clock};')
        events = [f'posedge {state}_clock']
        if clear:
            lines.append(f'  wire {state}_clear = {clear};')
            events.append(f'posedge {state}_clear')
        if preset:
            lines.append(f'  wire {state}_preset = {preset};')
            events.append(f'posedge {state}_preset')
        lines.append(f'  always @({" or ".join(events)})')
        branches = []
        if clear and preset:
            branches.append((f'{state}_clear && {state}_preset',
                             both[storage.get('clear_preset_var1', 'X')]))
        if clear:
            branches.append((f'{state}_clear', "1'b0"))
        if preset:
            branches.append((f'{state}_preset', "1'b1"))
        next_state = verilog(storage['next_state'], names)
        assignment = '<='
    else:
        enable = verilog(storage['enable'], names)
        lines.append('  always @*')
        branches = []
        if clear and preset:
            branches.append((f'({clear}) && ({preset})', both[storage.get('clear_preset_var1', 'X')]))
        if clear:
            branches.append((clear, "1'b0"))
        if preset:
            branches.append((preset, "1'b1"))
        branches.append((enable, verilog(storage['data_in'], names)))
        next_state = None
        assignment = '='

    keyword = 'if'
    for condition, value in branches:
        lines.append(f'    {keyword} ({condition}) {state} {assignment} {value};')
        keyword = 'else if'
    if next_state is not None:
        if branches:
            lines.append(f'    else {state} {assignment} {next_state};')
        else:
            lines.append(f'    {state} {assignment} {next_state};')
    lines.append(f'  wire {inverse} = ~{state};')
    return lines


def cell_module(cell, gate_model):
    pins = [p for p in cell['pins'].values() if p.get('direction') in ('input', 'output', 'inout')]
    inputs = [p['name'] for p in pins if p['direction'] == 'input']
    outputs = [p for p in pins if p['direction'] == 'output']
    header = f'module {cell["name"]} ({", ".join(p["name"] for p in pins)});'
    lines = [header]
    for pin in pins:
        lines.append(f'  {pin["direction"]} {pin["name"]};')

    # Integrated clock gates take the hand-written model.
    if cell['gate']:
        if cell['gate'] != 'latch_posedge_precontrol':
            raise ValueError(f'clock gate of type {cell["gate"]}')
        roles = {p.get('gate_role'): p['name'] for p in cell['pins'].values()}
        try:
            connections = (f'.clock({roles["clock_gate_clock_pin"]}), '
                           f'.enable({roles["clock_gate_enable_pin"]}), '
                           f'.test_enable({roles["clock_gate_test_pin"]}), '
                           f'.gated_clock({roles["clock_gate_out_pin"]})')
        except KeyError as missing:
            raise ValueError(f'clock gate without a {missing.args[0]}')
        lines.append(f'  {gate_model} gate ({connections});')
        lines.append('endmodule')
        return lines

    if cell['statetable']:
        raise ValueError('state table without a clock gate role')

    names = set(inputs)
    for storage in cell['storage']:
        names.update(storage['variables'])
    for storage in cell['storage']:
        lines += storage_lines(storage, names)
    for pin in outputs:
        if 'function' not in pin:
            raise ValueError(f'output {pin["name"]} has no function')
        lines.append(f'  assign {pin["name"]} = {verilog(pin["function"], names)};')
    lines.append('endmodule')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--output', required=True)
    parser.add_argument('--gate-model', default='asap7_clock_gate',
                        help='module that models every integrated clock gate')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        parse_liberty(path, cells)

    modules = []
    skipped = []
    for name in sorted(cells):
        cell = cells[name]
        signal_pins = [p for p in cell['pins'].values() if p.get('direction') in ('input', 'output', 'inout')]
        if not signal_pins:
            modules.append([f'module {name};', 'endmodule'])
            continue
        try:
            modules.append(cell_module(cell, arguments.gate_model))
        except (ValueError, KeyError) as error:
            skipped.append(f'{name}: {error}')

    with open(arguments.output, 'w') as stream:
        stream.write(f'// Generated by flow/scripts/liberty_models.py from {len(arguments.liberty)} Liberty files\n')
        stream.write('`timescale 1ps/1ps\n')
        for lines in modules:
            stream.write('\n' + '\n'.join(lines) + '\n')

    print(f'liberty_models: {len(modules)} cells written to {arguments.output}')
    for line in skipped:
        print(f'liberty_models: no model for {line}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
