# ----------------------------------------------------------------------------
# vrf_model.py  Reference model of the register file
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

REGISTERS    = 128
DATA_WIDTH   = 64
DATA_MASK    = (1 << DATA_WIDTH) - 1
READ_PORTS   = 6
WRITE_PORTS  = 3
BANKS        = 8
ENTRIES      = 16

# Bits of the ERROR register in the AXI map
CAUSE_OPEN     = 0x1
CAUSE_COMMIT   = 0x2
CAUSE_ABORT    = 0x4
CAUSE_CONFLICT = 0x8

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "vrf_pkg.sv"


def package_levels(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LEVELS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"LEVELS not found in {path}")
    levels = int(match.group(1))
    if not 6 <= levels <= 8:
        raise RuntimeError(f"LEVELS = {levels} in {path} is outside 6..8")
    return levels


def bank_of(address):
    return address & 0x7


def entry_of(address):
    return address >> 3


def sram_of(address):
    return entry_of(address) & 0x1


# ----------------------------------------------------------------------------
# Request set and result
# ----------------------------------------------------------------------------

@dataclass
class Request:
    rd_valid:    list = field(default_factory=lambda: [0] * READ_PORTS)
    rd_addr:     list = field(default_factory=lambda: [0] * READ_PORTS)
    wr_valid:    list = field(default_factory=lambda: [0] * WRITE_PORTS)
    wr_addr:     list = field(default_factory=lambda: [0] * WRITE_PORTS)
    wr_data:     list = field(default_factory=lambda: [0] * WRITE_PORTS)
    nest_open:   int = 0
    nest_commit: int = 0
    nest_abort:  int = 0
    nest_level:  int = 0
    idle:        int = 0


@dataclass
class Result:
    rd_data:  list
    depth:    int
    error:    int
    cause:    int
    restored: int


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------

class VrfModel:

    def __init__(self, levels=None):
        self.levels = package_levels() if levels is None else levels
        self.reset()

    def reset(self):
        self.depth = 0
        self.versions = [{0: 0} for _ in range(REGISTERS)]

    def visible_level(self, address):
        return max(self.versions[address])

    def read(self, address):
        slots = self.versions[address]
        return slots[max(slots)]

    def apply(self, request):
        rd_data = [0] * READ_PORTS
        for port in range(READ_PORTS):
            if request.rd_valid[port]:
                rd_data[port] = self.read(request.rd_addr[port])

        # Writes first, port order, so the highest port wins
        for port in range(WRITE_PORTS):
            if request.wr_valid[port]:
                address = request.wr_addr[port]
                self.versions[address][self.depth] = request.wr_data[port] & DATA_MASK

        error, cause, restored = self._command(request)

        for slots in self.versions:
            assert 0 in slots and max(slots) <= self.depth
            assert len(slots) <= self.levels

        return Result(rd_data, self.depth, error, cause, restored)

    def _command(self, request):
        commands = request.nest_open + request.nest_commit + request.nest_abort
        if commands == 0:
            return 0, 0, 0
        if commands > 1:
            return 1, CAUSE_CONFLICT, 0

        if request.nest_open:
            if self.depth == self.levels - 1:
                return 1, CAUSE_OPEN, 0
            self.depth += 1
            return 0, 0, 0

        if request.nest_commit:
            if self.depth == 0:
                return 1, CAUSE_COMMIT, 0
            for slots in self.versions:
                if self.depth in slots:
                    slots[self.depth - 1] = slots.pop(self.depth)
            self.depth -= 1
            return 0, 0, 0

        level = request.nest_level
        if self.depth == 0 or level < 1 or level > self.depth:
            return 1, CAUSE_ABORT, 0
        restored = 0
        for slots in self.versions:
            if max(slots) >= level:
                restored += 1
            for stale in [slot for slot in slots if slot >= level]:
                del slots[stale]
        self.depth = level - 1
        return 0, 0, restored
