# Macro placement on OpenDB
import odb


def instances_of(block, master_name):
    """Instances of one master, in the natural order of their names."""
    import re

    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural(inst.getName()))


def macro_size(block, master_name):
    master = block.getDb().findMaster(master_name)
    if master is None:
        raise SystemExit(f"error: no master {master_name}")
    return master.getWidth(), master.getHeight()


def place(inst, x, y, orient, units, site_origin, site_width, pin_pitch, pin_origin):
    """Place a macro with its lower left corner near (x, y) microns.

    x is snapped to the placement sites and y to the track grid of the macro's
    horizontal pin layer, so that every pin lies on a track. Both are on the
    manufacturing grid because the pitches are.
    """
    inst.setOrient(orient)
    x_dbu = units.snap(x, site_width, site_origin)
    y_dbu = units.snap(y, pin_pitch, pin_origin)
    inst.setLocation(x_dbu, y_dbu)
    inst.setPlacementStatus("FIRM")
    return inst.getBBox()


def facing_pair(west, east, x, y, channel, units, grid):
    """Place two macros whose pins face each other across one channel.

    Both masters have their pins on the west edge, so the west macro is
    mirrored (MY) and the east one is upright.
    """
    place(west, x, y, "MY", units, *grid)
    east_x = units.um_of(west.getBBox().xMax()) + channel
    place(east, east_x, y, "R0", units, *grid)
    return west.getBBox(), east.getBBox()


def check_macros(block, grid_dbu=1):
    """Report macros that overlap, leave the core or sit off the manufacturing grid."""
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        if not inst.isPlaced():
            problems.append(f"{inst.getName()} is not placed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() \
                or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
        if box.xMin() % grid_dbu or box.yMin() % grid_dbu:
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        for other in macros[index + 1:]:
            rect = other.getBBox()
            if box.xMin() < rect.xMax() and rect.xMin() < box.xMax() \
                    and box.yMin() < rect.yMax() and rect.yMin() < box.yMax():
                problems.append(f"{inst.getName()} overlaps {other.getName()}")
    return problems


def soft_blockage(block, units, x0, y0, x1, y1, max_density=None):
    """Add a placement blockage, soft unless a density limit is given."""
    blockage = odb.dbBlockage_create(block, units.dbu_of(x0), units.dbu_of(y0),
                                     units.dbu_of(x1), units.dbu_of(y1))
    if max_density is None:
        blockage.setSoft()
    else:
        blockage.setMaxDensity(max_density)
    return blockage
