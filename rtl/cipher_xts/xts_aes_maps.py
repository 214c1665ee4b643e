#!/usr/bin/env python3
# ============================================================================
# xts_aes_maps.py : generates the tower-field AES maps in Verilog
# ============================================================================
# The round units keep the AES state in a tower basis, GF((2^4)^2), so that
# one pipeline stage holds only the byte inversion and the other holds every
# linear step. Each linear step below is checked against a plain AES-256
# before the Verilog is written.

import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Plain AES arithmetic
# ----------------------------------------------------------------------------

def gf_mul(a, b, poly=0x11B, bits=8):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a >> bits:
            a ^= poly
        b >>= 1
    return product


def gf_inv(a):
    if a == 0:
        return 0
    return next(b for b in range(1, 256) if gf_mul(a, b) == 1)


def affine_linear(b):
    result = 0
    for i in range(8):
        bit = (b >> i) ^ (b >> ((i + 4) % 8)) ^ (b >> ((i + 5) % 8)) \
            ^ (b >> ((i + 6) % 8)) ^ (b >> ((i + 7) % 8))
        result |= (bit & 1) << i
    return result


AFFINE_INVERSE = [0] * 256
for value in range(256):
    AFFINE_INVERSE[affine_linear(value)] = value

SBOX = [affine_linear(gf_inv(x)) ^ 0x63 for x in range(256)]
INV_SBOX = [0] * 256
for value, image in enumerate(SBOX):
    INV_SBOX[image] = value


def shift_rows(state):
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def inv_shift_rows(state):
    result = [0] * 16
    for c in range(4):
        for r in range(4):
            result[4 * ((c + r) % 4) + r] = state[4 * c + r]
    return result


def mix(state, coefficients):
    result = []
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            value = 0
            for j in range(4):
                value ^= gf_mul(column[j], coefficients[(j - r) % 4])
            result.append(value)
    return result


def mix_columns(state):
    return mix(state, (2, 3, 1, 1))


def inv_mix_columns(state):
    return mix(state, (14, 11, 13, 9))


def xor(a, b):
    return [x ^ y for x, y in zip(a, b)]


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = gf_mul(rcon, 2)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append(xor(words[i - 8], temp))
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def encrypt(round_keys, block):
    state = xor(block, round_keys[0])
    for r in range(1, 15):
        state = shift_rows([SBOX[b] for b in state])
        if r < 14:
            state = mix_columns(state)
        state = xor(state, round_keys[r])
    return state


def decrypt(round_keys, block):
    state = xor(block, round_keys[14])
    for r in range(13, -1, -1):
        state = [INV_SBOX[b] for b in inv_shift_rows(state)]
        state = xor(state, round_keys[r])
        if r > 0:
            state = inv_mix_columns(state)
    return state


# ----------------------------------------------------------------------------
# Tower field
# ----------------------------------------------------------------------------
# GF(2^4) uses x^4 + x + 1. GF(2^8) is GF(2^4)[y] / (y^2 + y + lambda). The
# lambda and the image of the AES generator are picked by the search below,
# which keeps the heaviest row of the two round maps as light as it can.

def g16_mul(a, b):
    return gf_mul(a, b, 0x13, 4)


G16_INV = [0] + [next(b for b in range(1, 16) if g16_mul(a, b) == 1)
                 for a in range(1, 16)]


def tower_mul(a, b, lam):
    ah, al, bh, bl = a >> 4, a & 15, b >> 4, b & 15
    high = g16_mul(ah, bh)
    return ((high ^ g16_mul(ah, bl) ^ g16_mul(al, bh)) << 4) \
        | (g16_mul(al, bl) ^ g16_mul(lam, high))


def tower_inv(a, lam):
    ah, al = a >> 4, a & 15
    d = g16_mul(lam, g16_mul(ah, ah)) ^ g16_mul(ah, al) ^ g16_mul(al, al)
    e = G16_INV[d]
    return (g16_mul(ah, e) << 4) | g16_mul(ah ^ al, e)


