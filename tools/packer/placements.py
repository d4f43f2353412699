"""Placement files: the register writes of one table load, with link annotation."""

from dataclasses import dataclass, field

from . import hardware
from .tables import FormatError


@dataclass
class Write:
    address: int
    value: int
    link: int = None
    tap: int = None
    note: str = None


@dataclass
class Placement:
    lanes: int
    units: list
    writes: list = field(default_factory=list)

    def slot_writes(self):
        return [write for write in self.writes
                if write.address >= hardware.SHADOW_SLOT]

    def slots(self):
        return {write.address - hardware.SHADOW_SLOT: write
                for write in self.slot_writes()}


def register_name(address):
    if address == hardware.TABLE_CLEAR:
        return "TABLE_CLEAR"
    if address == hardware.GENERATION:
        return "GENERATION"
    if hardware.UNIT_SOURCE <= address < hardware.UNIT_SOURCE + hardware.UNITS:
        return f"UNIT_SOURCE[{address - hardware.UNIT_SOURCE}]"
    if address >= hardware.SHADOW_SLOT:
        return f"SHADOW_SLOT[{address - hardware.SHADOW_SLOT}]"
    return None


def format_placement(placement):
    lines = [f"lanes {placement.lanes}",
             "units " + " ".join(str(stream) for stream in placement.units)]
    for write in placement.writes:
        text = f"write 0x{write.address:04x} 0x{write.value:08x}"
        if write.link is not None:
            text += f" link {write.link} tap {write.tap}"
        name = register_name(write.address)
        if name:
            text = f"{text:<48}# {name}"
            if write.note:
                text += f", {write.note}"
        lines.append(text)
    return "\n".join(lines) + "\n"


def parse_placement(text, name="placement"):
    lanes = units = None
    writes = []
    for number, raw in enumerate(text.splitlines(), 1):
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        where = f"{name}:{number}"
        try:
            values = [int(token, 0) for token in tokens[1:] if token not in ("link", "tap")]
        except ValueError:
            raise FormatError(f"{where}: expected numbers after '{tokens[0]}'")
        if tokens[0] == "lanes" and len(values) == 1:
            lanes = values[0]
        elif tokens[0] == "units" and len(values) == hardware.UNITS:
            units = values
        elif tokens[0] == "write" and len(tokens) == 3:
            writes.append(Write(values[0], values[1]))
        elif (tokens[0] == "write" and len(tokens) == 7
              and tokens[3] == "link" and tokens[5] == "tap"):
            writes.append(Write(*values))
        else:
            raise FormatError(f"{where}: cannot read '{raw.strip()}'")
    if lanes is None or units is None:
        raise FormatError(f"{name}: needs a lanes line and a units line")
    return Placement(lanes, units, writes)


def read_placement(path):
    with open(path) as handle:
        return parse_placement(handle.read(), str(path))
