import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!$*/\[\]<>|&^~]+|[(){}:;,]')
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            line += character == "\n"
            position += 1
            continue
        found = TOKEN.match(text, position)
        if not found:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = found.group(0)
        end = line + word.count("\n")
        tokens.append((word[1:-1] if word.startswith('"') else word, line, end))
        line = end
        position = found.end()
    return tokens


def parse(tokens):
    root = Group("file", [])
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError("the file ends inside a group")
        word, line, _ = tokens[index]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    while index < len(tokens):
        word, line = take()
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: unmatched closing brace")
            stack.pop()
            continue
        if word in "(){}:;,":
            raise LibertyError(f"line {line}: unexpected {word!r}")
        following, _ = take()
        if following == ":":
            # A simple attribute may also end at the end of its line, as in the kit's SRAM views
            values = []
            last_line = line
            while index < len(tokens) and tokens[index][1] == last_line and tokens[index][0] not in "{}":
                last_line = tokens[index][2]
                value, _ = take()
                if value == ";":
                    break
                values.append(value)
            if not values:
                raise LibertyError(f"line {line}: attribute {word} has no value")
            stack[-1].attributes[word] = " ".join(values)
        elif following == "(":
            arguments = []
            while True:
                value, value_line = take()
                if value == ")":
                    break
                if value in "{};":
                    raise LibertyError(f"line {value_line}: {word} has no closing parenthesis")
                if value != ",":
                    arguments.append(value)
            if index < len(tokens) and tokens[index][0] == "{":
                take("{")
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index][0] == ";":
                    take(";")
                stack[-1].attributes[word] = arguments
        else:
            raise LibertyError(f"line {line}: {word} is followed by {following!r}")
    if len(stack) != 1:
        raise LibertyError("the file ends inside a group")
    return root


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise LibertyError(f"{what} is {text!r}, not a number") from None


def read_pins(path, cell_name="btx"):
    path = Path(path)
    if not path.is_file():
        raise LibertyError("the file is missing")
    root = parse(tokenize(path.read_text()))
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    library = libraries[0]

    unit = library.attributes.get("capacitive_load_unit")
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f"capacitive_load_unit is {unit!r}")
    scale = number(unit[0], "capacitive_load_unit") * CAPACITANCE_UNITS[unit[1].lower()]

    cells = [group for group in library.groups if group.kind == "cell" and group.names == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {cell_name}")

    # Bus attributes hold for their bits unless a bit gives its own
    pins = {}
    members = [(group, {}) for group in cells[0].groups if group.kind == "pin"]
    for bus in (group for group in cells[0].groups if group.kind == "bus"):
        bits = [(group, bus.attributes) for group in bus.groups if group.kind == "pin"]
        if not bits:
            raise LibertyError(f"bus {' '.join(bus.names)} lists no pins")
        members += bits
    for group, inherited in members:
        attributes = {**inherited, **group.attributes}
        direction = attributes.get("direction")
        capacitance = attributes.get("capacitance")
        for name in group.names:
            if not isinstance(direction, str):
                raise LibertyError(f"pin {name} has no direction")
            load = None if capacitance is None else number(capacitance, f"capacitance of {name}") * scale
            pins[name] = (direction, load)
    if not pins:
        raise LibertyError(f"cell {cell_name} has no pins")
    return pins


def natural(name):
    found = re.match(r"^(.*)\[([0-9]+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)
