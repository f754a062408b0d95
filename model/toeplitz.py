RSS_KEY = bytes.fromhex(
    "6d5a56da255b0ec24167253d43a38fb0d0ca2bcb"
    "ae7b30b477cb2da38030f20c6a42b73bbeac01fa"
)


def toeplitz(data, key=RSS_KEY):
    key_bits = len(key) * 8
    if len(data) * 8 + 31 > key_bits:
        raise ValueError(f"{len(data)}-byte input is too long for a {len(key)}-byte key")
    key_value = int.from_bytes(key, "big")
    result = 0
    for bit in range(len(data) * 8):
        if data[bit // 8] >> (7 - bit % 8) & 1:
            result ^= (key_value >> (key_bits - 32 - bit)) & 0xFFFFFFFF
    return result
