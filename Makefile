# =============================================================================
#  Makefile   Build, test and release targets
# =============================================================================
SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build
SEEDS  ?= 1 2 3 4
SEED   ?= 1

RTL      := $(shell cat rtl/files.f)
LPF      := constr/atwater.lpf
STAGE    := $(PYTHON) scripts/run_stage.py
DEVICE   := --85k --package CABGA381 --speed 8

.PHONY: all ci lint unit model-test flow-test sim synth pack pincheck mutate \
        model model-stats pnr bitstream release clean

all: ci

# -----------------------------------------------------------------------------
#  Continuous integration set
# -----------------------------------------------------------------------------
ci: lint pincheck model-test flow-test unit sim synth pack mutate

lint:
	verilator --lint-only -Wall -Irtl/common -Irtl/lookup --top-module atwater_top \
	    lint/waivers.vlt lint/ecp5_stubs.v $(RTL)

pincheck:
	$(PYTHON) scripts/pin_check.py $(LPF)
	$(PYTHON) tests/cases/pins/run_pin_cases.py

model-test:
	$(PYTHON) -m pytest -q model/tests

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow
	$(PYTHON) scripts/check_docs.py doc/spec.rst doc/interface.rst doc/pins.rst \
	    doc/clocks.rst doc/design_review.rst doc/verification.rst

unit:
	$(MAKE) -C tests/unit -j3 --output-sync=target all

sim:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/sim/run_suite.py --suite short | tee $(BUILD)/sim-short.log; true
	$(PYTHON) scripts/check_known_failures.py $(BUILD)/sim-short.log tests/known_failures.txt

# -----------------------------------------------------------------------------
#  Implementation
# -----------------------------------------------------------------------------
synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) synth --in rtl flow/synth.tcl --tool yosys \
	    --out $(BUILD)/synth/atwater.json -- \
	    env SYNTH_OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) scripts/utilization.py $(BUILD)/synth/utilization.txt

pack: synth
	mkdir -p $(BUILD)/pack
	$(STAGE) pack --in $(BUILD)/synth/atwater.json $(LPF) --tool nextpnr-ecp5 \
	    --out $(BUILD)/pack/pack.log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/atwater.json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/pack/pack.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/pack/pack.log

pnr: synth
	mkdir -p $(BUILD)/pnr
	$(PYTHON) flow/pnr_seeds.py --json $(BUILD)/synth/atwater.json --lpf $(LPF) \
	    --out $(BUILD)/pnr --seeds $(SEEDS)

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/atwater.config $(BUILD)/pnr/atwater.bit

mutate:
	$(PYTHON) scripts/mutate.py run

# -----------------------------------------------------------------------------
#  Outside CI
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C verif/murphi all

model-stats:
	PYTHONPATH=model $(PYTHON) -m atwmodel.stats

release: lint pincheck model-test unit sim model-stats pnr bitstream
	$(PYTHON) scripts/sim/run_suite.py --suite full-rate
	$(PYTHON) scripts/sim/run_suite.py --suite coverage
	$(PYTHON) scripts/sim/run_suite.py --suite icarus

clean:
	rm -rf $(BUILD)/*
