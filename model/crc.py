POLY = 0x1864CFB


def crc24q(bits):
    crc = 0
    for bit in bits:
        top = ((crc >> 23) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFFFFFF
        if top:
            crc ^= POLY & 0xFFFFFF
    return crc


def crc24q_bytes(data):
    bits = []
    for byte in data:
        bits += [(byte >> (7 - i)) & 1 for i in range(8)]
    return crc24q(bits)


def int_to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def crc_bits(bits):
    return int_to_bits(crc24q(bits), 24)
