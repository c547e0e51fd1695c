"""Cell area added and cells moved by an ECO, against the database it started from."""

import argparse
import os
import sys

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def read_odb(path):
    import odb

    if not os.path.isfile(path):
        raise OSError(f"cannot read database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise OSError(f"cannot read database {path}")
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = str(master.getType())
        if master.isBlock():
            role = "macro"
        elif kind.startswith(PHYSICAL_TYPES) or master.isFiller():
            role = "physical"
        else:
            role = "logic"
        x, y = inst.getLocation()
        area = master.getWidth() * master.getHeight() / micron / micron
        cells[inst.getName()] = (role, master.getName(), x / micron, y / micron, str(inst.getOrient()), area)
    return cells


def read_list(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in ("logic", "macro", "physical"):
                raise ValueError(f"{path} line {number}: expected name, role, master, x, y, orient, area")
            name, role, master, x, y, orient, area = fields
            cells[name] = (role, master, float(x), float(y), orient, float(area))
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def read_cells(path):
    return read_odb(path) if path.endswith(".odb") else read_list(path)


def write_list(cells, path):
    with open(path, "w") as handle:
        handle.write("# name\trole\tmaster\tx_um\ty_um\torient\tarea_um2\n")
        for name, (role, master, x, y, orient, area) in sorted(cells.items()):
            handle.write(f"{name}\t{role}\t{master}\t{x:.4f}\t{y:.4f}\t{orient}\t{area:.6f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="database or cell list before the ECO")
    parser.add_argument("eco", help="database or cell list after it")
    parser.add_argument("--area-pct", type=float, default=4.0)
    parser.add_argument("--moved-pct", type=float, default=5.0)
    parser.add_argument("--lists", help="folder for the cell lists of both inputs")
    arguments = parser.parse_args()

    try:
        start = read_cells(arguments.start)
        eco = read_cells(arguments.eco)
    except (OSError, ValueError, ImportError) as error:
        print(f"FAIL  input  {error}")
        print("check_eco_budget: FAIL")
        return 1
    if arguments.lists:
        os.makedirs(arguments.lists, exist_ok=True)
        write_list(start, os.path.join(arguments.lists, "start.tsv"))
        write_list(eco, os.path.join(arguments.lists, "eco.tsv"))

    start_logic = {name: cell for name, cell in start.items() if cell[0] == "logic"}
    eco_logic = {name: cell for name, cell in eco.items() if cell[0] == "logic"}
    if not start_logic:
        print("FAIL  input  no logic cells in the start")
        print("check_eco_budget: FAIL")
        return 1

    start_area = sum(cell[5] for cell in start_logic.values())
    eco_area = sum(cell[5] for cell in eco_logic.values())
    added = [name for name in eco_logic if name not in start_logic]
    removed = [name for name in start_logic if name not in eco_logic]
    kept = [name for name in start_logic if name in eco_logic]
    resized = [name for name in kept if start_logic[name][1] != eco_logic[name][1]]
    moved = [name for name in kept if start_logic[name][2:5] != eco_logic[name][2:5]]
    area_pct = 100.0 * (eco_area - start_area) / start_area
    moved_pct = 100.0 * len(moved) / len(start_logic)

    macros_moved = [
        name for name, cell in start.items()
        if cell[0] == "macro" and (name not in eco or eco[name][1:5] != cell[1:5])
    ]

    print(f"INFO  cells  {len(start_logic)} logic cells at the start, {len(eco_logic)} after")
    print(f"INFO  edits  {len(added)} added, {len(removed)} removed, {len(resized)} resized")
    failed = False
    for label, value, limit, detail in (
        ("added area", area_pct, arguments.area_pct, f"{eco_area - start_area:.2f} um2 on {start_area:.2f} um2"),
        ("moved cells", moved_pct, arguments.moved_pct, f"{len(moved)} of {len(start_logic)}"),
    ):
        status = "PASS" if value <= limit else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  {label}  {value:.2f}% ({detail}), limit {limit:g}%")
    if macros_moved:
        failed = True
        print(f"FAIL  macros  {len(macros_moved)} moved or changed: {' '.join(sorted(macros_moved)[:10])}")
    else:
        print(f"PASS  macros  {sum(1 for cell in start.values() if cell[0] == 'macro')} in place")
    for name in sorted(moved)[:20]:
        before, after = start_logic[name], eco_logic[name]
        print(f"      moved {name} {before[1]} ({before[2]:.3f}, {before[3]:.3f}) to {after[1]} ({after[2]:.3f}, {after[3]:.3f})")

    print(f"check_eco_budget: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
