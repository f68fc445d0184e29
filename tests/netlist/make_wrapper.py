#!/usr/bin/python3
# ============================================================================
# make_wrapper.py  Netlist wrapper with the testbench's probe names
# ============================================================================
"""Write a readout_top module that holds the synthesized netlist and gives
the top-level testbench the internal signals it observes.

The testbench reads dut.port[p].engine.<signal> and a few top-level nets.
Synthesis flattens everything outside the triplicated copies, so most of them
survive as flattened wire names (port[0].engine.new_valid). Where the LUT
mapper merged a voted output into the logic behind it, the name is gone or
left without a driver. Such a signal is voted here from the outputs of the
three copies, which are module ports and always exist. A signal found in
neither way stops the build.
"""

import argparse
import json
import re
import sys

PORTS = 4

# signal name, width, fallbacks as (source net, msb, lsb, voted)
ENGINE_SIGNALS = [
    ("cfg_tmr", 78, []),
    ("port_down_tmr", 3, []),
    ("cmd_valid_tmr", 3, []),
    ("cmd_done_tmr", 3, []),
    ("cmd_result_tmr", 6, []),
    ("cmd_data_tmr", 216, []),
    ("ev_counts", 16, []),
    ("new_valid", 1, []),
    ("new_ready", 1, [("ready_voter", 1, 1, True)]),
    ("new_conn", 8, []),
    ("new_class", 1, []),
    ("new_length", 11, []),
    ("new_parity", 1, []),
    ("resp_valid", 1, [("output_voter.y", 66, 66, False), ("output_voter", 66, 66, True)]),
    ("resp_accept", 1, [("output_voter.y", 15, 15, False), ("output_voter", 15, 15, True)]),
    ("resp_slot", 12, [("output_voter.y", 11, 0, False), ("output_voter", 11, 0, True)]),
    ("resp_seq", 16, [("output_voter.y", 47, 32, False), ("output_voter", 47, 32, True)]),
    ("resp_order", 16, [("output_voter.y", 31, 16, False), ("output_voter", 31, 16, True)]),
    ("resp_incarnation", 16, [("output_voter.y", 63, 48, False), ("output_voter", 63, 48, True)]),
    ("ctrl_valid", 1, []),
    ("ctrl_ready", 1, [("ready_voter", 0, 0, True)]),
    ("ctrl_type", 2, []),
    ("ctrl_class", 1, []),
    ("ctrl_conn", 8, []),
    ("ctrl_value", 16, []),
    ("ctrl_incarnation", 16, []),
    ("ctrl_parity", 1, []),
    ("rel_valid", 1, [("output_voter.y", 65, 65, False), ("output_voter", 65, 65, True)]),
    ("rel_ready", 1, []),
    ("rel_slot", 12, [("output_voter.y", 11, 0, False), ("output_voter", 11, 0, True)]),
    ("rel_conn", 8, [("field_voter.y", 10, 3, False), ("field_voter", 10, 3, True)]),
    ("rel_class", 1, [("field_voter.y", 2, 2, False), ("field_voter", 2, 2, True)]),
    ("rel_seq", 16, [("output_voter.y", 47, 32, False), ("output_voter", 47, 32, True)]),
    ("rel_retransmit", 1, [("output_voter.y", 15, 15, False), ("output_voter", 15, 15, True)]),
    ("done_valid", 1, []),
    ("done_slot", 12, []),
    ("rd_error_valid", 1, []),
    ("rd_error_slot", 12, []),
    ("probe_valid", 1, [("output_voter.y", 64, 64, False), ("output_voter", 64, 64, True)]),
    ("probe_ready", 1, []),
    ("probe_conn", 8, [("field_voter.y", 10, 3, False), ("field_voter", 10, 3, True)]),
    ("probe_incarnation", 16, [("output_voter.y", 15, 0, False), ("output_voter", 15, 0, True)]),
]

TOP_SIGNALS = [
    ("core_clk", 1),
    ("core_rst", 1),
    ("reg_rst", 1),
    ("clock_lost", 5),
    ("core_locked", 1),
    ("eth_locked", 1),
    ("sdram_locked", 1),
]


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, module):
        self.nets = module["netnames"]
        self.used = []

        # A name can outlive its driver when synthesis merges the logic
        # behind it into other LUTs, so every bit must have a driver.
        self.driven = set()
        for port in module["ports"].values():
            if port["direction"] != "output":
                self.driven.update(port["bits"])
        for cell in module["cells"].values():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "input":
                    self.driven.update(cell["connections"].get(pin, []))

    def width(self, name):
        if name not in self.nets:
            return None
        bits = self.nets[name]["bits"]
        if any(bit not in self.driven and bit not in ("0", "1") for bit in bits):
            return None
        return len(bits)

    def ref(self, name, msb=None, lsb=None):
        text = "netlist." + verilog_name(name)
        if msb is not None and self.width(name) > 1:
            text += "[%d]" % msb if msb == lsb else "[%d:%d]" % (msb, lsb)
        return text

    def resolve(self, name, width, fallbacks, scope):
        full = scope + name
        if self.width(full) == width:
            self.used.append((full, "own name"))
            return self.ref(full)
        for source, msb, lsb, voted in fallbacks:
            if voted:
                base = scope + source + "." if source else scope
                copies = [base + letter for letter in "abc"]
                if all(self.width(copy) is not None and self.width(copy) > msb for copy in copies):
                    a, b, c = (self.ref(copy, msb, lsb) for copy in copies)
                    self.used.append((full, "vote of %sa/b/c [%d:%d]" % (base, msb, lsb)))
                    return "((%s & %s) | (%s & %s) | (%s & %s))" % (a, b, b, c, a, c)
            elif self.width(scope + source) is not None and self.width(scope + source) > msb:
                self.used.append((full, "%s [%d:%d]" % (scope + source, msb, lsb)))
                return self.ref(scope + source, msb, lsb)
        raise KeyError(full)


