"""Nets and wiring of a routed DEF, for the fix's routing stages"""

import re


def read_layer_widths(tech_lef):
    """Default width of each routing layer, in microns"""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


class Net:
    """One entry of the NETS section, split into its connections, its properties and its wiring"""

    def __init__(self, text):
        self.text = text
        body = text.strip()
        assert body.startswith("- ") and body.endswith(";"), body[:80]
        body = body[2:-1]
        self.name = body.split(None, 1)[0]
        rest = body[len(self.name):]
        plus = rest.find("+")
        head = rest if plus < 0 else rest[:plus]
        self.connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.properties = [] if plus < 0 else re.split(r"\s\+\s(?=[A-Z])", " " + rest[plus + 1:].strip())
        self.properties = [item.strip().lstrip("+").strip() for item in self.properties if item.strip()]
        self.routing = [item for item in self.properties if item.startswith(("ROUTED", "FIXED", "COVER"))]
        self.other = [item for item in self.properties if item not in self.routing]

    def ndr(self):
        for item in self.other:
            if item.startswith("NONDEFAULTRULE"):
                return item.split()[1]
        return None

    def route_statements(self):
        """Each wiring statement as a list of tokens, starting with its layer"""
        statements = []
        for item in self.routing:
            words = item.split()[1:]
            current = []
            for word in words:
                if word == "NEW":
                    if current:
                        statements.append(current)
                    current = []
                else:
                    current.append(word)
            if current:
                statements.append(current)
        return statements

    def write(self, connections=None, routing=None, special=False):
        """DEF text of the net, with its connections and wiring replaced where given"""
        connections = self.connections if connections is None else connections
        lines = [f"    - {self.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in connections)]
        for item in self.other:
            lines.append(f"      + {item}")
        for item in (self.routing if routing is None else routing):
            lines.append(f"      + {item}")
        return "\n".join(lines) + " ;\n"


def split_def(path):
    """Text before the nets, the special nets' entries, the nets' entries, and the text after them"""
    with open(path) as handle:
        text = handle.read()
    start_special = text.index("\nSPECIALNETS")
    end_special = text.index("\nEND SPECIALNETS", start_special)
    start_nets = text.index("\nNETS", end_special)
    end_nets = text.index("\nEND NETS", start_nets)
    head = text[:start_special + 1]
    special = entries(text[text.index("\n", start_special + 1) + 1:end_special + 1])
    nets = entries(text[text.index("\n", start_nets + 1) + 1:end_nets + 1])
    tail = text[end_nets + 1:]
    between = text[end_special + 1:start_nets + 1]
    between = between[between.index("\n") + 1:]
    return head, special, between, nets, tail


def entries(text):
    """Entries of a DEF section, each from its dash to its semicolon"""
    found = []
    current = []
    for line in text.splitlines(keepends=True):
        if not current and not line.strip().startswith("- "):
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            found.append("".join(current))
            current = []
    if current:
        raise ValueError("unterminated DEF entry: " + current[0][:80])
    return found


def components(head):
    """Placement origin of each component, in database units"""
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", head[head.index("\nCOMPONENTS"):],
                             re.M):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def write_def(path, head, special, between, nets, tail):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"SPECIALNETS {len(special)} ;\n")
        handle.writelines(special)
        handle.write("END SPECIALNETS\n")
        handle.write(between)
        handle.write(f"NETS {len(nets)} ;\n")
        handle.writelines(nets)
        handle.write(tail)


def read_ndr_widths(head):
    """Layer widths of each non-default rule, in database units"""
    rules = {}
    if "\nNONDEFAULTRULES" not in head:
        return rules
    text = head[head.index("\nNONDEFAULTRULES"):head.index("\nEND NONDEFAULTRULES")]
    rule = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            rule = words[1]
            rules[rule] = {}
        elif rule and len(words) >= 5 and words[0] == "+" and words[1] == "LAYER" and words[3] == "WIDTH":
            rules[rule][words[2]] = int(words[4])
    return rules


def statement_shapes(tokens, widths, ndr_widths=None):
    """Shapes of one wiring statement: ('wire', layer, x0, y0, x1, y1) boxes and ('via', name, x, y) cuts,
    in database units, with a regular wire's default extension of half its width"""
    layer = tokens[0]
    index = 1
    taper = False
    while index < len(tokens) and tokens[index] != "(":
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        elif tokens[index] in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            raise ValueError(f"unexpected {tokens[index]} in {' '.join(tokens)}")
    width = int(round(1000 * widths[layer]))
    if ndr_widths and not taper and layer in ndr_widths:
        width = ndr_widths[layer]
    half = width // 2
    shapes = []
    points = []
    last = (0, 0)
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            spot = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            extension = int(values[2]) if len(values) > 2 else half
            points.append((spot, extension))
            last = spot
            index = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append(("wire", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        else:
            shapes.append(("via", word, last[0], last[1]))
            index += 1
    for ((x0, y0), e0), ((x1, y1), e1) in zip(points, points[1:]):
        if y0 == y1:
            shapes.append(("wire", layer, min(x0, x1) - (e0 if x0 <= x1 else e1), y0 - half,
                           max(x0, x1) + (e1 if x0 <= x1 else e0), y0 + half))
        else:
            shapes.append(("wire", layer, x0 - half, min(y0, y1) - (e0 if y0 <= y1 else e1),
                           x0 + half, max(y0, y1) + (e1 if y0 <= y1 else e0)))
    return shapes


def covered(box, boxes):
    """Whether a box lies inside the union of other boxes"""
    pieces = [box]
    for other in boxes:
        left = []
        for x0, y0, x1, y1 in pieces:
            ox0, oy0, ox1, oy1 = other
            if ox1 <= x0 or x1 <= ox0 or oy1 <= y0 or y1 <= oy0:
                left.append((x0, y0, x1, y1))
                continue
            if x0 < ox0:
                left.append((x0, y0, ox0, y1))
            if ox1 < x1:
                left.append((ox1, y0, x1, y1))
            middle_x0, middle_x1 = max(x0, ox0), min(x1, ox1)
            if y0 < oy0:
                left.append((middle_x0, y0, middle_x1, oy0))
            if oy1 < y1:
                left.append((middle_x0, oy1, middle_x1, y1))
        pieces = left
        if not pieces:
            return True
    return not pieces


def same_content(first, second):
    """Whether two DEF files hold the same words in the same order"""
    with open(first) as handle:
        words = handle.read().split()
    with open(second) as handle:
        return words == handle.read().split()


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 3:
        sys.exit("usage: l4_sp_eco_def.py DEF DEF")
    if not same_content(sys.argv[1], sys.argv[2]):
        sys.exit(f"l4_sp_eco_def: FAIL, {sys.argv[1]} and {sys.argv[2]} hold different content")
    print(f"l4_sp_eco_def: {sys.argv[2]} holds the content of {sys.argv[1]}")
