#!/usr/bin/env python3
"""Wire length by layer and repeater count of the derivative's buses, from the top's ECO DEF.

usage: bus_wires.py DEF
"""
import re, sys, collections

path = sys.argv[1]
text = open(path).read()
comp = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
nets_text = text[text.index('\nNETS'):text.index('\nEND NETS')]
pins_text = text[text.index('\nPINS'):text.index('\nEND PINS')]

master = {}
place = {}
for m in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', comp, re.M | re.S):
    name = m.group(1).replace('\\', '')
    master[name] = m.group(2)
    p = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', m.group(3))
    if p:
        place[name] = (int(p.group(1)), int(p.group(2)))

port_net = {}
for m in re.finditer(r'^\s*- (\S+) \+ NET (\S+)', pins_text, re.M):
    port_net[m.group(1).replace('\\', '')] = m.group(2).replace('\\', '')

net_conns = {}
net_length = {}
inst_nets = collections.defaultdict(dict)
for block in re.split(r'\n\s*- ', nets_text)[1:]:
    head = block.split('+', 1)[0]
    name = head.split()[0].replace('\\', '')
    conns = [(a.replace('\\', ''), b) for a, b in re.findall(r'\( (\S+) (\S+) \)', head)]
    net_conns[name] = conns
    for inst, pin in conns:
        inst_nets[inst][pin] = name
    lengths = collections.Counter()
    for seg in re.finditer(r'(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)', block):
        layer, x0, y0, x1, y1 = seg.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == '*' else int(x1)
        y1 = y0 if y1 == '*' else int(y1)
        lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
    net_length[name] = lengths

def is_repeater(inst):
    return inst in master and re.match(r'(BUF|INV|HB)', master[inst])

def walk(seeds):
    nets, seen_insts = set(), set()
    todo = list(seeds)
    while todo:
        net = todo.pop()
        if net in nets or net not in net_conns:
            continue
        nets.add(net)
        for inst, pin in net_conns[net]:
            if is_repeater(inst) and inst not in seen_insts:
                seen_insts.add(inst)
                todo.extend(inst_nets[inst].values())
    return nets, seen_insts

def tile_seeds(patterns, tiles=(0, 1, 2, 3)):
    seeds = []
    for net, conns in net_conns.items():
        for inst, pin in conns:
            if any(inst == f'tiles[{k}].u_tile' for k in tiles) and any(re.fullmatch(p, pin.replace('\\', '')) for p in patterns):
                seeds.append(net)
    return seeds

def port_seeds(patterns):
    return [net for port, net in port_net.items() if any(re.fullmatch(p, port) for p in patterns)]

def inst_seeds(pattern):
    return [net for inst in master if re.fullmatch(pattern, inst) for net in inst_nets[inst].values()]

# Channels from the tiles' places (tile height 117.99 um)
tiles = sorted((place[f'tiles[{k}].u_tile'][1], k) for k in range(4))
height = 117990
bounds = {k: (y, y + height) for y, k in tiles}
def where(inst):
    y = place[inst][1]
    if y < bounds[3][0]: return 'south'
    if y < bounds[3][1]: return 'beside tile 3'
    if y < bounds[2][0]: return 'lower'
    if y < bounds[2][1]: return 'beside tile 2'
    if y < bounds[1][0]: return 'hub'
    if y < bounds[1][1]: return 'beside tile 1'
    if y < bounds[0][0]: return 'upper'
    if y < bounds[0][1]: return 'beside tile 0'
    return 'north'

buses = {
    'trunk, pins to port registers': port_seeds([r'win_(valid|hdr|lane|data)(\[\d+\])?']),
    'trunk, port registers to tiles': tile_seeds([r'win_(valid|hdr|lane|data)(\[\d+\])?']),
    'feedthrough, pins to north registers': port_seeds([r'ft_in_.*']),
    'feedthrough, north to south registers': inst_seeds(r'bus_feedthrough_\d+(_upper|_lower)?'),
    'feedthrough, south registers to pins': port_seeds([r'ft_out_.*']),
    'call chain, tile to tile': tile_seeds([r'call_in_(valid|lane|hdr|data)(\[\d+\])?'], (1, 2)),
    'call chain, tiles 1 and 2 to the merge': tile_seeds([r'call_out_(valid|lane|hdr|data)(\[\d+\])?']),
    'call chain, readies': tile_seeds([r'call_(in|out)_ready']),
    'call chain, merge and pins': port_seeds([r'call_.*']),
    'trunk': tile_seeds([r'win_(valid|hdr|lane|data)(\[\d+\])?']) + port_seeds([r'win_(valid|hdr|lane|data)(\[\d+\])?']),
    'credits': tile_seeds([r'credit\[\d+\]']) + port_seeds([r'win_credit\[\d+\]']),
    'feedthrough': port_seeds([r'ft_(in|out)_.*']) + inst_seeds(r'bus_feedthrough_\d+(_upper|_lower)?'),
    'call chain': tile_seeds([r'call_(in|out)_.*']) + port_seeds([r'call_.*']),
    'configuration': tile_seeds([r'cfg_.*', r'enable(\[\d+\])?']),
}
print('tiles', {k: (round(b[0]/1000, 3), round(b[1]/1000, 3)) for k, b in bounds.items()})
for bus, seeds in buses.items():
    nets, insts = walk(seeds)
    total = collections.Counter()
    for net in nets:
        total.update(net_length[net])
    whole = sum(total.values())
    layers = ', '.join(f'{l} {total[l]/1000:.0f} um ({100*total[l]/whole:.0f}%)' for l in sorted(total))
    print(f'{bus}: {len(nets)} nets, {whole/1000:.0f} um: {layers}')
    kinds = collections.Counter(master[i] for i in insts)
    print('  repeaters', len(insts), dict(kinds.most_common()))
    hold = [i for i in insts if i.startswith('hold')]
    print('  hold buffers', len(hold))
    places = collections.Counter(where(i) for i in insts)
    print('  places', dict(places.most_common()))
    others = collections.Counter(re.sub(r'\d+', 'N', i) for i in insts)
    print('  names', dict(others.most_common(12)))
