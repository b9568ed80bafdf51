#!/usr/bin/env python3
"""What an ECO changed between two routed DEF files."""

import argparse
import re
import sys


def sections(path):
    """Split a DEF file into its header lines and its named sections."""
    header = []
    parts = {}
    current = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            match = re.match(r'^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|NONDEFAULTRULES)\b', stripped)
            if current is None and match and not stripped.startswith('END'):
                current = match.group(1)
                parts[current] = []
                continue
            if current is not None and stripped.startswith('END ' + current):
                current = None
                continue
            if current is None:
                if stripped.startswith(('ROW ', 'TRACKS ', 'GCELLGRID ')):
                    parts.setdefault('GRID', []).append(stripped)
                else:
                    header.append(stripped)
            else:
                parts[current].append(stripped)
    return header, parts


def entries(lines):
    """Entries of a section, each from its '- ' to its ';'."""
    result = {}
    text = []
    for line in lines:
        text.append(line)
        if line.endswith(';'):
            joined = ' '.join(text)
            text = []
            name = joined[2:].split()[0]
            result[name] = joined
    if text:
        raise ValueError('unterminated entry: ' + ' '.join(text)[:80])
    return result


def component(text):
    """Master, status, place and orientation of a component."""
    fields = text.split()
    master = fields[2]
    place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
    return master, place.groups() if place else None


def net_parts(text):
    """Connections and routed pieces of a net, each piece as its own text."""
    head = text.split(' + ', 1)[0]
    connections = frozenset(re.findall(r'\( (\S+ \S+) \)', head))
    routing = ''
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)( \+ [A-Z]+(?! \()|;$)', text)
    if match:
        routing = match.group(2)
    pieces = [piece.strip() for piece in re.split(r'\bNEW\b', routing) if piece.strip()]
    return connections, pieces


def piece_layers(piece):
    """Metal and cut layers that a routed piece occupies."""
    tokens = piece.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        cut = re.match(r'^(Via\d|TopVia\d)_', token) or re.match(r'^via(\d)_(\d)_', token)
        if cut is None:
            continue
        if token.startswith('via'):
            lower = int(cut.group(1))
            layers.add('Via%d' % lower if lower < 5 else 'TopVia1')
        else:
            layers.add(cut.group(1))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='routed DEF before the ECO')
    parser.add_argument('--final', required=True, help='routed DEF after the ECO')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print(f'eco_changes: reading {args.start} and {args.final}', flush=True)
    start_header, start = sections(args.start)
    final_header, final = sections(args.final)
    for name in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
        if name not in start or name not in final:
            sys.exit(f'eco_changes: FAIL: section {name} missing')

    lines = []

    # die, rows and tracks
    die_start = [line for line in start_header if line.startswith('DIEAREA')]
    die_final = [line for line in final_header if line.startswith('DIEAREA')]
    lines.append(f'outline_equal {int(bool(die_start) and die_start == die_final)}')
    lines.append(f"rows_tracks_equal {int(start.get('GRID') == final.get('GRID'))}")

    # cells
    start_cells = {name: component(text) for name, text in entries(start['COMPONENTS']).items()}
    final_cells = {name: component(text) for name, text in entries(final['COMPONENTS']).items()}
    # Fill cells are counted apart, since an ECO with new cells takes their sites.
    def is_fill(cells, name):
        return cells[name][0].startswith(('sg13g2_fill', 'sg13g2_decap'))

    fill_added = [name for name in set(final_cells) - set(start_cells) if is_fill(final_cells, name)]
    fill_removed = [name for name in set(start_cells) - set(final_cells) if is_fill(start_cells, name)]
    for name in set(start_cells) & set(final_cells):
        if is_fill(start_cells, name) != is_fill(final_cells, name):
            sys.exit(f'eco_changes: FAIL: {name} is fill in one layout only')
    start_cells = {name: value for name, value in start_cells.items() if not is_fill(start_cells, name)}
    final_cells = {name: value for name, value in final_cells.items() if not is_fill(final_cells, name)}
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    lines.append(f'cells_start {len(start_cells)}')
    lines.append(f'cells_added {len(added)}')
    lines.append(f'cells_removed {len(removed)}')
    lines.append(f'cells_resized {len(resized)}')
    lines.append(f'cells_moved {len(moved)}')
    lines.append(f'fill_added {len(fill_added)}')
    lines.append(f'fill_removed {len(fill_removed)}')

    # pins and supply wiring
    lines.append(f"pins_equal {int(start['PINS'] == final['PINS'])}")
    lines.append(f"supply_wiring_equal {int(start['SPECIALNETS'] == final['SPECIALNETS'])}")

    # signal nets
    start_nets = {name: net_parts(text) for name, text in entries(start['NETS']).items()}
    final_nets = {name: net_parts(text) for name, text in entries(final['NETS']).items()}
    nets_added = sorted(set(final_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(final_nets))
    reconnected = []
    rerouted = []
    layer_changes = {}
    for name in sorted(set(start_nets) & set(final_nets)):
        start_connections, start_pieces = start_nets[name]
        final_connections, final_pieces = final_nets[name]
        if start_connections != final_connections:
            reconnected.append(name)
        if sorted(start_pieces) != sorted(final_pieces):
            rerouted.append(name)
            changed = set(start_pieces) ^ set(final_pieces)
            for piece in changed:
                for layer in piece_layers(piece):
                    layer_changes[layer] = layer_changes.get(layer, 0) + 1
    lines.append(f'nets_start {len(start_nets)}')
    lines.append(f'nets_added {len(nets_added)}')
    lines.append(f'nets_removed {len(nets_removed)}')
    lines.append(f'nets_reconnected {len(reconnected)} {" ".join(reconnected)}')
    lines.append(f'nets_rerouted {len(rerouted)} {" ".join(rerouted)}')
    lines.append('layers_touched ' + ' '.join(f'{layer}:{count}' for layer, count in sorted(layer_changes.items())))
    for name in reconnected:
        before, after = start_nets[name][0], final_nets[name][0]
        lines.append(f'pins_off {name} ' + ' '.join(sorted(before - after)))
        lines.append(f'pins_on {name} ' + ' '.join(sorted(after - before)))
    for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        if names:
            lines.append(f'cell_{title} ' + ' '.join(names))

    with open(args.out, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
