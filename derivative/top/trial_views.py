#!/usr/bin/env python3
"""Trial abstract and budget timing model of the tile bc_lane_pair.

The top's floorplan and the trunk's hop are judged before the tile is laid
out, so this writes a LEF with the tile's outline, pins where the tile's
floorplan puts them and every layer below M8 blocked but the bus band on M7,
and a Liberty whose arcs are the tile's port budgets: an input must arrive by
its budget after the clock, an output leaves at its budget.

usage: trial_views.py NETLIST SDC LEF LIB
"""
import re
import sys

WIDTH = 154.17
HEIGHT = 117.99
BAND = (51.0, 103.0)
PERIOD = 909.0
SETUP_UNCERTAINTY = 30.0
PIN_CAP = 0.0006      # pF, a buffer input
M7_PITCH = 0.064
M5_PITCH = 0.048
M4_PITCH = 0.048


def ports(netlist):
    """Port names, directions and widths of the tile's netlist."""
    text = open(netlist).read()
    body = text[text.index('module bc_lane_pair'):]
    result = []
    for direction, width, name in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);', body, re.M):
        result.append((name, direction, int(width) + 1 if width else 0))
    return result


def budgets(sdc):
    """Each port pattern's -max input or output delay from the tile's SDC."""
    rules = []
    groups = {}
    for line in open(sdc):
        match = re.match(r'set (\w+) \[get_ports \{([^}]*)\}\]', line)
        if match:
            groups[match.group(1)] = match.group(2).split()
        match = re.match(r'set_(input|output)_delay \S+ -max (\d+) (.*)', line.strip())
        if match:
            target = match.group(3)
            if target.startswith('$'):
                patterns = groups[target[1:]]
            else:
                inner = re.match(r'\[get_ports \{?([^}\]]*)\}?\]', target)
                patterns = inner.group(1).split()
            rules.append((match.group(1), float(match.group(2)), patterns))
    return rules


def budget_of(rules, name, direction):
    for kind, value, patterns in rules:
        if kind == direction and any(re.fullmatch(p.replace('*', '.*'), name) for p in patterns):
            return value
    return None


def bits(name, width):
    return [name] if width == 0 else [f'{name}[{i}]' for i in range(width)]


def place_pins(port_list):
    """Pin rectangles by the tile floorplan's edge rules."""
    shapes = {}
    trunk = [p for p in port_list if p[0].startswith('win_') or p[0] == 'credit']
    x = BAND[0] + 2 * M7_PITCH
    for name, _, width in trunk:
        for bit in bits(name, width):
            shapes[bit] = ('M7', x - 0.016, HEIGHT - 0.4, x + 0.016, HEIGHT)
            x += 2 * M7_PITCH
    assert x < BAND[1], 'trunk pins overflow the band'
    chain_in = [p for p in port_list if p[0].startswith('call_in_')]
    chain_out = [p for p in port_list if p[0].startswith('call_out_')]
    for group, bottom in ((chain_in, False), (chain_out, True)):
        x = BAND[1] + 2.0
        for name, _, width in group:
            for bit in bits(name, width):
                y0, y1 = (0.0, 0.4) if bottom else (HEIGHT - 0.4, HEIGHT)
                shapes[bit] = ('M5', x - 0.012, y0, x + 0.012, y1)
                x += 3 * M5_PITCH
    west = [p for p in port_list if p[0] not in {q[0] for q in trunk + chain_in + chain_out}]
    names = [b for name, _, width in west for b in bits(name, width)]
    names.remove('core_clk')
    step = 4 * M4_PITCH
    y = HEIGHT / 2 - step * len(names) / 2
    for bit in names[:len(names) // 2] + ['core_clk'] + names[len(names) // 2:]:
        layer = 'M6' if bit == 'core_clk' else 'M4'
        shapes[bit] = (layer, 0.0, y - 0.012, 0.4, y + 0.012)
        y += step
    return shapes


def write_lef(path, port_list, shapes):
    out = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '',
           'MACRO bc_lane_pair', '  CLASS BLOCK ;', '  ORIGIN 0 0 ;',
           f'  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;', '  SYMMETRY X Y ;']
    directions = {b: d for name, d, width in port_list for b in bits(name, width)}
    for bit, (layer, x0, y0, x1, y1) in shapes.items():
        use = 'CLOCK' if bit == 'core_clk' else 'SIGNAL'
        out += [f'  PIN {bit}', f'    DIRECTION {directions[bit].upper()} ;', f'    USE {use} ;',
                '    PORT', f'      LAYER {layer} ;', f'        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;',
                '    END', f'  END {bit}']
    # Supply pins on the M7 spines outside the band
    for net, offset in (('VDD', 2.7), ('VSS', 8.1)):
        out += [f'  PIN {net}', '    DIRECTION INOUT ;', f'    USE {"POWER" if net == "VDD" else "GROUND"} ;', '    PORT',
                '      LAYER M7 ;']
        x = offset
        while x + 0.272 < WIDTH:
            if x + 0.272 < BAND[0] or x - 0.272 > BAND[1]:
                out.append(f'        RECT {x - 0.272:.3f} 0.500 {x + 0.272:.3f} {HEIGHT - 0.500:.3f} ;')
            x += 10.8
        out += ['    END', f'  END {net}']
    out += ['  OBS']
    for layer in ('M1', 'M2', 'M3', 'M4', 'M5', 'M6'):
        out += [f'    LAYER {layer} ;', f'      RECT 0.500 0.500 {WIDTH - 0.500:.3f} {HEIGHT - 0.500:.3f} ;']
    out += ['    LAYER M7 ;', f'      RECT 0.500 0.500 {BAND[0]:.3f} {HEIGHT - 0.500:.3f} ;',
            f'      RECT {BAND[1]:.3f} 0.500 {WIDTH - 0.500:.3f} {HEIGHT - 0.500:.3f} ;',
            '  END', 'END bc_lane_pair', '', 'END LIBRARY', '']
    open(path, 'w').write('\n'.join(out))


