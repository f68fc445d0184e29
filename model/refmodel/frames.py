# ============================================================================
# frames.py  Front-end, transport and Ethernet frame formats
# ============================================================================
"""Encoders and decoders for every frame format on the endpoint's pins.

Front-end frame
    ``encode_fe_frame(conn, klass, payload)`` returns the frame bytes
    between SOF and EOF: a 4-byte header (connection, class in bit 0 of
    byte 1, big-endian length), the payload and the CRC-16/CCITT-FALSE of
    header and payload, most significant byte first.  ``fe_symbols()`` adds
    the SOF (K27.7), EOF (K29.7) and K28.5 idles as (byte, is_k) pairs.

8b/10b
    ``Encoder``/``Decoder`` keep the running disparity, which starts
    negative.  A symbol is a 10-bit integer whose bit 0 is ``a``, the first
    bit on the wire, and bit 9 is ``j``, as in the RTL decoder.
    ``symbol_string()`` writes it as ``abcdei fghj``.  The tables are built
    from the 5b/6b and 3b/4b sub-block codes.

Transport packet
    ``TransportHeader.pack()``/``unpack()`` handle the 24-byte header, and
    ``ControlRecord`` the 8-byte control records.  Fields are big-endian.

Ethernet
    ``build_ethernet(...)`` returns an Ethernet II frame with IPv4 (no
    options, TTL 64, DF set), UDP (checksum 0), padding to 60 bytes and the
    FCS (CRC-32, sent least significant byte first).  ``parse_ethernet()``
    checks the FCS and the IPv4 checksum and returns the UDP payload.
"""

import struct
from dataclasses import dataclass

# ============================================================================
# CRCs and checksums
# ============================================================================


def crc16_ccitt_false(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE: poly 0x1021, init 0xFFFF, no reflection."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def _crc32_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC32_TABLE = _crc32_table()


def crc32(data):
    """Ethernet CRC-32 (reflected, init and final xor 0xFFFFFFFF)."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC32_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def ipv4_checksum(header):
    """Ones' complement sum of 16-bit words (checksum field zero or not)."""
    if len(header) % 2:
        header = bytes(header) + b"\x00"
    total = 0
    for (word,) in struct.iter_unpack(">H", bytes(header)):
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


# ============================================================================
# 8b/10b code
# ============================================================================

# 5b/6b codes abcdei for running disparity negative, index EDCBA
SIX_BIT_NEGATIVE = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
SIX_BIT_K28_NEGATIVE = 0b001111

# 3b/4b codes fghj for running disparity negative, index HGF (7 is P7)
FOUR_BIT_NEGATIVE = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
FOUR_BIT_A7_NEGATIVE = 0b0111

K_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)
K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD


def _disparity(code, width):
    ones = bin(code).count("1")
    return 2 * ones - width


def _complement(code, width):
    return code ^ ((1 << width) - 1)


def _sub_block(negative_code, width, running_negative, alternate_balanced):
    """Pick the sub-block for the running disparity; return (code, flips)."""
    disparity = _disparity(negative_code, width)
    if running_negative:
        code = negative_code
    elif disparity != 0 or alternate_balanced:
        code = _complement(negative_code, width)
    else:
        code = negative_code
    return code, _disparity(code, width) != 0


def _encode(byte, is_k, running_negative):
    low = byte & 0x1F
    high = byte >> 5
    if is_k and low == 28:
        six = SIX_BIT_K28_NEGATIVE
    else:
        six = SIX_BIT_NEGATIVE[low]
    six, flips = _sub_block(six, 6, running_negative, low == 7 and not is_k)
    if flips:
        running_negative = not running_negative

    if is_k:
        # Control 3b/4b: x.1, x.2, x.5, x.6 and x.7 are the data codes chosen
        # for the opposite disparity, which keeps the comma intact.
        if high == 7:
            four = FOUR_BIT_A7_NEGATIVE
        else:
            four = FOUR_BIT_NEGATIVE[high]
        if high in (1, 2, 5, 6):
            four = _complement(four, 4) if running_negative else four
        else:
            four, _ = _sub_block(four, 4, running_negative, high == 3)
    else:
        use_alternate = high == 7 and (
            (running_negative and low in (17, 18, 20))
            or (not running_negative and low in (11, 13, 14)))
        four = FOUR_BIT_A7_NEGATIVE if use_alternate else FOUR_BIT_NEGATIVE[high]
        four, _ = _sub_block(four, 4, running_negative, high == 3)
    if _disparity(four, 4) != 0:
        running_negative = not running_negative
    return _reverse10((six << 4) | four), running_negative


def _reverse10(code):
    return int(format(code, "010b")[::-1], 2)


def _build_tables():
    encode = {}
    decode = {}
    for is_k, values in ((False, range(256)), (True, K_CODES)):
        for byte in values:
            for running_negative in (True, False):
                symbol, after = _encode(byte, is_k, running_negative)
                encode[(byte, is_k, running_negative)] = (symbol, after)
                decode[(symbol, running_negative)] = (byte, is_k, after)
    return encode, decode


