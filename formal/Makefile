# ============================================================================
# Makefile  Murphi model checks, run outside CI
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: model variants

model:
	python3 $(ROOT)/formal/seed_variants.py --check
	sh $(ROOT)/formal/run_model.sh

variants:
	python3 $(ROOT)/formal/seed_variants.py
