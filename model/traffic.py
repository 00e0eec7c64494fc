# =============================================================================
# traffic.py : encoded superframes and error injection for tests
# =============================================================================

import fire
import rs

ROWS = 24


def superframe(rng, size):
    """Return 120*size (data, erasure) pairs of a valid superframe."""
    data = [rng.randrange(256) for _ in range(rs.K * size)]

    # Header with bytes 3 and 4 not both zero
    while data[3] == 0 and data[4] == 0:
        data[3] = rng.randrange(256)
    data[0:2] = fire.header_bytes(data[2:11])

    stream = [0] * (rs.N * size)
    for j in range(size):
        codeword = rs.encode([data[k * size + j] for k in range(rs.K)])
        for k in range(rs.N):
            stream[k * size + j] = codeword[k]
    return [(byte, 0) for byte in stream]


def corrupt(stream, size, column, errors, erasures, rng, keep=()):
    """Put errors and erasures into codeword column; rows in keep are left alone."""
    rows = [k for k in range(rs.N) if k not in keep]
    picked = rng.sample(rows, errors + erasures)
    for k in picked[:errors]:
        n = k * size + column
        stream[n] = (stream[n][0] ^ rng.randrange(1, 256), 0)
    for k in picked[errors:]:
        n = k * size + column
        stream[n] = (rng.randrange(256), 1)
    return picked


def frames(stream, size):
    length = ROWS * size
    return [stream[i:i + length] for i in range(0, len(stream), length)]


def payload(stream, size):
    return [byte for byte, _ in stream[:rs.K * size]]
