"""Host coefficient compiler"""

import math
from dataclasses import dataclass

import numpy as np

from . import engine, formats
from .fixed import signed, unsigned

BASE_FREQUENCY = 50.0
OMEGA_BASE = 2 * math.pi * BASE_FREQUENCY
STEP = 5e-6

# Operand columns of a sum (column j holds operand index j + 1)
INPUTS = ("vd_sum", "vq_sum", "u_f", "p_wq", "p_wd", "p_sd", "p_sq")
COLUMNS = 12
MANTISSA_LIMIT = 1 << 17


@dataclass(frozen=True)
class SynchronousParameters:
    """Synchronous machine per-unit data (Kundur's notation)."""
    ra: float
    ll: float
    lad: float
    laq: float
    lfd: float
    rfd: float
    l1d: float
    r1d: float
    l1q: float
    r1q: float
    inertia: float
    damping: float


@dataclass(frozen=True)
class InductionParameters:
    """Induction machine per-unit data."""
    rs: float
    lls: float
    lm: float
    rr: float
    llr: float
    inertia: float
    damping: float


# Kundur, Section 3.4, Example 3.1 (555 MVA turbine generator), keeping the
# subtransient damper 2q as the single q-axis damper, with H = 3.5 s
TURBOGENERATOR = SynchronousParameters(
    ra=0.003, ll=0.15, lad=1.66, laq=1.61, lfd=0.165, rfd=0.0006,
    l1d=0.1713, r1d=0.0284, l1q=0.125, r1q=0.02368, inertia=3.5, damping=0.0)

# Typical per-unit data of a large squirrel-cage motor.
INDUCTION_MOTOR = InductionParameters(
    rs=0.01, lls=0.10, lm=3.0, rr=0.012, llr=0.10, inertia=0.6, damping=0.0)

# Exponential saturation data (A_sat, B_sat, psi_T1); the first set is
# Kundur's for the unit above (Section 3.8).
SATURATION_CURVES = (
    (0.031, 6.93, 0.8),
    (0.02, 5.0, 0.85),
    (0.05, 4.0, 0.7),
    (0.01, 8.0, 0.9),
)


def quantize(value):
    """Split a coefficient into an 18-bit mantissa (Q5.13) and the largest shift that fits."""
    for shift in range(15, -1, -1):
        scaled = value * (1 << (13 + shift))
        mant = int(math.copysign(math.floor(abs(scaled) + 0.5), scaled))
        if -MANTISSA_LIMIT <= mant < MANTISSA_LIMIT:
            return (mant, shift) if mant else (0, 0)
    raise ValueError(f"coefficient {value} is outside [-16, 16)")


def dequantize(mant, shift):
    return mant / (1 << (13 + shift))


