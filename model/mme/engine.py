"""Engine model"""

from dataclasses import dataclass, field

from . import formats
from .fixed import mul, op, rnd, sat, short, shortop, signed, unsigned

LANES = 6
SYNCHRONOUS = 0
INDUCTION = 1

# State words
WORD_THETA = 0
WORD_OMEGA = 1
WORD_X0 = 2
WORD_VD_LAST = 7
WORD_VQ_LAST = 8
WORD_TE_LAST = 9
WORD_KSAT = 10
WORD_PSI_MD = 11
WORD_PSI_MQ = 12
WORD_UF = 13
WORD_TIN = 14

# Operand indices
OPERAND_X0 = 1
OPERAND_VD_SUM = 6
OPERAND_VQ_SUM = 7
OPERAND_UF = 8
OPERAND_P_WQ = 9
OPERAND_P_WD = 10
OPERAND_P_SD = 11
OPERAND_P_SQ = 12

# Operand tables, d bus then q bus, slots 0..15
OPERAND_TABLES = {
    SYNCHRONOUS: ((1, 9, 11, 6, 8, 3, 4, 1, 9, 11, 6, 8, 3, 4, 0, 0),
                  (2, 10, 5, 12, 7, 0, 0, 2, 10, 5, 12, 7, 0, 0, 0, 0)),
    INDUCTION: ((1, 9, 11, 6, 3, 1, 9, 11, 6, 3, 1, 9, 11, 6, 3, 0),
                (2, 10, 4, 12, 7, 2, 10, 4, 12, 7, 2, 10, 4, 12, 7, 0)),
}

# Result indices
DEST_ID = 5
DEST_IQ = 6
DEST_PSI_MD = 7
DEST_PSI_MQ = 8
DEST_IH_D = 9
DEST_IH_Q = 10

# Mechanical coefficient words
MECH_LANE = 5
MECH_SLOTS = (8, 9, 10)

SLOTS = 16
QUARTER_TURN = 1 << 30


def sinlook(sine, angle):
    """Interpolated sine of a 32-bit angle from the quarter-wave table."""
    quadrant = (angle >> 30) & 3
    position = (angle >> 12) & 0x3FFFF
    if quadrant & 1:
        position ^= 0x3FFFF
    word = sine[position >> 10]
    value = word >> 14
    slope = word & 0x3FFF
    magnitude = min(131071, value + rnd(slope * (position & 1023), 13))
    return -magnitude if quadrant & 2 else magnitude


def sincos(sine, angle):
    return sinlook(sine, angle), sinlook(sine, (angle + QUARTER_TURN) & 0xFFFFFFFF)


@dataclass
class Forward:
    v_alpha: int
    v_beta: int
    sin: int
    cos: int
    vd: int
    vq: int
    vd_sum: int
    vq_sum: int


def forward_transform(sine, va, vb, vc, theta, vd_last, vq_last):
    a = va * 8
    b = vb * 8
    c = vc * 8
    v_alpha = sat(rnd((2 * a - b - c) * 43691, 17), 27)
    v_beta = sat(rnd((b - c) * 75674, 17), 27)
    s, co = sincos(sine, theta)
    vd = sat(rnd(v_alpha * co + v_beta * s, 17), 27)
    vq = sat(rnd(v_beta * co - v_alpha * s, 17), 27)
    vd_sum = sat(vd + op(vd_last), 27)
    vq_sum = sat(vq + op(vq_last), 27)
    return Forward(v_alpha, v_beta, s, co, vd, vq, vd_sum, vq_sum)


def prepare_operands(words, forward):
    """Operand values by index (section on operand preparation), from signed state words."""
    w18 = short(words[WORD_OMEGA])
    k18 = short(words[WORD_KSAT])
    operands = [0] * 16
    for index in range(5):
        operands[OPERAND_X0 + index] = op(words[WORD_X0 + index])
    operands[OPERAND_VD_SUM] = forward.vd_sum
    operands[OPERAND_VQ_SUM] = forward.vq_sum
    operands[OPERAND_UF] = op(words[WORD_UF])
    operands[OPERAND_P_WQ] = sat(rnd(op(words[WORD_X0 + 1]) * w18, 14), 27)
    operands[OPERAND_P_WD] = sat(rnd(op(words[WORD_X0]) * w18, 14), 27)
    operands[OPERAND_P_SD] = sat(rnd(op(words[WORD_PSI_MD]) * k18, 14), 27)
    operands[OPERAND_P_SQ] = sat(rnd(op(words[WORD_PSI_MQ]) * k18, 14), 27)
    return operands