def port_declarations(module):
    lines = []
    for name, port in module["ports"].items():
        direction = {"input": "input ", "output": "output", "inout": "inout "}[port["direction"]]
        width = len(port["bits"])
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        lines.append("    %s wire %s%s" % (direction, vector, verilog_name(name)))
    return ",\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("wrapper")
    parser.add_argument("--netlist-top", default="readout_top_netlist")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    with open(arguments.netlist_json) as handle:
        design = json.load(handle)
    module = design["modules"]["readout_top"]
    netlist = Netlist(module)
    parameters = {name: int(value, 2) for name, value in module.get("parameter_default_values", {}).items()}

    try:
        top = [(name, width, netlist.resolve(name, width, [], "")) for name, width in TOP_SIGNALS]
        down = [netlist.resolve("y", 1, [("", 0, 0, True)], "configuration.voted_port[%d].down_voter." % port)
                for port in range(PORTS)]
        engine = []
        for name, width, fallbacks in ENGINE_SIGNALS:
            sources = [netlist.resolve(name, width, fallbacks, "port[%d].engine." % port) for port in range(PORTS)]
            engine.append((name, width, sources))
    except KeyError as error:
        print("make_wrapper: no net for %s in the netlist" % error.args[0], file=sys.stderr)
        return 1

    out = []
    out.append("// " + "=" * 76)
    out.append("// readout_top.v  Generated netlist wrapper with testbench probes")
    out.append("// " + "=" * 76)
    out.append("// Generated by tests/netlist/make_wrapper.py from %s." % arguments.netlist_json.split("/")[-1])
    out.append("")
    out.append("`timescale 1ns / 1ps")
    out.append("")
    out.append("module readout_top #(")
    out.append(",\n".join("    parameter integer %s = %d" % (name, value) for name, value in parameters.items()))
    out.append(") (")
    out.append(port_declarations(module))
    out.append(");")
    out.append("")

    # the netlist was built with the default parameters only
    out.append("    initial")
    condition = " || ".join("%s != %d" % (name, value) for name, value in parameters.items()) or "0"
    out.append("        if (%s) begin" % condition)
    out.append('            $display("FAIL netlist wrapper: parameters differ from the synthesized netlist");')
    out.append("            $finish;")
    out.append("        end")
    out.append("")

    out.append("    %s netlist (" % arguments.netlist_top)
    out.append(",\n".join("        .%s(%s)" % (verilog_name(name), verilog_name(name)) for name in module["ports"]))
    out.append("    );")
    out.append("")

    for name, width, source in top:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        out.append("    wire %s%s = %s;" % (vector, name, source))
    out.append("    wire [%d:0] port_down = {%s};" % (PORTS - 1, ", ".join(reversed(down))))
    out.append("")

    for name, width, sources in engine:
        out.append("    wire [%d:0] probe_%s = {" % (PORTS * width - 1, name))
        out.append(",\n".join("        " + source for source in reversed(sources)))
        out.append("    };")
    out.append("")

    out.append("    genvar p;")
    out.append("    generate")
    out.append("        for (p = 0; p < %d; p = p + 1) begin : port" % PORTS)
    out.append("            netlist_engine_probe engine (")
    out.append(",\n".join("                .%s(probe_%s[%d*p +: %d])" % (name, name, width, width)
                          for name, width, _ in engine))
    out.append("            );")
    out.append("        end")
    out.append("    endgenerate")
    out.append("")
    out.append("endmodule")
    out.append("")

    out.append("module netlist_engine_probe (")
    out.append(",\n".join("    input wire %s%s" % ("[%d:0] " % (width - 1) if width > 1 else "", name)
                          for name, width, _ in engine))
    out.append(");")
    out.append("endmodule")

    with open(arguments.wrapper, "w") as handle:
        handle.write("\n".join(out) + "\n")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            for name, how in netlist.used:
                handle.write("%-40s %s\n" % (name, how))
    return 0


if __name__ == "__main__":
    sys.exit(main())