@dataclass
class StateSpace:
    """Continuous flux-linkage model of one machine.

    Flux linkages are the states.  With motor-convention winding currents i
    and psi = L i, every winding obeys d psi / dt = omega_b (v - R i) plus a
    speed term of +omega psi_q on the stator d winding and -omega psi_d on the
    stator q winding.  This is Kundur, Power System Stability and Control,
    Section 3.1, with the currents taken into the machine, and Krause,
    Analysis of Electric Machinery and Drive Systems, Chapter 6, in the rotor
    reference frame for the induction machine, whose rotor then has no speed
    term.  The field input u_f is E_fd in Kundur's reciprocal per-unit
    system, so the field winding sees e_fd = (R_fd / L_ad) u_f.

    The speed terms enter through the operands P_wq = omega psi_q and
    P_wd = omega psi_d of the step before.  Saturation enters through
    P_sd = k psi_md and P_sq = k psi_mq, where k = 1 / K_sat - 1 comes from the
    saturation curve.  The extra magnetizing current k psi_m / L_m makes the
    winding currents i = L^-1 (psi + 1_d P_sd + 1_q P_sq), where 1_d has a one
    for every d-axis winding.  With k held this is exactly the saturated
    magnetizing inductance L_m / (1 + k) of Kundur, Section 3.8.  The
    magnetizing fluxes are psi_md = L_md sum(i_d) - P_sd and psi_mq likewise.

    Inputs are ordered as in INPUTS.
    """
    kind: int
    inductance: np.ndarray
    resistance: np.ndarray
    d_windings: np.ndarray
    q_windings: np.ndarray
    lmd: float
    lmq: float
    field_gain: np.ndarray

    @property
    def size(self):
        return len(self.resistance)

    def state_matrix(self):
        return -OMEGA_BASE * np.diag(self.resistance) @ np.linalg.inv(self.inductance)

    def input_matrix(self):
        gamma = np.linalg.inv(self.inductance)
        columns = np.zeros((self.size, len(INPUTS)))
        columns[0, 0] = OMEGA_BASE
        columns[1, 1] = OMEGA_BASE
        columns[:, 2] = OMEGA_BASE * self.field_gain
        columns[0, 3] = OMEGA_BASE
        columns[1, 4] = -OMEGA_BASE
        columns[:, 5] = -OMEGA_BASE * self.resistance * (gamma @ self.d_windings)
        columns[:, 6] = -OMEGA_BASE * self.resistance * (gamma @ self.q_windings)
        return columns

    def current_matrices(self):
        """Motor-convention winding currents as C x + D u."""
        gamma = np.linalg.inv(self.inductance)
        direct = np.zeros((self.size, len(INPUTS)))
        direct[:, 5] = gamma @ self.d_windings
        direct[:, 6] = gamma @ self.q_windings
        return gamma, direct

    def magnetizing_matrices(self):
        gamma, direct = self.current_matrices()
        rows = np.vstack([self.lmd * self.d_windings @ gamma, self.lmq * self.q_windings @ gamma])
        feed = np.vstack([self.lmd * self.d_windings @ direct, self.lmq * self.q_windings @ direct])
        feed[0, 5] -= 1.0
        feed[1, 6] -= 1.0
        return rows, feed

    def derivative(self, states, inputs):
        return self.state_matrix() @ states + self.input_matrix() @ inputs


def synchronous_model(parameters):
    p = parameters
    inductance = np.array([
        [p.ll + p.lad, 0, p.lad, p.lad, 0],
        [0, p.ll + p.laq, 0, 0, p.laq],
        [p.lad, 0, p.lfd + p.lad, p.lad, 0],
        [p.lad, 0, p.lad, p.l1d + p.lad, 0],
        [0, p.laq, 0, 0, p.l1q + p.laq],
    ])
    field_gain = np.zeros(5)
    field_gain[2] = p.rfd / p.lad
    return StateSpace(
        kind=engine.SYNCHRONOUS,
        inductance=inductance,
        resistance=np.array([p.ra, p.ra, p.rfd, p.r1d, p.r1q]),
        d_windings=np.array([1.0, 0, 1, 1, 0]),
        q_windings=np.array([0, 1.0, 0, 0, 1]),
        lmd=p.lad, lmq=p.laq, field_gain=field_gain)


def induction_model(parameters):
    p = parameters
    ls = p.lls + p.lm
    lr = p.llr + p.lm
    inductance = np.array([
        [ls, 0, p.lm, 0],
        [0, ls, 0, p.lm],
        [p.lm, 0, lr, 0],
        [0, p.lm, 0, lr],
    ])
    return StateSpace(
        kind=engine.INDUCTION,
        inductance=inductance,
        resistance=np.array([p.rs, p.rs, p.rr, p.rr]),
        d_windings=np.array([1.0, 0, 1, 0]),
        q_windings=np.array([0, 1.0, 0, 1]),
        lmd=p.lm, lmq=p.lm, field_gain=np.zeros(4))


@dataclass
class Discrete:
    phi: np.ndarray
    gamma_sum: np.ndarray
    gamma_held: np.ndarray


def discretize(model, step=STEP):
    """Trapezoidal rule x[n+1] = Phi x[n] + Gamma_sum (v[n+1] + v[n]) + Gamma_held u, with u_f and the operand products held."""
    a = model.state_matrix()
    b = model.input_matrix()
    identity = np.eye(model.size)
    solve = np.linalg.inv(identity - step / 2 * a)
    phi = solve @ (identity + step / 2 * a)
    gamma_sum = solve @ (step / 2 * b[:, :2])
    gamma_held = solve @ (step * b[:, 2:])
    return Discrete(phi, gamma_sum, gamma_held)


