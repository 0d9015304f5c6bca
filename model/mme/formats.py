"""Word and packet formats"""

from dataclasses import dataclass

from .fixed import signed, unsigned

# Router opcodes and targets
OPCODE_WRITE = 1
OPCODE_READ = 2
OPCODE_MONITOR = 3
TARGET_REGISTERS = 0
TARGET_STATE = 8
TARGET_SINE = 9
TARGET_SATCURVE = 10
MAX_DATA_WORDS = 7

# Register addresses
REG_CTRL = 0
REG_STATUS = 1
REG_PAGE = 2
REG_KIND = 3
REG_SATSEL0 = 4
REG_SATSEL1 = 5
REG_STEPS = 6
REG_ID = 7
ID_VALUE = 0x4D4D0A00


def coef_target(lane):
    return 1 + lane


def coef_address(page, machine, slot):
    return (page << 8) | (machine << 4) | slot


def state_address(machine, word):
    return (machine << 4) | word


@dataclass(frozen=True)
class CoefWord:
    mant: int = 0
    shift: int = 0
    bus: int = 0
    acc: int = 0
    start: int = 0
    last: int = 0
    en: int = 0
    preload: int = 0
    dest: int = 0

    def pack(self):
        if not -(1 << 17) <= self.mant < (1 << 17):
            raise ValueError(f"mantissa {self.mant} does not fit 18 bits")
        if not 0 <= self.shift <= 15:
            raise ValueError(f"shift {self.shift} out of range")
        return (unsigned(self.mant, 18) << 14
                | self.shift << 10
                | self.bus << 9
                | self.acc << 8
                | self.start << 7
                | self.last << 6
                | self.en << 5
                | self.preload << 4
                | self.dest)

    @classmethod
    def unpack(cls, word):
        return cls(mant=signed(word >> 14, 18),
                   shift=(word >> 10) & 15,
                   bus=(word >> 9) & 1,
                   acc=(word >> 8) & 1,
                   start=(word >> 7) & 1,
                   last=(word >> 6) & 1,
                   en=(word >> 5) & 1,
                   preload=(word >> 4) & 1,
                   dest=word & 15)


def mech_word(mant, shift):
    """Lane 5 word that carries a swing-equation coefficient (bits 9:0 zero)."""
    return CoefWord(mant=mant, shift=shift).pack()


def table_word(value, slope):
    """Sine or saturation curve word: 18-bit value over 14-bit slope."""
    return unsigned(value, 18) << 14 | unsigned(slope, 14)


def pack_flit(machine, phase_a, phase_b, phase_c):
    return (machine & 15) << 72 | unsigned(phase_a, 24) << 48 | unsigned(phase_b, 24) << 24 | unsigned(phase_c, 24)


def unpack_flit(flit):
    """Return (machine, a, b, c); the reserved header bits are ignored."""
    return ((flit >> 72) & 15,
            signed(flit >> 48, 24),
            signed(flit >> 24, 24),
            signed(flit, 24))


def header(opcode, count, target, address):
    return opcode << 28 | (count & 7) << 24 | target << 20 | (address & 0xFFFF)


def write_packets(target, address, words):
    """Split a run of words at consecutive addresses into WRITE packets."""
    packets = []
    for index in range(0, len(words), MAX_DATA_WORDS):
        chunk = list(words[index:index + MAX_DATA_WORDS])
        packets.append(header(OPCODE_WRITE, len(chunk), target, address + index))
        packets.extend(chunk)
    return packets