def write_lib(path, port_list, rules):
    out = ['library (bc_lane_pair_budget) {', '  delay_model : table_lookup ;', '  time_unit : "1ps" ;',
           '  capacitive_load_unit (1, ff) ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
           '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
           '  nom_process : 1 ;', '  nom_temperature : 100 ;', '  nom_voltage : 0.63 ;',
           '  input_threshold_pct_rise : 50 ;', '  input_threshold_pct_fall : 50 ;',
           '  output_threshold_pct_rise : 50 ;', '  output_threshold_pct_fall : 50 ;',
           '  slew_lower_threshold_pct_rise : 10 ;', '  slew_upper_threshold_pct_rise : 90 ;',
           '  slew_lower_threshold_pct_fall : 10 ;', '  slew_upper_threshold_pct_fall : 90 ;',
           '  cell (bc_lane_pair) {', '    area : %.3f ;' % (WIDTH * HEIGHT), '    is_macro_cell : true ;',
           '    dont_touch : true ;']
    for name, direction, width in port_list:
        for bit in bits(name, width):
            out += [f'    pin ("{bit}") {{', f'      direction : {direction} ;']
            if bit == 'core_clk':
                out += ['      clock : true ;', '      capacitance : 2.0 ;', '    }']
                continue
            if direction == 'input':
                out.append('      capacitance : 0.6 ;')
                budget = budget_of(rules, name, 'input')
                if budget is not None:
                    # the tile takes what the top leaves of the period
                    setup = PERIOD - SETUP_UNCERTAINTY - budget
                    out += ['      timing () {', '        related_pin : "core_clk" ;', '        timing_type : setup_rising ;',
                            f'        rise_constraint (scalar) {{ values ("{setup:.1f}") ; }}',
                            f'        fall_constraint (scalar) {{ values ("{setup:.1f}") ; }}', '      }',
                            '      timing () {', '        related_pin : "core_clk" ;', '        timing_type : hold_rising ;',
                            '        rise_constraint (scalar) { values ("0.0") ; }',
                            '        fall_constraint (scalar) { values ("0.0") ; }', '      }']
            else:
                budget = budget_of(rules, name, 'output')
                if budget is not None:
                    arrival = PERIOD - SETUP_UNCERTAINTY - budget
                    out += ['      timing () {', '        related_pin : "core_clk" ;', '        timing_type : rising_edge ;',
                            f'        cell_rise (scalar) {{ values ("{arrival:.1f}") ; }}',
                            f'        cell_fall (scalar) {{ values ("{arrival:.1f}") ; }}',
                            '        rise_transition (scalar) { values ("30.0") ; }',
                            '        fall_transition (scalar) { values ("30.0") ; }', '      }']
            out.append('    }')
    out += ['  }', '}', '']
    open(path, 'w').write('\n'.join(out))


def main():
    netlist, sdc, lef, lib = sys.argv[1:5]
    port_list = ports(netlist)
    if not port_list:
        sys.exit('trial_views: no ports in ' + netlist)
    rules = budgets(sdc)
    write_lef(lef, port_list, place_pins(port_list))
    write_lib(lib, port_list, rules)
    print(f'trial_views: {sum(max(w, 1) for _, _, w in port_list)} pins, {len(rules)} budgets')


if __name__ == '__main__':
    main()
