import argparse
import collections
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Synthesis keeps the hierarchy only in register names, so a cell with a generated name takes the unit that
# most of its small nets lead to.
UNITS = [
    ('receive lanes', '#2f7fc1', r'u_rx_(lane|fifo|reset_sync)'),
    ('transmit lanes', '#e0802a', r'u_tx_(lane|fifo|reset_sync)|u_underflow_sync'),
    ('parser', '#8e5db5', r'u_downlink\.u_parser|u_downlink\.[^.]+$'),
    ('reorder control', '#c2413a', r'u_downlink\.u_reorder'),
    ('playout', '#d4a017', r'u_downlink\.u_playout'),
    ('compression', '#3a9a5b', r'u_ul_compress'),
    ('packetizer, frame buffer', '#1f9e9e', r'u_ul_(packetizer|framebuf)'),
    ('registers, timing', '#8c6d4f', r'u_(regs|counters|symtime|core_reset_sync)'),
]
UNASSIGNED = ('buffers, unassigned', '#9a9a9a')
UNIT_PATTERNS = [re.compile(pattern) for _, _, pattern in UNITS]
MAX_FANOUT = 16                        # larger nets (clocks, resets, scan enable) cast no vote
SKIPPED_MASTERS = re.compile(r'^(TAPCELL|FILLER|DECAP)')

MACRO_LABELS = [
    (re.compile(r'u_reorder\.g_macro\[(\d+)\]'), 'reorder {}'),
    (re.compile(r'u_ul_framebuf\.g_arbiter\[(\d+)\]'), 'framebuf {}'),
]

# PIN GROUPS
# A group is drawn in the colour of the unit that owns its pins, the rest in PIN_COLOUR.
PIN_GROUPS = [
    (r'rx_(?:d|fclk|frm)(\d)', 'rx{}', 'receive lanes'),
    (r'tx_(?:d|fclk|frm)(\d)', 'tx{}', 'transmit lanes'),
    (r'tx_clk', 'tx_clk', 'transmit lanes'),
    (r'dl_axis_', 'dl_axis', 'parser'),
    (r'ul_axis_', 'ul_axis', 'packetizer, frame buffer'),
    (r'reg_', 'reg', 'registers, timing'),
    (r'sym_', 'sym_time', 'registers, timing'),
    (r'core_clk', 'core_clk', None),
    (r'.*rst_n', 'resets', None),
    (r'scan_|test_mode', None, None),
]
PIN_COLOUR = '#404040'

# COLOURS AND SIZES
BACKGROUND = '#ffffff'
CORE_FILL = '#f1f1ee'
CORE_FRAME = '#9a9a9a'
DIE_FRAME = '#202020'
BLOCKAGE_COLOUR = '#b8b8b8'
STRAP_COLOUR = '#dcdae6'
CELL_TINT = 0.45                       # share of white mixed into the unit colours
MACRO_FILL = '#56606c'
MACRO_FRAME = '#2a2f36'
TEXT_COLOUR = '#202020'
MACRO_TEXT_COLOUR = '#ffffff'
MARGIN_WEST = 60                       # px
MARGIN_EAST = 74
MARGIN_NORTH = 22
LEGEND_HEIGHT = 90
TEXT_HEIGHT = 8                        # px
TICK_LENGTH = 7                        # px
GLYPH_HEIGHT = 0.7                     # um, capital of the KLayout standard font at magnification 1
GLYPH_WIDTH = 0.6

# CHANGED NETS AND SPARE GROUPS
# A wire is a fraction of a pixel wide, so every wire of --highlight-nets is drawn this wide.
HIGHLIGHT_COLOUR = '#ff1a1a'
HIGHLIGHT_MIN_WIDTH = 2.0              # px
OUTLINE_COLOUR = '#0b3d91'
OUTLINE_PAD = 3.0                      # px around a spare group
LEGEND_ROWS = 4
LEGEND_ROW = 15                        # px
LEGEND_ROW_TIGHT = 12                  # px, for a fifth row in the same height
ZOOM_MARGIN = 12                       # px west, east and north of a zoom, which has no pin labels


# LEF AND DEF

