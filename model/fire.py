# =============================================================================
# fire.py : Fire code and superframe header test
# =============================================================================

POLYNOMIAL = 0x782F


def fire_code(data):
    register = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((register >> 15) & 1) ^ ((byte >> bit) & 1)
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= POLYNOMIAL
    return register


def header_bytes(payload):
    """Return bytes 0 and 1 for header bytes 2..10."""
    code = fire_code(payload)
    return [code >> 8, code & 0xFF]


def header_passes(data, erasure):
    """Test bytes 0..10 of a frame; data and erasure are sequences of 11 or more."""
    if any(erasure[:11]):
        return False
    if data[3] == 0 and data[4] == 0:
        return False
    return fire_code(data[2:11]) == (data[0] << 8 | data[1])
