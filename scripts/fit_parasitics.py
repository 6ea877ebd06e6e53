#!/usr/bin/env python3
"""Wire parasitics for the estimates before routing, fitted on a routed run.

Writes flow/parasitics.tcl (the flow's LAYER_PARASITICS_FILE) from three
files of one routed database:
  DEF        its routed nets (6_final.def),
  SPEF       sign-off's slow-corner extraction of it (the flow's
             5_5_electrical.slow.spef, 5_4_eco_after.slow.spef before the
             electrical pass: the kit's OpenRCX rules, capacitance times
             1.12),
  ESTIMATE   a SPEF of the same database from estimate_parasitics -placement
             at 1 fF per um of Steiner tree (flow/estimate_spef.tcl).
Capacitance per um of each routing layer is the least-squares fit of each
net's extracted capacitance to its routed length per layer; resistance per
um is the kit's sheet resistance at minimum width, and a cut's the kit's. Capacitance per
um of Steiner tree (set_wire_rc -signal) is the extracted capacitance of all
nets over their total Steiner length. The fast corner takes 0.88/1.12 of the
slow figures, as sign-off derives its corners from the nominal rules.
Steiner-tree resistance and the clock-net estimate stay the platform's.

Run with: make fit-parasitics FIT_RUN=NAME (on the build of a routed run).
"""
import re
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
# The platform's Steiner-tree resistance (setRC.tcl of the flow's ihp-sg13g2 platform), in kohm per um
PLATFORM_WIRE_R = 2.07259e-03
# The kit's wire resistance per um at minimum width (its technology LEF:
# RESISTANCE RPERSQ over WIDTH), in ohm per um
KIT_R = {'Metal1': 0.135 / 0.16, 'Metal2': 0.103 / 0.20, 'Metal3': 0.103 / 0.20,
         'Metal4': 0.103 / 0.20, 'Metal5': 0.103 / 0.20}
# The kit's cut resistances (its technology LEF), in kohm, as flow/extract_spef.tcl sets them
KIT_VIA_R = {'Via1': 20.0e-3, 'Via2': 20.0e-3, 'Via3': 20.0e-3, 'Via4': 20.0e-3,
             'TopVia1': 4.0e-3, 'TopVia2': 2.2e-3}
PLATFORM_CLOCK = (2.48603e-03, 1.44812e-04)
FAST_SCALE = 0.88 / 1.12


def fail(message):
    sys.exit(f'fit_parasitics: {message}')


