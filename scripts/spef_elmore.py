#!/usr/bin/env python3
"""Elmore delay from a net's driver to each of its sinks, from a SPEF file.

Usage: spef_elmore.py SPEF NET [COUNT]

NET is the net's name as the SPEF's name map gives it (for example net5746)
or its index (*132484). Coupling capacitance counts as ground capacitance on
both of its nodes. Prints the total capacitance and the COUNT slowest sinks
(5 by default) in the SPEF's own units (ohm times pF gives ps).
"""
import collections
import sys


def name_index(path, net):
    if net.startswith('*'):
        return net
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                break
        for line in handle:
            if line.startswith('*PORTS') or line.startswith('*D_NET'):
                break
            fields = line.split()
            if len(fields) == 2 and fields[1] == net:
                return fields[0]
    raise SystemExit(f'spef_elmore: no net {net} in the name map of {path}')


def net_section(path, index):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                if inside:
                    break
                inside = line.split()[1] == index
            if inside:
                lines.append(line)
    if not lines:
        raise SystemExit(f'spef_elmore: no *D_NET {index} in {path}')
    return lines


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    path, net = sys.argv[1], sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 5
    index = name_index(path, net)
    section = None
    resistors = []
    caps = collections.defaultdict(float)
    pins = []
    for line in net_section(path, index):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == '*D_NET':
            continue
        if fields[0] in ('*CONN', '*CAP', '*RES'):
            section = fields[0]
        elif fields[0] == '*END':
            break
        elif section == '*CONN':
            pins.append(fields)
        elif section == '*CAP' and len(fields) == 3:
            caps[fields[1]] += float(fields[2])
        elif section == '*CAP' and len(fields) == 4:
            caps[fields[1]] += float(fields[3])
            caps[fields[2]] += float(fields[3])
        elif section == '*RES' and len(fields) == 4:
            resistors.append((fields[1], fields[2], float(fields[3])))
        else:
            raise SystemExit(f'spef_elmore: cannot read the line {line.strip()!r}')
    drivers = [fields[1] for fields in pins if fields[2] == 'O']
    if len(drivers) != 1:
        raise SystemExit(f'spef_elmore: {len(drivers)} drivers on {net}')
    graph = collections.defaultdict(list)
    for a, b, r in resistors:
        graph[a].append((b, r))
        graph[b].append((a, r))
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    stack = [drivers[0]]
    while stack:
        node = stack.pop()
        for other, r in graph[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
                stack.append(other)
    unreached = [fields[1] for fields in pins if fields[1] not in parent]
    if unreached:
        raise SystemExit(f'spef_elmore: no resistive path to {unreached[:3]}')
    below = collections.defaultdict(float)
    for node in reversed(order):
        below[node] += caps[node]
        if parent[node][0] is not None:
            below[parent[node][0]] += below[node]
    delay = {drivers[0]: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * below[node]
    print(f'{net} ({index}): driver {drivers[0]}, {len(pins) - 1} sinks, {len(resistors)} resistors, '
          f'total resistance {sum(r for _, _, r in resistors):.1f}, total capacitance {below[drivers[0]]:.4f}')
    sinks = sorted(((delay[fields[1]], fields[1]) for fields in pins if fields[2] == 'I'), reverse=True)
    for value, node in sinks[:count]:
        print(f'  {node} elmore {value:.2f}')


if __name__ == '__main__':
    main()