def sum_rows(model, discrete):
    """Coefficient rows of every sum, by result index, and the Norton conductance.

    A row holds the coefficients of the operands x0..x4, vd_sum, vq_sum, u_f,
    P_wq, P_wd, P_sd and P_sq.  State sums start from the old state, so their
    rows are those of Phi - I.  Currents are in generator convention (out of
    the machine, as injected into the network) and belong to the new state
    x[n+1], like the fluxes that the torque is formed from.

    The Norton history current ih is defined by

        i_dq[n+2] = G_dq (v_dq[n+2] + v_dq[n+1]) + ih_dq

    where v[n+1] is the voltage of the flit being processed and G_dq = C Gamma_sum
    is diagonal (G_d, G_q), given to the network solver by the host.  ih is
    formed from this step's operands alone as

        ih = C (Phi x[n+1] + Gamma_held u) + D u

    (C, D: stator current rows), that is, with the next step's speed and
    saturation products taken equal to this step's.  The solver adds its own
    G_dq v_dq[n+1] and solves for v[n+2].
    """
    n = model.size
    held = np.zeros((n, len(INPUTS)))
    held[:, 2:] = discrete.gamma_held
    update = np.zeros((n, n + len(INPUTS)))
    update[:, :n] = discrete.phi
    update[:, n:n + 2] = discrete.gamma_sum
    update[:, n + 2:] = discrete.gamma_held

    # Generator-convention stator currents
    gamma, direct = model.current_matrices()
    current = -gamma[:2]
    current_direct = -direct[:2]
    magnetizing, magnetizing_direct = model.magnetizing_matrices()

    def with_direct(rows, direct_part):
        result = rows.copy()
        result[:, n:] += direct_part
        return result

    increment = update.copy()
    increment[:, :n] -= np.eye(n)
    currents = with_direct(current @ update, current_direct)
    fluxes = with_direct(magnetizing @ update, magnetizing_direct)
    next_state = discrete.phi @ update
    next_state[:, n:] += held
    history = with_direct(current @ next_state, current_direct)

    rows = {}
    for dest in range(n):
        rows[dest] = increment[dest]
    rows[engine.DEST_ID], rows[engine.DEST_IQ] = currents
    rows[engine.DEST_PSI_MD], rows[engine.DEST_PSI_MQ] = fluxes
    rows[engine.DEST_IH_D], rows[engine.DEST_IH_Q] = history

    # Spread over operand columns (x4 absent for the induction machine)
    spread = {}
    for dest, row in rows.items():
        full = np.zeros(COLUMNS)
        full[:n] = row[:n]
        full[5:] = row[n:]
        spread[dest] = full
    conductance = current @ discrete.gamma_sum
    return spread, conductance


# Slot plan: (lane, dest, first slot, slots, bus, accumulator, preload)
SLOT_PLANS = {
    engine.SYNCHRONOUS: (
        (0, 0, 0, 7, 0, 0, True), (0, 2, 7, 7, 0, 1, True),
        (1, engine.DEST_ID, 0, 7, 0, 0, False), (1, 3, 7, 7, 0, 1, True),
        (2, engine.DEST_IH_D, 0, 7, 0, 0, False), (2, engine.DEST_PSI_MD, 7, 7, 0, 1, False),
        (3, 1, 0, 5, 1, 0, True), (3, 4, 7, 5, 1, 1, True),
        (4, engine.DEST_IQ, 0, 5, 1, 0, False), (4, engine.DEST_PSI_MQ, 7, 5, 1, 1, False),
        (5, engine.DEST_IH_Q, 0, 5, 1, 0, False),
    ),
    engine.INDUCTION: (
        (0, 0, 0, 5, 0, 0, True), (0, 2, 5, 5, 0, 1, True),
        (1, engine.DEST_ID, 0, 5, 0, 0, False), (1, engine.DEST_PSI_MD, 5, 5, 0, 1, False),
        (2, engine.DEST_IH_D, 0, 5, 0, 0, False),
        (3, 1, 0, 5, 1, 0, True), (3, 3, 5, 5, 1, 1, True),
        (4, engine.DEST_IQ, 0, 5, 1, 0, False), (4, engine.DEST_PSI_MQ, 5, 5, 1, 1, False),
        (5, engine.DEST_IH_Q, 0, 5, 1, 0, False),
    ),
}


