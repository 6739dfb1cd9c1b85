# bubupo-lzfse build and test

BUILD   ?= build
PYTHON  ?= python3
SPEED   ?= 8
SEED    ?= 1
TOP     ?= bubupo_top
DEVICE  := --85k --package CABGA554
RTL     := $(shell sed -e 's/\#.*//' flow/rtl.f)
LPF     := constraints/bubupo.lpf

export TMPDIR ?= /tmp

.PHONY: ci checks test lint synth pack model pnr pnr-seeds full clean

# Tests and synthesis run side by side, so call this with make -j2 or more
ci: lint checks
	$(MAKE) test pack

checks:
	$(PYTHON) scripts/pins/pinplan.py --check
	$(PYTHON) scripts/pins/check_pll.py
	$(PYTHON) scripts/pins/io_budget.py --check
	PYTHONPATH=sw $(PYTHON) -m bubupo.regmap_gen --check

test:
	$(PYTHON) -m pytest -q tests

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-MULTITOP --top-module $(TOP) \
	  flow/lint.vlt flow/ecp5_blackbox.sv $(RTL) > $(BUILD)/lint/lint.log 2>&1; \
	  status=$$?; cat $(BUILD)/lint/lint.log; \
	  if [ $$status -ne 0 ] || grep -q '%Error\|%Warning' $(BUILD)/lint/lint.log; then echo "lint: FAILED"; exit 1; fi
	@echo "lint: clean"

$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth.tcl flow/ecp5_blackbox.sv
	@mkdir -p $(BUILD)/synth
	RTL="$(RTL)" TOP=$(TOP) OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/report_synth.py $(BUILD)/synth/yosys.log

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json flow/known_misses.txt
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log
	$(PYTHON) flow/report_pack.py $(BUILD)/synth/pack.log

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

pnr: $(BUILD)/synth/$(TOP).json
	flow/pnr.sh $(SPEED) $(SEED)

pnr-seeds: $(BUILD)/synth/$(TOP).json
	flow/pnr.sh $(SPEED) 1 & flow/pnr.sh $(SPEED) 2 & flow/pnr.sh $(SPEED) 3 & flow/pnr.sh $(SPEED) 4 & wait

clean:
	rm -rf $(BUILD)/*
