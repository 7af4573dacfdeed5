import re
from pathlib import Path

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?"
    r"(?:\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)|\s+\+\s+(UNPLACED))?"
    r"(?:\s+\+\s+HALO[^;]*)?\s*;\s*$"
)
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class LayoutError(Exception):
    pass


def read_def(path):
    """units, die, rows and (name, master, x, y, orientation), in DEF units"""
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} is missing")
    units = die = None
    rows = []
    components = []
    declared = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise LayoutError(f"{path}: the die is no rectangle: {line.strip()}")
                die = tuple(numbers)
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise LayoutError(f"{path}: unread row: {line.strip()}")
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                rows.append((x, y, count_x, count_y, step_x, step_y))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    # a component may span lines; join them up to the semicolon
                    while ";" not in line:
                        more = handle.readline()
                        if not more:
                            raise LayoutError(f"{path}: COMPONENTS ends inside a component")
                        line = line.rstrip("\n") + " " + more
                    match = COMPONENT.match(line)
                    if not match:
                        raise LayoutError(f"{path}: unread component: {line.strip()}")
                    name, master, _, x, y, orientation, unplaced = match.groups()
                    if unplaced:
                        raise LayoutError(f"{path}: {name} is not placed")
                    components.append((name, master, int(x), int(y), orientation))
                break
    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise LayoutError(f"{path}: {declared} components declared, {len(components)} read")
    return {"units": units, "die": die, "rows": rows, "components": components}


def read_lef_masters(paths):
    """{master: (class, width um, height um)}"""
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LayoutError(f"{path} is missing")
        name = kind = size = None
        definitions = False
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[0] != "END"
            elif words[0] == "MACRO" and len(words) > 1:
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}: unread SIZE of {name}: {line.strip()}")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    raise LayoutError(f"{path}: {name} has no SIZE")
                masters[name] = (kind or "", *size)
                name = None
    return masters


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")


def pending_keys(path):
    """the project's own rows of the pending list, whose keys have no colon"""
    keys = set()
    path = Path(path)
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys
