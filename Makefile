# =============================================================================
#  Makefile   Build, test and release targets
# =============================================================================
SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build
SEEDS  ?= 1 2 3 4
SEED   := $(firstword $(SEEDS))

RTL      := $(shell cat rtl/files.f)
LPF      := constr/atwater.lpf
STAGE    := $(PYTHON) scripts/run_stage.py
DEVICE   := --85k --package CABGA381 --speed 8
JOBS     ?= 8

.PHONY: all ci lint unit stats-equiv model-test flow-test sim sim-strict synth pack pincheck mutate \
        netlist ooc full-rate coverage four-state model model-stats pnr bitstream \
        release release-tree clean

all: ci

# -----------------------------------------------------------------------------
#  Continuous integration set
# -----------------------------------------------------------------------------
ci: lint pincheck model-test flow-test unit sim synth pack mutate

lint:
	verilator --lint-only -Wall -Irtl/common -Irtl/lookup --top-module atwater_top \
	    lint/waivers.vlt lint/ecp5_stubs.v $(RTL)
	$(PYTHON) scripts/sim/run_suite.py --suite icarus --elaborate --build $(BUILD)/elaborate

pincheck:
	$(PYTHON) scripts/pin_check.py $(LPF)
	$(PYTHON) tests/cases/pins/run_pin_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow
	$(PYTHON) scripts/check_docs.py doc/spec.rst doc/interface.rst doc/pins.rst \
	    doc/clocks.rst doc/floorplan.rst doc/design_review.rst doc/verification.rst runs/*.rst

# A release rebuilds every bench, including those whose images make would
# otherwise keep by their dates.
unit:
	$(MAKE) -C tests/unit -k -j$(JOBS) --output-sync=target $(if $(RUN_STAGE_SESSION),-B) all

stats-equiv:
	$(MAKE) -C tests/formal/stats all BUILD=$(abspath $(BUILD))

# Failures of the short suite are held to tests/known_failures.txt, which
# fails on a crash, a truncated log or any failure it does not list.
sim:
	mkdir -p $(BUILD)
	set -o pipefail; $(PYTHON) scripts/sim/run_suite.py --suite short --jobs $(JOBS) --build $(BUILD)/tb | tee $(BUILD)/sim-short.log \
	    || echo "sim: the suite exited with $$?, its failures are checked against the known list"
	$(PYTHON) scripts/check_known_failures.py $(BUILD)/sim-short.log tests/known_failures.txt

sim-strict:
	$(PYTHON) scripts/sim/run_suite.py --suite short --build $(BUILD)/tb

# -----------------------------------------------------------------------------
#  Implementation
# -----------------------------------------------------------------------------
# The flattened run gives the netlist and the hierarchical run the counts per
# unit. They run side by side.
synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) synth-units --in rtl flow/synth_units.tcl flow/ccu2c_map.v --tool yosys \
	    --out $(BUILD)/synth/units_stat.txt $(BUILD)/synth/units_top.json -- \
	    env SYNTH_OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/units.log -c flow/synth_units.tcl \
	    > $(BUILD)/synth/units.out 2>&1 & units=$$!; \
	$(STAGE) synth --in rtl flow/synth.tcl flow/ccu2c_map.v flow/carry_ends.py --tool yosys \
	    --out $(BUILD)/synth/atwater.json $(BUILD)/synth/utilization.txt -- \
	    env SYNTH_OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl; \
	flat=$$?; wait $$units; hier=$$?; cat $(BUILD)/synth/units.out; \
	test $$flat -eq 0 -a $$hier -eq 0
	$(PYTHON) scripts/utilization.py $(BUILD)/synth/utilization.txt \
	    --units $(BUILD)/synth/units_stat.txt $(BUILD)/synth/units_top.json \
	    --report $(BUILD)/synth/report.txt
	$(PYTHON) scripts/check_resets.py $(BUILD)/synth/atwater.json flow/no_reset.txt
	$(PYTHON) scripts/check_cdc.py $(BUILD)/synth/atwater.json flow/crossings.tsv --plan doc/clocks.rst
	$(PYTHON) scripts/check_reset_keep.py $(BUILD)/synth/atwater.json flow/crossings.tsv flow/reset_keep.tsv

pack: synth
	mkdir -p $(BUILD)/pack
	$(STAGE) pack --in $(BUILD)/synth/atwater.json $(LPF) --tool nextpnr-ecp5 \
	    --out $(BUILD)/pack/pack.log -- \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/atwater.json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/pack/pack.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/pack/pack.log

mutate:
	$(PYTHON) scripts/mutate.py run --jobs $(JOBS)

# -----------------------------------------------------------------------------
#  Outside CI
# -----------------------------------------------------------------------------
netlist: synth
	mkdir -p $(BUILD)/flow
	set -o pipefail; $(PYTHON) scripts/netlist_smoke.py --json $(BUILD)/synth/atwater.json \
	    --out $(BUILD)/flow/netlist --jobs $(JOBS) | tee $(BUILD)/flow/netlist.log
	$(PYTHON) scripts/check_ebr_halves.py --out $(BUILD)/flow/ebr_halves

ooc:
	$(PYTHON) flow/ooc.py --out $(BUILD)/flow/ooc

full-rate:
	$(PYTHON) scripts/sim/run_suite.py --suite full-rate --build $(BUILD)/tb

coverage:
	mkdir -p $(BUILD)/flow
	set -o pipefail; $(PYTHON) scripts/sim/run_suite.py --suite coverage --build $(BUILD)/tb | tee $(BUILD)/flow/coverage.log
	$(PYTHON) scripts/check_coverage.py $(BUILD)/flow/coverage.log 90

four-state:
	$(PYTHON) scripts/sim/run_suite.py --suite icarus --only four_state --build $(BUILD)/tb

model:
	$(MAKE) -C verif/murphi all

model-stats:
	PYTHONPATH=model $(PYTHON) -m atwmodel.stats

# Every seed is routed and reported. The committed seed and one other must
# meet every clock with no hold violation and keep the grant phase count
# paths of every egress port within their bounds. A seed still routing after
# PNR_TIMEOUT seconds is stopped and reported as not routed, so that a
# release ends in about four hours. In run 33 seeds 1 and 4 were routed in
# 2.6 hours and seed 5 in 4.1, and three seeds were still routing at 4.2.
PNR_TIMEOUT ?= 13500
PNR_RESETS  ?= fabric

pnr: synth
	mkdir -p $(BUILD)/pnr
	$(PYTHON) flow/pnr_seeds.py --json $(BUILD)/synth/atwater.json --lpf $(LPF) \
	    --out $(BUILD)/pnr --seeds $(SEEDS) --count-routes --timeout $(PNR_TIMEOUT) --resets $(PNR_RESETS)

# Packs the routed committed seed of the last `make pnr`, whose timing
# verdict is its own.
bitstream:
	test -f $(BUILD)/pnr/seed$(SEED)/atwater.config || { echo "bitstream: no routed seed $(SEED), run make pnr"; exit 1; }
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/atwater.config $(BUILD)/pnr/atwater.bit

# -----------------------------------------------------------------------------
#  Release
# -----------------------------------------------------------------------------
# The parts run side by side in scripts/release.py, each once, and the release
# fails if any did. The session token makes each content-stamped stage run
# once in the release and never take a result from before it.
release: release-tree
	RUN_STAGE_SESSION=release-$$(date +%s%N) $(PYTHON) scripts/release.py --log $(BUILD)/release

release-tree:
	@changes=$$(git status --porcelain --untracked-files=all 2>&1) || { echo "release: not a git checkout"; exit 1; }; \
	if [ -n "$$changes" ]; then \
	    echo "release: the tree differs from its commit, and a release is built from committed files only"; \
	    echo "$$changes" | head -20; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/*