ENCODE_TABLE, DECODE_TABLE = _build_tables()


class CodeError(ValueError):
    """A 10-bit symbol that is not in the code for either disparity."""


class DisparityError(ValueError):
    """A valid symbol received with the wrong running disparity."""


class Encoder:
    """8b/10b encoder with running disparity (starts negative)."""

    def __init__(self):
        self.running_negative = True

    def encode(self, byte, is_k=False):
        key = (byte, bool(is_k), self.running_negative)
        if key not in ENCODE_TABLE:
            raise ValueError(f"K{byte & 0x1F}.{byte >> 5} is not a control code")
        symbol, self.running_negative = ENCODE_TABLE[key]
        return symbol


class Decoder:
    """8b/10b decoder; raises CodeError or DisparityError on a bad symbol.

    After a disparity error the running disparity follows the received
    symbol, as a receiver would resynchronize.
    """

    def __init__(self):
        self.running_negative = True

    def decode(self, symbol):
        key = (symbol, self.running_negative)
        if key in DECODE_TABLE:
            byte, is_k, self.running_negative = DECODE_TABLE[key]
            return byte, is_k
        other = (symbol, not self.running_negative)
        if other in DECODE_TABLE:
            self.running_negative = DECODE_TABLE[other][2]
            raise DisparityError(f"symbol {symbol_string(symbol)} with wrong disparity")
        raise CodeError(f"symbol {symbol_string(symbol)} not in the code")


def symbol_bits(symbol):
    """Bits of a symbol in wire order (a first)."""
    return [(symbol >> index) & 1 for index in range(10)]


def symbol_string(symbol):
    """Symbol as 'abcdei fghj'."""
    bits = "".join(str(bit) for bit in symbol_bits(symbol))
    return bits[:6] + " " + bits[6:]


# ============================================================================
# Front-end frame
# ============================================================================

FE_MAX_PAYLOAD = 1024


def encode_fe_frame(conn, klass, payload):
    """Header, payload and CRC-16 of one front-end frame, as bytes."""
    payload = bytes(payload)
    if not 1 <= len(payload) <= FE_MAX_PAYLOAD:
        raise ValueError(f"payload length {len(payload)} out of 1..1024")
    header = bytes([conn & 0xFF, klass & 1]) + struct.pack(">H", len(payload))
    body = header + payload
    return body + struct.pack(">H", crc16_ccitt_false(body))


def decode_fe_frame(frame):
    """Inverse of encode_fe_frame; returns (conn, klass, payload)."""
    frame = bytes(frame)
    if len(frame) < 7:
        raise ValueError("frame too short")
    (length,) = struct.unpack(">H", frame[2:4])
    if length != len(frame) - 6 or not 1 <= length <= FE_MAX_PAYLOAD:
        raise ValueError(f"bad length {length}")
    if frame[1] & 0xFE:
        raise ValueError("reserved class bits set")
    (crc,) = struct.unpack(">H", frame[-2:])
    if crc != crc16_ccitt_false(frame[:-2]):
        raise ValueError("CRC error")
    return frame[0], frame[1] & 1, frame[4:-2]


def fe_symbols(frame_bytes, idles_before=1):
    """(byte, is_k) list: idles, SOF, the frame bytes, EOF."""
    symbols = [(K28_5, True)] * idles_before
    symbols.append((K27_7, True))
    symbols.extend((byte, False) for byte in frame_bytes)
    symbols.append((K29_7, True))
    return symbols


# ============================================================================
# Transport header and control records
# ============================================================================

TYPE_DATA = 1
TYPE_PROBE = 2
TYPE_CONTROL = 3

RECORD_ACK = 1
RECORD_CREDIT = 2
RECORD_NAK = 3

TRANSPORT_HEADER_BYTES = 24
HEADER_FORMAT = ">BBBBHHHHHBB8x"


@dataclass
class TransportHeader:
    """The 24-byte header at the start of every UDP payload."""
    packet_type: int
    klass: int = 0
    retransmit: bool = False
    conn: int = 0
    incarnation: int = 0
    seq: int = 0
    order: int = 0
    length: int = 0
    port: int = 0
    version: int = 1

    def pack(self):
        return struct.pack(HEADER_FORMAT, self.version, self.packet_type,
                           self.klass, 1 if self.retransmit else 0, self.conn,
                           self.incarnation, self.seq, self.order, self.length,
                           self.port, 0)

    @classmethod
    def unpack(cls, data):
        if len(data) < TRANSPORT_HEADER_BYTES:
            raise ValueError("transport header too short")
        (version, packet_type, klass, flags, conn, incarnation, seq, order,
         length, port, _reserved) = struct.unpack(
             HEADER_FORMAT, bytes(data[:TRANSPORT_HEADER_BYTES]))
        if version != 1:
            raise ValueError(f"transport version {version}")
        return cls(packet_type, klass, bool(flags & 1), conn, incarnation, seq,
                   order, length, port, version)


