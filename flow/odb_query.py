import fnmatch
import os
import re


def read_views(tech):
    """The kit's technology and cell LEFs for the flow's Vt flavours, then the level's macros or blocks."""
    platform = os.environ["PLATFORM_DIR"]
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in os.environ["SYNTH_VT"].split():
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef")
    for lef in os.environ["FLOORPLAN_BLOCK_LEFS"].split():
        tech.readLef(lef)


def to_dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def to_um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def masters(db, kind):
    return [master for lib in db.getLibs() for master in lib.getMasters() if master.getType() == kind]


def master(db, name):
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found:
            return found
    raise LookupError(f"no master {name}")


def instances(block, master_pattern):
    return [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getMaster().getName(), master_pattern)]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def nets(block, pattern):
    return [net for net in block.getNets() if fnmatch.fnmatchcase(net.getName(), pattern)]


def bit_order(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]") or -1)


def ports(block, pattern):
    """Ports whose name or bus name matches, bus bits in ascending order."""
    found = [bterm for bterm in block.getBTerms()
             if fnmatch.fnmatchcase(bterm.getName(), pattern) or fnmatch.fnmatchcase(bit_order(bterm.getName())[0], pattern)]
    return sorted(found, key=lambda bterm: bit_order(bterm.getName()))


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def area_um2(block, insts):
    scale = block.getDbUnitsPerMicron() ** 2
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / scale


def box_um(block, box):
    return tuple(to_um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def scan_twin(name):
    """SDFHxN for DFFHQNxN: the kit's scan flop with the same drive and QN."""
    found = re.fullmatch(r"DFFHQN(x\d)_ASAP7_75t_(\w+)", name)
    return found and f"SDFH{found[1]}_ASAP7_75t_{found[2]}"
