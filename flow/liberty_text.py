# ============================================================================
# liberty_text.py : read and write Liberty groups as a tree
# ============================================================================

import re


class Refused(Exception):
    pass


class Group:
    def __init__(self, name, args, items=None):
        self.name = name
        self.args = args
        self.items = items if items is not None else []

    def groups(self, name=None):
        return [item for item in self.items
                if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None

    def remove_attribute(self, name):
        self.items = [item for item in self.items
                      if not (isinstance(item, Attribute) and item.name == name)]

    def set_attribute(self, name, value, after=None):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                item.value = value
                return
        attribute = Attribute(name, value)
        positions = [index for index, item in enumerate(self.items)
                     if isinstance(item, Attribute) and item.name == after]
        self.items.insert(positions[0] + 1 if positions else 0, attribute)

    def label(self):
        return unquote(self.args)


class Attribute:
    """A simple attribute (name : value) or, with complex set, name(args)."""

    def __init__(self, name, value, complex=False):
        self.name = name
        self.value = value
        self.complex = complex


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:/\*.*?\*/\s*)*", re.S)
NAME = re.compile(r"[A-Za-z_][\w.]*")


def parse(text, source="Liberty"):
    text = text.replace("\\\n", " ")
    position = 0
    root = Group("", "")
    stack = [root]

    def where(index):
        return f"{source} line {text.count(chr(10), 0, index) + 1}"

    while True:
        position = TOKEN.match(text, position).end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise Refused(f"unbalanced }} at {where(position)}")
            stack.pop()
            position += 1
            continue
        match = NAME.match(text, position)
        if not match:
            raise Refused(f"unreadable text at {where(position)}: {text[position:position + 40]!r}")
        name = match.group(0)
        position = TOKEN.match(text, match.end()).end()
        if text.startswith(":", position):
            end = position + 1
            quoted = False
            while end < len(text):
                char = text[end]
                if char == '"':
                    quoted = not quoted
                elif not quoted and char in ";\n":
                    break
                end += 1
            value = text[position + 1:end].strip()
            stack[-1].items.append(Attribute(name, value))
            position = end + 1 if end < len(text) and text[end] == ";" else end
        elif text.startswith("(", position):
            depth = 0
            quoted = False
            end = position
            while end < len(text):
                char = text[end]
                if char == '"':
                    quoted = not quoted
                elif not quoted and char == "(":
                    depth += 1
                elif not quoted and char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(text):
                raise Refused(f"unclosed ( at {where(position)}")
            args = text[position + 1:end].strip()
            position = TOKEN.match(text, end + 1).end()
            if text.startswith("{", position):
                group = Group(name, args)
                stack[-1].items.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].items.append(Attribute(name, args, complex=True))
                if text.startswith(";", position):
                    position += 1
        else:
            raise Refused(f"{name} without : or ( at {where(position)}")
    if len(stack) != 1:
        raise Refused(f"{source}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise Refused(f"{source}: {len(libraries)} library groups")
    return libraries[0]


def read(path):
    with open(path) as handle:
        return parse(handle.read(), path)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def emit(group, indent=0):
    pad = "  " * indent
    lines = [f"{pad}{group.name} ({group.args}) {{"]
    for item in group.items:
        if isinstance(item, Group):
            lines += emit(item, indent + 1)
        elif item.complex:
            lines.append(f"{pad}  {item.name}({item.value});")
        else:
            lines.append(f"{pad}  {item.name} : {item.value};")
    lines.append(f"{pad}}}")
    return lines


def write(library, path, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(header)
        handle.write("\n".join(emit(library)) + "\n")


# ----------------------------------------------------------------------------
# Cells, pins and tables
# ----------------------------------------------------------------------------

def only_cell(library, source="Liberty"):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise Refused(f"{source}: {len(cells)} cells, one expected")
    return cells[0]


def signal_pins(cell):
    """Every pin group of the cell, bus members included, in order."""
    pins = []
    for group in cell.groups():
        if group.name == "pin":
            pins.append(group)
        elif group.name == "bus":
            pins += group.groups("pin")
    return pins


def table(name, template, axes, rows):
    """A table group over one or two axes; rows is a list of lists."""
    group = Group(name, template)
    for index, axis in enumerate(axes, 1):
        group.items.append(Attribute(f"index_{index}", quote_list(axis), complex=True))
    group.items.append(Attribute("values", ", ".join(quote_list(row) for row in rows), complex=True))
    return group


def quote_list(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def table_values(group):
    """Rows of a table group's values, as lists of floats."""
    values = None
    for item in group.items:
        if isinstance(item, Attribute) and item.complex and item.name == "values":
            values = item.value
    if values is None:
        raise Refused(f"table {group.name} without values")
    return [numbers(row) for row in re.findall(r'"([^"]*)"', values)]


def table_axis(group, index):
    for item in group.items:
        if isinstance(item, Attribute) and item.complex and item.name == f"index_{index}":
            return numbers(item.value)
    return None
