"""LEF and DEF reading for the project's layout checks."""

import re

TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()]+')


def statements(text):
    """Yield each statement of a LEF or DEF text as a list of tokens, without its semicolon."""
    current = []
    for line in text.splitlines():
        line = line.split('#', 1)[0]
        for token in TOKEN.findall(line):
            if token == ';':
                yield current
                current = []
            elif token.endswith(';') and not token.startswith('"'):
                if token[:-1]:
                    current.append(token[:-1])
                yield current
                current = []
            else:
                current.append(token)
    if current:
        yield current


# ORIENTATIONS

def transform(rect, orient, width, height):
    """Map a rectangle of a master (origin at its lower left) into its placed bounding box frame."""
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == 'N':
            corners.append((x, y))
        elif orient == 'S':
            corners.append((width - x, height - y))
        elif orient == 'FN':
            corners.append((width - x, y))
        elif orient == 'FS':
            corners.append((x, height - y))
        elif orient == 'E':
            corners.append((height - y, x))
        elif orient == 'W':
            corners.append((y, width - x))
        elif orient == 'FE':
            corners.append((y, x))
        elif orient == 'FW':
            corners.append((height - y, width - x))
        else:
            raise ValueError('unknown orientation ' + orient)
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def placed_size(orient, width, height):
    return (height, width) if orient in ('E', 'W', 'FE', 'FW') else (width, height)


# LEF