def def_lengths(path):
    """Routed length per layer of every net of the DEF's NETS section, in um,
    and its count of vias as the last entry."""
    lengths = {}
    dbu = None
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    with open(path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = int(line.split()[3])
            if line.startswith('NETS '):
                break
        else:
            fail(f'no NETS section in {path}')
        if dbu is None:
            fail(f'no UNITS line in {path}')
        vector = None
        for line in f:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                vector = np.zeros(len(LAYERS) + 1)
                lengths[text.split()[1].replace('\\', '')] = vector
                continue
            match = re.match(r'(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)', text)
            if not match or vector is None or match.group(1) not in LAYERS:
                continue
            rest = match.group(2)
            if 'RECT' in rest or 'VIRTUAL' in rest:
                continue
            tail = point.sub('', rest).split()
            if tail and tail[-1] not in ('+', ';'):
                vector[-1] += 1
            x0 = y0 = None
            for x, y in point.findall(rest):
                x = x0 if x == '*' else int(x)
                y = y0 if y == '*' else int(y)
                if x0 is not None:
                    vector[LAYERS.index(match.group(1))] += (abs(x - x0) + abs(y - y0)) / dbu
                x0, y0 = x, y
        else:
            fail(f'no END NETS in {path}')
    return lengths


def spef_caps(path, resistances=None):
    """Total capacitance of every *D_NET of a SPEF, in pF; with a dict for
    resistances, the sum of each net's resistors in ohm goes there."""
    names = {}
    caps = {}
    scale = None
    net = None
    in_res = False
    with open(path) as f:
        for line in f:
            if resistances is not None and line.startswith('*RES'):
                in_res = True
                continue
            if in_res:
                if line.startswith('*END'):
                    in_res = False
                else:
                    fields = line.split()
                    if len(fields) == 4:
                        resistances[net] = resistances.get(net, 0.0) + float(fields[3])
                continue
            if resistances is not None and line.startswith('*R_UNIT') and line.split()[1:3] != ['1', 'OHM']:
                fail(f'expected *R_UNIT 1 OHM in {path}, found {line.strip()}')
            if line.startswith('*C_UNIT'):
                fields = line.split()
                scale = float(fields[1]) * {'PF': 1.0, 'FF': 1e-3}[fields[2]]
            elif line.startswith('*D_NET'):
                if scale is None:
                    fail(f'no *C_UNIT before the nets of {path}')
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                caps[net] = float(fields[2]) * scale
            elif not caps and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if not caps:
        fail(f'no *D_NET in {path}')
    return caps


def main():
    if len(sys.argv) != 6:
        fail('usage: fit_parasitics.py DEF SPEF ESTIMATE OUT RUN')
    def_path, spef_path, estimate_path, out_path, run = sys.argv[1:]
    lengths = def_lengths(def_path)
    resistances = {}
    extracted = spef_caps(spef_path, resistances)
    estimated = spef_caps(estimate_path)

    nets = [n for n in extracted if n in lengths and lengths[n][:-1].sum() > 0]
    if len(nets) < 0.5 * len(extracted):
        fail(f'only {len(nets)} of {len(extracted)} extracted nets found routed in the DEF')
    a = np.array([lengths[n] for n in nets])
    c = np.array([extracted[n] for n in nets])
    r = np.array([resistances.get(n, 0.0) for n in nets])
    # Capacitance: per um of each layer, vias folded into the layers
    layer_c, *_ = np.linalg.lstsq(a[:, :-1], c, rcond=None)
    if (layer_c <= 0).any():
        fail(f'a layer capacitance came out not positive: {layer_c}')
    # Resistance seen against it: the least-squares fit per um of each layer
    # and per via, for the header (the file takes the kit's figures)
    fit_r, *_ = np.linalg.lstsq(a, r, rcond=None)
    layer_r = [KIT_R[layer] for layer in LAYERS]

    steiner = [n for n in extracted if estimated.get(n, 0) > 0]
    if len(steiner) < 0.9 * len(extracted):
        fail(f'only {len(steiner)} of {len(extracted)} extracted nets have an estimate')
    steiner_um = sum(estimated[n] for n in steiner) / 1e-3
    wire_c = sum(extracted[n] for n in steiner) / steiner_um

    lines = [
        '# Wire parasitics of the estimates before routing, per corner.',
        '# Generated by scripts/fit_parasitics.py (make fit-parasitics); do not edit.',
        f'# Capacitance fitted on {len(nets)} routed nets ({a[:, :-1].sum() / 1e3:.0f} mm) of {run},',
        '# against its slow-corner extraction: per um of routed length per layer',
        f'# (least squares), and per um of Steiner tree for placement estimates',
        f'# ({len(steiner)} nets, {steiner_um / 1e3:.0f} mm). Fast: times 0.88/1.12.',
        '# Resistance: the kit\'s sheet resistance at minimum width, and its cut',
        '# resistances, as sign-off and flow/extract_spef.tcl set them (a least-squares',
        '# fit of the extraction\'s resistors gives ' + ', '.join(f'{l} {v:.2f}' for l, v in zip(LAYERS, fit_r))
        + f' ohm/um',
        f'# and {fit_r[-1]:.1f} ohm a via). Steiner-tree resistance and the clock-net estimate',
        '# are the platform\'s.',
    ]
    for corner, scale in (('slow', 1.0), ('fast', FAST_SCALE)):
        lines.append(f'# {corner}')
        lines.append(f'set_layer_rc -corner {corner} -layer Metal1 -resistance {KIT_R["Metal1"] * 1e-3:.5E} -capacitance 1e-10')
        for layer, value, resistance in zip(LAYERS, layer_c, layer_r):
            lines.append(f'set_layer_rc -corner {corner} -layer {layer} -resistance {resistance * 1e-3:.5E}'
                         f' -capacitance {value * scale:.5E}')
        for via, r in KIT_VIA_R.items():
            lines.append(f'set_layer_rc -corner {corner} -via {via} -resistance {r:.2E}')
        lines.append(f'set_wire_rc -corner {corner} -signal -resistance {PLATFORM_WIRE_R:.5E}'
                     f' -capacitance {wire_c * scale:.5E}')
        lines.append(f'set_wire_rc -corner {corner} -clock -resistance {PLATFORM_CLOCK[0]:.5E}'
                     f' -capacitance {PLATFORM_CLOCK[1]:.5E}')
    with open(out_path, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('fit_parasitics: slow fF/um ' + ', '.join(f'{l} {v * 1e3:.4f}' for l, v in zip(LAYERS, layer_c))
          + f'; Steiner {wire_c * 1e3:.4f}; wrote {out_path}')


if __name__ == '__main__':
    main()