def read_lefs(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                if words[0] in ('MACRO', 'SITE') and len(words) == 2:
                    kind, name = words
                elif words[0] == 'END' and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif kind and words[0] == 'SIZE':
                    (sizes if kind == 'MACRO' else sites)[name] = (float(words[1]), float(words[3]))
                elif kind == 'MACRO' and words[0] == 'CLASS' and name not in classes:
                    classes[name] = words[1]
    return sizes, classes, sites


def unescape(name):
    return name.replace('\\', '')


def statements(handle, section):
    text = []
    for line in handle:
        if line.startswith('END ' + section):
            return
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def read_def(path, routed_nets=()):
    design = {'name': None, 'units': 1000.0, 'die': None, 'rows': [], 'components': {}, 'pins': [],
              'blockages': [], 'straps': [], 'nets': [], 'routes': {}}
    placement = re.compile(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)')
    stripe = re.compile(r'(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+'
                        r'\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)')
    connection = re.compile(r'\(\s*(\S+)\s+\S+\s*\)')

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]

            if head == 'DESIGN':
                design['name'] = words[1]
            elif head == 'UNITS':
                design['units'] = float(words[3])
            elif head == 'DIEAREA':
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                design['die'] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == 'ROW':
                design['rows'].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))

            elif head == 'COMPONENTS':
                for text in statements(handle, 'COMPONENTS'):
                    words = text.split()
                    place = placement.search(text)
                    if place:
                        design['components'][words[1]] = (words[2], float(place.group(1)), float(place.group(2)),
                                                          place.group(3))

            elif head == 'PINS':
                for text in statements(handle, 'PINS'):
                    place = placement.search(text)
                    if place and not re.search(r'\+\s+USE\s+(POWER|GROUND)', text):
                        design['pins'].append((unescape(text.split()[1]), float(place.group(1)),
                                               float(place.group(2))))

            elif head == 'BLOCKAGES':
                for text in statements(handle, 'BLOCKAGES'):
                    if 'PLACEMENT' not in text or 'RECT' not in text:
                        continue
                    numbers = [float(value) for value in re.findall(r'-?\d+', text.split('RECT', 1)[1])]
                    for start in range(0, len(numbers) - 3, 4):
                        x1, y1, x2, y2 = numbers[start:start + 4]
                        design['blockages'].append(('PARTIAL' in text or 'SOFT' in text,
                                                    (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))

            elif head == 'SPECIALNETS':
                for line in handle:
                    if line.startswith('END SPECIALNETS'):
                        break
                    match = stripe.search(line)
                    if match:
                        layer, width, x1, y1, x2, y2 = match.groups()
                        x2 = x1 if x2 == '*' else x2
                        y2 = y1 if y2 == '*' else y2
                        design['straps'].append((layer, float(width), float(x1), float(y1), float(x2), float(y2)))

            # Only the connections are kept. They come before the first '+' of a net, and its routing after.
            # The routing is kept too for the nets of routed_nets.
            elif head == 'NETS':
                members = None
                routing = None
                for line in handle:
                    if line.startswith('END NETS'):
                        break
                    text = line.lstrip()
                    if text.startswith('- '):
                        members = []
                        design['nets'].append(members)
                        net, _, text = text[2:].lstrip().partition(' ')
                        if unescape(net) in routed_nets:
                            routing = [unescape(net)]
                    if routing is not None:
                        routing.append(text)
                        if text.rstrip().endswith(';'):
                            design['routes'][routing[0]] = ' '.join(routing[1:])
                            routing = None
                    if members is None:
                        continue
                    text, plus, _ = text.partition('+')
                    members.extend(name for name in connection.findall(text) if name != 'PIN')
                    if plus or text.rstrip().endswith(';'):
                        members = None
    return design


# Wires, vias and patches of one net's routing in um, as (layer, kind, coordinates).
def route_shapes(statement, units):
    shapes = []
    start = re.search(r'\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b', statement)
    if not start:
        return shapes
    for element in re.split(r'\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b', statement[start.start():])[1:]:
        tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
        layer, points, index = tokens[0], [], 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                x, y = tokens[index + 1:index + 3]
                x = points[-1][0] if x == '*' else float(x) / units
                y = points[-1][1] if y == '*' else float(y) / units
                points.append((x, y))
                index = close + 1
            elif token == 'RECT':
                close = tokens.index(')', index)
                x1, y1, x2, y2 = (float(value) / units for value in tokens[index + 2:close])
                x, y = points[-1]
                shapes.append((layer, 'rect', (x + x1, y + y1, x + x2, y + y2)))
                index = close + 1
            elif token in ('MASK', 'STYLE', 'TAPERRULE'):
                index += 2
            elif token in ('+', ';'):
                break
            elif token in ('TAPER', 'VIRTUAL'):
                index += 1
            else:
                shapes.append((layer, 'via', points[-1]))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, 'wire', (x1, y1, x2, y2)))
    return shapes


def shape_extent(kind, coordinates):
    if kind == 'via':
        x, y = coordinates
        return db.DBox(x, y, x, y)
    x1, y1, x2, y2 = coordinates
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# At least the given width across, about the same centre.
def widened(box, width):
    grow_x = max(0.0, (width - box.width()) / 2)
    grow_y = max(0.0, (width - box.height()) / 2)
    return db.DBox(box.left - grow_x, box.bottom - grow_y, box.right + grow_x, box.top + grow_y)


# UNIT OF EACH CELL

def assign_units(cells, nets):
    unit = {}
    for name in cells:
        plain = unescape(name)
        for index, pattern in enumerate(UNIT_PATTERNS):
            if pattern.match(plain):
                unit[name] = index
                break

    neighbours = collections.defaultdict(list)
    for members in nets:
        if 2 <= len(members) <= MAX_FANOUT:
            for member in members:
                neighbours[member].append(members)

    # Every round takes its votes from the units known before it, so the result does not depend on the order
    # of the cells.
    open_cells = [name for name in cells if name not in unit and name in neighbours]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit[member] for members in neighbours[name] for member in members
                                        if member in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit


# DRAWING

def colour(text):
    return int(text.lstrip('#'), 16)


def tint(text):
    value = colour(text)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    return '#' + ''.join('%02x' % round(channel + (255 - channel) * CELL_TINT) for channel in channels)


class Canvas:
    def __init__(self, name, scale):
        self.scale = scale                 # um per pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, pattern, width))
        return self.top.shapes(index)

    def text_width(self, string, pixels):
        return len(string) * GLYPH_WIDTH * pixels / GLYPH_HEIGHT * self.scale

    def text(self, shapes, string, x, y, pixels, align='left', valign='bottom', rotate=False):
        region = self.font.text(string.upper(), self.layout.dbu, pixels * self.scale / GLYPH_HEIGHT)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        dx = {'left': -bounds.left, 'center': -bounds.center().x, 'right': -bounds.right}[align]
        dy = {'bottom': -bounds.bottom, 'center': -bounds.center().y, 'top': -bounds.top}[valign]
        region.move(round(x / self.layout.dbu) + dx, round(y / self.layout.dbu) + dy)
        shapes.insert(region)

    def render(self, path, world, width, height, oversampling):
        view = lay.LayoutView()
        view.set_config('background-color', BACKGROUND)
        view.set_config('grid-visible', 'false')
        view.set_config('text-visible', 'false')
        view.set_config('cell-box-visible', 'false')
        view.set_config('drawing-workers', '1')
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line_width in self.layers:
            node = lay.LayerProperties()
            node.source = '%d/0@1' % self.layout.get_info(index).layer
            node.fill_color = colour(fill)
            node.frame_color = colour(frame)
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, oversampling, 0, world, False)


