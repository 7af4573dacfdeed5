import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from def_reader import LayoutError, read_def


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros and blocks")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
    except LayoutError as error:
        sys.exit(f"spares picture: {error}")
    units, die, rows, components = (layout[key] for key in ("units", "die", "rows", "components"))
    sizes = macro_sizes(args.lef)
    x0, y0, x1, y1 = (value / units for value in die)
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def box(x, y, w, h, style):
        return (f'<rect x="{(x - x0) * scale:.1f}" y="{height - (y - y0 + h) * scale:.1f}" '
                f'width="{max(w * scale, 0.5):.1f}" height="{max(h * scale, 0.5):.1f}" {style}/>')

    shapes = [box(x0, y0, x1 - x0, y1 - y0, 'fill="white" stroke="black" stroke-width="2"')]

    # rows
    for x, y, count_x, count_y, step_x, step_y in rows:
        shapes.append(box(x / units, y / units, count_x * step_x / units, 0.27, 'fill="#d8d8d8"'))

    # macros and blocks
    clusters = {}
    revision = []
    for name, master, x, y, orientation in components:
        if master in sizes:
            w, h = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                w, h = h, w
            shapes.append(box(x / units, y / units, w, h, 'fill="#8c8c8c" stroke="#505050"'))
        match = re.match(r"spare_c(\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((x / units, y / units))
        elif name.startswith("spare_revision_") or "revision_bit" in name:
            revision.append((x / units, y / units))

    # clusters with their reach, then the revision ties
    for cells in clusters.values():
        cx = sum(x for x, _ in cells) / len(cells)
        cy = sum(y for _, y in cells) / len(cells)
        px, py = (cx - x0) * scale, height - (cy - y0) * scale
        shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="{args.reach * scale:.1f}" '
                      'fill="#e03020" fill-opacity="0.08" stroke="#e03020" stroke-opacity="0.4"/>')
        shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="{max(3.0, 1.5 * scale):.1f}" fill="#e03020"/>')
    for x, y in revision:
        shapes.append(box(x - 0.5, y - 0.5, 1.5, 1.5, 'fill="#2040e0"'))

    with tempfile.TemporaryDirectory() as folder:
        svg = Path(folder) / "spares.svg"
        svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n'
                       + "\n".join(shapes) + "\n</svg>\n")
        subprocess.run(["convert", str(svg), "-colors", "64", args.out], check=True)
    print(f"spares picture: {len(clusters)} clusters, {len(revision)} revision tie cells, {args.out}")


if __name__ == "__main__":
    main()
