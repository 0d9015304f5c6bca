"""Fixed-point primitives

Every function works on Python integers of unbounded width, so the
intermediate precision is exact and only the named rounding, shifting and
clamping steps change a value.
"""


def rnd(value, shift):
    """Round half up and shift right by `shift` >= 1 bits."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    """Clamp to a signed `width`-bit range."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def asr(value, shift):
    """Arithmetic shift right (floor division by a power of two)."""
    return value >> shift


def op(state_word):
    """State word (Q4.28) as an operand (Q4.23)."""
    return sat(rnd(state_word, 5), 27)


def short(state_word):
    """State word (Q4.28) as a short factor (Q4.14)."""
    return sat(rnd(state_word, 14), 18)


def shortop(operand):
    """Operand (Q4.23) as a short factor (Q4.14)."""
    return sat(rnd(operand, 9), 18)


def mul(value, mant, shift):
    """Coefficient product: value times mantissa, shifted right by the coefficient's shift."""
    return asr(value * mant, shift)


def signed(value, width):
    """Read the low `width` bits of `value` as a two's complement number."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    """Keep the low `width` bits of `value` (two's complement encoding)."""
    return value & ((1 << width) - 1)
