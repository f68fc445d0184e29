#!/usr/bin/env python3
# ============================================================================
# make_lpf.py  Pin, bank and clock constraint generator
# ============================================================================

import argparse
import collections
import json
import sys

TRELLIS_DEVICE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F"
PACKAGE = "CABGA756"

BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "3.3", 3: "3.3", 4: "3.3", 6: "3.3", 7: "2.5"}
STANDARD_VCCIO = {"LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVDS": "2.5"}

RGMII_RXC_FUNCTION = ["PCLKT0_0", "PCLKT0_1", "PCLKT1_0", "PCLKT1_1"]
FE_CLOCK_FUNCTION = "PCLKT7_0"
OSCILLATOR_FUNCTION = "LLC_GPLL0T_IN"

# LVDS true pins in bank 7, away from the VREF pin and the PLL input pair
FE_LINK_SITES = [(29, "A"), (29, "C"), (32, "A"), (32, "C"),
                 (38, "A"), (38, "C"), (41, "A"), (41, "C")]

INPUT_CLOCKS = [("osc_25m", 25.0)] + \
    [("rgmii_rxc[%d]" % port, 125.0) for port in range(4)] + \
    [("fe_clk_p", 200.0)]

DERIVED_CLOCKS = [
    ("core_clk", 90.0),
    ("reg_clk", 50.0),
    ("eth_tx_clk", 125.0),
    ("eth_tx_clk90", 125.0),
    ("sdram_clk", 100.0),
    ("sdram_capture_clk", 100.0),
    ("fe_eclk", 200.0),
    ("fe_clk", 100.0),
    # OSCG at 310 MHz / 128, constrained at the top of its 15 % tolerance
    ("wdog_clk", 2.8),
]


class PlanError(Exception):
    pass


# ============================================================================
# Device database
# ============================================================================

def load_pins(device_dir):
    with open(device_dir + "/iodb.json") as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[name] = {
            "bank": info["bank"],
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "function": info.get("function", ""),
        }
    return pins


def pin_by_function(pins, function):
    found = [name for name, info in pins.items() if info["function"] == function]
    if len(found) != 1:
        raise PlanError("function %s found on %d pins" % (function, len(found)))
    return found[0]


def pin_at(pins, bank, row, pio):
    found = [name for name, info in pins.items()
             if info["bank"] == bank and info["row"] == row and info["pio"] == pio]
    if len(found) != 1:
        raise PlanError("no unique pin at bank %d row %d PIO %s" % (bank, row, pio))
    return found[0]


def complement_of(pins, name):
    info = pins[name]
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    if partner is None:
        return None
    for other, other_info in pins.items():
        if (other_info["row"], other_info["col"], other_info["pio"]) == \
                (info["row"], info["col"], partner):
            return other
    return None


def bank_order(pins, bank):
    names = [name for name, info in pins.items() if info["bank"] == bank]
    return sorted(names, key=lambda n: (pins[n]["row"], pins[n]["col"], pins[n]["pio"]))


# ============================================================================
# Pin plan
# ============================================================================

def sdram_signals(channel):
    prefix = "sdram%d_" % channel
    names = [prefix + "clk", prefix + "cke", prefix + "cs_n", prefix + "ras_n",
             prefix + "cas_n", prefix + "we_n"]
    names += [prefix + "ba[%d]" % i for i in range(2)]
    names += [prefix + "a[%d]" % i for i in range(13)]
    names += [prefix + "dqm[%d]" % i for i in range(5)]
    names += [prefix + "dq[%d]" % i for i in range(32)]
    names += [prefix + "cb[%d]" % i for i in range(8)]
    return names


def rgmii_signals(port):
    names = ["rgmii_txc[%d]" % port, "rgmii_tx_ctl[%d]" % port]
    names += ["rgmii_txd[%d]" % (4 * port + i) for i in range(4)]
    names += ["rgmii_rx_ctl[%d]" % port]
    names += ["rgmii_rxd[%d]" % (4 * port + i) for i in range(4)]
    return names


