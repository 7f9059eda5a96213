import bisect
import gzip
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def get(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = tokens(handle.read())
    root = Group("root", [])
    stack = [root]
    for token in stream:
        if token == "}":
            stack.pop()
            continue
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(unquote(part))
            stack[-1].attributes[name] = " ".join(value)
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected {following!r} after {name!r}")
        args = []
        for part in stream:
            if part == ")":
                break
            if part != ",":
                args.append(unquote(part))
        after = next(stream)
        if after == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[name] = args
            if after != ";":
                raise ValueError(f"{path}: unexpected {after!r} after {name}(...)")
    return root.groups[0]


def cell_pins(cell):
    """Signal pins of a cell, bus members included, as {name: pin group}."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                if "direction" not in member.attributes and "direction" in group.attributes:
                    member.attributes["direction"] = group.attributes["direction"]
                pins[member.name] = member
    return pins


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def axis_value(axis, values, x):
    """Linear interpolation, and extrapolation from the end segments."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    share = (x - x0) / (x1 - x0)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(library, table, variables):
    """The table's value at the given {variable_name: value}."""
    templates = {group.name: group for group in library.children("lu_table_template")}
    rows = [numbers(row) for row in table.attributes["values"]]
    if table.name == "scalar":
        return rows[0][0]
    template = templates[table.name]
    axes = []
    for position in (1, 2):
        variable = template.get(f"variable_{position}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{position}") or template.attributes[f"index_{position}"]
        axes.append((variable, numbers(index[0])))
    if len(axes) == 1:
        variable, axis = axes[0]
        return axis_value(axis, rows[0], variables[variable])
    (first, first_axis), (second, second_axis) = axes
    along_second = [axis_value(second_axis, row, variables[second]) for row in rows]
    return axis_value(first_axis, along_second, variables[first])
