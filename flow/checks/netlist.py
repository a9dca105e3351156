"""Reader for structural Verilog netlists as OpenROAD and Yosys write them."""

import pathlib
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width) in declaration order
        self.instances = []      # (master, name)
        self.connections = []    # for each instance, pin -> tokens of its expression
        self.ranges = {}         # vector name -> (msb, lsb), ports and wires
        self.assigns = []        # (left tokens, right tokens)

    def bits(self, expression):
        """The single-bit nets of an expression, most significant first; constants as 0 and 1."""
        values = list(expression)
        if values[:1] == ["{"] and values[-1:] == ["}"]:
            values = values[1:-1]
        found, part = [], []
        for value in values + [","]:
            if value != ",":
                part.append(value)
                continue
            if not part:
                raise NetlistError("empty part in a concatenation")
            found += self._element(part)
            part = []
        return found

    def _element(self, part):
        constant = re.fullmatch(r"(\d+)'[bB]([01]+)", part[0]) if len(part) == 1 else None
        if constant:
            size, digits = int(constant.group(1)), constant.group(2)
            return list(digits.rjust(size, "0")[-size:])
        name = part[0]
        if len(part) == 1:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if len(part) == 4 and part[1] == "[" and part[2].isdigit() and part[3] == "]":
            return [f"{name}[{part[2]}]"]
        if len(part) == 6 and part[1] == "[" and part[3] == ":" and part[5] == "]":
            msb, lsb = int(part[2]), int(part[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"unreadable expression {' '.join(part)}")


def tokens(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 40]!r}")
        kind, value = match.lastgroup, match.group()
        if kind not in ("space", "comment"):
            yield kind, value.rstrip() if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


def statements(text, path):
    """Token lists, each ending at a semicolon or an endmodule."""
    current = []
    for kind, value, line in tokens(text, path):
        if kind == "name" and value == "endmodule":
            if current:
                raise NetlistError(f"{path}:{current[0][2]}: statement without a semicolon before endmodule")
            yield [(kind, value, line)]
        elif value == ";":
            yield current
            current = []
        else:
            current.append((kind, value, line))
    if current:
        raise NetlistError(f"{path}:{current[0][2]}: the file ends inside a statement")


def width(parts):
    """Width, names and (msb, lsb) of a declaration with an optional range."""
    values = [value for _, value, _ in parts]
    if values[:1] != ["["]:
        return 1, values, None
    close = values.index("]")
    if close != 4 or values[2] != ":" or not values[1].isdigit() or not values[3].isdigit():
        raise NetlistError(f"unreadable range {' '.join(values[:close + 1])}")
    msb, lsb = int(values[1]), int(values[3])
    return abs(msb - lsb) + 1, values[close + 1:], (msb, lsb)


def pins(values, where):
    """Named connections .PIN(expression) of an instance."""
    found, index = {}, 0
    while index < len(values):
        if values[index] == ",":
            index += 1
            continue
        if values[index] != "." or index + 2 >= len(values) or values[index + 2] != "(":
            raise NetlistError(f"{where}: unparsed connection near {' '.join(values[index:index + 4])}")
        pin, depth, start = values[index + 1], 0, index + 2
        index = start
        while index < len(values):
            depth += {"(": 1, ")": -1}.get(values[index], 0)
            index += 1
            if depth == 0:
                break
        found[pin] = values[start + 1:index - 1]
    return found


def read(paths):
    """Every module of the files, by name."""
    modules = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise NetlistError(f"{path} does not exist")
        module = None
        for statement in statements(path.read_text(errors="replace"), path):
            if not statement:
                continue
            kind, first, line = statement[0]
            where = f"{path}:{line}"
            if first == "module":
                if module is not None or len(statement) < 2:
                    raise NetlistError(f"{where}: unexpected module statement")
                module = Module(statement[1][1])
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{where}: statement outside a module: {first}")
            if first == "endmodule":
                module = None
            elif first in ("input", "output", "inout", "wire"):
                try:
                    size, names, bounds = width(statement[1:])
                except NetlistError as error:
                    raise NetlistError(f"{where}: {error}")
                for name in names:
                    if name == ",":
                        continue
                    if first != "wire":
                        module.ports.append((first, name, size))
                    if bounds:
                        module.ranges[name] = bounds
            elif first == "assign":
                values = [value for _, value, _ in statement[1:]]
                if "=" not in values:
                    raise NetlistError(f"{where}: unparsed assign")
                equal = values.index("=")
                module.assigns.append((values[:equal], values[equal + 1:]))
            elif first in ("supply0", "supply1", "tri"):
                continue
            elif kind in ("name", "escaped") and len(statement) >= 3:
                values = [value for _, value, _ in statement]
                index = 1
                if values[1] == "#":
                    depth, index = 0, 2
                    while index < len(values):
                        depth += {"(": 1, ")": -1}.get(values[index], 0)
                        index += 1
                        if depth == 0:
                            break
                if index + 1 >= len(values) or statement[index][0] not in ("name", "escaped") \
                        or values[index + 1] != "(" or values[-1] != ")":
                    raise NetlistError(f"{where}: unparsed statement starting {' '.join(values[:6])}")
                module.instances.append((first, values[index]))
                module.connections.append(pins(values[index + 2:-1], where))
            else:
                raise NetlistError(f"{where}: unparsed statement starting {first}")
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"no module in {' '.join(map(str, paths))}")
    return modules
