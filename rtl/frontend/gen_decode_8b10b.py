#!/usr/bin/env python3
# ============================================================================
# gen_decode_8b10b.py  Generator of the 8b/10b decode table
# ============================================================================
"""Derive the 8b/10b decoder from the encoding rules.

Writes decode_8b10b.v beside this script after checking the rules against
known symbols and the split decoder against the full table. The data and k
outputs are undefined when error is set.
usage: gen_decode_8b10b.py [output.v] | --check
"""

import os
import sys

# ----------------------------------------------------------------------------
# Encoding rules
# ----------------------------------------------------------------------------

# 5b/6b sub-block, abcdei, for running disparity negative and positive
SIX = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
SIX_K28 = ("001111", "110000")

# 3b/4b sub-block, fghj, selected by the disparity after the 6b sub-block
FOUR_DATA = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("1010", "1010"),
    6: ("0110", "0110"), 7: ("1110", "0001"),
}
FOUR_A7 = ("0111", "1000")
FOUR_K28 = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("0101", "1010"),
    6: ("1001", "0110"), 7: ("0111", "1000"),
}
K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def disparity(bits):
    return 2 * bits.count("1") - len(bits)


def after(rd, bits):
    d = disparity(bits)
    return rd if d == 0 else (1 if d > 0 else 0)


def encode(value, k, rd):
    """Return (symbol 'abcdeifghj', running disparity after), rd 0 = negative."""
    low, high = value & 31, value >> 5
    if k and low == 28:
        six = SIX_K28[rd]
    else:
        six = SIX[low][rd]
    middle = after(rd, six)
    if k and low == 28:
        four = FOUR_K28[high][middle]
    elif high == 7 and (k or (middle == 0 and low in (17, 18, 20))
                        or (middle == 1 and low in (11, 13, 14))):
        four = FOUR_A7[middle]
    else:
        four = FOUR_DATA[high][middle]
    symbol = six + four
    return symbol, after(middle, four)


# ----------------------------------------------------------------------------
# Decode table
# ----------------------------------------------------------------------------

def build_table():
    table = {}
    codes = [(v, False) for v in range(256)] + [(v, True) for v in K_CODES]
    for value, k in codes:
        for rd in (0, 1):
            symbol, _ = encode(value, k, rd)
            entry = table.setdefault(symbol, {"value": value, "k": k, "rd": set()})
            if (entry["value"], entry["k"]) != (value, k):
                raise SystemExit(f"symbol {symbol} encodes two characters")
            entry["rd"].add(rd)
    return table


def check(table):
    faults = []
    known = {
        (0xBC, True, 0): "0011111010", (0xBC, True, 1): "1100000101",
        (0xFB, True, 0): "1101101000", (0xFD, True, 0): "1011101000",
        (0x00, False, 0): "1001110100", (0xB5, False, 0): "1010101010",
        (0x4A, False, 0): "0101010101", (0xF1, False, 0): "1000110111",
        (0x3C, True, 0): "0011111001", (0x7C, True, 1): "1100001100",
    }
    for (value, k, rd), expected in known.items():
        got, _ = encode(value, k, rd)
        if got != expected:
            faults.append(f"{value:02x} k={k} rd={rd}: {got}, expected {expected}")
    if sum(len(entry["rd"]) for entry in table.values()) != 268 * 2:
        faults.append("not every character has a symbol for both disparities")
    for symbol in table:
        if abs(disparity(symbol)) > 2:
            faults.append(f"{symbol}: disparity out of range")
        if "111111" in symbol or "000000" in symbol:
            faults.append(f"{symbol}: run longer than five")
    # the comma appears only in K28.1, K28.5 and K28.7, and never across
    # two data symbols
    for symbol, entry in table.items():
        has = "0011111" in symbol or "1100000" in symbol
        if has != (entry["k"] and entry["value"] in (0x3C, 0xBC, 0xFC)):
            faults.append(f"{symbol}: comma property broken")
    sequence_faults = 0
    for first in range(256):
        for rd in (0, 1):
            one, middle = encode(first, False, rd)
            for second in range(256):
                two, _ = encode(second, False, middle)
                pair = one + two
                if "0011111" in pair[1:] or "1100000" in pair[1:]:
                    sequence_faults += 1
    if sequence_faults:
        faults.append(f"{sequence_faults} data pairs contain a comma")
    return faults


# ----------------------------------------------------------------------------
# Split decoder
# ----------------------------------------------------------------------------

A7_NEGATIVE = (17, 18, 20)
A7_POSITIVE = (11, 13, 14)
K_WITH_A7 = (23, 27, 29, 30)


