# ============================================================================
# check_hold.py  Hold check of a routed design, fastest corner
# ============================================================================
# Run inside nextpnr-ecp5 on the routed netlist:
#   nextpnr-ecp5 ... --json routed.json --run flow/check_hold.py
# nextpnr reports setup only. This check takes the minimum data arrival at
# every clocked input from the routed net delays and the fast-corner figures
# of the Trellis timing database, with every LUT and carry cell counted as
# zero delay, so the arrival is a lower bound and the slack is pessimistic.
# Launch and capture on one clock net are checked against the launching
# edge, whichever edges the cells use. Launch and capture on two outputs of
# one PLL with one divider, a fixed-phase transfer, are checked against the
# capturing edge before the launching edge, placed by the PLL settings in
# the netlist (2.5 ns before it between sdram_clk and sdram_capture_clk).
# There each clock arrival runs from the PLL output through the routed nets.
# The DCCA on the way is counted as zero delay, the same for both clocks,
# since each passes one. Every other crossing is synchronized and is bounded
# by check_crossings.py.

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pll_phase

report_path = os.environ.get("HOLD_REPORT", "hold.txt")

# fast-corner figures in ps, from cells.json of the speed grade
candidates = [root + "/trellis/database/ECP5/timing/speed_8/cells.json" for root in ("/usr/local/share", "/usr/share")]
if os.environ.get("TRELLIS_TIMING"):
    candidates = [os.environ["TRELLIS_TIMING"]]
database = next((path for path in candidates if os.path.exists(path)), None)
if database is None:
    open(report_path, "w").write("HOLD FAIL: no Trellis timing database\n")
    raise SystemExit("check_hold: no Trellis timing database")
cells_db = json.load(open(database))


def fastest(entries, kind, key):
    values = [entry[key][0] for entry in entries if entry.get("type") == kind and key in entry]
    return values


def hold_table(*cell_types):
    table = {}
    for entry in [entry for cell_type in cell_types for entry in cells_db[cell_type]]:
        if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
            table[entry["pin"]] = max(table.get(entry["pin"], 0), entry["hold"][2])
    return table


def clock_to_out(cell_type):
    delays = [entry["rising"][0] for entry in cells_db[cell_type] if entry.get("type") == "IOPath"
              and entry["from_pin"].startswith("CLK")]
    return min(delays) if delays else 0


FF_HOLD = hold_table("SLOGICB")
FF_CQ = clock_to_out("SLOGICB")
RAM_HOLD = hold_table("SDPRAME")
EBR_HOLD = hold_table("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG")
EBR_CQ = clock_to_out("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG")
# the database has no hold for ODDRX1F, so the output register modes stand in
IO_HOLD = hold_table("IOLOGIC:MODE=ODDRX2F", "IOLOGIC:MODE=OREG")
IO_CQ = min(clock_to_out("IOLOGIC:MODE=IDDRX1F"), clock_to_out("IOLOGIC:MODE=IDDRX2F"))

# largest hold of each cell kind, applied to every clocked input of it
FF_HOLD_MAX = max(FF_HOLD.values())
RAM_HOLD_MAX = max(RAM_HOLD.values())
EBR_HOLD_MAX = max(EBR_HOLD.values())
IO_HOLD_MAX = max(IO_HOLD.values())

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
# clock pin, clock-to-out and hold of every sequential cell type


def ram_mode(cell):
    return "MODE" in cell.params and str(cell.params["MODE"]).strip('"') == "DPRAM"


def sequential(cell):
    """Clock pin, clock-to-out and hold of a clocked cell, or None."""
    if cell.type == "TRELLIS_FF":
        return ("CLK", FF_CQ, FF_HOLD_MAX)
    if cell.type == "DP16KD":
        return (None, EBR_CQ, EBR_HOLD_MAX)
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return (None, IO_CQ, IO_HOLD_MAX)
    return None