def build_plan(pins):
    plan = collections.OrderedDict()

    def place(signal, pin, standard, extra=""):
        plan[signal] = {"pin": pin, "standard": standard, "extra": extra}

    used = set()

    def take(candidates, count):
        chosen = [name for name in candidates if name not in used][:count]
        if len(chosen) < count:
            raise PlanError("ran out of pins (%d of %d)" % (len(chosen), count))
        used.update(chosen)
        return chosen

    # Ethernet, banks 0 and 1
    rxc_pins = [pin_by_function(pins, f) for f in RGMII_RXC_FUNCTION]
    used.update(rxc_pins)
    top_left = sorted(bank_order(pins, 0), key=lambda n: -pins[n]["col"])
    top_right = bank_order(pins, 1)
    top_right.sort(key=lambda n: pins[n]["col"])
    for port in range(4):
        place("rgmii_rxc[%d]" % port, rxc_pins[port], "LVCMOS25")
        side = top_left if port < 2 else top_right
        for signal, pin in zip(rgmii_signals(port), take(side, 11)):
            direction = "SLEWRATE=FAST" if "tx" in signal else ""
            place(signal, pin, "LVCMOS25", direction)
    for signal, pin in zip(["mdc", "mdio", "phy_rst_n"], take(top_left, 3)):
        place(signal, pin, "LVCMOS25")

    # Front-end links, bank 7
    fe_clock = pin_by_function(pins, FE_CLOCK_FUNCTION)
    place("fe_clk_p", fe_clock, "LVDS")
    used.update([fe_clock, complement_of(pins, fe_clock)])
    for link, (row, pio) in enumerate(FE_LINK_SITES):
        pin = pin_at(pins, 7, row, pio)
        place("fe_link_p[%d]" % link, pin, "LVDS")
        used.update([pin, complement_of(pins, pin)])

    # SDRAM, banks 2, 3 and 4
    memory_side = bank_order(pins, 2) + bank_order(pins, 3) + \
        sorted(bank_order(pins, 4), key=lambda n: -pins[n]["col"])
    for channel in range(2):
        for signal, pin in zip(sdram_signals(channel), take(memory_side, 66)):
            place(signal, pin, "LVCMOS33", "SLEWRATE=FAST")

    # Oscillator, SPI, watchdog and status, bank 6
    oscillator = pin_by_function(pins, OSCILLATOR_FUNCTION)
    place("osc_25m", oscillator, "LVCMOS33")
    used.add(oscillator)
    control = ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "wdog_reload_n"]
    control += ["led[%d]" % i for i in range(4)]
    for signal, pin in zip(control, take(bank_order(pins, 6), len(control))):
        place(signal, pin, "LVCMOS33")
    return plan


# ============================================================================
# Plan checks
# ============================================================================

def signal_group(signal):
    for group in ("rgmii", "mdc", "mdio", "phy", "fe", "sdram", "osc", "spi", "wdog", "led"):
        if signal.startswith(group):
            return group
    return None


def check_plan(plan, pins):
    errors = []
    owner = {}
    for signal, entry in plan.items():
        pin = entry["pin"]
        if pin not in pins:
            errors.append("%s: pin %s is not in %s" % (signal, pin, PACKAGE))
            continue
        reserved = [pin]
        if entry["standard"] == "LVDS":
            if pins[pin]["pio"] not in ("A", "C"):
                errors.append("%s: LVDS on PIO %s of %s" % (signal, pins[pin]["pio"], pin))
            reserved.append(complement_of(pins, pin))
        for name in reserved:
            if name in owner:
                errors.append("%s: pin %s already taken by %s" % (signal, name, owner[name]))
            owner[name] = signal
        bank = pins[pin]["bank"]
        if BANK_VCCIO.get(bank) != STANDARD_VCCIO[entry["standard"]]:
            errors.append("%s: %s in bank %d" % (signal, entry["standard"], bank))

    expected_banks = {"rgmii": {0, 1}, "mdc": {0, 1}, "mdio": {0, 1}, "phy": {0, 1},
                      "fe": {7}, "sdram": {2, 3, 4}, "osc": {6}, "spi": {6},
                      "wdog": {6}, "led": {6}}
    for signal, entry in plan.items():
        if entry["pin"] not in pins:
            continue
        allowed = expected_banks.get(signal_group(signal))
        if allowed is None:
            errors.append("%s: no bank rule" % signal)
        elif pins[entry["pin"]]["bank"] not in allowed:
            errors.append("%s: bank %d, expected %s" % (signal, pins[entry["pin"]]["bank"],
                                                        sorted(allowed)))

    function_rules = [("rgmii_rxc[%d]" % p, RGMII_RXC_FUNCTION[p]) for p in range(4)]
    function_rules += [("fe_clk_p", FE_CLOCK_FUNCTION), ("osc_25m", OSCILLATOR_FUNCTION)]
    for signal, function in function_rules:
        pin = plan.get(signal, {}).get("pin")
        if pin not in pins or pins[pin]["function"] != function:
            errors.append("%s: not on %s" % (signal, function))

    expected_counts = {"rgmii": 48, "mdc": 1, "mdio": 1, "phy": 1, "fe": 9,
                       "sdram": 132, "osc": 1, "spi": 4, "wdog": 1, "led": 4}
    counts = collections.Counter(signal_group(s) for s in plan)
    for group, count in expected_counts.items():
        if counts[group] != count:
            errors.append("%s: %d signals, expected %d" % (group, counts[group], count))

    if errors:
        raise PlanError("\n".join(errors))
    return owner