def six_table():
    """6b pattern -> (low, k28, allowed under rd-, allowed under rd+)."""
    table = {}
    for low, pair in SIX.items():
        for rd in (0, 1):
            entry = table.setdefault(pair[rd], [low, 0, 0, 0])
            entry[2 + rd] = 1
    for rd in (0, 1):
        table[SIX_K28[rd]] = [28, 1, 0, 0]
    for rd in (0, 1):
        table[SIX_K28[rd]][2 + rd] = 1
    return table


def four_table():
    """(k28, middle rd, 4b pattern) -> (high, a7, p7)."""
    table = {}
    for middle in (0, 1):
        for high, pair in FOUR_DATA.items():
            table[(0, middle, pair[middle])] = (high, 0, int(high == 7))
        table[(0, middle, FOUR_A7[middle])] = (7, 1, 0)
        for high, pair in FOUR_K28.items():
            table[(1, middle, pair[middle])] = (high, 0, 0)
    return table


def split_decode(symbol, rd, six, four):
    """Model of the generated logic: (error, value, k)."""
    entry = six.get(symbol[:6])
    if entry is None or not entry[2 + rd]:
        return True, 0, False
    low, k28 = entry[0], entry[1]
    middle = after(rd, symbol[:6])
    code = four.get((k28, middle, symbol[6:]))
    if code is None:
        return True, 0, False
    high, a7, p7 = code
    a7_data = (middle == 0 and low in A7_NEGATIVE) or (middle == 1 and low in A7_POSITIVE)
    k_other = low in K_WITH_A7
    if a7 and not (a7_data or k_other):
        return True, 0, False
    if p7 and a7_data:
        return True, 0, False
    return False, (high << 5) | low, bool(k28 or (a7 and k_other))


def check_split(table):
    six, four = six_table(), four_table()
    faults = 0
    for wire in range(1024):
        symbol = "".join("1" if wire >> i & 1 else "0" for i in range(10))
        for rd in (0, 1):
            entry = table.get(symbol)
            expected = (True, 0, False)
            if entry is not None and rd in entry["rd"]:
                expected = (False, entry["value"], entry["k"])
            if split_decode(symbol, rd, six, four) != expected:
                faults += 1
    return [f"split decoder differs on {faults} inputs"] if faults else []


# ----------------------------------------------------------------------------
# Verilog output
# ----------------------------------------------------------------------------

def bits(pattern):
    """'abcdei' order -> Verilog literal with bit a at index 0."""
    return f"{len(pattern)}'b{pattern[::-1]}"


def received(pattern, width):
    """Value of the first width bits of a pattern, bit a or f at index 0."""
    return sum(1 << i for i in range(width) if pattern[i] == "1")


