from pathlib import Path

from detector import FrontEndOccasion

CYCLES_VALID = 1
REPORT_BACKPRESSURE = 2
INPUT_GAPS = 4


def write_lines(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def read_lines(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_case(folder, writes, occasions, reports, accepts, flags, description):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = len(occasions) << 48 | len(reports) << 32 | len(writes) << 16 | flags
    write_lines(folder / "case.hex", [header], 16)
    write_lines(folder / "config.hex", [address << 32 | data for address, data in writes], 16)

    entries = []
    for occasion in occasions:
        entries.append(occasion.earliest << 32 | len(occasion.beats) << 16 | occasion.omit_first << 15
                       | occasion.omit_last << 14 | occasion.carrier << 8 | occasion.index)
    write_lines(folder / "occasions.hex", entries, 16)
    write_lines(folder / "beats.hex", [beat for occasion in occasions for beat in occasion.beats], 128)

    write_lines(folder / "reports.hex", [last << 64 | beat for _, beat, last in reports], 17)
    write_lines(folder / "accept_cycles.hex", accepts, 8)
    write_lines(folder / "report_cycles.hex", [edge for edge, _, _ in reports], 8)
    (folder / "case.txt").write_text(description)


def read_case(folder):
    folder = Path(folder)
    header = read_lines(folder / "case.hex")[0]
    writes = [(line >> 32, line & 0xFFFFFFFF) for line in read_lines(folder / "config.hex")]
    beats = read_lines(folder / "beats.hex")
    occasions = []
    position = 0
    for entry in read_lines(folder / "occasions.hex"):
        count = (entry >> 16) & 0xFFFF
        occasions.append(FrontEndOccasion(
            earliest=entry >> 32, beats=beats[position:position + count], carrier=(entry >> 8) & 1,
            index=entry & 7, omit_first=bool(entry >> 15 & 1), omit_last=bool(entry >> 14 & 1)))
        position += count
    if position != len(beats):
        raise ValueError(f"{folder}: beats.hex holds {len(beats)} beats, occasions.hex asks for {position}")

    reports = read_lines(folder / "reports.hex")
    report_cycles = read_lines(folder / "report_cycles.hex")
    expected = [(edge, line & (2**64 - 1), bool(line >> 64)) for edge, line in zip(report_cycles, reports)]
    counts = (header >> 48, (header >> 32) & 0xFFFF, (header >> 16) & 0xFFFF)
    if counts != (len(occasions), len(reports), len(writes)):
        raise ValueError(f"{folder}: case.hex counts {counts} do not match the files")
    return {
        "flags": header & 0xFFFF,
        "writes": writes,
        "occasions": occasions,
        "reports": expected,
        "accepts": read_lines(folder / "accept_cycles.hex"),
    }
