# ----------------------------------------------------------------------------
# def_text.py : net sections of a DEF as text
# ----------------------------------------------------------------------------
import re


def read_list(path):
    with open(path) as handle:
        names = handle.read().split()
    if not names:
        raise SystemExit(f"{path}: empty")
    return names


# DEF split around its NETS section, each net kept as its own lines
class Design:

    def __init__(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
        ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
        if len(starts) != 1 or len(ends) != 1:
            raise SystemExit(f"{path}: no single NETS section")
        start, end = starts[0], ends[0]
        self.path = path
        self.head = lines[:start]
        self.tail = lines[end:]
        self.nets = {}
        name = None
        for line in lines[start + 1:end]:
            if line.startswith("    - "):
                name = line.split()[1]
                self.nets[name] = []
            elif name is None:
                raise SystemExit(f"{path}: text before the first net: {line.strip()}")
            self.nets[name].append(line)
        declared = int(lines[start].split()[1])
        if declared != len(self.nets):
            raise SystemExit(f"{path}: NETS says {declared}, {len(self.nets)} found")

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.head)
            handle.write(f"NETS {len(self.nets)} ;\n")
            for lines in self.nets.values():
                handle.writelines(lines)
            handle.writelines(self.tail)

    # Master of each component
    def components(self):
        head = "".join(self.head)
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", head, re.S | re.M)
        if not section:
            raise SystemExit(f"{self.path}: no COMPONENTS section")
        return dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M))


# Header text (connections and options, no ';') and routing statements
def split_net(lines):
    header = []
    routes = []
    for line in lines:
        text = line.strip()
        if text.startswith("+ ROUTED") or text.startswith("NEW "):
            routes.append(re.sub(r"^(\+ ROUTED|NEW)\s+", "", text).rstrip(" ;"))
        elif routes:
            raise SystemExit(f"unexpected line after routing: {text}")
        else:
            header.append(text)
    text = " ".join(header).rstrip(" ;").strip()
    return text, routes


# (instance, pin) pairs of a net header, PIN for a block pin
def connections(header):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split(" + ")[0])


# Options of a net header, such as '+ USE SIGNAL'
def options(header):
    parts = header.split(" + ", 1)
    return "+ " + parts[1] if len(parts) > 1 else ""


# Layer, taper flag and items of one routing statement. Items are
# ("point", x, y, ext or None), ("via", name) and ("rect", dx1, dy1, dx2, dy2),
# and '*' repeats the previous coordinate.
def parse_route(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens.pop(0)
    taper = False
    if tokens and tokens[0] == "TAPER":
        taper = True
        tokens.pop(0)
    items = []
    x = y = None
    while tokens:
        token = tokens.pop(0)
        if token == "(":
            values = []
            while tokens[0] != ")":
                values.append(tokens.pop(0))
            tokens.pop(0)
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            items.append(("point", x, y, ext))
        elif token == "RECT":
            if tokens.pop(0) != "(":
                raise SystemExit(f"RECT without '(' in '{statement}'")
            values = [int(tokens.pop(0)) for _ in range(4)]
            if tokens.pop(0) != ")":
                raise SystemExit(f"RECT without ')' in '{statement}'")
            items.append(("rect", *values))
        else:
            items.append(("via", token))
    return layer, taper, items
