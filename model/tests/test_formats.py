# ============================================================================
# test_formats.py  CRCs, 8b/10b and packet layouts
# ============================================================================

import random
import struct

import pytest

from refmodel import frames
from refmodel.frames import (ControlRecord, Decoder, Encoder, TransportHeader,
                             symbol_string)

CHECK_INPUT = b"123456789"


# ============================================================================
# CRCs
# ============================================================================

def test_crc16_ccitt_false_check_value():
    assert frames.crc16_ccitt_false(CHECK_INPUT) == 0x29B1


def test_crc16_of_empty_input_is_initial_value():
    assert frames.crc16_ccitt_false(b"") == 0xFFFF


def test_crc32_check_value():
    assert frames.crc32(CHECK_INPUT) == 0xCBF43926


def test_crc32_residue_of_frame_with_fcs():
    body = bytes(range(60))
    frame = body + struct.pack("<I", frames.crc32(body))
    assert frames.crc32(frame) == 0x2144DF1C


# ============================================================================
# 8b/10b
# ============================================================================

# abcdei fghj for running disparity negative and positive
KNOWN_SYMBOLS = [
    (0xBC, True, "001111 1010", "110000 0101"),   # K28.5
    (0xFB, True, "110110 1000", "001001 0111"),   # K27.7
    (0xFD, True, "101110 1000", "010001 0111"),   # K29.7
    (0x00, False, "100111 0100", "011000 1011"),  # D0.0
    (0xB5, False, "101010 1010", "101010 1010"),  # D21.5
    (0x4A, False, "010101 0101", "010101 0101"),  # D10.2
    (0xE3, False, "110001 1110", "110001 0001"),  # D3.7
    (0xF1, False, "100011 0111", "100011 0001"),  # D17.7
]


@pytest.mark.parametrize("byte, is_k, negative, positive", KNOWN_SYMBOLS)
def test_known_symbols(byte, is_k, negative, positive):
    encoder = Encoder()
    assert encoder.running_negative
    assert symbol_string(encoder.encode(byte, is_k)) == negative
    assert encoder.running_negative == (negative.count("1") == 5)
    encoder = Encoder()
    encoder.running_negative = False
    assert symbol_string(encoder.encode(byte, is_k)) == positive


def test_k28_5_alternates_and_carries_comma():
    encoder = Encoder()
    symbols = [symbol_string(encoder.encode(frames.K28_5, True)) for _ in range(4)]
    assert symbols == ["001111 1010", "110000 0101"] * 2
    for text in symbols:
        assert text.replace(" ", "")[:7] in ("0011111", "1100000")


def test_running_disparity_stays_bounded():
    rng = random.Random(5)
    encoder = Encoder()
    balance = -1
    run_bit, run_length = None, 0
    for _ in range(20000):
        is_k = rng.random() < 0.05
        byte = rng.choice(frames.K_CODES) if is_k else rng.randrange(256)
        symbol = encoder.encode(byte, is_k)
        ones = bin(symbol).count("1")
        assert ones in (4, 5, 6)
        balance += 2 * ones - 10
        assert balance in (-1, 1)
        assert encoder.running_negative == (balance < 0)
        for bit in frames.symbol_bits(symbol):
            run_length = run_length + 1 if bit == run_bit else 1
            run_bit = bit
            assert run_length <= 5


def test_every_byte_round_trips_in_both_disparities():
    for negative in (True, False):
        for byte in range(256):
            encoder, decoder = Encoder(), Decoder()
            encoder.running_negative = negative
            decoder.running_negative = negative
            assert decoder.decode(encoder.encode(byte)) == (byte, False)
            assert decoder.running_negative == encoder.running_negative


def test_decoder_reports_code_and_disparity_errors():
    decoder = Decoder()
    with pytest.raises(frames.CodeError):
        decoder.decode(0)
    decoder = Decoder()
    encoder = Encoder()
    encoder.running_negative = False
    positive_k28_5 = encoder.encode(frames.K28_5, True)
    with pytest.raises(frames.DisparityError):
        decoder.decode(positive_k28_5)


# ============================================================================
# Front-end frame
# ============================================================================

