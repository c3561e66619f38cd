#!/usr/bin/env python3
import argparse
import json
import sys
from dataclasses import dataclass
from functools import lru_cache
from pathlib import Path

import numpy as np

TABLES_PATH = Path(__file__).resolve().parent / "code_tables.json"

Z = 96
LAYERS = 12
CIRCULANTS = 25
COLUMNS = 100
DATA_COLUMNS = 88
CODE_BITS = Z * COLUMNS
CHECKS = Z * LAYERS
DATA_BITS = Z * DATA_COLUMNS
DATA_BYTES = DATA_BITS // 8
CRC_OFFSET = DATA_BYTES - 4
DATA_WORDS = DATA_BITS // 64

LLR_MIN, LLR_MAX = -16, 15
POSTERIOR_MIN, POSTERIOR_MAX = -128, 127
MESSAGE_MAX = 31
DEFAULT_TABLE = 0x249493
DEFAULT_LIMIT = 15


# CODE TABLES
@lru_cache(maxsize=None)
def code():
    document = json.loads(TABLES_PATH.read_text())
    columns = np.array(document["circulant_column"], dtype=np.int64)
    shifts = np.array(document["circulant_shift"], dtype=np.int64)
    t = np.arange(Z)

    # bits[layer, k, t] is the codeword bit that row t of the layer meets at circulant k.
    bits = Z * columns[:, :, None] + (t[None, None, :] + shifts[:, :, None]) % Z
    return bits


def check_rows():
    """Bits of every check row, rows numbered layer * 96 + t."""
    return code().transpose(0, 2, 1).reshape(CHECKS, CIRCULANTS)


def table_entries(value):
    return np.array([(value >> (3 * i)) & 7 for i in range(8)], dtype=np.int64)


# CRC-32C
@lru_cache(maxsize=None)
def crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


def crc32c(data):
    table = crc_table()
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ table[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def with_crc(payload):
    """Append the CRC-32C of the first 1052 bytes, least significant byte first."""
    assert len(payload) == CRC_OFFSET
    return bytes(payload) + crc32c(payload).to_bytes(4, "little")


# BIT ORDER
def bytes_to_bits(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8), bitorder="little")


