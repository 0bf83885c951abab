# OpenROAD sessions from the flow's settings
import os

from openroad import Design, Tech


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"error: setting {name} is not set")
    return value


_sessions = []


def open_design(netlist=None, odb_file=None, corner_libs="SS_LIBS"):
    """Read the kit's LEFs and one corner's Liberty, then a netlist or a database."""
    tech = Tech()
    if netlist:
        tech.readLef(setting("TECH_LEF"))
        for lef in setting("SC_LEFS").split() + setting("MACRO_LEFS").split():
            tech.readLef(lef)
    design = Design(tech)
    # The design keeps no reference to its technology
    _sessions.append((tech, design))

    # Silence the kit's known Liberty warning
    design.evalTclString("suppress_message STA 1212")
    for lib in setting(corner_libs).split() + setting("MACRO_LIBS").split():
        design.evalTclString(f"read_liberty {lib}")
    if netlist:
        design.readVerilog(netlist)
        design.link(setting("DESIGN"))
    else:
        design.readDb(odb_file)
    return design


class Units:
    """Conversion between microns and database units."""

    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))

    def um_of(self, dbu):
        return dbu / self.dbu

    def snap(self, microns, pitch, origin=0.0, up=False):
        """Snap a length to origin + k * pitch, in database units."""
        step = self.dbu_of(pitch)
        base = self.dbu_of(origin)
        value = self.dbu_of(microns) - base
        count = -(-value // step) if up else value // step
        return base + count * step
