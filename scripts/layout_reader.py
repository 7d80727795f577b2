"""DEF and LEF reading for the project's own layout checks."""

import re
from pathlib import Path


class LayoutError(Exception):
    pass


# Sections the checks read statement by statement, and sections they step over whole.
READ_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "COMPONENTMASKSHIFT",
                    "PINPROPERTIES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                     "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# physical-only cells by LEF class: taps, endcaps, fillers and decaps
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class Rect:
    __slots__ = ("x1", "y1", "x2", "y2")

    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    @property
    def width(self):
        return self.x2 - self.x1

    @property
    def height(self):
        return self.y2 - self.y1

    @property
    def area(self):
        return self.width * self.height

    def clip(self, other):
        x1, y1 = max(self.x1, other.x1), max(self.y1, other.y1)
        x2, y2 = min(self.x2, other.x2), min(self.y2, other.y2)
        return Rect(x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None

    def grow(self, left, bottom, right, top):
        return Rect(self.x1 - left, self.y1 - bottom, self.x2 + right, self.y2 + top)

    def __repr__(self):
        return f"({self.x1:.3f} {self.y1:.3f}) ({self.x2:.3f} {self.y2:.3f})"


def union_area(rects):
    """Area covered by a few rectangles, counting overlaps once."""
    rects = [r for r in rects if r is not None]
    xs = sorted({r.x1 for r in rects} | {r.x2 for r in rects})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r.y1, r.y2) for r in rects if r.x1 <= left and r.x2 >= right)
        covered, top = 0.0, None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        total += covered * (right - left)
    return total


# LEF

class Macro:
    __slots__ = ("name", "kind", "width", "height")

    def __init__(self, name, kind, width, height):
        self.name, self.kind, self.width, self.height = name, kind, width, height

    @property
    def physical(self):
        return self.kind.startswith(PHYSICAL_CLASSES)

    @property
    def block(self):
        return self.kind.startswith("BLOCK")


def read_lefs(paths):
    """Macros and sites of the given LEF files; a macro without a class or size fails."""
    macros, sites = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"#.*", "", text)
        text = re.sub(r"\nPROPERTYDEFINITIONS\b.*?\nEND PROPERTYDEFINITIONS", "\n", text, flags=re.S)
        found = 0
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise LayoutError(f"{path}: {kind.lower()} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            # the class line of the macro itself, not of one of its pins
            head = re.split(r"^\s*(?:PIN|OBS)\b", body, maxsplit=1, flags=re.M)[0]
            cls = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", head, re.M)
            if not cls:
                raise LayoutError(f"{path}: macro {name} has no CLASS")
            macros[name] = Macro(name, cls.group(1), width, height)
            found += 1
        opened = len(re.findall(r"^\s*MACRO\s+\S+\s*$", text, re.M))
        if opened != found:
            raise LayoutError(f"{path}: {opened} MACRO statements but {found} complete macros")
        if not found and not sites:
            raise LayoutError(f"{path}: no macro or site")
    return macros, sites


# DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo", "region")

    def __init__(self, name, master):
        self.name, self.master = name, master
        self.status = "UNPLACED"
        self.x = self.y = 0.0
        self.orient = "N"
        self.halo = None
        self.region = None

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER", "FIRM")

    def box(self, macro):
        """Outline in the design, from the master's size and the orientation."""
        swap = self.orient in ("E", "W", "FE", "FW")
        width, height = (macro.height, macro.width) if swap else (macro.width, macro.height)
        return Rect(self.x, self.y, self.x + width, self.y + height)


class Blockage:
    __slots__ = ("kind", "layer", "soft", "partial", "component", "rects")

    def __init__(self):
        self.kind, self.layer, self.soft, self.partial, self.component, self.rects = None, None, False, None, None, []

    @property
    def hard_placement(self):
        return self.kind == "PLACEMENT" and not self.soft and self.partial is None


class Row:
    __slots__ = ("name", "site", "rect", "orient")

    def __init__(self, name, site, rect, orient):
        self.name, self.site, self.rect, self.orient = name, site, rect, orient


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.sections = []


def _statements(lines, path, start):
    """Yield (line number, tokens) of each ';'-ended statement."""
    buffer, first = [], None
    for number, line in enumerate(lines, start):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if first is None:
            first = number
        buffer.append(text)
        if text.endswith(";"):
            yield first, " ".join(buffer)[:-1].split()
            buffer, first = [], None
    if buffer:
        raise LayoutError(f"{path}:{first}: statement without ';'")


def _point(tokens, at, path, number):
    if at + 3 >= len(tokens) or tokens[at] != "(" or tokens[at + 3] != ")":
        raise LayoutError(f"{path}:{number}: point expected at '{' '.join(tokens[at:at + 4])}'")
    try:
        return float(tokens[at + 1]), float(tokens[at + 2])
    except ValueError:
        raise LayoutError(f"{path}:{number}: bad point '{' '.join(tokens[at:at + 4])}'")


def _options(tokens, at, path, number):
    """Split '+ KEY args' options into (key, args) pairs."""
    if at < len(tokens) and tokens[at] != "+":
        raise LayoutError(f"{path}:{number}: unexpected '{tokens[at]}'")
    options, current = [], None
    for token in tokens[at:]:
        if token == "+":
            current = []
            options.append(current)
        else:
            current.append(token)
    for option in options:
        if not option:
            raise LayoutError(f"{path}:{number}: empty option")
    return [(option[0], option[1:]) for option in options]


def _component(tokens, layout, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise LayoutError(f"{path}:{number}: component statement not understood")
    component = Component(tokens[1], tokens[2])
    for key, args in _options(tokens, 3, path, number):
        if key in ("PLACED", "FIXED", "COVER", "FIRM"):
            if len(args) != 5 or args[4] not in ORIENTATIONS:
                raise LayoutError(f"{path}:{number}: bad placement of {component.name}")
            (x, y), component.orient = _point(args, 0, path, number), args[4]
            component.x, component.y = x / layout.units, y / layout.units
            component.status = key
        elif key == "UNPLACED":
            component.status = key
        elif key == "HALO":
            values = args[1:] if args and args[0] == "SOFT" else args
            if len(values) != 4:
                raise LayoutError(f"{path}:{number}: bad halo of {component.name}")
            component.halo = tuple(float(v) / layout.units for v in values)
        elif key == "REGION" and len(args) == 1:
            component.region = args[0]
        elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT") and len(args) == 1:
            pass
        elif key in ("ROUTEHALO",) and len(args) == 3:
            pass
        elif key in ("GENERATE", "PROPERTY") and args:
            pass
        else:
            raise LayoutError(f"{path}:{number}: component option '+ {key}' not understood")
    if component.name in layout.components:
        raise LayoutError(f"{path}:{number}: component {component.name} twice")
    layout.components[component.name] = component


def _pin(tokens, layout, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise LayoutError(f"{path}:{number}: pin statement not understood")
    name = tokens[1]
    ports, shapes, layer = [], [], None
    for key, args in _options(tokens, 2, path, number):
        if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") and len(args) == 1:
            pass
        elif key in ("SPECIAL", "PORT") and not args:
            pass
        elif key == "LAYER":
            at = 1
            while at < len(args) and args[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            if len(args) != at + 8:
                raise LayoutError(f"{path}:{number}: bad layer shape of pin {name}")
            (x1, y1), (x2, y2) = _point(args, at, path, number), _point(args, at + 4, path, number)
            layer = args[0]
            shapes.append((layer, Rect(x1, y1, x2, y2)))
        elif key in ("POLYGON", "VIA"):
            layer = args[0] if key == "POLYGON" else layer
        elif key in ("PLACED", "FIXED", "COVER"):
            if len(args) != 5 or args[4] not in ORIENTATIONS:
                raise LayoutError(f"{path}:{number}: bad placement of pin {name}")
            x, y = _point(args, 0, path, number)
            ports.append((x / layout.units, y / layout.units, args[4], shapes[-1][0] if shapes else layer))
            shapes = []
        elif key.startswith("ANTENNA") or key == "MUSTJOIN":
            pass
        else:
            raise LayoutError(f"{path}:{number}: pin option '+ {key}' not understood")
    layout.pins[name] = ports


def _blockage(tokens, layout, path, number):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in ("PLACEMENT", "LAYER"):
        raise LayoutError(f"{path}:{number}: blockage statement not understood")
    blockage = Blockage()
    blockage.kind = tokens[1]
    at = 2
    if blockage.kind == "LAYER":
        blockage.layer = tokens[2]
        at = 3
    while at < len(tokens) and tokens[at] == "+":
        key = tokens[at + 1] if at + 1 < len(tokens) else ""
        if key in ("SOFT", "PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET"):
            blockage.soft = blockage.soft or key == "SOFT"
            at += 2
        elif key == "PARTIAL":
            blockage.partial = float(tokens[at + 2])
            at += 3
        elif key == "COMPONENT":
            blockage.component = tokens[at + 2]
            at += 3
        elif key in ("SPACING", "DESIGNRULEWIDTH", "MASK"):
            at += 3
        else:
            raise LayoutError(f"{path}:{number}: blockage option '+ {key}' not understood")
    while at < len(tokens):
        if tokens[at] == "RECT":
            (x1, y1), (x2, y2) = _point(tokens, at + 1, path, number), _point(tokens, at + 5, path, number)
            blockage.rects.append(Rect(x1 / layout.units, y1 / layout.units, x2 / layout.units, y2 / layout.units))
            at += 9
        elif tokens[at] == "POLYGON":
            raise LayoutError(f"{path}:{number}: polygon blockages are not read")
        else:
            raise LayoutError(f"{path}:{number}: blockage shape '{tokens[at]}' not understood")
    if not blockage.rects:
        raise LayoutError(f"{path}:{number}: blockage without a shape")
    layout.blockages.append(blockage)


def _region(tokens, layout, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise LayoutError(f"{path}:{number}: region statement not understood")
    rects, at = [], 2
    while at < len(tokens) and tokens[at] == "(":
        (x1, y1), (x2, y2) = _point(tokens, at, path, number), _point(tokens, at + 4, path, number)
        rects.append(Rect(x1 / layout.units, y1 / layout.units, x2 / layout.units, y2 / layout.units))
        at += 8
    kind = None
    for key, args in _options(tokens, at, path, number):
        if key == "TYPE" and len(args) == 1:
            kind = args[0]
        elif key != "PROPERTY":
            raise LayoutError(f"{path}:{number}: region option '+ {key}' not understood")
    if not rects:
        raise LayoutError(f"{path}:{number}: region without a box")
    layout.regions[tokens[1]] = (rects, kind)


def _header(tokens, layout, sites, path, number):
    keyword = tokens[0]
    if keyword == "DESIGN" and len(tokens) == 2:
        layout.design = tokens[1]
    elif keyword == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
            raise LayoutError(f"{path}:{number}: UNITS not understood")
        layout.units = float(tokens[3])
    elif keyword == "DIEAREA":
        if layout.units is None:
            raise LayoutError(f"{path}:{number}: DIEAREA before UNITS")
        if len(tokens) != 9:
            raise LayoutError(f"{path}:{number}: only a rectangular DIEAREA is read")
        (x1, y1), (x2, y2) = _point(tokens, 1, path, number), _point(tokens, 5, path, number)
        layout.die = Rect(x1 / layout.units, y1 / layout.units, x2 / layout.units, y2 / layout.units)
    elif keyword == "ROW":
        if layout.units is None or len(tokens) < 6 or tokens[5] not in ("N", "S", "FN", "FS"):
            raise LayoutError(f"{path}:{number}: ROW not understood")
        if sites is None:
            return
        site = sites.get(tokens[2])
        if site is None:
            raise LayoutError(f"{path}:{number}: site {tokens[2]} is in no LEF given")
        count_x = count_y = 1
        step_x, step_y = site
        rest = tokens[6:]
        if rest[:1] == ["DO"]:
            if len(rest) < 4 or rest[2] != "BY":
                raise LayoutError(f"{path}:{number}: ROW not understood")
            count_x, count_y = int(rest[1]), int(rest[3])
            rest = rest[4:]
            if rest[:1] == ["STEP"]:
                step_x, step_y = float(rest[1]) / layout.units, float(rest[2]) / layout.units
                rest = rest[3:]
        if rest and rest[0] != "+":
            raise LayoutError(f"{path}:{number}: ROW not understood")
        x, y = float(tokens[3]) / layout.units, float(tokens[4]) / layout.units
        width = (count_x - 1) * step_x + site[0] if count_x > 1 else site[0] * count_x
        height = (count_y - 1) * step_y + site[1] if count_y > 1 else site[1] * count_y
        layout.rows.append(Row(tokens[1], tokens[2], Rect(x, y, x + width, y + height), tokens[5]))


def read_def(path, sites=None):
    """Read the header, rows, components, pins, blockages and regions of a DEF.

    Every statement of those sections must be understood, other known sections are
    stepped over, and an unknown section fails. Rows are sized only when the sites are
    given."""
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    readers = {"COMPONENTS": _component, "PINS": _pin, "BLOCKAGES": _blockage, "REGIONS": _region}
    ended = False
    with handle:
        lines = iter(handle)
        number = 0
        pending = []
        for line in lines:
            number += 1
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise LayoutError(f"{path}:{number}: text after END DESIGN")
            if text == "END DESIGN":
                ended = True
                continue
            if text == "BEGINEXT" or text.startswith("BEGINEXT "):
                for line in lines:
                    number += 1
                    if line.strip() == "ENDEXT":
                        break
                else:
                    raise LayoutError(f"{path}: BEGINEXT without ENDEXT")
                continue
            keyword = text.split()[0]
            if keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
                if pending:
                    raise LayoutError(f"{path}:{number}: statement without ';' before {keyword}")
                header = re.fullmatch(rf"{keyword}(?:\s+(\d+))?\s*;?", text)
                if not header:
                    raise LayoutError(f"{path}:{number}: section header '{text}' not understood")
                count = int(header.group(1)) if header.group(1) else None
                start = number + 1
                body = []
                for line in lines:
                    number += 1
                    if line.startswith("END") and line.split() == ["END", keyword]:
                        break
                    if keyword in READ_SECTIONS:
                        body.append(line)
                else:
                    raise LayoutError(f"{path}: section {keyword} has no END")
                layout.sections.append(keyword)
                if keyword in READ_SECTIONS:
                    if layout.units is None:
                        raise LayoutError(f"{path}:{start}: {keyword} before UNITS")
                    read = 0
                    for statement_line, tokens in _statements(body, path, start):
                        readers[keyword](tokens, layout, path, statement_line)
                        read += 1
                    if count is not None and read != count:
                        raise LayoutError(f"{path}: {keyword} declares {count} entries, {read} read")
                continue
            if keyword == "END" and not pending:
                raise LayoutError(f"{path}:{number}: '{text}' closes no open section")
            if keyword not in HEADER_STATEMENTS and not pending:
                raise LayoutError(f"{path}:{number}: section or statement '{keyword}' not understood")
            pending.append(text)
            if text.endswith(";"):
                statement = " ".join(pending)[:-1].split()
                pending = []
                _header(statement, layout, sites, path, number)
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN (cut short?)")
    if layout.units is None or layout.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" not in layout.sections:
        raise LayoutError(f"{path}: no COMPONENTS section")
    return layout


def masters_of(layout, macros):
    """Map every component to its LEF macro; a master in no LEF fails."""
    missing = sorted({c.master for c in layout.components.values() if c.master not in macros})
    if missing:
        raise LayoutError(f"{layout.path}: masters in no LEF given: {', '.join(missing[:5])}"
                          + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    return {name: macros[c.master] for name, c in layout.components.items()}
