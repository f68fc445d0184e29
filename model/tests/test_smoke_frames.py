# ============================================================================
# test_smoke_frames.py  Smoke tests of the frame formats
# ============================================================================

import random

import pytest

from refmodel.frames import (CodeError, ControlRecord, Decoder, DisparityError, Encoder,
                             K28_5, K_CODES, TYPE_CONTROL, TYPE_DATA, TransportHeader,
                             build_ethernet, crc16_ccitt_false, crc32, decode_fe_frame,
                             encode_fe_frame, ipv4_checksum, pack_control_packet,
                             pack_data_packet, parse_ethernet, symbol_bits, symbol_string,
                             unpack_transport)


def test_check_values():
    assert crc16_ccitt_false(b"123456789") == 0x29B1
    assert crc32(b"123456789") == 0xCBF43926


def test_known_symbols():
    encoder = Encoder()
    assert symbol_string(encoder.encode(K28_5, True)) == "001111 1010"
    assert symbol_string(encoder.encode(K28_5, True)) == "110000 0101"
    assert symbol_string(Encoder().encode(0xB5)) == "101010 1010"


def test_round_trip_run_length_and_balance():
    rng = random.Random(3)
    encoder, decoder = Encoder(), Decoder()
    bits = []
    for _ in range(5000):
        is_k = rng.random() < 0.05
        byte = rng.choice(K_CODES) if is_k else rng.randrange(256)
        symbol = encoder.encode(byte, is_k)
        bits += symbol_bits(symbol)
        assert decoder.decode(symbol) == (byte, is_k)
    longest = run = 1
    for previous, bit in zip(bits, bits[1:]):
        run = run + 1 if bit == previous else 1
        longest = max(longest, run)
    assert longest <= 5
    total = low = high = 0
    for bit in bits:
        total += 1 if bit else -1
        low, high = min(low, total), max(high, total)
    assert high - low <= 6


def test_decoder_errors():
    with pytest.raises(CodeError):
        Decoder().decode(0)
    positive_k28_5 = Encoder()
    positive_k28_5.running_negative = False
    with pytest.raises(DisparityError):
        Decoder().decode(positive_k28_5.encode(K28_5, True))


def test_fe_frame():
    frame = encode_fe_frame(200, 1, b"\x01\x02\x03")
    assert frame[:4] == bytes([200, 1, 0, 3])
    assert decode_fe_frame(frame) == (200, 1, b"\x01\x02\x03")
    broken = bytearray(frame)
    broken[5] ^= 0x10
    with pytest.raises(ValueError):
        decode_fe_frame(bytes(broken))


def test_transport_header_layout():
    header = TransportHeader(TYPE_DATA, 1, True, 0x0102, 0x0304, 0x0506, 0x0708, 9, 3)
    packed = header.pack()
    assert len(packed) == 24
    assert packed[:16] == bytes([1, 1, 1, 1, 1, 2, 3, 4, 5, 6, 7, 8, 0, 9, 3, 0])
    assert TransportHeader.unpack(packed) == header


def test_control_packet():
    records = [ControlRecord(1, 0, 5, 100, 7), ControlRecord(2, 1, 5, 120, 7)]
    header, parsed = unpack_transport(pack_control_packet(records, port=2))
    assert header.packet_type == TYPE_CONTROL and header.length == 16 and header.port == 2
    assert parsed == records
    assert records[0].pack() == bytes([1, 0, 0, 5, 0, 100, 0, 7])


def test_ethernet_round_trip():
    payload = pack_data_packet(TransportHeader(TYPE_DATA, conn=3), b"hello")
    frame = build_ethernet(0x020000000001, 0x020000000002, "10.0.0.1", "10.0.0.2",
                           5000, 5001, payload)
    assert len(frame) == 14 + 20 + 8 + len(payload) + 4
    assert ipv4_checksum(frame[14:34]) == 0
    assert frame[20:22] == b"\x40\x00" and frame[22] == 64 and frame[23] == 17
    parsed = parse_ethernet(frame)
    assert parsed.payload == payload and parsed.destination_port == 5001
    short = build_ethernet(1, 2, "10.0.0.1", "10.0.0.2", 1, 2, b"x", preamble=True)
    assert len(short) == 8 + 64
    assert parse_ethernet(short).payload == b"x"
    with pytest.raises(ValueError):
        parse_ethernet(frame[:-1] + bytes([frame[-1] ^ 1]))