class Basis:
    def __init__(self, lam, beta):
        powers = [1]
        for _ in range(8):
            powers.append(tower_mul(powers[-1], beta, lam))
        self.lam = lam
        self.beta = beta
        self.valid = (powers[8] ^ powers[4] ^ powers[3] ^ powers[1] ^ powers[0]) == 0
        self.to_tower = [0] * 256
        for x in range(256):
            for i in range(8):
                if x >> i & 1:
                    self.to_tower[x] ^= powers[i]
        self.valid = self.valid and len(set(self.to_tower)) == 256
        self.from_tower = [0] * 256
        for x, y in enumerate(self.to_tower):
            self.from_tower[y] = x

    # byte maps on 16-byte lists
    def into(self, state):
        return [self.to_tower[b] for b in state]

    def out_of(self, state):
        return [self.from_tower[b] for b in state]

    def invert(self, state):
        return [tower_inv(b, self.lam) for b in state]

    # the maps the RTL carries
    def round_forward(self, y):
        return self.into(mix_columns(shift_rows(
            [affine_linear(b) for b in self.out_of(y)])))

    def round_inverse(self, y):
        return self.into([AFFINE_INVERSE[b] for b in
                          inv_shift_rows(inv_mix_columns(self.out_of(y)))])

    def entry_forward(self, v):
        return self.into(v)

    def entry_inverse(self, v):
        return self.into([AFFINE_INVERSE[b] ^ 0x05 for b in inv_shift_rows(v)])

    def exit_forward(self, y):
        return shift_rows([affine_linear(b) ^ 0x63 for b in self.out_of(y)])

    def exit_inverse(self, y):
        return self.out_of(y)

    def key_forward(self, k):
        return self.into([b ^ 0x63 for b in k])

    def key_inverse(self, k):
        return self.into([AFFINE_INVERSE[b] ^ 0x05 for b in
                          inv_shift_rows(inv_mix_columns(k))])


def to_bits(state):
    # byte n of the block sits in bits 127-8n down to 120-8n
    word = 0
    for n, b in enumerate(state):
        word |= b << (120 - 8 * n)
    return word


def from_bits(word):
    return [(word >> (120 - 8 * n)) & 0xFF for n in range(16)]


def affine_rows(function):
    constant = to_bits(function([0] * 16))
    rows = [0] * 128
    for i in range(128):
        image = to_bits(function(from_bits(1 << i))) ^ constant
        for j in range(128):
            if image >> j & 1:
                rows[j] |= 1 << i
    return rows, constant


def row_weight(basis):
    weights = []
    for function in (basis.round_forward, basis.round_inverse):
        rows, _ = affine_rows(function)
        weights += [bin(r).count("1") for r in rows]
    return max(weights), sum(weights)


def pick_basis():
    best = None
    for lam in range(16):
        if any(g16_mul(t, t) ^ t ^ lam == 0 for t in range(16)):
            continue
        for beta in range(2, 256):
            basis = Basis(lam, beta)
            if not basis.valid:
                continue
            score = row_weight(basis)
            if best is None or score < best[0]:
                best = (score, basis)
    return best[1]


# ----------------------------------------------------------------------------
# Self-check against FIPS-197 Appendix C.3
# ----------------------------------------------------------------------------

def check(basis):
    for x in range(256):
        assert SBOX[x] == affine_linear(basis.from_tower[tower_inv(basis.to_tower[x], basis.lam)]) ^ 0x63

    key = list(range(32))
    plain = list(bytes.fromhex("00112233445566778899aabbccddeeff"))
    cipher = list(bytes.fromhex("8ea2b7ca516745bfeafc49904b496089"))
    round_keys = expand_key(key)
    assert encrypt(round_keys, plain) == cipher
    assert decrypt(round_keys, cipher) == plain

    state = basis.entry_forward(xor(plain, round_keys[0]))
    for r in range(1, 14):
        state = xor(basis.round_forward(basis.invert(state)), basis.key_forward(round_keys[r]))
    assert xor(basis.exit_forward(basis.invert(state)), round_keys[14]) == cipher

    state = basis.entry_inverse(xor(cipher, round_keys[14]))
    for r in range(13, 0, -1):
        state = xor(basis.round_inverse(basis.invert(state)), basis.key_inverse(round_keys[r]))
    assert xor(basis.exit_inverse(basis.invert(state)), round_keys[0]) == plain