def clock_port(cell, pin):
    """Clock pin that captures input pin, or None when the pin is not clocked."""
    if cell.type == "TRELLIS_FF":
        return "CLK" if pin in ("DI", "M", "CE", "LSR") else None
    if cell.type == "DP16KD":
        if pin.startswith(("DIA", "ADA", "CEA", "WEA", "CSA")):
            return "CLKA"
        if pin.startswith(("DIB", "ADB", "CEB", "WEB", "CSB")):
            return "CLKB"
        return None
    if cell.type == "TRELLIS_COMB" and ram_mode(cell):
        return "WCK" if pin.startswith(("WD", "WAD", "WRE")) else None
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return "CLK" if pin.startswith("TXDATA") else None
    return None


def launch_clock(cell, port):
    """Clock pin that launches output port, or None for a combinational output."""
    if cell.type == "TRELLIS_FF":
        return "CLK"
    if cell.type == "DP16KD":
        return "CLKA" if port.startswith("DOA") else "CLKB"
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        for name in ("SCLK", "CLK", "ECLK"):
            if name in cell.ports and cell.ports[name].net is not None:
                return name
    return None


def falling(cell, mux):
    return mux in cell.params and str(cell.params[mux]).strip().strip('"') == "INV"


def launch_falling(cell, port):
    if cell.type == "DP16KD":
        return falling(cell, "CLKAMUX" if port.startswith("DOA") else "CLKBMUX")
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return falling(cell, "CLKIMUX")
    return falling(cell, "WCKMUX" if cell.type == "TRELLIS_COMB" else "CLKMUX")


def capture_falling(cell, capture):
    if cell.type == "DP16KD":
        return falling(cell, capture + "MUX")
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return falling(cell, "CLKOMUX")
    return falling(cell, "WCKMUX" if cell.type == "TRELLIS_COMB" else "CLKMUX")


def port_net(cell, pin):
    return cell.ports[pin].net if pin in cell.ports else None


def user_delay(net, cell, pin):
    for user in net.users:
        if user.cell.name == cell.name and user.port == pin:
            return ctx.getNetinfoRouteDelay(net, user)
    return 0


# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

BUFFER_INPUT = {"DCCA": "CLKI"}
pll_outputs = {}
clock_sources = {}
source_errors = []


def clock_source(net):
    """PLL output that drives a clock net through buffers, and the routed delay from it."""
    if net.name in clock_sources:
        return clock_sources[net.name]
    first = net
    output, delay = None, 0
    while net is not None and net.driver.cell is not None:
        cell = net.driver.cell
        if cell.type == "EHXPLLL":
            if cell.name not in pll_outputs:
                pll_outputs[cell.name] = {}
                parameters = {}
                for key, value in cell.params:
                    parameters[key] = str(value)
                try:
                    if "FREQUENCY_PIN_CLKI" not in cell.attrs:
                        raise pll_phase.PllError("%s has no FREQUENCY_PIN_CLKI" % cell.name)
                    pll_outputs[cell.name] = pll_phase.outputs(cell.name, parameters, str(cell.attrs["FREQUENCY_PIN_CLKI"]))
                except pll_phase.PllError as error:
                    source_errors.append(str(error))
            output = pll_outputs[cell.name].get(net.driver.port)
            break
        if cell.type not in BUFFER_INPUT:
            break
        upstream = port_net(cell, BUFFER_INPUT[cell.type])
        if upstream is None:
            break
        delay += user_delay(upstream, cell, BUFFER_INPUT[cell.type])
        net = upstream
    clock_sources[first.name] = (output, delay)
    return clock_sources[first.name]


clock_arrival = {}


def clock_at(cell, pin):
    """Clock net name and routed arrival at a clock pin, from its PLL output where it has one."""
    net = port_net(cell, pin)
    if net is None:
        return None
    key = (cell.name, pin)
    if key not in clock_arrival:
        clock_arrival[key] = (net.name, clock_source(net)[1] + user_delay(net, cell, pin))
    return clock_arrival[key]


# ----------------------------------------------------------------------------
# Minimum arrival at every net, per launching clock
# ----------------------------------------------------------------------------

arrival = {}
sys.setrecursionlimit(100000)