@dataclass
class Delivery:
    slot: int
    lane: int
    dest: int
    op_result: int
    st_result: int
    sat_round: bool


@dataclass
class LaneFlags:
    sat_add: bool = False
    sat_round: bool = False


def run_lane(lane, words, dbus, qbus, old_states, accumulators):
    """Execute one lane's 16 coefficient words; `accumulators` is updated in place."""
    deliveries = []
    flags = LaneFlags()
    for slot in range(SLOTS):
        word = formats.CoefWord.unpack(words[slot])
        if not word.en:
            continue
        operand = qbus[slot] if word.bus else dbus[slot]
        aligned = mul(operand, word.mant, word.shift)
        if word.start:
            base = old_states[word.dest] * 256 if word.preload and word.dest <= 4 else 0
        else:
            base = accumulators[word.acc]
        total = base + aligned
        accumulators[word.acc] = sat(total, 48)
        if accumulators[word.acc] != total:
            flags.sat_add = True
        if word.last:
            rounded = rnd(accumulators[word.acc], 13)
            op_result = sat(rounded, 27)
            clamped = op_result != rounded
            flags.sat_round |= clamped
            st_result = sat(rnd(accumulators[word.acc], 8), 32)
            deliveries.append(Delivery(slot, lane, word.dest, op_result, st_result, clamped))
    return deliveries, flags


@dataclass
class Mechanical:
    te_new: int
    t_sum: int
    omega_new: int
    d_theta: int
    theta_new: int
    theta_pred: int


def mechanical(theta, omega, te_last, t_in, psi_d, psi_q, i_d, i_q, coefficients):
    (m_ww, s_ww), (m_wt, s_wt), (m_th, s_th) = coefficients
    te_new = sat(rnd(psi_d * shortop(i_q) - psi_q * shortop(i_d), 9), 32)
    t_sum = sat(rnd(t_in - te_new - te_last, 5), 27)
    d_omega = rnd(mul(op(omega), m_ww, s_ww) + mul(t_sum, m_wt, s_wt), 8)
    omega_new = sat(omega + d_omega, 32)
    w_sum = sat(rnd(omega_new + omega, 5), 27)
    d_theta = unsigned(rnd(mul(w_sum, m_th, s_th), 13), 32)
    theta_new = unsigned(theta + d_theta, 32)
    theta_pred = unsigned(theta_new + d_theta, 32)
    return Mechanical(te_new, t_sum, omega_new, d_theta, theta_new, theta_pred)


@dataclass
class Saturation:
    squared: int
    beyond: bool
    segment: int
    frac: int
    k18: int
    ksat_word: int


def saturation(satcurve, curve, enable, md, mq):
    a = shortop(md)
    b = shortop(mq)
    squared = a * a + b * b
    g_raw = squared >> 25
    beyond = g_raw > 31
    segment = 31 if beyond else g_raw
    frac = (squared >> 15) - 31 * 1024 if beyond else (squared >> 15) & 1023
    word = satcurve[(curve << 5) | segment]
    value = signed(word >> 14, 18)
    slope = signed(word, 14)
    k18 = sat(value + rnd(slope * frac, 10), 18)
    ksat_word = k18 * (1 << 14) if enable else 0
    return Saturation(squared, beyond, segment, frac, k18, ksat_word)


@dataclass
class Inverse:
    sin: int
    cos: int
    i_alpha: int
    i_beta: int
    ia: int
    ib: int
    ic: int


