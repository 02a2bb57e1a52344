#!/usr/bin/env python3
# ============================================================================
# check_reset_crossing.py : registers that sample a reset domain's logic
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def closing(text, index, opening, closing_mark):
    """Index just past the bracket that closes the one opened before index."""
    depth = 1
    while depth:
        if text[index] == opening:
            depth += 1
        elif text[index] == closing_mark:
            depth -= 1
        index += 1
    return index


def liberty_groups(text):
    """Yields (kind, name, body) for every group at the top of text."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        position = closing(text, match.end(), '{', '}')
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def pin_names(expression):
    return set(re.findall(r'[A-Za-z_]\w*', expression or ''))


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    library = next(liberty_groups(text))[2]
    for kind, name, body in liberty_groups(library):
        if kind != 'cell':
            continue
        cell = {'inputs': set(), 'outputs': set(), 'control': set(), 'clear': set(), 'sequential': False}
        for inner_kind, inner_name, inner_body in liberty_groups(body):
            if inner_kind in ('pin', 'bus', 'bundle'):
                direction = attribute(inner_body, 'direction')
                if direction == 'output':
                    cell['outputs'].add(inner_name)
                elif direction in ('input', 'inout'):
                    cell['inputs'].add(inner_name)
                if attribute(inner_body, 'clock_gate_clock_pin') == 'true' or attribute(inner_body, 'clock') == 'true':
                    cell['control'].add(inner_name)
            elif inner_kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'memory', 'statetable'):
                cell['sequential'] = True
                cell['control'] |= pin_names(attribute(inner_body, 'clocked_on'))
                for key in ('clear', 'preset'):
                    cell['clear'] |= pin_names(attribute(inner_body, key))
        if attribute(body, 'clock_gating_integrated_cell') or re.search(r'\bmemory\s*\(', body):
            cell['sequential'] = True
        cells[name] = cell


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'
NET = re.compile(r'(\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+\'[bhd][0-9a-fA-FxXzZ]+)')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    instances = []
    assigns = []
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('wire', 'input', 'output', 'inout', 'reg'):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r'(' + IDENTIFIER + r')\s*(' + IDENTIFIER + r')\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit('check_reset_crossing: cannot read the statement: ' + statement[:120])
        master, name, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(', connections):
            index = closing(connections, pin_match.end(), '(', ')')
            expression = connections[pin_match.end():index - 1]
            pins[pin_match.group(1)] = [clean(net) for net in NET.findall(expression)]
        instances.append((master, name, pins))
    return instances, assigns


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--reset', required=True,
                        help='instance prefix of the reset synchronizer that defines the domain')
    parser.add_argument('--endpoints', default='',
                        help='instance prefix of the registers that are judged')
    parser.add_argument('--allow', action='append', default=[],
                        help='REGISTER=N: a register outside the domain that may sample N of its registers')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    instances, assigns = read_netlist(arguments.netlist)

    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in cells:
            raise SystemExit(f'check_reset_crossing: no Liberty view of {master} ({name})')
        for pin, nets in pins.items():
            if pin in cells[master]['outputs']:
                for net in nets:
                    driver[net] = ('cell', index)
    for left, right in assigns:
        driver[left] = ('alias', right)

    # Registers, latches, clock gates and macros whose outputs start a cone
    def sources(net, memo={}):
        """Sequential instances that reach net through combinational cells."""
        if net in memo:
            return memo[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in memo:
                found |= memo[current]
                continue
            origin = driver.get(current)
            if origin is None:
                continue
            if origin[0] == 'alias':
                stack.append(origin[1])
                continue
            master, name, pins = instances[origin[1]]
            if cells[master]['sequential']:
                found.add(origin[1])
                continue
            for pin, nets in pins.items():
                if pin in cells[master]['inputs']:
                    stack.extend(nets)
        memo[net] = found
        return found

    # Registers of the domain: cleared through a cone that holds its synchronizer
    domain = set()
    root = set(index for index, (_, name, _) in enumerate(instances) if name.startswith(arguments.reset))
    if not root:
        raise SystemExit(f'check_reset_crossing: no instance starts with {arguments.reset}')
    for index, (master, name, pins) in enumerate(instances):
        for pin in cells[master]['clear']:
            for net in pins.get(pin, []):
                if sources(net) & root:
                    domain.add(index)
    domain -= root
    if not domain:
        raise SystemExit(f'check_reset_crossing: no register is cleared through {arguments.reset}')

    # Endpoints outside the domain whose data or enable comes from it
    crossings = defaultdict(set)
    for index, (master, name, pins) in enumerate(instances):
        cell = cells[master]
        if not cell['sequential'] or index in domain or index in root or not name.startswith(arguments.endpoints):
            continue
        for pin, nets in pins.items():
            if pin not in cell['inputs'] or pin in cell['control'] or pin in cell['clear']:
                continue
            for net in nets:
                reached = sources(net) & domain
                if reached:
                    crossings[name.split('$')[0]] |= reached

    allowed = {}
    for entry in arguments.allow:
        register, count = entry.rsplit('=', 1)
        allowed[register] = int(count)

    failures = 0
    print(f'check-reset-crossing: {len(domain)} registers are cleared through {arguments.reset}')
    for register in sorted(crossings):
        names = sorted(set(instances[index][1].split('$')[0] for index in crossings[register]))
        limit = allowed.get(register)
        if limit is None:
            verdict = 'FAIL (not allowed)'
            failures += 1
        elif len(names) > limit:
            verdict = f'FAIL (more than {limit})'
            failures += 1
        else:
            verdict = 'ok'
        shown = ', '.join(names[:6]) + (f' and {len(names) - 6} more' if len(names) > 6 else '')
        print(f'  {register:40s} samples {len(names):3d}: {shown}  {verdict}')
    for register in sorted(set(allowed) - set(crossings)):
        print(f'  {register:40s} samples none of the domain  FAIL (expected)')
        failures += 1

    if failures:
        print(f'check-reset-crossing: FAIL, {failures} endpoints')
        return 1
    print('check-reset-crossing: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
