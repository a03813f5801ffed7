# ==========================================================================
# gf.py -- GF(2^8) and GF((2^8)^2) arithmetic
# ==========================================================================

BASE_POLYNOMIAL = 0x11D
EXTENSION_CONSTANT = 0x20

# --------------------------------------------------------------------------
# GF(2^8)
# --------------------------------------------------------------------------


def gf8_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= BASE_POLYNOMIAL
    return product


def gf8_pow(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf8_mul(result, a)
        a = gf8_mul(a, a)
        exponent >>= 1
    return result


def gf8_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(2^8) inverse of 0")
    return gf8_pow(a, 254)


# log tables for the inner loops of the tile arithmetic
_EXP = [0] * 512
_LOG = [0] * 256


def _build_tables():
    value = 1
    for power in range(255):
        _EXP[power] = value
        _LOG[value] = power
        value = gf8_mul(value, 2)
    if value != 1 or len(set(_EXP[:255])) != 255:
        raise ValueError("x is not primitive for the base polynomial")
    for power in range(255, 512):
        _EXP[power] = _EXP[power - 255]


_build_tables()


def gf8_mul_fast(a, b):
    if a == 0 or b == 0:
        return 0
    return _EXP[_LOG[a] + _LOG[b]]


# --------------------------------------------------------------------------
# GF((2^8)^2), symbol = a1 y + a0 with y^2 = y + 0x20
# --------------------------------------------------------------------------


def gf16_add(a, b):
    return a ^ b


def gf16_mul(a, b):
    a1 = a >> 8
    a0 = a & 0xFF
    b1 = b >> 8
    b0 = b & 0xFF
    high_product = gf8_mul_fast(a1, b1)
    low_product = gf8_mul_fast(a0, b0)
    mid_product = gf8_mul_fast(a1 ^ a0, b1 ^ b0)
    high = mid_product ^ low_product
    low = low_product ^ gf8_mul_fast(high_product, EXTENSION_CONSTANT)
    return (high << 8) | low


def gf16_norm(a):
    a1 = a >> 8
    a0 = a & 0xFF
    return gf8_mul_fast(a0, a0 ^ a1) ^ gf8_mul_fast(gf8_mul_fast(a1, a1), EXTENSION_CONSTANT)


def gf16_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(2^16) inverse of 0")
    a1 = a >> 8
    a0 = a & 0xFF
    norm_inverse = gf8_inv(gf16_norm(a))
    return (gf8_mul_fast(a1, norm_inverse) << 8) | gf8_mul_fast(a0 ^ a1, norm_inverse)


def gf16_div(a, b):
    return gf16_mul(a, gf16_inv(b))


def extension_is_irreducible(constant):
    # y^2 + y + c has a root in GF(2^8) exactly when it is reducible
    return all(gf8_mul(root, root) ^ root ^ constant for root in range(256))
