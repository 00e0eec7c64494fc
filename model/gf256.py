# =============================================================================
# gf256.py : GF(2^8) arithmetic over p(x) = 0x11D
# =============================================================================

PRIMITIVE = 0x11D
ALPHA = 0x02

EXP = [0] * 510
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(255, 510):
    EXP[power] = EXP[power - 255]
del value, power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(256)")
    return EXP[255 - LOG[a]]


def div(a, b):
    return mul(a, inv(b))


def alpha_power(n):
    return EXP[n % 255]


# Polynomials are lists of coefficients, lowest power first

def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_add(a, b):
    length = max(len(a), len(b))
    return [(a[i] if i < len(a) else 0) ^ (b[i] if i < len(b) else 0) for i in range(length)]


def poly_scale(poly, factor):
    return [mul(coefficient, factor) for coefficient in poly]


def poly_degree(poly):
    for degree in range(len(poly) - 1, -1, -1):
        if poly[degree]:
            return degree
    return -1