# Micro-code rules that the hardware relies on
PRELOAD_FIRST_SLOT = {
    engine.SYNCHRONOUS: (0, 0, 4, 5, 0),
    engine.INDUCTION: (0, 0, 3, 0, 5),
}
EARLY_DESTS = (0, 1, engine.DEST_ID, engine.DEST_IQ)
EARLY_LAST_SLOT = 6
MECH_FIELD_MASK = 0x3FF


class RuleError(ValueError):
    """A coefficient word that the hardware does not execute as the model does."""


def check_rules(kind, words):
    """Raise RuleError for the first word of a machine's micro-code that breaks a hardware rule."""
    for lane, lane_words in enumerate(words):
        for slot, raw in enumerate(lane_words):
            where = f"lane {lane} slot {slot} ({raw:08x})"
            if lane == engine.MECH_LANE and slot in engine.MECH_SLOTS:
                if raw & MECH_FIELD_MASK:
                    raise RuleError(f"{where}: a mechanical word must have bits 9:0 clear")
                continue
            word = formats.CoefWord.unpack(raw)
            if not word.en:
                continue
            if word.last and word.dest in EARLY_DESTS and slot > EARLY_LAST_SLOT:
                raise RuleError(f"{where}: dest {word.dest} is taken by the mechanical unit "
                                f"and must be delivered by slot {EARLY_LAST_SLOT}")
            if word.start and word.preload and word.dest <= 4:
                first = PRELOAD_FIRST_SLOT[kind][word.dest]
                if slot < first:
                    raise RuleError(f"{where}: the old x{word.dest} reaches the lanes in slot {first}")


@dataclass
class Swing:
    """Trapezoidal swing equation 2H dw/dt = T_m - T_e - D (w - 1) and angle integration."""
    omega_omega: float
    omega_torque: float
    theta_speed: float

    @classmethod
    def from_parameters(cls, inertia, damping, step=STEP):
        ratio = step * damping / (4 * inertia)
        # The speed sum is in 2^-23 pu and the angle in 2^-32 turn, hence 2^9
        return cls(omega_omega=-2 * ratio / (1 + ratio),
                   omega_torque=step / (4 * inertia) / (1 + ratio),
                   theta_speed=512 * step * BASE_FREQUENCY / 2)

    def quantized(self):
        return tuple(quantize(value) for value in (self.omega_omega, self.omega_torque, self.theta_speed))


@dataclass
class CompiledMachine:
    kind: int
    model: StateSpace
    discrete: Discrete
    rows: dict
    conductance: np.ndarray
    swing: Swing
    words: list


def lay_out(kind, rows, swing, lanes=engine.LANES):
    """Place the sums on lanes and slots of the slot plan and add the swing coefficients."""
    d_table, q_table = engine.OPERAND_TABLES[kind]
    words = [[0] * engine.SLOTS for _ in range(lanes)]
    for lane, dest, first, count, bus, accumulator, preload in SLOT_PLANS[kind]:
        table = q_table if bus else d_table
        row = rows[dest]
        slots = range(first, first + count)
        covered = {table[slot] for slot in slots}
        missing = [index + 1 for index in range(COLUMNS) if row[index] and index + 1 not in covered]
        if missing:
            raise ValueError(f"sum {dest} needs operands {missing} outside its slots")
        for slot in slots:
            operand = table[slot]
            mant, shift = quantize(row[operand - 1]) if operand else (0, 0)
            words[lane][slot] = formats.CoefWord(
                mant=mant, shift=shift, bus=bus, acc=accumulator,
                start=int(slot == first), last=int(slot == first + count - 1), en=1,
                preload=int(preload and slot == first), dest=dest).pack()
    for slot, (mant, shift) in zip(engine.MECH_SLOTS, swing.quantized()):
        words[engine.MECH_LANE][slot] = formats.mech_word(mant, shift)
    check_rules(kind, words)
    return words


