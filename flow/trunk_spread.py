"""Moves for the trunk spread (flow/trunk_spread.tcl).

Reads the layout that the stage writes (rows, supply straps, blockages, cells, and for each
movable cell the x extents of its trunk pins) and writes one line "name x y orient" for each
cell that moves. Movable cells that already stand where the stage wants them stay; the others
go to the nearest free sites where they do. The search covers a limited window; a cell for which
it finds no place stays, and is reported.
"""
import sys


def bands(spans, join):
    """Merges spans that lie within join of each other, such as a VDD and a VSS strap."""
    merged = []
    for lo, hi in sorted(spans):
        if merged and lo - merged[-1][1] <= join:
            merged[-1][1] = max(merged[-1][1], hi)
        else:
            merged.append([lo, hi])
    return merged


def main(layout_path, moves_path):
    rows, m6, m5, blocked, cells = [], [], [], [], []
    with open(layout_path) as layout:
        header = layout.readline().split()
        settings = dict(zip(header[0::2], (int(v) for v in header[1::2])))
        for line in layout:
            f = line.split()
            if f[0] == 'row':
                rows.append((int(f[2]), int(f[1]), int(f[3]), int(f[4]), int(f[5]), f[6]))
            elif f[0] == 'm6':
                m6.append((int(f[1]), int(f[2])))
            elif f[0] == 'm5':
                m5.append((int(f[1]), int(f[2])))
            elif f[0] == 'blocked':
                blocked.append(tuple(int(v) for v in f[1:5]))
            elif f[0] in ('fixed', 'move'):
                pins = [int(v) for v in f[7:]]
                cells.append((f[0], f[1], f[2], tuple(int(v) for v in f[3:7]),
                              list(zip(pins[0::2], pins[1::2]))))
            else:
                raise SystemExit('trunk spread: unparsed line: ' + line.strip())
    if not rows or not m6 or not cells:
        raise SystemExit('trunk spread: the layout has no rows, M6 straps or cells')

    # One grid of sites over every row: rows that macros cut into segments share a y, and the
    # sites between segments count as occupied.
    sites = {r[2] for r in rows}
    heights = {r[3] for r in rows}
    if len(sites) != 1 or len(heights) != 1:
        raise SystemExit('trunk spread: rows differ in site width or height')
    site, height = sites.pop(), heights.pop()
    row_x = min(r[1] for r in rows)
    y0 = min(r[0] for r in rows)
    if any((r[1] - row_x) % site or (r[0] - y0) % height for r in rows):
        raise SystemExit('trunk spread: rows off one grid of sites')
    row_count = max(r[0] for r in rows) // height - y0 // height + 1
    width_sites = max((r[1] - row_x) // site + r[4] for r in rows)
    row_y = [y0 + i * height for i in range(row_count)]
    row_index = {y: i for i, y in enumerate(row_y)}
    orients = [None] * row_count
    counts = [width_sites] * row_count
    occupied = [bytearray(b'\x01' * width_sites) for _ in range(row_count)]
    for y, x, _, _, count, orient in rows:
        i = row_index[y]
        if orients[i] not in (None, orient):
            raise SystemExit('trunk spread: rows at y %d differ in orientation' % y)
        orients[i] = orient
        first = (x - row_x) // site
        occupied[i][first:first + count] = bytes(count)
    m6_bands = bands(m6, 200)
    m5_bands = bands(m5, 200)
    gap_row, gap_adjacent = settings['gap_row'], settings['gap_adjacent']

    # Rows that an M6 strap pair covers in part.
    row_clear = [all(not (y < hi and y + height > lo) for lo, hi in m6_bands) for y in row_y]

    def mark(xlo, ylo, xhi, yhi, value):
        first_row = max(0, (ylo - y0) // height)
        last_row = min(row_count, -(-(yhi - y0) // height))
        first = max(0, (xlo - row_x) // site)
        last = min(width_sites, -(-(xhi - row_x) // site))
        if last <= first:
            return
        fill = (b'\x01' if value else b'\x00') * (last - first)
        for i in range(first_row, last_row):
            occupied[i][first:last] = fill

    for box in blocked:
        mark(*box, 1)
    movers = []
    for kind, name, orient, box, pins in cells:
        mark(*box, 1)
        if kind == 'move':
            if box[3] - box[1] != height or box[1] not in row_index:
                raise SystemExit('trunk spread: %s is not a single-row cell on a row' % name)
            movers.append((name, orient, box, pins))

    def pins_clear(x, pins):
        for lo, hi in pins:
            for blo, bhi in m5_bands:
                if x + lo < bhi and x + hi > blo:
                    return False
        return True

    accepted = {}

    def spaced(row, xlo, xhi):
        for r, gap in ((row, gap_row), (row - 1, gap_adjacent), (row + 1, gap_adjacent)):
            for olo, ohi in accepted.get(r, ()):
                if xlo < ohi + gap and xhi > olo - gap:
                    return False
        return True

    def legal(row, s, width, pins):
        if s < 0 or s + width > counts[row] or not row_clear[row]:
            return False
        if any(occupied[row][s:s + width]):
            return False
        x = row_x + s * site
        return pins_clear(x, pins) and spaced(row, x, x + width * site)

    # Cells that already stand legally and apart from the cells accepted before them stay.
    movers.sort(key=lambda m: (m[2][1], m[2][0]))
    pending = []
    for name, orient, box, pins in movers:
        row = row_index[box[1]]
        width = -(-(box[2] - box[0]) // site)
        s = (box[0] - row_x) // site
        mark(*box, 0)
        if (box[0] - row_x) % site == 0 and legal(row, s, width, pins):
            accepted.setdefault(row, []).append((box[0], box[0] + width * site))
        else:
            pending.append((name, orient, box, pins, row, s, width))
        mark(*box, 1)

    moves, stuck, total, largest = [], [], 0, 0
    limit_rows, limit_sites = settings['search_rows'], settings['search'] // site
    for name, orient, box, pins, row0, s0, width in pending:
        mark(*box, 0)
        best = None
        for dr in range(limit_rows + 1):
            if best and dr * height > best[0]:
                break
            for row in {row0 - dr, row0 + dr}:
                if row < 0 or row >= len(row_y) or not row_clear[row]:
                    continue
                for ds in range(limit_sites + 1):
                    cost = dr * height + ds * site
                    if best and cost >= best[0]:
                        break
                    for s in {s0 - ds, s0 + ds}:
                        if legal(row, s, width, pins):
                            best = (cost, row, s)
                            break
                    else:
                        continue
                    break
        if not best:
            stuck.append(name)
            mark(*box, 1)
            accepted.setdefault(row0, []).append((box[0], box[2]))
            continue
        cost, row, s = best
        x, y = row_x + s * site, row_y[row]
        flipped = orient in ('MY', 'R180')
        new_orient = {('R0', False): 'R0', ('R0', True): 'MY',
                      ('MX', False): 'MX', ('MX', True): 'R180'}[(orients[row], flipped)]
        mark(x, y, x + width * site, y + height, 1)
        accepted.setdefault(row, []).append((x, x + width * site))
        moves.append('%s %d %d %s' % (name, x, y, new_orient))
        total += cost
        largest = max(largest, cost)

    with open(moves_path, 'w') as out:
        out.write('\n'.join(moves) + '\n')
    dbu = settings['dbu']
    print('trunk spread: %d movable cells, %d stay, %d move (%.2f um on average, %.2f um at most), '
          '%d without a place in the search window'
          % (len(movers), len(movers) - len(pending), len(moves),
             total / len(moves) / dbu if moves else 0, largest / dbu, len(stuck)))
    for name in stuck[:20]:
        print('  no place: ' + name)


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