def placed_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('png_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--width', type=int, default=680)
    parser.add_argument('--strap-layers', default='M8,M9', help='comma-separated, empty for none')
    parser.add_argument('--oversampling', type=int, default=3)
    parser.add_argument('--highlight-label', default='rerouted nets',
                        help='legend text after the count of highlighted nets')
    parser.add_argument('--highlight-nets', metavar='JSON',
                        help='draw the nets listed under nets_rerouted in this file on top')
    parser.add_argument('--outline-group', action='append', default=[], metavar='PREFIX',
                        help='outline the instances whose names start with PREFIX, one frame for all')
    parser.add_argument('--zoom-margin', type=float, metavar='UM',
                        help='show the highlighted nets\' bounding box and this margin, not the whole die')
    args = parser.parse_args()
    if args.zoom_margin is not None and not args.highlight_nets:
        sys.exit('layout picture: --zoom-margin needs --highlight-nets')

    highlighted = []
    if args.highlight_nets:
        with open(args.highlight_nets) as handle:
            highlighted = json.load(handle).get('nets_rerouted') or []
        if not highlighted:
            sys.exit('layout picture: %s lists no nets_rerouted' % args.highlight_nets)

    sizes, classes, sites = read_lefs(args.lef)
    design = read_def(args.def_file, set(highlighted))
    if design['die'] is None or not design['components']:
        sys.exit('layout picture: %s has no die area or no placed components' % args.def_file)
    missing = sorted({master for master, *_ in design['components'].values() if master not in sizes})
    if missing:
        sys.exit('layout picture: no LEF for %s' % ', '.join(missing[:5]))
    units = design['units']
    die = db.DBox(*(value / units for value in design['die']))

    # CHANGED NETS AND ZOOM
    # Every listed net must be in the DEF, or the picture would show less than was changed. A net whose loads
    # all moved to a spare gate keeps its driver and no wire.
    routes = {}
    for net in highlighted:
        if net not in design['routes']:
            sys.exit('layout picture: net %s is not in %s' % (net, args.def_file))
        routes[net] = route_shapes(design['routes'][net], units)
    unwired = sorted(net for net, shapes in routes.items() if not shapes)
    view, clip = die, None
    if args.zoom_margin is not None:
        extent = db.DBox()
        for shapes in routes.values():
            for _, kind, coordinates in shapes:
                extent += shape_extent(kind, coordinates)
        if extent.empty():
            sys.exit('layout picture: no listed net has a wire to zoom on')
        view = clip = extent.enlarged(args.zoom_margin, args.zoom_margin) & die

    def put(shapes, box):
        if clip is not None:
            box = box & clip
            if box.empty() or box.width() == 0 or box.height() == 0:
                return
        shapes.insert(box)

    legend_entries = len(UNITS) + 3 + (2 if highlighted else 0) - (0 if clip is None else 1)
    legend_row = LEGEND_ROW if legend_entries <= 3 * LEGEND_ROWS else LEGEND_ROW_TIGHT

    west, east, north = (MARGIN_WEST, MARGIN_EAST, MARGIN_NORTH) if clip is None else (ZOOM_MARGIN,) * 3
    scale = view.width() / (args.width - west - east)
    world = db.DBox(view.left - west * scale, view.bottom - LEGEND_HEIGHT * scale,
                    view.right + east * scale, view.top + north * scale)
    height = round(world.height() / scale)
    canvas = Canvas(design['name'] or 'layout', scale)

    # CORE
    core = canvas.layer(CORE_FILL, CORE_FRAME)
    rows = design['rows']
    if rows:
        row_height = max(sites.get(site, (0, 0))[1] for site, *_ in rows)
        put(core, db.DBox(min(x for _, x, _, _, _ in rows) / units, min(y for _, _, y, _, _ in rows) / units,
                          max(x + count * step for _, x, _, count, step in rows) / units,
                          max(y for _, _, y, _, _ in rows) / units + row_height))

    # PLACEMENT BLOCKAGES
    hard_blockages = canvas.layer(BLOCKAGE_COLOUR, pattern=9)
    soft_blockages = canvas.layer(BLOCKAGE_COLOUR, pattern=3)
    for soft, rect in design['blockages']:
        put(soft_blockages if soft else hard_blockages, db.DBox(*(value / units for value in rect)))

    # POWER STRAPS
    strap_layers = [name for name in args.strap_layers.split(',') if name]
    straps = canvas.layer(STRAP_COLOUR)
    for layer_name, width, x1, y1, x2, y2 in design['straps']:
        if layer_name in strap_layers:
            half = width / 2
            put(straps, db.DBox((min(x1, x2) - half) / units, (min(y1, y2) - half) / units,
                                (max(x1, x2) + half) / units, (max(y1, y2) + half) / units))

    # STANDARD CELLS
    components = design['components']
    cells = {name: placed for name, placed in components.items()
             if classes.get(placed[0]) == 'CORE' and not SKIPPED_MASTERS.match(placed[0])}
    unit_of = assign_units(cells, design['nets'])
    unit_shapes = [canvas.layer(tint(hue)) for _, hue, _ in UNITS]
    unassigned = canvas.layer(tint(UNASSIGNED[1]))
    for name, (master, x, y, orient) in cells.items():
        index = unit_of.get(name)
        shapes = unassigned if index is None else unit_shapes[index]
        put(shapes, placed_box(sizes, master, x / units, y / units, orient))

    # MACROS
    macro_shapes = canvas.layer(MACRO_FILL, MACRO_FRAME, width=2)
    macro_text = canvas.layer(MACRO_TEXT_COLOUR)
    macros = [(name, placed) for name, placed in sorted(components.items()) if classes.get(placed[0]) == 'BLOCK']
    for name, (master, x, y, orient) in macros:
        outline = placed_box(sizes, master, x / units, y / units, orient)
        put(macro_shapes, outline)
        if clip is not None and not outline.inside(clip):
            continue
        label = master
        for pattern, form in MACRO_LABELS:
            match = pattern.search(unescape(name))
            if match:
                label = form.format(*match.groups())
        tall = outline.height() > outline.width()
        length, across = (outline.height(), outline.width()) if tall else (outline.width(), outline.height())
        pixels = min(11.0, 0.85 * length / canvas.text_width(label, 1.0), 0.5 * across / scale)
        canvas.text(macro_text, label, outline.center().x, outline.center().y, pixels, 'center', 'center', tall)

    put(canvas.layer(DIE_FRAME, pattern=1, width=2), die)

    # PINS
    # Every pin is a tick outside the die edge, because its real shape is a fraction of a pixel wide.
    unit_colours = {label: hue for label, hue, _ in UNITS}
    pin_layers = {}
    groups = collections.defaultdict(list)
    tick = TICK_LENGTH * scale
    half = 0.4 * scale
    for name, x, y in design['pins'] if clip is None else []:
        x, y = x / units, y / units
        label, owner = name, None
        for pattern, form, unit_name in PIN_GROUPS:
            match = re.match(pattern, name)
            if match:
                label = form.format(*match.groups()) if form else None
                owner = unit_name
                break
        hue = unit_colours.get(owner, PIN_COLOUR)
        if hue not in pin_layers:
            pin_layers[hue] = canvas.layer(hue)
        distances = {'W': x - die.left, 'E': die.right - x, 'S': y - die.bottom, 'N': die.top - y}
        side = min(distances, key=distances.get)
        mark = {'W': (die.left - tick, y - half, die.left, y + half),
                'E': (die.right, y - half, die.right + tick, y + half),
                'S': (x - half, die.bottom - tick, x + half, die.bottom),
                'N': (x - half, die.top, x + half, die.top + tick)}[side]
        pin_layers[hue].insert(db.DBox(*mark))
        if label:
            groups[(side, label)].append(y if side in 'WE' else x)

    # CHANGED NETS AND SPARE GROUPS
    if highlighted:
        route_layer = canvas.layer(HIGHLIGHT_COLOUR)
        width = HIGHLIGHT_MIN_WIDTH * scale
        for shapes in routes.values():
            for _, kind, coordinates in shapes:
                box = widened(shape_extent(kind, coordinates), 1.5 * width if kind == 'via' else width)
                put(route_layer, box)
    if args.outline_group:
        outline_layer = canvas.layer(OUTLINE_COLOUR, pattern=1, width=2)
        outline_text = canvas.layer(OUTLINE_COLOUR)
        pad = OUTLINE_PAD * scale
        for prefix in args.outline_group:
            members = [placed for name, placed in components.items() if unescape(name).startswith(prefix)]
            if not members:
                sys.exit('layout picture: no instance starts with %s' % prefix)
            frame = db.DBox()
            for master, x, y, orient in members:
                frame += placed_box(sizes, master, x / units, y / units, orient)
            frame = frame.enlarged(pad, pad)
            put(outline_layer, frame)
            label = prefix.rstrip('_').split('_')[-1]
            if clip is None or frame.inside(clip):
                canvas.text(outline_text, label, frame.center().x, frame.top + 2 * scale, TEXT_HEIGHT, 'center')

    # PIN LABELS
    # The labels of an edge are pushed apart along it, in order, so that close groups stay readable.
    pin_text = canvas.layer(TEXT_COLOUR)
    offset = tick + 2 * scale
    for side in 'WENS':
        labels = sorted((sum(positions) / len(positions), label)
                        for (edge, label), positions in groups.items() if edge == side)
        placed = []
        for position, label in labels:
            extent = (TEXT_HEIGHT + 3) * scale if side in 'WE' else canvas.text_width(label, TEXT_HEIGHT) + 4 * scale
            if placed:
                position = max(position, placed[-1][0] + (placed[-1][2] + extent) / 2)
            placed.append((position, label, extent))
        for position, label, _ in placed:
            if side == 'W':
                canvas.text(pin_text, label, die.left - offset, position, TEXT_HEIGHT, 'right', 'center')
            elif side == 'E':
                canvas.text(pin_text, label, die.right + offset, position, TEXT_HEIGHT, 'left', 'center')
            elif side == 'N':
                canvas.text(pin_text, label, position, die.top + offset, TEXT_HEIGHT, 'center', 'bottom')
            else:
                canvas.text(pin_text, label, position, die.bottom - offset, TEXT_HEIGHT, 'center', 'top')

    # LEGEND
    legend_text = canvas.layer(TEXT_COLOUR)
    if PIN_COLOUR not in pin_layers:
        pin_layers[PIN_COLOUR] = canvas.layer(PIN_COLOUR)
    entries = [(label, unit_shapes[index], False) for index, (label, _, _) in enumerate(UNITS)]
    entries += [(UNASSIGNED[0], unassigned, False), ('placement blockage', hard_blockages, False),
                ('scan, clock, reset pins', pin_layers[PIN_COLOUR], True)]
    if clip is not None:
        entries.pop()
    if highlighted:
        entries += [('%d %s' % (len(highlighted), args.highlight_label), route_layer, True)]
    if args.outline_group:
        entries += [('spare groups used', outline_layer, False)]
    column_width = (world.width() - 8 * scale) / 3
    for number, (label, shapes, thin) in enumerate(entries):
        left = world.left + 6 * scale + (number % 3) * column_width
        base = view.bottom - (24 + (number // 3) * legend_row) * scale
        swatch_bottom, swatch_top = (TEXT_HEIGHT / 2 - 1, TEXT_HEIGHT / 2 + 1) if thin else (0, TEXT_HEIGHT)
        shapes.insert(db.DBox(left, base + swatch_bottom * scale, left + 10 * scale, base + swatch_top * scale))
        canvas.text(legend_text, label, left + 14 * scale, base, TEXT_HEIGHT)
    caption = '%s  %s  %.1f x %.1f um  %d macros  %d cells' % (
        design['name'], os.path.basename(args.def_file), die.width(), die.height(), len(macros), len(cells))
    if clip is not None:
        caption = '%s  %s  x %.1f to %.1f um, y %.1f to %.1f um' % (
            design['name'], os.path.basename(args.def_file), view.left, view.right, view.bottom, view.top)
    canvas.text(legend_text, caption, world.left + 6 * scale, world.bottom + 6 * scale, TEXT_HEIGHT)

    canvas.render(args.png_file, world, args.width, height, args.oversampling)
    by_unit = sum(1 for name in cells if name in unit_of)
    print('layout picture: %s, %d x %d px, %d macros, %d cells (%d by unit), %d pins' % (
        args.png_file, args.width, height, len(macros), len(cells), by_unit, len(design['pins'])))
    if highlighted:
        print('layout picture: %d nets drawn on top, %d without wires (%s), %d groups outlined' % (
            len(highlighted) - len(unwired), len(unwired), ' '.join(unwired) or 'none', len(args.outline_group)))


if __name__ == '__main__':
    main()