class Lef:
    def __init__(self):
        self.layers = {}          # name -> dict(type, direction, width, spacing, pitch)
        self.vias = {}            # name -> list of (layer, rect) in microns
        self.macros = {}          # name -> dict(size, pins: name -> dict(direction, use, shapes), obs, cls)

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == 'VIA' and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == 'MACRO' and len(words) == 2:
                index = self._macro(lines, index, words[1])
            else:
                index += 1
        return self

    def _layer(self, lines, index, name):
        layer = {'type': None, 'direction': None, 'width': None, 'spacing': None, 'pitch': None}
        index += 1
        while index < len(lines):
            words = lines[index].replace(';', ' ').split()
            index += 1
            if not words:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == name:
                break
            if words[0] == 'TYPE':
                layer['type'] = words[1]
            elif words[0] == 'DIRECTION':
                layer['direction'] = words[1]
            elif words[0] == 'WIDTH' and layer['width'] is None:
                layer['width'] = float(words[1])
            elif words[0] == 'SPACING' and len(words) == 2 and layer['spacing'] is None:
                layer['spacing'] = float(words[1])
            elif words[0] == 'PITCH':
                layer['pitch'] = float(words[1])
        self.layers[name] = layer
        return index

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(';', ' ').split()
            index += 1
            if not words:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == name:
                break
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT' and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        self.vias[name] = shapes
        return index

    def _macro(self, lines, index, name):
        macro = {'size': (0.0, 0.0), 'pins': {}, 'obs': [], 'cls': None}
        pin = None
        in_obs = False
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].replace(';', ' ').split()
            index += 1
            if not words:
                continue
            if words[0] == 'END':
                if len(words) > 1 and words[1] == name:
                    break
                if pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif in_obs and len(words) == 1:
                    in_obs = False
                continue
            if words[0] == 'CLASS' and pin is None and not in_obs:
                macro['cls'] = ' '.join(words[1:])
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = {'direction': None, 'use': None, 'shapes': []}
            elif words[0] == 'OBS':
                in_obs = True
            elif words[0] == 'DIRECTION' and pin is not None:
                macro['pins'][pin]['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                macro['pins'][pin]['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    macro['pins'][pin]['shapes'].append((layer, rect))
                elif in_obs:
                    macro['obs'].append((layer, rect))
        self.macros[name] = macro
        return index


# DEF

class Def:
    def __init__(self, path, via_names=()):
        with open(path) as handle:
            self.text = handle.read()
        self.via_names = set(via_names)
        self.units = 1000.0
        self.die = None
        self.rows = []            # (x, y, count, step) in database units
        self.row_site_width = None
        self.tracks = {}          # (layer, axis) -> (origin, count, step)
        self.vias = {}            # name -> list of (layer, rect) in database units
        self.components = {}      # name -> dict(master, x, y, orient, status)
        self.pins = {}            # name -> dict(net, direction, use, shapes: (layer, rect) placed)
        self.blockages = []       # (kind, layer or None, rect, soft, density)
        self.special_shapes = []  # (net, layer, rect) of special wiring, vias expanded later
        self.special_vias = []    # (net, via, x, y)
        self.net_wires = []       # (net, layer, points, width or None)
        self.net_vias = []        # (net, via, x, y)
        self.net_rects = []       # (net, layer, rect)
        self.nets = {}            # name -> list of (component or PIN, pin)
        self._parse()

    def section(self, name):
        match = re.search(r'^\s*%s\b[^\n]*\n(.*?)^\s*END %s\b' % (name, name), self.text, re.S | re.M)
        return match.group(1) if match else ''

    def _parse(self):
        head = self.text.split('\nCOMPONENTS', 1)[0]
        for words in statements(head):
            if not words:
                continue
            if words[0] == 'UNITS':
                self.units = float(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [float(word) for word in words if re.match(r'^-?\d', word)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == 'ROW':
                self.rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == 'TRACKS':
                self.tracks[(words[-1], words[1])] = (float(words[2]), int(words[4]), float(words[6]))
        self._parse_vias()
        self._parse_components()
        self._parse_pins()
        self._parse_blockages()
        self._parse_special_nets()
        self._parse_nets()

    def _parse_vias(self):
        for words in statements(self.section('VIAS')):
            if not words or words[0] != '-':
                continue
            name = words[1]
            shapes = []
            params = {}
            index = 2
            while index < len(words):
                if words[index] == '+':
                    key = words[index + 1]
                    if key in ('RECT', 'POLYGON'):
                        layer = words[index + 2]
                        numbers = []
                        index += 3
                        while index < len(words) and words[index] != '+':
                            if re.match(r'^-?\d', words[index]):
                                numbers.append(float(words[index]))
                            index += 1
                        xs, ys = numbers[0::2], numbers[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                        continue
                    values = []
                    index += 2
                    while index < len(words) and words[index] != '+':
                        values.append(words[index])
                        index += 1
                    params[key] = values
                    continue
                index += 1
            if 'LAYERS' in params:
                shapes.extend(self._generated_via(params))
            self.vias[name] = shapes
            self.via_names.add(name)

    @staticmethod
    def _generated_via(params):
        cut_width, cut_height = (float(value) for value in params['CUTSIZE'])
        bottom, cut, top = params['LAYERS']
        space_x, space_y = (float(value) for value in params['CUTSPACING'])
        enclosure = [float(value) for value in params['ENCLOSURE']]
        rows, columns = (int(value) for value in params.get('ROWCOL', ['1', '1']))
        origin_x, origin_y = (float(value) for value in params.get('ORIGIN', ['0', '0']))
        offsets = [float(value) for value in params.get('OFFSET', ['0', '0', '0', '0'])]
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        shapes = []
        for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
            half_x = array_width / 2 + enclose_x
            half_y = array_height / 2 + enclose_y
            center_x = origin_x + offset_x
            center_y = origin_y + offset_y
            shapes.append((layer, (center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y)))
        return shapes

    def _parse_components(self):
        for words in statements(self.section('COMPONENTS')):
            if not words or words[0] != '-':
                continue
            component = {'master': words[2], 'x': None, 'y': None, 'orient': 'N', 'status': 'UNPLACED'}
            for index, word in enumerate(words):
                if word in ('PLACED', 'FIXED', 'COVER', 'FIRM') and words[index - 1] == '+':
                    component['status'] = word
                    component['x'] = float(words[index + 2])
                    component['y'] = float(words[index + 3])
                    component['orient'] = words[index + 5]
            self.components[words[1]] = component

    def _parse_pins(self):
        for words in statements(self.section('PINS')):
            if not words or words[0] != '-':
                continue
            pin = {'net': None, 'direction': None, 'use': None, 'shapes': []}
            raw = []
            place = None
            index = 2
            layer = None
            while index < len(words):
                word = words[index]
                if word == '+' and index + 1 < len(words):
                    key = words[index + 1]
                    if key == 'NET':
                        pin['net'] = words[index + 2]
                    elif key == 'DIRECTION':
                        pin['direction'] = words[index + 2]
                    elif key == 'USE':
                        pin['use'] = words[index + 2]
                    elif key == 'LAYER':
                        layer = words[index + 2]
                        numbers = [float(value) for value in words[index + 3:index + 15]
                                   if re.match(r'^-?\d', value)][:4]
                        raw.append((layer, tuple(numbers)))
                    elif key in ('PLACED', 'FIXED', 'COVER'):
                        place = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
                        for layer_name, rect in raw:
                            pin['shapes'].append((layer_name, self._pin_shape(rect, place)))
                        raw = []
                index += 1
            self.pins[words[1]] = pin

    @staticmethod
    def _pin_shape(rect, place):
        x, y, orient = place
        x1, y1, x2, y2 = rect
        points = []
        for px, py in ((x1, y1), (x2, y2)):
            if orient == 'N':
                points.append((px, py))
            elif orient == 'S':
                points.append((-px, -py))
            elif orient == 'E':
                points.append((py, -px))
            elif orient == 'W':
                points.append((-py, px))
            elif orient == 'FN':
                points.append((-px, py))
            elif orient == 'FS':
                points.append((px, -py))
            elif orient == 'FE':
                points.append((py, px))
            elif orient == 'FW':
                points.append((-py, -px))
        (ax, ay), (bx, by) = points
        return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))

    def _parse_blockages(self):
        for words in statements(self.section('BLOCKAGES')):
            if not words or words[0] != '-':
                continue
            kind = words[1]
            layer = words[2] if kind == 'LAYER' else None
            soft = 'SOFT' in words
            density = None
            if 'PARTIAL' in words:
                density = float(words[words.index('PARTIAL') + 1])
            numbers = []
            index = words.index('RECT') + 1 if 'RECT' in words else len(words)
            for word in words[index:]:
                if re.match(r'^-?\d', word):
                    numbers.append(float(word))
            for start in range(0, len(numbers) - 3, 4):
                x1, y1, x2, y2 = numbers[start:start + 4]
                self.blockages.append((kind, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), soft, density))

    def _routes(self, words, special):
        """Collect the wires, vias and patches of one NETS or SPECIALNETS statement."""
        net = words[1]
        wires = self.special_shapes if special else self.net_wires
        vias = self.special_vias if special else self.net_vias
        in_route = False
        layer = None
        width = None
        points = []
        last = (None, None)

        def flush():
            for start, end in zip(points, points[1:]):
                wires.append((net, layer, (start, end), width))

        index = 0
        while index < len(words):
            word = words[index]
            starts_route = (word in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD') and words[index - 1] == '+') or \
                (word == 'NEW' and in_route)
            if starts_route:
                if in_route:
                    flush()
                in_route = True
                layer = words[index + 1]
                index += 2
                width = None
                if special and index < len(words) and re.match(r'^\d', words[index]):
                    width = float(words[index])
                    index += 1
                points = []
                continue
            if not in_route:
                index += 1
                continue
            if word == '+':
                if words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                    continue
                flush()
                in_route = False
                points = []
                index += 1
                continue
            if word == '(':
                close = words.index(')', index)
                values = words[index + 1:close]
                x = last[0] if values[0] == '*' else float(values[0])
                y = last[1] if values[1] == '*' else float(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
                continue
            if word == 'RECT':
                values = [float(value) for value in words[index + 2:index + 6]]
                self.net_rects.append((net, layer, (last[0] + values[0], last[1] + values[1],
                                                    last[0] + values[2], last[1] + values[3])))
                index += 7
                continue
            if word in self.via_names:
                vias.append((net, word, last[0], last[1]))
            index += 1
        if in_route:
            flush()

    def _parse_special_nets(self):
        for words in statements(self.section('SPECIALNETS')):
            if words and words[0] == '-':
                self._routes(words, True)

    def _parse_nets(self):
        for words in statements(self.section('NETS')):
            if not words or words[0] != '-':
                continue
            connections = []
            index = 2
            while index < len(words) and words[index] == '(':
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections
            self._routes(words, False)


def read_def(path, lef):
    """Read a DEF whose vias come from the LEF or from its own VIAS section."""
    return Def(path, lef.vias.keys())
