# AES key expansion


# build the S-box
def _multiply(a, b):
    product = 0
    for _ in range(8):
        if b & 1:
            product ^= a
        b >>= 1
        a = ((a << 1) ^ (0x1B if a & 0x80 else 0)) & 0xFF
    return product


def _inverse(a):
    if a == 0:
        return 0
    result = 1
    # a^254 is the inverse in GF(2^8)
    for _ in range(254):
        result = _multiply(result, a)
    return result


def _rotate(b, n):
    return ((b << n) | (b >> (8 - n))) & 0xFF


SBOX = []
for value in range(256):
    x = _inverse(value)
    SBOX.append(x ^ _rotate(x, 1) ^ _rotate(x, 2) ^ _rotate(x, 3) ^ _rotate(x, 4) ^ 0x63)


def sub_word(word):
    return ((SBOX[(word >> 24) & 0xFF] << 24) | (SBOX[(word >> 16) & 0xFF] << 16)
            | (SBOX[(word >> 8) & 0xFF] << 8) | SBOX[word & 0xFF])


def rot_word(word):
    return ((word << 8) | (word >> 24)) & 0xFFFFFFFF


def expand_key(key):
    """Return the words w[0..4*(Nr+1)-1] for a 16- or 32-byte key."""
    if len(key) not in (16, 32):
        raise ValueError("AES key must be 16 or 32 bytes, got %d" % len(key))
    nk = len(key) // 4
    rounds = nk + 6
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(nk)]
    rcon = 0x01
    for i in range(nk, 4 * (rounds + 1)):
        temp = words[i - 1]
        if i % nk == 0:
            temp = sub_word(rot_word(temp)) ^ (rcon << 24)
            rcon = _multiply(rcon, 2)
        elif nk > 6 and i % nk == 4:
            temp = sub_word(temp)
        words.append(words[i - nk] ^ temp)
    return words


def round_keys(key):
    """Return the round keys as 128-bit integers, first byte in bits 127:120."""
    words = expand_key(key)
    return [(words[4 * i] << 96) | (words[4 * i + 1] << 64) | (words[4 * i + 2] << 32) | words[4 * i + 3]
            for i in range(len(words) // 4)]