def bits_to_bytes(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes()


def bits_to_words(bits):
    data = bits_to_bytes(bits[:DATA_BITS])
    return [int.from_bytes(data[8 * i:8 * i + 8], "little") for i in range(DATA_WORDS)]


# ENCODER
@lru_cache(maxsize=None)
def parity_inverse():
    """Inverse of the parity part over GF(2), by Gauss-Jordan on packed rows."""
    bits = check_rows()
    augmented = np.zeros((CHECKS, 2 * CHECKS), dtype=np.uint8)
    for row in range(CHECKS):
        parity_bits = bits[row][bits[row] >= DATA_BITS] - DATA_BITS
        augmented[row, parity_bits] = 1
    augmented[np.arange(CHECKS), CHECKS + np.arange(CHECKS)] = 1
    packed = np.packbits(augmented, axis=1, bitorder="little").view(np.uint64).copy()

    for col in range(CHECKS):
        word, bit = divmod(col, 64)
        column_bits = (packed[:, word] >> np.uint64(bit)) & np.uint64(1)
        candidates = np.nonzero(column_bits[col:])[0]
        if candidates.size == 0:
            raise ValueError("parity part is singular")
        pivot = col + candidates[0]
        if pivot != col:
            packed[[col, pivot]] = packed[[pivot, col]]
            column_bits = (packed[:, word] >> np.uint64(bit)) & np.uint64(1)
        others = np.nonzero(column_bits)[0]
        others = others[others != col]
        packed[others] ^= packed[col]

    unpacked = np.unpackbits(packed.view(np.uint8), axis=1, bitorder="little")
    return unpacked[:, CHECKS:2 * CHECKS].astype(np.int32)


def syndrome(codeword):
    bits = check_rows()
    return np.bitwise_xor.reduce(np.asarray(codeword, dtype=np.uint8)[bits], axis=1)


def encode(data):
    """Systematic codeword (9600 bits) of 1056 data bytes."""
    assert len(data) == DATA_BYTES
    codeword = np.zeros(CODE_BITS, dtype=np.uint8)
    codeword[:DATA_BITS] = bytes_to_bits(data)
    data_syndrome = syndrome(codeword).astype(np.int32)
    codeword[DATA_BITS:] = (parity_inverse() @ data_syndrome) & 1
    return codeword


# DECODER
def boxplus(sign_a, mag_a, sign_b, mag_b, correction):
    low = np.minimum(mag_a, mag_b)
    total = np.minimum(mag_a + mag_b, 7)
    difference = np.minimum(np.abs(mag_a - mag_b), 7)
    magnitude = np.clip(low + correction[total] - correction[difference], 0, MESSAGE_MAX)
    return sign_a ^ sign_b, magnitude


@dataclass
class Decoded:
    bits: np.ndarray
    iterations: int
    converged: bool
    crc: int
    crc_pass: bool

    @property
    def words(self):
        return bits_to_words(self.bits)

    def status(self, engine=0, sequence=0, abort=False):
        return (
            self.iterations
            | int(self.converged) << 4
            | int(self.crc_pass) << 5
            | int(abort) << 6
            | engine << 8
            | sequence << 16
            | self.crc << 32
        )


def decode(llr, limit=DEFAULT_LIMIT, table=DEFAULT_TABLE):
    llr = np.asarray(llr, dtype=np.int64)
    assert llr.shape == (CODE_BITS,) and llr.min() >= LLR_MIN and llr.max() <= LLR_MAX
    assert 1 <= limit <= 15
    correction = table_entries(table)
    bits = code()

    posterior = llr.copy()
    message_sign = np.zeros((LAYERS, CIRCULANTS, Z), dtype=bool)
    message_mag = np.zeros((LAYERS, CIRCULANTS, Z), dtype=np.int64)

    for iteration in range(1, limit + 1):
        holds = True
        for layer in range(LAYERS):
            index = bits[layer]
            read = posterior[index]

            # Stored messages count as zero in the first iteration of a codeword.
            if iteration == 1:
                old = np.zeros_like(read)
            else:
                old = np.where(message_sign[layer], -message_mag[layer], message_mag[layer])
            v2c = np.clip(read - old, POSTERIOR_MIN, POSTERIOR_MAX)
            x_sign = v2c < 0
            x_mag = np.minimum(np.abs(v2c), MESSAGE_MAX)

            # Forward and backward recursions
            forward_sign = np.empty_like(x_sign)
            forward_mag = np.empty_like(x_mag)
            backward_sign = np.empty_like(x_sign)
            backward_mag = np.empty_like(x_mag)
            forward_sign[0], forward_mag[0] = x_sign[0], x_mag[0]
            for k in range(1, CIRCULANTS):
                forward_sign[k], forward_mag[k] = boxplus(
                    forward_sign[k - 1], forward_mag[k - 1], x_sign[k], x_mag[k], correction
                )
            last = CIRCULANTS - 1
            backward_sign[last], backward_mag[last] = x_sign[last], x_mag[last]
            for k in range(last - 1, -1, -1):
                backward_sign[k], backward_mag[k] = boxplus(
                    backward_sign[k + 1], backward_mag[k + 1], x_sign[k], x_mag[k], correction
                )

            # Output combine
            new_sign = np.empty_like(x_sign)
            new_mag = np.empty_like(x_mag)
            new_sign[0], new_mag[0] = backward_sign[1], backward_mag[1]
            new_sign[last], new_mag[last] = forward_sign[last - 1], forward_mag[last - 1]
            new_sign[1:last], new_mag[1:last] = boxplus(
                forward_sign[:last - 1], forward_mag[:last - 1], backward_sign[2:], backward_mag[2:], correction
            )
            message_sign[layer] = new_sign
            message_mag[layer] = new_mag

            written = np.clip(v2c + np.where(new_sign, -new_mag, new_mag), POSTERIOR_MIN, POSTERIOR_MAX)
            posterior[index] = written

            # Stop rule terms
            read_hard = read < 0
            if np.bitwise_xor.reduce(read_hard, axis=0).any():
                holds = False
            if (read_hard != (written < 0)).any():
                holds = False

        if holds or iteration == limit:
            break

    hard = (posterior < 0).astype(np.uint8)
    data = bits_to_bytes(hard[:DATA_BITS])
    crc = crc32c(data[:CRC_OFFSET])
    return Decoded(
        bits=hard,
        iterations=iteration,
        converged=holds and iteration < limit,
        crc=crc,
        crc_pass=crc == int.from_bytes(data[CRC_OFFSET:], "little"),
    )


# VECTOR FILES
def read_llr_file(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            value = int(line, 16)
            values.append(value - 32 if value >= 16 else value)
    assert len(values) == CODE_BITS, f"{path}: {len(values)} LLRs"
    return np.array(values, dtype=np.int64)


def expect_lines(decoded):
    return [f"{word:016x}" for word in decoded.words] + [f"{decoded.status():016x}"]


def main():
    parser = argparse.ArgumentParser(description="Decode one LLR file and print the expected output words.")
    parser.add_argument("llr_file")
    parser.add_argument("--limit", type=int, default=DEFAULT_LIMIT)
    parser.add_argument("--table", type=lambda text: int(text, 16), default=DEFAULT_TABLE)
    args = parser.parse_args()

    decoded = decode(read_llr_file(args.llr_file), args.limit, args.table)
    print("\n".join(expect_lines(decoded)))
    print(
        f"iterations {decoded.iterations} converged {int(decoded.converged)} crc_pass {int(decoded.crc_pass)}",
        file=sys.stderr,
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
