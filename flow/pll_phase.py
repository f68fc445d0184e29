# ============================================================================
# pll_phase.py  Edge times of the outputs of one PLL
# ============================================================================
# Times are kept in eighths of a VCO period, the step of FPHASE, so the
# arithmetic is exact. An output starts CPHASE + FPHASE / 8 VCO periods after
# the common start of the dividers, so only the difference between two
# outputs matters.

OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
FEEDBACK = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3",
            "INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}


class PllError(Exception):
    pass


def number(value):
    """Integer parameter as written in Verilog or as a bit string of a netlist."""
    text = str(value).strip().strip('"').strip()
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


class Output:
    def __init__(self, pll, port, divider, offset, vco_mhz):
        self.pll = pll
        self.port = port
        self.divider = divider
        self.offset = offset
        self.vco_mhz = vco_mhz

    @property
    def step_ns(self):
        return 1000.0 / self.vco_mhz / 8

    @property
    def period_ns(self):
        return 8 * self.divider * self.step_ns

    def edges(self, falling):
        # The duty cycle of an odd divider is not known here, so its falling
        # edge is taken at either VCO period next to the middle.
        if not falling:
            return [self.offset]
        return sorted({self.offset + 8 * (self.divider // 2), self.offset + 8 * ((self.divider + 1) // 2)})


def outputs(pll, parameters, input_mhz):
    """Outputs of one EHXPLLL keyed by port, from its parameters."""
    parameters = {key: str(value).strip().strip('"').strip() for key, value in parameters.items()}
    try:
        feedback = FEEDBACK[parameters.get("FEEDBK_PATH", "CLKOP")]
        vco_mhz = (float(input_mhz) / number(parameters.get("CLKI_DIV", 1)) * number(parameters.get("CLKFB_DIV", 1))
                   * number(parameters.get("%s_DIV" % feedback, 1)))
        result = {}
        for port in OUTPUTS:
            if parameters.get("%s_ENABLE" % port, "ENABLED") != "ENABLED":
                continue
            offset = 8 * number(parameters.get("%s_CPHASE" % port, 0)) + number(parameters.get("%s_FPHASE" % port, 0))
            result[port] = Output(pll, port, number(parameters.get("%s_DIV" % port, 1)), offset, vco_mhz)
    except (KeyError, ValueError) as error:
        raise PllError("%s: unreadable PLL setting (%s)" % (pll, error))
    return result


def fixed_phase(launch, capture):
    """True for two outputs of one PLL with one divider."""
    return (launch is not None and capture is not None and launch.pll == capture.pll
            and launch.divider == capture.divider)


def window(launch, launch_falling, capture, capture_falling):
    """Setup limit and hold margin in ns of a transfer between two outputs of one PLL with one divider.

    The setup limit runs from the launching edge to the next capturing edge,
    and the hold margin from the capturing edge before it to the launching
    edge. Where an edge time is uncertain, the smaller of each is taken.
    """
    period = 8 * launch.divider
    setups = [(capture_edge - launch_edge) % period or period
              for launch_edge in launch.edges(launch_falling)
              for capture_edge in capture.edges(capture_falling)]
    return min(setups) * launch.step_ns, (period - max(setups)) * launch.step_ns
