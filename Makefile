# ============================================================================
# Makefile  Build, test and implementation targets
# ============================================================================

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SEED ?= 1
SEEDS ?= 1 2 3 4

UNITS_ICARUS    := common common_ecc common_fifo fe_link_receiver packet_builder eth_mac \
                   sdram_controller transport_engine port_datapath system_regbus \
                   system_watchdog system_clock_monitor system_scrubber system_counters system_config \
                   transport_engine_spec
UNITS_VERILATOR := transport_engine transport_engine_spec eth_mac

.PHONY: ci lint unit pytest top upset synth pack mutation model area pnr seeds full clean

# continuous integration: everything that fits in twenty minutes
ci: lint pytest unit top upset synth pack mutation

lint:
	flow/lint.sh

pytest:
	$(PYTHON) -m pytest -q model/tests tests/unit/system_lpf tests/top/test_check_delivery.py tests/top/test_check_rates.py tests/flow

unit:
	flow/run_tests.sh $(foreach unit,$(UNITS_ICARUS),$(unit)-icarus="tests/run_unit.sh $(unit) icarus") \
	                  $(foreach unit,$(UNITS_VERILATOR),$(unit)-verilator="tests/run_unit.sh $(unit) verilator")

# the second run puts the behavioural engine model in place of the RTL engine
top:
	mkdir -p build/top
	sed 's#^rtl/transport/files.f#sim/models/transport_engine_model.v#' rtl/system/files.f > build/top/engine_model.f
	flow/run_tests.sh top-short="tests/top/run_top.sh short" \
	    top-short-engine-model="TOP_TAG=model TOP_FILE_LIST=build/top/engine_model.f tests/top/run_top.sh short"

upset:
	flow/run_tests.sh upset-engine="tests/upset/run_campaign.sh verilator"

synth:
	flow/synth.sh

pack: synth
	flow/run_tests.sh pack="flow/pack.sh" pins="python3 flow/check_lpf.py build/synth/readout_top.json constraints/readout_top.lpf"

mutation:
	flow/mutation.sh

# outside continuous integration
model:
	$(MAKE) -C formal model

# size of every unit, hierarchy kept
area:
	flow/area_by_unit.sh

pnr: synth
	flow/pnr.sh $(SEED)

# The committed seed and at least one other must pass, hold and crossings
# included. A seed without a status file counts as failed.
seeds: synth
	@mkdir -p build; \
	for seed in $(SEED) $(filter-out $(SEED),$(SEEDS)); do \
	    rm -f build/pnr-seed$$seed.status; \
	    ( flow/pnr.sh $$seed > build/pnr-seed$$seed.out 2>&1; echo $$? > build/pnr-seed$$seed.status ) & \
	done; wait; \
	others=0; committed=fail; \
	for seed in $(SEED) $(filter-out $(SEED),$(SEEDS)); do \
	    tail -3 build/pnr-seed$$seed.out 2> /dev/null; \
	    result=$$(cat build/pnr-seed$$seed.status 2> /dev/null || echo none); \
	    if [ "$$result" = 0 ]; then \
	        echo "seed $$seed: pass"; \
	        if [ "$$seed" = "$(SEED)" ]; then committed=pass; else others=$$((others + 1)); fi; \
	    else \
	        echo "seed $$seed: FAIL (pnr.sh status $$result)"; \
	    fi; \
	done; \
	echo "committed seed $(SEED): $$committed, other seeds passed: $$others"; \
	[ "$$committed" = pass ] && [ "$$others" -ge 1 ]

full: ci model seeds fourstate coverage netlist-smoke
	flow/run_tests.sh dr01="tests/top/run_top.sh dr01" retransmit="tests/top/run_top.sh retransmit" \
	                  stall="tests/top/run_top.sh stall" full="tests/top/run_top.sh full" \
	                  rate="tests/top/run_top.sh rate" \
	                  reset_sdram="tests/top/run_top.sh reset_sdram" reset_fe="tests/top/run_top.sh reset_fe" \
	                  reset_core="tests/top/run_top.sh reset_core" reset_reg="tests/top/run_top.sh reset_reg" \
	                  reset_eth_rx="tests/top/run_top.sh reset_eth_rx" \
	                  opening_down="tests/top/run_top.sh opening_down" down_opening="tests/top/run_top.sh down_opening" \
	                  arp_wire="tests/top/run_top.sh arp_wire" arp_wait="tests/top/run_top.sh arp_wait" \
	                  arp_late="tests/top/run_top.sh arp_late"

clean:
	rm -rf build/*

# ============================================================================
# release checks
# ============================================================================
.PHONY: fourstate coverage

# Icarus run of the top level: unknown outputs after every reset
fourstate:
	tests/release/fourstate.sh

# line coverage of rtl/ by the top-level short case, at least 90%
coverage:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/release/test_line_coverage.py
	tests/release/coverage.sh

# top-level smoke case on the synthesized netlist, in Verilator
.PHONY: netlist-smoke
netlist-smoke: synth
	tests/netlist/run_netlist.sh verilator