def compile_machine(parameters, lanes=engine.LANES, step=STEP):
    if isinstance(parameters, SynchronousParameters):
        model = synchronous_model(parameters)
    else:
        model = induction_model(parameters)
    discrete = discretize(model, step)
    rows, conductance = sum_rows(model, discrete)
    swing = Swing.from_parameters(parameters.inertia, parameters.damping, step)
    words = lay_out(model.kind, rows, swing, lanes)
    return CompiledMachine(model.kind, model, discrete, rows, conductance, swing, words)


# Host tables

def sine_table():
    table = []
    for index in range(256):
        here = 131072 * math.sin(2 * math.pi * index / 1024)
        there = 131072 * math.sin(2 * math.pi * (index + 1) / 1024)
        value = min(131071, math.floor(here + 0.5))
        slope = min(16383, math.floor(8 * (there - here) + 0.5))
        table.append(formats.table_word(value, slope))
    return table


def saturation_factor(psi, a_sat, b_sat, psi_t1):
    """Factor k = psi_I / psi_at of the exponential curve, 0 below the knee."""
    if psi <= psi_t1:
        return 0.0
    return a_sat * math.exp(b_sat * (psi - psi_t1)) / psi


def curve_words(a_sat, b_sat, psi_t1):
    """32 segments of 1/8 pu^2 in the squared flux; the slope is limited to the 14-bit field and the value to Q4.14."""
    words = []
    value = min(131071, round(saturation_factor(0.0, a_sat, b_sat, psi_t1) * 16384))
    for segment in range(32):
        target = round(saturation_factor(math.sqrt((segment + 1) / 8), a_sat, b_sat, psi_t1) * 16384)
        slope = max(-8192, min(8191, target - value))
        slope = min(slope, 131071 - value)
        words.append(formats.table_word(value, slope))
        value += slope
    return words


def curve_value(words, psi_squared):
    """Factor of a curve at a squared flux (pu^2), as the saturation unit interpolates it."""
    position = psi_squared * 8
    segment = min(int(position), 31)
    word = words[segment]
    value = signed(word >> 14, 18)
    slope = signed(word, 14)
    return (value + slope * (position - segment)) / 16384


# Steady state

@dataclass
class OperatingPoint:
    """Steady-state words of one machine, its terminal voltage in its own dq frame and its saturation factor."""
    words: list
    voltage_dq: complex
    factor: float


def state_word(value):
    return unsigned(int(round(value * (1 << 28))), 32)


def angle_word(turns):
    return int(round((turns % 1.0) * (1 << 32))) & 0xFFFFFFFF


def mechanical_input(machine, torque, speed):
    """Host torque term t_in = 2 (T_m + D), with T_m chosen to hold the quantized swing equation at rest."""
    (mww, sww), (mwt, swt), _ = machine.swing.quantized()
    return 2 * torque - dequantize(mww, sww) * speed / dequantize(mwt, swt)


def synchronous_steady_state(machine, parameters, power, reactive, voltage, curve=None, iterations=60):
    """Kundur's steady-state procedure (Section 3.6) with the saturated magnetizing inductances."""
    p = parameters
    current = abs(complex(power, reactive)) / voltage
    angle = math.atan2(reactive, power)
    factor = 0.0
    for _ in range(iterations):
        lads = p.lad / (1 + factor)
        laqs = p.laq / (1 + factor)
        xqs = p.ll + laqs
        delta = math.atan2(xqs * current * math.cos(angle) - p.ra * current * math.sin(angle),
                           voltage + p.ra * current * math.cos(angle) + xqs * current * math.sin(angle))
        ed = voltage * math.sin(delta)
        eq = voltage * math.cos(delta)
        i_d = current * math.sin(delta + angle)
        i_q = current * math.cos(delta + angle)
        psi_d = eq + p.ra * i_q
        psi_q = -(ed + p.ra * i_d)
        i_fd = (psi_d + (p.ll + lads) * i_d) / lads
        psi_md = lads * (i_fd - i_d)
        psi_mq = -laqs * i_q
        factor = 0.0 if curve is None else curve_value(curve, psi_md ** 2 + psi_mq ** 2)
    states = np.array([psi_d, psi_q, psi_md + p.lfd * i_fd, psi_md, psi_mq])
    u_f = p.lad * i_fd
    torque = psi_d * i_q - psi_q * i_d
    words = [0] * 16
    words[engine.WORD_OMEGA] = state_word(1.0)
    for index, value in enumerate(states):
        words[engine.WORD_X0 + index] = state_word(value)
    words[engine.WORD_VD_LAST] = state_word(ed)
    words[engine.WORD_VQ_LAST] = state_word(eq)
    words[engine.WORD_TE_LAST] = state_word(torque)
    words[engine.WORD_PSI_MD] = state_word(psi_md)
    words[engine.WORD_PSI_MQ] = state_word(psi_mq)
    words[engine.WORD_UF] = state_word(u_f)
    words[engine.WORD_TIN] = state_word(mechanical_input(machine, torque, 1.0))
    return OperatingPoint(words, complex(ed, eq), factor)