def inverse_transform(sine, current_d, current_q, theta_pred):
    s, co = sincos(sine, theta_pred)
    i_alpha = rnd(current_d * co - current_q * s, 17)
    i_beta = rnd(current_d * s + current_q * co, 17)
    ia = sat(rnd(i_alpha, 3), 24)
    ib = sat(rnd(i_beta * 113512 - i_alpha * 65536, 20), 24)
    ic = sat(rnd(-i_beta * 113512 - i_alpha * 65536, 20), 24)
    return Inverse(s, co, i_alpha, i_beta, ia, ib, ic)


@dataclass
class MachineStep:
    """Everything one machine step computed, for comparison and debugging."""
    machine: int
    kind: int
    page: int
    forward: Forward
    operands: list
    deliveries: list
    lane_flags: list
    results: dict
    mechanical: Mechanical
    saturation: Saturation
    inverse: Inverse
    written: dict = field(default_factory=dict)
    flit: int = 0


class Engine:
    """Memories, registers and lane accumulators of the engine.

    Machines are computed one at a time, in the order in which their flits
    start, and each runs to its write-back before the next one starts.
    Memory words are held as unsigned 32-bit integers.
    """

    def __init__(self, lanes=LANES):
        if lanes not in (6, 7):
            raise ValueError("the engine has 6 or 7 lanes")
        self.lanes = lanes
        self.coef = [[0] * 512 for _ in range(lanes)]
        self.state = [0] * 256
        self.sine = [0] * 256
        self.satcurve = [0] * 256
        self.core_reset()

    def core_reset(self):
        """Clear the registers and the lane accumulators; the memories keep their contents."""
        self.accumulators = [[0, 0] for _ in range(self.lanes)]
        self.run = 0
        self.monitor = 0
        self.kind = 0
        self.satsel = 0
        self.active_page = 0
        self.page_pending = False
        self.steps = 0

    # Host access

    def memory(self, target):
        if 1 <= target <= self.lanes:
            return self.coef[target - 1], 512
        if target == formats.TARGET_STATE:
            return self.state, 256
        if target == formats.TARGET_SINE:
            return self.sine, 256
        if target == formats.TARGET_SATCURVE:
            return self.satcurve, 256
        return None, 0

    def write(self, target, address, value):
        value = unsigned(value, 32)
        if target == formats.TARGET_REGISTERS:
            self.write_register(address, value)
            return
        memory, size = self.memory(target)
        if memory is not None:
            memory[address % size] = value

    def read(self, target, address):
        if target == formats.TARGET_REGISTERS:
            return self.read_register(address)
        memory, size = self.memory(target)
        return 0 if memory is None else memory[address % size]

    def write_register(self, address, value):
        if address == formats.REG_CTRL:
            self.run = value & 1
            self.monitor = (value >> 1) & 1
            if not self.run:
                self.apply_pending_page()
        elif address == formats.REG_PAGE:
            if value & 1:
                self.request_page()
        elif address == formats.REG_KIND:
            self.kind = value & 0xFFFF
        elif address == formats.REG_SATSEL0:
            self.satsel = (self.satsel & ~0xFFFFFFFF) | value
        elif address == formats.REG_SATSEL1:
            self.satsel = (self.satsel & 0xFFFFFFFF) | value << 32

    def read_register(self, address):
        if address == formats.REG_CTRL:
            return self.monitor << 1 | self.run
        if address == formats.REG_STATUS:
            return int(self.page_pending) << 2 | self.active_page << 3
        if address == formats.REG_KIND:
            return self.kind
        if address == formats.REG_SATSEL0:
            return self.satsel & 0xFFFFFFFF
        if address == formats.REG_SATSEL1:
            return self.satsel >> 32
        if address == formats.REG_STEPS:
            return self.steps
        if address == formats.REG_ID:
            return formats.ID_VALUE
        return 0

    def apply_packets(self, words):
        """Carry out the WRITE packets in a stream of router words; other packets do nothing here."""
        position = 0
        while position < len(words):
            word = words[position]
            opcode = word >> 28
            count = (word >> 24) & 7
            target = (word >> 20) & 15
            address = word & 0xFFFF
            position += 1
            if opcode in (formats.OPCODE_READ, formats.OPCODE_MONITOR):
                continue
            data = words[position:position + count]
            position += count
            if opcode == formats.OPCODE_WRITE:
                for offset, value in enumerate(data):
                    self.write(target, address + offset, value)

    # Page switch

    def request_page(self):
        self.page_pending = True
        if not self.run:
            self.apply_pending_page()

    def apply_pending_page(self):
        if self.page_pending:
            self.active_page ^= 1
            self.page_pending = False

    # Machine step

    def step(self, flit):
        """Start the machine named in an input flit, run it to its write-back and return its injection flit."""
        if not self.run:
            raise RuntimeError("flits are only accepted while CTRL.run = 1")
        machine, va, vb, vc = formats.unpack_flit(flit)

        # Latch page and kind at the start
        if machine == 0:
            self.apply_pending_page()
        page = self.active_page
        kind = (self.kind >> machine) & 1
        base = formats.state_address(machine, 0)
        raw = self.state[base:base + 16]
        words = [signed(word, 32) for word in raw]
        theta = raw[WORD_THETA]

        # Transform and operands
        forward = forward_transform(self.sine, va, vb, vc, theta, words[WORD_VD_LAST], words[WORD_VQ_LAST])
        operands = prepare_operands(words, forward)
        d_table, q_table = OPERAND_TABLES[kind]
        dbus = [operands[index] for index in d_table]
        qbus = [operands[index] for index in q_table]

        # Lanes
        old_states = words[WORD_X0:WORD_X0 + 5]
        deliveries = []
        lane_flags = []
        slot_base = formats.coef_address(page, machine, 0)
        for lane in range(self.lanes):
            lane_words = self.coef[lane][slot_base:slot_base + SLOTS]
            lane_deliveries, flags = run_lane(lane, lane_words, dbus, qbus, old_states, self.accumulators[lane])
            deliveries.extend(lane_deliveries)
            lane_flags.append(flags)

        # Collect results, later slot then higher lane wins
        results = {}
        for delivery in sorted(deliveries, key=lambda item: (item.slot, item.lane)):
            results[delivery.dest] = delivery

        def op_result(dest):
            return results[dest].op_result if dest in results else 0

        # Mechanical unit
        mech_words = [formats.CoefWord.unpack(self.coef[MECH_LANE][slot_base + slot]) for slot in MECH_SLOTS]
        mech = mechanical(theta, words[WORD_OMEGA], words[WORD_TE_LAST], words[WORD_TIN],
                          op_result(0), op_result(1), op_result(DEST_ID), op_result(DEST_IQ),
                          [(word.mant, word.shift) for word in mech_words])

        # Saturation unit
        selection = (self.satsel >> (4 * machine)) & 15
        satur = saturation(self.satcurve, selection & 7, selection >> 3,
                           op_result(DEST_PSI_MD), op_result(DEST_PSI_MQ))

        # Inverse transform
        inverse = inverse_transform(self.sine, op_result(DEST_IH_D), op_result(DEST_IH_Q), mech.theta_pred)
        flit_out = formats.pack_flit(machine, inverse.ia, inverse.ib, inverse.ic)

        # Write back
        written = {
            WORD_THETA: mech.theta_new,
            WORD_OMEGA: mech.omega_new,
            WORD_VD_LAST: forward.vd * 32,
            WORD_VQ_LAST: forward.vq * 32,
            WORD_TE_LAST: mech.te_new,
            WORD_KSAT: satur.ksat_word,
        }
        for dest in range(5):
            if dest in results:
                written[WORD_X0 + dest] = results[dest].st_result
        for dest, word in ((DEST_PSI_MD, WORD_PSI_MD), (DEST_PSI_MQ, WORD_PSI_MQ)):
            if dest in results:
                written[word] = results[dest].st_result
        for word, value in written.items():
            self.state[base + word] = unsigned(value, 32)
        if machine == 15:
            self.steps = (self.steps + 1) & 0xFFFF

        return MachineStep(machine, kind, page, forward, operands, deliveries, lane_flags,
                           results, mech, satur, inverse, written, flit_out)
