"""Reading Liberty files: groups, attributes and lookup tables."""

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ')':
            if tokens[position] != ',':
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                position += 1
                value = []
                while tokens[position] != ';':
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = ' '.join(value)
            elif tokens[position] == '(':
                values = arguments()
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError('unexpected token %r after %s' % (tokens[position], name))

    top = Group('file', [])
    body(top)
    return top


def numbers(values):
    return [float(value) for value in ','.join(values).split(',') if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indexes = []
        for axis in (1, 2):
            variable = template.attributes.get('variable_%d' % axis) if template else None
            if variable is None:
                continue
            index = group.attributes.get('index_%d' % axis) or template.attributes.get('index_%d' % axis)
            self.variables.append(variable)
            self.indexes.append(numbers(index))
        self.rows = [numbers([row]) for row in group.attributes['values']]
        if not self.variables:
            self.rows = [[self.rows[0][0]]]

    def value(self, point):
        """Linear interpolation, and extrapolation past the ends, at the values of the table's variables."""
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column_values = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column_values, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def cell_pins(cell):
    pins = {}
    stack = [cell]
    while stack:
        group = stack.pop()
        for child in group.groups:
            if child.kind == 'pin':
                pins[child.args[0]] = child
            elif child.kind == 'bus':
                stack.append(child)
    return pins
