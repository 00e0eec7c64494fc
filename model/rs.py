# =============================================================================
# rs.py : RS(120,110) encoder and errors-and-erasures decoder
# =============================================================================

from dataclasses import dataclass, field

import gf256
from gf256 import mul, inv, alpha_power, poly_eval, poly_mul, poly_degree

N = 120
K = 110
PARITY = N - K
ROOTS = 10


def _generator():
    poly = [1]
    for i in range(ROOTS):
        poly = poly_mul(poly, [alpha_power(i), 1])
    return poly


GENERATOR = _generator()


# Byte k of a codeword is the coefficient of x^(119-k), so its locator is alpha^(119-k)

def locator(k):
    return alpha_power(N - 1 - k)


def encode(data):
    if len(data) != K:
        raise ValueError("RS encoder takes %d bytes, got %d" % (K, len(data)))
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= mul(feedback, GENERATOR[PARITY - 1 - i])
    return list(data) + remainder


def syndromes(codeword):
    result = []
    for i in range(ROOTS):
        root = alpha_power(i)
        value = 0
        for byte in codeword:
            value = mul(value, root) ^ byte
        result.append(value)
    return result


@dataclass
class DecodeResult:
    data: list
    corrected: bool
    uncorrectable: bool
    positions: list = field(default_factory=list)
    errors: int = 0
    erasures: int = 0


def decode(received, erasures=()):
    """Decode one codeword; erasures holds byte indices 0..119."""
    received = list(received)
    erasure_list = sorted(set(erasures))
    count_erasures = len(erasure_list)

    # More than 10 erasures
    if count_erasures > PARITY:
        return DecodeResult(received, False, True, [], 0, count_erasures)

    syndrome = syndromes(received)
    if count_erasures == 0 and not any(syndrome):
        return DecodeResult(received, False, False)

    # Erasure locator
    gamma = [1]
    for k in erasure_list:
        gamma = poly_mul(gamma, [1, locator(k)])

    # Berlekamp-Massey started from the erasure locator
    sigma = list(gamma)
    previous = list(gamma)
    length = count_erasures
    for r in range(count_erasures, ROOTS):
        discrepancy = 0
        for j in range(min(len(sigma), r + 1)):
            discrepancy ^= mul(sigma[j], syndrome[r - j])
        shifted = [0] + previous
        if discrepancy == 0:
            previous = shifted
            continue
        update = gf256.poly_add(sigma, [mul(discrepancy, c) for c in shifted])
        if 2 * length <= r + count_erasures:
            previous = [mul(inv(discrepancy), c) for c in sigma]
            length = r + 1 + count_erasures - length
        else:
            previous = shifted
        sigma = update

    errors = length - count_erasures
    degree = poly_degree(sigma)
    if 2 * errors + count_erasures > PARITY or degree != length:
        return DecodeResult(received, False, True, [], max(errors, 0), count_erasures)

    # Chien search over the 120 transmitted positions
    positions = [k for k in range(N) if poly_eval(sigma, inv(locator(k))) == 0]
    if len(positions) != degree:
        return DecodeResult(received, False, True, [], errors, count_erasures)

    # Forney with first root alpha^0: e = X * omega(1/X) / sigma'(1/X)
    omega = poly_mul(syndrome, sigma)[:ROOTS]
    derivative = [sigma[i] if i % 2 == 1 else 0 for i in range(1, len(sigma))]
    corrected = list(received)
    for k in positions:
        x_inverse = inv(locator(k))
        denominator = poly_eval(derivative, x_inverse)
        value = mul(locator(k), mul(poly_eval(omega, x_inverse), inv(denominator)))
        corrected[k] ^= value
    return DecodeResult(corrected, True, False, positions, errors, count_erasures)
