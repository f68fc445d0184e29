# ============================================================================
# test_make_lpf.py  Checks of the pin plan generator
# ============================================================================

import copy
import importlib.util
import os

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SPEC = importlib.util.spec_from_file_location("make_lpf", os.path.join(ROOT, "flow", "make_lpf.py"))
make_lpf = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(make_lpf)


@pytest.fixture(scope="module")
def pins():
    return make_lpf.load_pins(make_lpf.TRELLIS_DEVICE)


@pytest.fixture(scope="module")
def plan(pins):
    return make_lpf.build_plan(pins)


def test_plan_passes(plan, pins):
    owner = make_lpf.check_plan(plan, pins)
    assert len(plan) == 202
    assert len(owner) == 211


def test_bank_fill(plan, pins):
    owner = make_lpf.check_plan(plan, pins)
    used = {}
    for name in owner:
        bank = pins[name]["bank"]
        used[bank] = used.get(bank, 0) + 1
    assert used[0] + used[1] == 51
    assert used[2] + used[3] + used[4] == 132
    assert used[7] == 18
    assert used[6] == 10


def test_clock_pins(plan, pins):
    assert pins[plan["osc_25m"]["pin"]]["function"] == "LLC_GPLL0T_IN"
    assert pins[plan["fe_clk_p"]["pin"]]["function"] == "PCLKT7_0"
    for port, function in enumerate(["PCLKT0_0", "PCLKT0_1", "PCLKT1_0", "PCLKT1_1"]):
        assert pins[plan["rgmii_rxc[%d]" % port]["pin"]]["function"] == function


def broken(plan, signal, pin):
    changed = copy.deepcopy(plan)
    changed[signal]["pin"] = pin
    return changed


def test_rxc_off_its_clock_pin_fails(plan, pins):
    with pytest.raises(make_lpf.PlanError, match="not on PCLKT0_1"):
        make_lpf.check_plan(broken(plan, "rgmii_rxc[1]", "A2"), pins)


def test_sdram_pin_in_bank_6_fails(plan, pins):
    with pytest.raises(make_lpf.PlanError, match="sdram0_dq\\[3\\]"):
        make_lpf.check_plan(broken(plan, "sdram0_dq[3]", "Y7"), pins)


def test_pin_used_twice_fails(plan, pins):
    with pytest.raises(make_lpf.PlanError, match="already taken"):
        make_lpf.check_plan(broken(plan, "led[1]", plan["led[0]"]["pin"]), pins)


def test_lvds_on_complement_fails(plan, pins):
    with pytest.raises(make_lpf.PlanError, match="LVDS on PIO B"):
        make_lpf.check_plan(broken(plan, "fe_link_p[0]", "J1"), pins)


def test_lvds_complement_reserved(plan, pins):
    partner = make_lpf.complement_of(pins, plan["fe_link_p[2]"]["pin"])
    with pytest.raises(make_lpf.PlanError, match="already taken"):
        make_lpf.check_plan(broken(plan, "led[3]", partner), pins)


def test_missing_signal_fails(plan, pins):
    changed = copy.deepcopy(plan)
    del changed["sdram1_cb[7]"]
    with pytest.raises(make_lpf.PlanError, match="sdram: 131 signals"):
        make_lpf.check_plan(changed, pins)


def test_written_file_matches(tmp_path, plan, pins):
    owner = make_lpf.check_plan(plan, pins)
    target = tmp_path / "readout_top.lpf"
    with open(target, "w") as handle:
        make_lpf.write_lpf(plan, owner, pins, handle)
    with open(os.path.join(ROOT, "constraints", "readout_top.lpf")) as handle:
        assert target.read_text() == handle.read()
