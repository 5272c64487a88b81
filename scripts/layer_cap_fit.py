#!/usr/bin/env python3
# ============================================================================
# layer_cap_fit.py : wire capacitance per layer from an extraction
# ============================================================================
# Run as: python3 scripts/layer_cap_fit.py build/flow/final.def build/flow/final.spef
import re
import sys

import numpy as np

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
SEGMENT = re.compile(r'(?:NEW|ROUTED|FIXED|COVER)\s+(Metal\d)\s+(?:TAPERRULE \S+ |STYLE \S+ )?(.*)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


# Total capacitance of each net in fF, by name
def spef_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map and line.startswith('*') and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace('\\', '')
                continue
            if in_map and line.strip():
                in_map = False
            if line.startswith('*D_NET'):
                _, key, total = line.split()
                caps[names.get(key, key).replace('\\', '')] = float(total) * 1000.0
    return caps


# Routed length of each net on each layer in um, by name
def def_lengths(path):
    lengths = {}
    net = None
    in_nets = False
    with open(path) as design:
        for line in design:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            match = SEGMENT.search(text)
            if not match or net is None:
                continue
            previous = None
            length = 0.0
            for x, y in POINT.findall(match.group(2)):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            lengths[net][match.group(1)] += length / 1000.0
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: layer_cap_fit.py DEF SPEF')
    caps = spef_caps(sys.argv[2])
    lengths = def_lengths(sys.argv[1])
    if not caps or not lengths:
        sys.exit('layer_cap_fit: no nets read')

    # Nets of 20 um or more, fitted by least squares without an offset
    rows = []
    totals = []
    for name, total in caps.items():
        if name in lengths and sum(lengths[name].values()) >= 20.0:
            rows.append([lengths[name][layer] for layer in LAYERS])
            totals.append(total)
    if len(rows) < 100:
        sys.exit(f'layer_cap_fit: only {len(rows)} nets of 20 um or more')
    fit, *_ = np.linalg.lstsq(np.array(rows), np.array(totals), rcond=None)
    print(f'nets fitted: {len(rows)}')
    for layer, value in zip(LAYERS, fit):
        print(f'{layer:8s} {value:.4f} fF/um')


if __name__ == '__main__':
    main()