@dataclass
class ControlRecord:
    """One 8-byte control record (record_type 1 ACK, 2 CREDIT, 3 NAK)."""
    record_type: int
    klass: int
    conn: int
    value: int
    incarnation: int

    def pack(self):
        return struct.pack(">BBHHH", self.record_type, self.klass, self.conn,
                           self.value, self.incarnation)

    @classmethod
    def unpack(cls, data):
        return cls(*struct.unpack(">BBHHH", bytes(data[:8])))


def pack_data_packet(header, payload):
    """UDP payload of a DATA packet; the header length is set from payload."""
    header.length = len(payload)
    return header.pack() + bytes(payload)


def pack_control_packet(records, port=0):
    """UDP payload of a CONTROL packet holding 1..64 records."""
    if not 1 <= len(records) <= 64:
        raise ValueError("a control packet holds 1..64 records")
    header = TransportHeader(TYPE_CONTROL, length=8 * len(records), port=port)
    return header.pack() + b"".join(record.pack() for record in records)


def unpack_transport(udp_payload):
    """Split a UDP payload into (header, payload or list of records)."""
    header = TransportHeader.unpack(udp_payload)
    body = bytes(udp_payload[TRANSPORT_HEADER_BYTES:
                             TRANSPORT_HEADER_BYTES + header.length])
    if len(body) != header.length:
        raise ValueError("transport payload shorter than its length field")
    if header.packet_type == TYPE_CONTROL:
        if header.length % 8 or not 1 <= header.length // 8 <= 64:
            raise ValueError(f"control length {header.length}")
        return header, [ControlRecord.unpack(body[offset:offset + 8])
                        for offset in range(0, len(body), 8)]
    return header, body


# ============================================================================
# Ethernet, IPv4 and UDP
# ============================================================================

ETHERTYPE_IPV4 = 0x0800
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_FRAME_WITHOUT_FCS = 60


def mac_bytes(address):
    return address.to_bytes(6, "big") if isinstance(address, int) else bytes(address)


def ip_bytes(address):
    if isinstance(address, str):
        return bytes(int(part) for part in address.split("."))
    return address.to_bytes(4, "big") if isinstance(address, int) else bytes(address)


def build_ipv4_udp(source_ip, destination_ip, source_port, destination_port,
                   payload, identification=0):
    """IPv4 header (no options, TTL 64, DF), UDP header and payload."""
    udp_length = 8 + len(payload)
    total_length = 20 + udp_length
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, total_length,
                         identification & 0xFFFF, 0x4000, 64, 17, 0,
                         ip_bytes(source_ip), ip_bytes(destination_ip))
    header = header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]
    udp = struct.pack(">HHHH", source_port, destination_port, udp_length, 0)
    return header + udp + bytes(payload)


def build_ethernet(destination_mac, source_mac, source_ip, destination_ip,
                   source_port, destination_port, payload, identification=0,
                   preamble=False):
    """Complete Ethernet II frame with FCS, optionally with preamble."""
    frame = (mac_bytes(destination_mac) + mac_bytes(source_mac)
             + struct.pack(">H", ETHERTYPE_IPV4)
             + build_ipv4_udp(source_ip, destination_ip, source_port,
                              destination_port, payload, identification))
    if len(frame) < MIN_FRAME_WITHOUT_FCS:
        frame += bytes(MIN_FRAME_WITHOUT_FCS - len(frame))
    frame += struct.pack("<I", crc32(frame))
    return (PREAMBLE + frame) if preamble else frame


@dataclass
class EthernetFrame:
    destination_mac: bytes
    source_mac: bytes
    source_ip: bytes
    destination_ip: bytes
    source_port: int
    destination_port: int
    payload: bytes


def parse_ethernet(frame):
    """Check FCS, IPv4 header and UDP; return an EthernetFrame."""
    frame = bytes(frame)
    if frame.startswith(PREAMBLE):
        frame = frame[len(PREAMBLE):]
    if len(frame) < MIN_FRAME_WITHOUT_FCS + 4:
        raise ValueError("runt frame")
    if struct.unpack("<I", frame[-4:])[0] != crc32(frame[:-4]):
        raise ValueError("FCS error")
    (ethertype,) = struct.unpack(">H", frame[12:14])
    if ethertype != ETHERTYPE_IPV4:
        raise ValueError(f"ethertype 0x{ethertype:04x}")
    ip = frame[14:34]
    if ip[0] != 0x45:
        raise ValueError("IPv4 options or wrong version")
    if ipv4_checksum(ip) != 0:
        raise ValueError("IPv4 header checksum error")
    if ip[9] != 17:
        raise ValueError(f"IP protocol {ip[9]}")
    (total_length,) = struct.unpack(">H", ip[2:4])
    udp = frame[34:14 + total_length]
    source_port, destination_port, udp_length, _checksum = struct.unpack(">HHHH", udp[:8])
    if udp_length != total_length - 20:
        raise ValueError("UDP length does not match IPv4 length")
    return EthernetFrame(frame[0:6], frame[6:12], ip[12:16], ip[16:20],
                         source_port, destination_port, udp[8:udp_length])