def induction_steady_state(parameters, slip, voltage, curve=None, iterations=60):
    """Equivalent-circuit solution in the synchronous frame, voltage on the d axis."""
    p = parameters
    factor = 0.0
    for _ in range(iterations):
        lm = p.lm / (1 + factor)
        ls = p.lls + lm
        lr = p.llr + lm
        matrix = np.array([[p.rs + 1j * ls, 1j * lm], [1j * slip * lm, p.rr + 1j * slip * lr]])
        i_s, i_r = np.linalg.solve(matrix, np.array([voltage, 0.0]))
        psi_s = ls * i_s + lm * i_r
        psi_r = lm * i_s + lr * i_r
        psi_m = lm * (i_s + i_r)
        factor = 0.0 if curve is None else curve_value(curve, abs(psi_m) ** 2)
    generator_current = -i_s
    torque = psi_s.real * generator_current.imag - psi_s.imag * generator_current.real
    return psi_s, psi_r, psi_m, torque, factor


def induction_words(machine, parameters, slip, voltage, frame_angle, curve=None):
    """Steady-state words with the synchronous frame `frame_angle` radians ahead of the rotor d axis."""
    psi_s, psi_r, psi_m, torque, factor = induction_steady_state(parameters, slip, voltage, curve)
    rotate = complex(math.cos(frame_angle), math.sin(frame_angle))
    values = [psi_s * rotate, psi_r * rotate]
    words = [0] * 16
    speed = 1.0 - slip
    words[engine.WORD_OMEGA] = state_word(speed)
    words[engine.WORD_X0] = state_word(values[0].real)
    words[engine.WORD_X0 + 1] = state_word(values[0].imag)
    words[engine.WORD_X0 + 2] = state_word(values[1].real)
    words[engine.WORD_X0 + 3] = state_word(values[1].imag)
    v_dq = voltage * rotate
    words[engine.WORD_VD_LAST] = state_word(v_dq.real)
    words[engine.WORD_VQ_LAST] = state_word(v_dq.imag)
    words[engine.WORD_TE_LAST] = state_word(torque)
    magnetizing = psi_m * rotate
    words[engine.WORD_PSI_MD] = state_word(magnetizing.real)
    words[engine.WORD_PSI_MQ] = state_word(magnetizing.imag)
    words[engine.WORD_TIN] = state_word(mechanical_input(machine, torque, speed))
    return OperatingPoint(words, v_dq, factor)


def decode_sums(kind, words):
    """Coefficient rows of the sums that a set of coefficient words delivers, by result index."""
    tables = engine.OPERAND_TABLES[kind]
    rows = {}
    for lane_words in words:
        open_rows = {}
        for slot, raw in enumerate(lane_words):
            word = formats.CoefWord.unpack(raw)
            if not word.en:
                continue
            if word.start:
                open_rows[word.acc] = np.zeros(COLUMNS)
            operand = tables[word.bus][slot]
            if operand:
                open_rows[word.acc][operand - 1] += dequantize(word.mant, word.shift)
            if word.last:
                rows[word.dest] = open_rows[word.acc]
    return rows


def update_matrix(kind, words, size):
    """State update matrix x[n+1] = U x[n] of coefficient words, speed and saturation operands at zero."""
    rows = decode_sums(kind, words)
    return np.eye(size) + np.array([rows[dest][:size] for dest in range(size)])