def net_arrival(net):
    """Dictionary (clock net, falling edge) -> earliest data change at the driver output."""
    name = net.name
    if name in arrival:
        return arrival[name]
    arrival[name] = {}
    driver = net.driver
    if driver.cell is None:
        return arrival[name]
    cell = driver.cell
    result = {}
    launch = launch_clock(cell, driver.port)
    if launch is not None:
        clock = clock_at(cell, launch)
        if clock is not None:
            cq = FF_CQ if cell.type == "TRELLIS_FF" else EBR_CQ if cell.type == "DP16KD" else IO_CQ
            result[(clock[0], launch_falling(cell, driver.port))] = clock[1] + cq
    elif cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D"):
        # a LUT RAM read also changes at its write clock
        if ram_mode(cell):
            clock = clock_at(cell, "WCK")
            if clock is not None:
                result[(clock[0], launch_falling(cell, "WCK"))] = clock[1]
        for pin, port in cell.ports:
            if port.net is None or not str(port.type).endswith("_IN") or pin == "WCK":
                continue
            upstream = net_arrival(port.net)
            if not upstream:
                continue
            wire = user_delay(port.net, cell, pin)
            for clock_name, time in upstream.items():
                value = time + wire
                if clock_name not in result or value < result[clock_name]:
                    result[clock_name] = value
    arrival[name] = result
    return result


# ----------------------------------------------------------------------------
# Check every clocked input
# ----------------------------------------------------------------------------

worst = {}
checked = 0
across = 0
failures = []
for name, cell in ctx.cells:
    for pin, port in cell.ports:
        if port.net is None or not str(port.type).endswith("_IN"):
            continue
        capture = clock_port(cell, pin)
        if capture is None:
            continue
        clock = clock_at(cell, capture)
        if clock is None:
            continue
        upstream = net_arrival(port.net)
        capture_output = clock_source(port_net(cell, capture))[0]
        edge = capture_falling(cell, capture)

        # launch on the same net, either edge, or on a fixed-phase partner
        launches = []
        same = [time for (clock_name, _), time in upstream.items() if clock_name == clock[0]]
        if same:
            launches.append((clock[0], min(same), None))
        for (clock_name, launch_edge), time in upstream.items():
            if clock_name == clock[0]:
                continue
            launch_output = clock_sources.get(clock_name, (None, 0))[0]
            if pll_phase.fixed_phase(launch_output, capture_output) and launch_output is not capture_output:
                margin = pll_phase.window(launch_output, launch_edge, capture_output, edge)[1]
                where = "%s %s -> %s" % ("negedge" if launch_edge else "posedge", clock_name, clock[0])
                launches.append((where, time, int(round(margin * 1000))))
        if not launches:
            continue
        if cell.type == "TRELLIS_FF":
            hold = FF_HOLD.get({"DI": "DI0", "M": "M0"}.get(pin, pin), FF_HOLD_MAX)
        elif cell.type == "DP16KD":
            hold = EBR_HOLD.get(pin, EBR_HOLD_MAX)
        elif cell.type in ("IOLOGIC", "SIOLOGIC"):
            hold = IO_HOLD_MAX
        else:
            hold = RAM_HOLD_MAX
        wire = user_delay(port.net, cell, pin)
        for where, time, margin in launches:
            slack = time + wire + (margin or 0) - (clock[1] + hold)
            checked += 1
            if margin is not None:
                across += 1
            if where not in worst or slack < worst[where][0]:
                worst[where] = (slack, "%s.%s" % (name, pin), margin)
            if slack < 0:
                failures.append("%s.%s slack %d ps on %s" % (name, pin, slack, where))

lines = []
for where in sorted(worst):
    slack, pin_name, margin = worst[where]
    phase = ", phase margin %d ps" % margin if margin is not None else ""
    lines.append("hold %-32s worst slack %6d ps at %s%s" % (where, slack, pin_name, phase))
lines += ["ERROR %s" % error for error in source_errors]
lines += failures[:20]
status = "PASS" if checked > 0 and not failures and not source_errors else "FAIL"
lines.append("HOLD %s: %d clocked inputs checked, %d with negative slack, %d across fixed-phase clocks" % (
    status, checked, len(failures), across))
open(report_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
