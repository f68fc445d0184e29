#!/usr/bin/env python3
# ============================================================================
# check_lpf.py  Pin, bank, I/O standard and clock check
# ============================================================================
# usage: check_lpf.py <netlist.json> <constraints.lpf>

import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# bank plan: interface prefix -> allowed banks and I/O standard
PLAN = [
    (re.compile(r"^(rgmii_|mdc$|mdio$|phy_rst_n$)"), {0, 1}, {"LVCMOS25"}),
    (re.compile(r"^sdram[01]_"),                    {2, 3, 4}, {"LVCMOS33"}),
    (re.compile(r"^fe_"),                           {7}, {"LVDS"}),
    (re.compile(r"^"),                              {6}, {"LVCMOS33"}),
]

RXC_FUNCTIONS = ["PCLKT0_0", "PCLKT0_1", "PCLKT1_0", "PCLKT1_1"]

CLOCK_PLAN = {
    "core_clk": 90.0, "reg_clk": 50.0, "eth_tx_clk": 125.0, "eth_tx_clk90": 125.0,
    "sdram_clk": 100.0, "sdram_capture_clk": 100.0, "fe_clk": 100.0, "fe_eclk": 200.0,
    "wdog_clk": 2.8, "osc_25m": 25.0, "fe_clk_p": 200.0,
    "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0, "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0,
}


def port_bits(netlist):
    ports = netlist["modules"]["readout_top"]["ports"]
    names = []
    for name, port in ports.items():
        width = len(port["bits"])
        names += [name] if width == 1 else ["%s[%d]" % (name, i) for i in range(width)]
    return names


def main():
    netlist = json.load(open(sys.argv[1]))
    lpf = open(sys.argv[2]).read()
    iodb = json.load(open(IODB))
    package = iodb["packages"]["CABGA756"]
    pio = {(p["row"], p["col"], p["pio"]): p for p in iodb["pio_metadata"]}
    errors = []

    sites = dict(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', lpf))
    standards = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)', lpf))
    frequencies = {name: float(value) for name, value in
                   re.findall(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', lpf)}

    for line in lpf.splitlines():
        statement = line.split("#")[0].strip()
        if statement and not re.match(r"^(LOCATE|IOBUF|FREQUENCY|BLOCK|SYSCONFIG)\b", statement):
            errors.append("unparsed constraint: %s" % statement)

    used_sites = {}
    bank_standard = {}
    for name in port_bits(netlist):
        site = sites.get(name)
        standard = standards.get(name)
        if site is None or standard is None:
            errors.append("%s has no %s" % (name, "site" if site is None else "I/O standard"))
            continue
        if site in used_sites:
            errors.append("%s and %s share site %s" % (name, used_sites[site], site))
        used_sites[site] = name
        location = package.get(site)
        if location is None:
            errors.append("%s on unknown ball %s" % (name, site))
            continue
        info = pio[(location["row"], location["col"], location["pio"])]
        bank = info["bank"]
        for pattern, banks, allowed in PLAN:
            if pattern.search(name):
                if bank not in banks:
                    errors.append("%s in bank %d, plan allows %s" % (name, bank, sorted(banks)))
                if standard not in allowed:
                    errors.append("%s is %s, plan wants %s" % (name, standard, sorted(allowed)))
                break
        voltage = "3.3" if standard.endswith("33") else "2.5"
        if bank_standard.setdefault(bank, voltage) != voltage:
            errors.append("bank %d mixes %s V and %s V standards" % (bank, bank_standard[bank], voltage))
        if name.startswith("rgmii_rxc["):
            wanted = RXC_FUNCTIONS[int(name[10])]
            if info.get("function") != wanted:
                errors.append("%s on %s, not %s" % (name, info.get("function"), wanted))

    for clock, wanted in CLOCK_PLAN.items():
        if clock not in frequencies:
            errors.append("no FREQUENCY for %s" % clock)
        elif abs(frequencies[clock] - wanted) > 1e-6:
            errors.append("%s constrained at %.1f MHz, plan says %.1f" % (clock, frequencies[clock], wanted))

    print("ports %d, sites %d, banks %s" % (len(port_bits(netlist)), len(used_sites), sorted(bank_standard.items())))
    for error in errors:
        print("ERROR " + error)
    print("RESULT %s" % ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