def bank_table(owner, pins):
    used = collections.Counter(pins[name]["bank"] for name in owner)
    total = collections.Counter(info["bank"] for info in pins.values())
    lines = ["Bank  VCCIO  Pins  Used  Free"]
    for bank in sorted(total):
        lines.append("%4d  %5s  %4d  %4d  %4d" % (bank, BANK_VCCIO.get(bank, "-"),
                                                 total[bank], used[bank],
                                                 total[bank] - used[bank]))
    return lines


# ============================================================================
# LPF output
# ============================================================================

def write_lpf(plan, owner, pins, handle):
    def rule(title):
        handle.write("\n# " + "=" * 76 + "\n# " + title + "\n# " + "=" * 76 + "\n")

    handle.write("# " + "=" * 76 + "\n")
    handle.write("# readout_top.lpf  Pin, bank and clock constraints\n")
    handle.write("# " + "=" * 76 + "\n")
    handle.write("# Generated by flow/make_lpf.py from the Trellis %s database.\n" % PACKAGE)
    handle.write("# Edit the generator, not this file.\n")
    for line in bank_table(owner, pins):
        handle.write("#   " + line + "\n")

    rule("Clocks")
    for port, mhz in INPUT_CLOCKS:
        handle.write('FREQUENCY PORT %-22s %6.1f MHz;\n' % ('"' + port + '"', mhz))
    for net, mhz in DERIVED_CLOCKS:
        handle.write('FREQUENCY NET  %-22s %6.1f MHz;\n' % ('"' + net + '"', mhz))

    groups = [
        ("Ethernet, banks 0 and 1", lambda s: s.startswith(("rgmii", "mdc", "mdio", "phy"))),
        ("Front-end links, bank 7", lambda s: s.startswith("fe_")),
        ("SDRAM channel 0", lambda s: s.startswith("sdram0_")),
        ("SDRAM channel 1", lambda s: s.startswith("sdram1_")),
        ("Oscillator, SPI, watchdog and status, bank 6",
         lambda s: s.startswith(("osc", "spi", "wdog", "led"))),
    ]
    for title, member in groups:
        rule(title)
        for signal, entry in plan.items():
            if not member(signal):
                continue
            pin = entry["pin"]
            note = pins[pin]["function"]
            line = 'LOCATE COMP %-24s SITE %-6s; # bank %d %s' % (
                '"' + signal + '"', '"' + pin + '"', pins[pin]["bank"], note)
            handle.write(line.rstrip() + "\n")
        for signal, entry in plan.items():
            if not member(signal):
                continue
            handle.write('IOBUF  PORT %-24s IO_TYPE=%s%s;\n' % (
                '"' + signal + '"', entry["standard"],
                " " + entry["extra"] if entry["extra"] else ""))


def main():
    parser = argparse.ArgumentParser(description="Write the pin and clock constraints.")
    parser.add_argument("--device", default=TRELLIS_DEVICE)
    parser.add_argument("--output", default="constraints/readout_top.lpf")
    args = parser.parse_args()

    pins = load_pins(args.device)
    try:
        plan = build_plan(pins)
        owner = check_plan(plan, pins)
    except PlanError as error:
        sys.stderr.write("make_lpf: %s\n" % error)
        return 1
    with open(args.output, "w") as handle:
        write_lpf(plan, owner, pins, handle)
    for line in bank_table(owner, pins):
        print(line)
    print("%d signals, %d pins written to %s" % (len(plan), len(owner), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