# ----------------------------------------------------------------------------
# Verilog output
# ----------------------------------------------------------------------------

def banner(name, description, note):
    rule = "// " + "=" * 76
    return f"{rule}\n// {name}.v : {description}\n{rule}\n// Generated by rtl/cipher_xts/xts_aes_maps.py{note}. Do not edit.\n"


def affine_body(function, indent="            "):
    rows, constant = affine_rows(function)
    lines = []
    for j in range(127, -1, -1):
        terms = [f"x[{i}]" for i in range(127, -1, -1) if rows[j] >> i & 1]
        text = " ^ ".join(terms) if terms else "1'b0"
        if constant >> j & 1:
            text = f"~({text})"
        lines.append(f"{indent}assign y[{j}] = {text};")
    return "\n".join(lines)


def affine_module(name, description, forward, inverse):
    return banner(name, description, "") + f"""
module {name} #(
    parameter INVERSE = 0
) (
    input  wire [127:0] x,
    output wire [127:0] y
);

    generate
        if (INVERSE) begin : g_inverse
{affine_body(inverse)}
        end else begin : g_forward
{affine_body(forward)}
        end
    endgenerate

endmodule
"""


def inversion_module(basis):
    cases = "\n".join(f"                4'h{a:x}: g16_inv = 4'h{G16_INV[a]:x};"
                      for a in range(16))
    note = f" with lambda 4'h{basis.lam:x} and x mapped to 8'h{basis.to_tower[2]:02x}"
    return banner("xts_tower_inv", "byte inversion in GF((2^4)^2)", note) + f"""
module xts_tower_inv (
    input  wire [7:0] a,
    output wire [7:0] y
);

    function [3:0] g16_mul;
        input [3:0] p;
        input [3:0] q;
        reg   [6:0] full;
        integer i;
        begin
            full = 7'd0;
            for (i = 0; i < 4; i = i + 1)
                if (q[i])
                    full = full ^ ({{3'd0, p}} << i);
            g16_mul = full[3:0] ^ (full[4] ? 4'b0011 : 4'b0000)
                    ^ (full[5] ? 4'b0110 : 4'b0000) ^ (full[6] ? 4'b1100 : 4'b0000);
        end
    endfunction

    function [3:0] g16_inv;
        input [3:0] p;
        begin
            case (p)
{cases}
                default: g16_inv = 4'h0;
            endcase
        end
    endfunction

    wire [3:0] high     = a[7:4];
    wire [3:0] low      = a[3:0];
    wire [3:0] norm     = g16_mul(4'h{basis.lam:x}, g16_mul(high, high)) ^ g16_mul(high, low) ^ g16_mul(low, low);
    wire [3:0] norm_inv = g16_inv(norm);

    assign y = {{g16_mul(high, norm_inv), g16_mul(high ^ low, norm_inv)}};

endmodule
"""


def main():
    basis = pick_basis()
    check(basis)
    files = {
        "xts_tower_inv": inversion_module(basis),
        "xts_round_map": affine_module("xts_round_map", "round step after the byte inversion",
                                       basis.round_forward, basis.round_inverse),
        "xts_entry_map": affine_module("xts_entry_map", "whitened block into the tower basis",
                                       basis.entry_forward, basis.entry_inverse),
        "xts_exit_map": affine_module("xts_exit_map", "last inversion back to the standard basis",
                                      basis.exit_forward, basis.exit_inverse),
        "xts_key_map": affine_module("xts_key_map", "round key into the tower basis",
                                     basis.key_forward, basis.key_inverse),
    }
    folder = Path(__file__).parent
    check_only = len(sys.argv) > 1 and sys.argv[1] == "--check"
    for name, text in files.items():
        path = folder / f"{name}.v"
        if check_only:
            if not path.exists() or path.read_text() != text:
                sys.exit(f"{path.name} differs from its generator output")
        else:
            path.write_text(text)


if __name__ == "__main__":
    main()
