# ============================================================================
# gf.py : GF(2^8) arithmetic with polynomial 0x11D
# ============================================================================

POLYNOMIAL = 0x11D
ALPHA = 0x02
TABLE_ENTRIES = 14


def mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLYNOMIAL
    return product


# Log and antilog tables
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value = mul(_value, ALPHA)
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = mul(result, a)
    return result


def default_table():
    return [power(ALPHA, j) for j in range(TABLE_ENTRIES)]


def scale(coefficient, data):
    return bytes(mul(coefficient, byte) for byte in data)