def test_front_end_frame_layout():
    payload = CHECK_INPUT
    frame = frames.encode_fe_frame(0x5A, 1, payload)
    header = bytes([0x5A, 0x01, 0x00, 0x09])
    assert frame[:4] == header
    assert frame[4:13] == payload
    crc = frames.crc16_ccitt_false(header + payload)
    assert frame[13:] == bytes([crc >> 8, crc & 0xFF])
    assert frames.decode_fe_frame(frame) == (0x5A, 1, payload)


def test_front_end_frame_limits_and_crc_error():
    with pytest.raises(ValueError):
        frames.encode_fe_frame(1, 0, b"")
    with pytest.raises(ValueError):
        frames.encode_fe_frame(1, 0, bytes(1025))
    frame = bytearray(frames.encode_fe_frame(1, 0, bytes(1024)))
    frame[100] ^= 0x10
    with pytest.raises(ValueError):
        frames.decode_fe_frame(frame)


def test_front_end_symbols_framing():
    symbols = frames.fe_symbols(b"\x01\x02", idles_before=2)
    assert symbols[:3] == [(0xBC, True), (0xBC, True), (0xFB, True)]
    assert symbols[-1] == (0xFD, True)
    assert symbols[3:5] == [(1, False), (2, False)]


# ============================================================================
# Transport header and control records
# ============================================================================

def test_transport_header_bytes():
    header = TransportHeader(packet_type=1, klass=1, retransmit=True, conn=0xA5,
                             incarnation=0x1234, seq=0xFFFE, order=0x0102,
                             length=1024, port=3)
    expected = bytes([1, 1, 1, 1, 0x00, 0xA5, 0x12, 0x34, 0xFF, 0xFE, 0x01, 0x02,
                      0x04, 0x00, 3, 0]) + bytes(8)
    assert header.pack() == expected
    assert TransportHeader.unpack(expected) == header


def test_probe_header_has_zero_length_and_first_send_flag_clear():
    header = TransportHeader(packet_type=2, conn=7, incarnation=9, port=1)
    packed = header.pack()
    assert len(packed) == 24
    assert packed[1] == 2 and packed[3] == 0
    assert packed[12:14] == b"\x00\x00"
    assert packed[14] == 1


def test_transport_header_rejects_other_version():
    packed = bytearray(TransportHeader(packet_type=1).pack())
    packed[0] = 2
    with pytest.raises(ValueError):
        TransportHeader.unpack(packed)


def test_control_record_bytes():
    record = ControlRecord(record_type=1, klass=1, conn=0xAB, value=0x1234,
                           incarnation=0xBEEF)
    assert record.pack() == bytes([1, 1, 0x00, 0xAB, 0x12, 0x34, 0xBE, 0xEF])
    assert ControlRecord.unpack(record.pack()) == record


def test_control_packet_length_is_eight_per_record():
    records = [ControlRecord(2, 0, conn, 100 + conn, 5) for conn in range(3)]
    packet = frames.pack_control_packet(records, port=2)
    header, parsed = frames.unpack_transport(packet)
    assert (header.packet_type, header.length, header.port) == (3, 24, 2)
    assert parsed == records
    with pytest.raises(ValueError):
        frames.pack_control_packet([])
    with pytest.raises(ValueError):
        frames.pack_control_packet(records * 22)


# ============================================================================
# Ethernet, IPv4 and UDP
# ============================================================================

def test_ethernet_frame_fields():
    payload = TransportHeader(packet_type=1, conn=1, length=4).pack() + b"abcd"
    frame = frames.build_ethernet(0x0200000000AA, 0x0200000000BB, "10.0.0.1",
                                  "10.0.0.2", 5000, 6000, payload)
    ip = frame[14:34]
    assert frame[12:14] == b"\x08\x00"
    assert ip[0] == 0x45 and ip[8] == 64 and ip[9] == 17
    assert ip[6:8] == b"\x40\x00"
    assert frames.ipv4_checksum(ip) == 0
    assert frame[40:42] == b"\x00\x00"
    assert struct.unpack("<I", frame[-4:])[0] == frames.crc32(frame[:-4])
    assert frames.parse_ethernet(frame).payload == payload


def test_ethernet_bad_fcs_rejected():
    frame = bytearray(frames.build_ethernet(1, 2, "10.0.0.1", "10.0.0.2", 1, 2, bytes(40)))
    frame[-1] ^= 1
    with pytest.raises(ValueError):
        frames.parse_ethernet(frame)
