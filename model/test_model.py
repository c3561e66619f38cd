#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

import construct_code
import ldpc_model as model
from make_vectors import CASES, EASY_SIGMA, Stream, channel_llrs


def test_crc():
    assert model.crc32c(b"123456789") == 0xE3069283


def test_boxplus():
    default = model.table_entries(model.DEFAULT_TABLE)
    assert list(default) == [3, 2, 2, 2, 1, 1, 1, 1]
    sign, magnitude = model.boxplus(np.array(False), np.array(10), np.array(True), np.array(7), default)
    assert (bool(sign), int(magnitude)) == (True, 6)

    # A zero magnitude keeps its sign.
    sign, magnitude = model.boxplus(np.array(True), np.array(0), np.array(False), np.array(0), default)
    assert (bool(sign), int(magnitude)) == (True, 0)


def test_encoder():
    stream = Stream(7)
    data = model.with_crc(stream.payload())
    codeword = model.encode(data)
    assert not model.syndrome(codeword).any()
    assert model.bits_to_bytes(codeword[:model.DATA_BITS]) == data
    return data, codeword


def test_noiseless():
    _, codeword = test_encoder()
    llr = np.where(codeword == 1, -8, 8)
    decoded = model.decode(llr)
    assert (decoded.iterations, decoded.converged, decoded.crc_pass) == (1, True, True)

    # Holding in the last allowed iteration does not count as converged.
    decoded = model.decode(llr, limit=1)
    assert (decoded.iterations, decoded.converged, decoded.crc_pass) == (1, False, True)


def test_easy_codeword():
    data, codeword = test_encoder()
    stream = Stream(8)
    llr = channel_llrs(codeword.astype(np.float64), EASY_SIGMA, stream)
    assert ((llr < 0) != (codeword == 1)).sum() > 50
    decoded = model.decode(llr)
    assert decoded.converged and decoded.crc_pass
    assert np.array_equal(decoded.bits, codeword)
    assert decoded.words[0] == int.from_bytes(data[:8], "little")


def test_code_tables():
    tables = construct_code.load_tables()
    assert tables == construct_code.construct()
    construct_code.run_checks(tables)
    assert construct_code.unload_cycles(tables, 16) == 132
    assert construct_code.unload_cycles(tables, 12) == 176


def test_vectors():
    lines = (CASES / "index.txt").read_text().splitlines()
    cases = [line.split() for line in lines if not line.startswith("//")]
    assert len(cases) == 28
    for name, llr_file, expect_file, limit, table, iterations, converged, crc_pass in cases:
        decoded = model.decode(model.read_llr_file(CASES / llr_file), int(limit), int(table, 16))
        expected = [line for line in (CASES / expect_file).read_text().splitlines() if not line.startswith("//")]
        assert expected == model.expect_lines(decoded), f"{name} differs from {expect_file}"
        assert (decoded.iterations, int(decoded.converged), int(decoded.crc_pass)) == (
            int(iterations), int(converged), int(crc_pass)
        ), f"{name} differs from the index"


def main():
    tests = [test_crc, test_boxplus, test_encoder, test_noiseless, test_easy_codeword, test_code_tables, test_vectors]
    for test in tests:
        test()
        print(f"{test.__name__} passed")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