def verilog():
    six, four = six_table(), four_table()
    out = []
    add = out.append
    add("// " + "=" * 76)
    add("// decode_8b10b.v  8b/10b symbol decoder, generated")
    add("// " + "=" * 76)
    add("// Generated by gen_decode_8b10b.py from the encoding rules. Do not edit.")
    add("// symbol[0] is bit a, the first bit on the wire, and symbol[9] is bit j.")
    add("")
    add("module decode_8b10b #(")
    add("    parameter REGISTERED = 0")
    add(") (")
    add("    input  wire       clk,")
    add("    input  wire       enable,")
    add("    input  wire [9:0] symbol,")
    add("    input  wire       rd_in,")
    add("    output wire [7:0] data,")
    add("    output wire       k,")
    add("    output wire       error,")
    add("    output wire       rd_out")
    add(");")
    add("")
    add("    wire [5:0] six = symbol[5:0];")
    add("")
    add("    // The tables hold each decoded field XORed with the received bits, which")
    add("    // leaves most entries zero and the decoder smaller. Invalid codes keep")
    add("    // the received bits, so data and k are undefined when error is set.")
    add("")
    add("    // 6b sub-block, {low ^ abcde, k28, allowed under rd-, allowed under rd+}")
    add("    reg [7:0] six_entry;")
    add("")
    add("    always @* begin")
    add("        six_entry = 8'b0;")
    add("        case (six)")
    for pattern in sorted(six, key=lambda p: int(p[::-1], 2)):
        low, k28, negative, positive = six[pattern]
        add(f"        {bits(pattern)}: six_entry = "
            f"{{5'd{low ^ received(pattern, 5)}, 1'b{k28}, 1'b{negative}, 1'b{positive}}};")
    add("        default: ;")
    add("        endcase")
    add("    end")
    add("")
    add("    wire six_heavy = (six[0] + six[1] + six[2] + six[3] + six[4] + six[5]) > 3'd3;")
    add("    wire six_light = (six[0] + six[1] + six[2] + six[3] + six[4] + six[5]) < 3'd3;")
    add("")
    add("    // The alternate x.7 rules read only the 6b value, so they are decided")
    add("    // here for both middle disparities.")
    low_set = lambda name, values: " || ".join(f"{name} == 5'd{v}" for v in values)
    add("    wire [4:0] six_low      = six_entry[7:3] ^ six[4:0];")
    add(f"    wire       six_a7_minus = {low_set('six_low', A7_NEGATIVE)};")
    add(f"    wire       six_a7_plus  = {low_set('six_low', A7_POSITIVE)};")
    add(f"    wire       six_k_other  = {low_set('six_low', K_WITH_A7)};")
    add("")
    add("    // With REGISTERED set, the 6b results and the 4b bits are registered")
    add("    // while enable is high. The outputs then follow one cycle later, and")
    add("    // rd_in is taken in that later cycle.")
    add("    wire [16:0] first = {six_a7_minus, six_a7_plus, six_k_other, six_entry ^ {six[4:0], 3'b000},")
    add("                         six_heavy, six_light, symbol[9:6]};")
    add("    wire [16:0] second;")
    add("")
    add("    generate")
    add("        if (REGISTERED) begin : split")
    add("            reg [16:0] held;")
    add("")
    add("            always @(posedge clk)")
    add("                if (enable)")
    add("                    held <= first;")
    add("")
    add("            assign second = held;")
    add("        end else begin : direct")
    add("            assign second = first;")
    add("        end")
    add("    endgenerate")
    add("")
    add("    wire       a7_minus      = second[16];")
    add("    wire       a7_plus       = second[15];")
    add("    wire       k_other       = second[14];")
    add("    wire [4:0] low           = second[13:9];")
    add("    wire       k28           = second[8];")
    add("    wire       six_negative  = second[7];")
    add("    wire       six_positive  = second[6];")
    add("    wire       heavy         = second[5];")
    add("    wire       light         = second[4];")
    add("    wire [3:0] four          = second[3:0];")
    add("    wire       middle        = heavy ? 1'b1 : light ? 1'b0 : rd_in;")
    add("")
    add("    // 4b sub-block, high ^ fgh")
    add("    reg [2:0] high;")
    add("    reg       four_valid;")
    add("    reg       a7;")
    add("    reg       p7;")
    add("")
    add("    always @* begin")
    add("        {high, four_valid, a7, p7} = 6'b0;")
    add("        case ({k28, middle, four})")
    for key in sorted(four, key=lambda t: (t[0], t[1], int(t[2][::-1], 2))):
        k28, middle, pattern = key
        high, a7, p7 = four[key]
        add(f"        {{1'b{k28}, 1'b{middle}, {bits(pattern)}}}: {{high, four_valid, a7, p7}} = "
            f"{{3'd{high ^ received(pattern, 3)}, 1'b1, 1'b{a7}, 1'b{p7}}};")
    add("        default: ;")
    add("        endcase")
    add("    end")
    add("")
    add("    wire a7_data = middle ? a7_plus : a7_minus;")
    add("")
    add("    wire six_valid = rd_in ? six_positive : six_negative;")
    add("    wire misuse    = !k28 && ((a7 && !a7_data && !k_other) || (p7 && a7_data));")
    add("")
    add("    assign error = !six_valid || !four_valid || misuse;")
    add("    assign data  = {high ^ four[2:0], low};")
    add("    assign k     = k28 || (a7 && k_other);")
    add("")
    add("    // running disparity")
    add("    wire [2:0] four_ones = four[0] + four[1] + four[2] + four[3];")
    add("")
    add("    assign rd_out = (four_ones > 3'd2) ? 1'b1 : (four_ones < 3'd2) ? 1'b0 : middle;")
    add("")
    add("endmodule")
    return "\n".join(out) + "\n"


def main():
    table = build_table()
    faults = check(table) + check_split(table)
    for fault in faults:
        print("fault:", fault)
    if faults:
        sys.exit(1)
    if sys.argv[1:] == ["--check"]:
        print(f"{len(table)} symbols, checks passed")
        return
    here = os.path.dirname(os.path.abspath(__file__))
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "decode_8b10b.v")
    with open(path, "w") as handle:
        handle.write(verilog())
    print(f"{path}: {len(table)} symbols")


if __name__ == "__main__":
    main()
