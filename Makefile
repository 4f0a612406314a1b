SHELL := /bin/bash
BUILD := build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

SOURCES = $(shell sh flow/sources.sh)
SEEDS ?= 1 2 3 4
GRADE ?= 8

.PHONY: ci lint model-tests tables pins tb-units tb-link tb-ctrl tb-sdram tb-core tb-core-rtl tb-search tb-search-cells tb-top-smoke ooc ooc-all ooc-lane ooc-store ooc-search \
        synth pack mutants model pnr tb-top-all results results-check hold-check

# continuous integration: three parts side by side, each a make that runs its targets in order
CI_PARTS = units:"tb-units" pack:"pack" checks:"lint model-tests pins tb-top-smoke mutants results-check"

ci:
	BUILD=$(BUILD) sh scripts/ci.sh $(CI_PARTS)

lint:
	verilator --lint-only --timing --top-module skn_top flow/lint.vlt $(SOURCES) sim/ecp5/*.sv

# bit-exact model
model-tests:
	$(PYTHON) -m pytest -q tests

tables:
	$(PYTHON) -m skn_model.gen --out tests/cases

# pin plan and constraints
pins:
	$(PYTHON) scripts/pinplan.py --check
	bash tb/pins/run.sh
	GRADE=7 bash tb/pins/run.sh
	BUILD=$(abspath $(BUILD)) sh tb/pins/check_cases.sh
	$(MAKE) hold-check

# hold check on a clean register pair and on pairs with a clock delayed through luts
hold-check:
	BUILD=$(abspath $(BUILD)) sh tests/cases/hold/run.sh

# unit testbenches
tb-units: tb-link tb-ctrl tb-sdram tb-core tb-core-rtl tb-search tb-search-cells

tb-link:
	$(MAKE) -C tb/link all

tb-ctrl:
	$(MAKE) -C tb/ctrl run

tb-sdram:
	$(MAKE) -C tb/sdram run model mutants

CORE_JOBS ?= 4

tb-core:
	JOBS=$(CORE_JOBS) BUILD=$(BUILD)/core sh tb/core/run_tests.sh

# the same cases with the search RTL in place of the stand-in
tb-core-rtl:
	SEARCH=rtl JOBS=$(CORE_JOBS) BUILD=$(BUILD)/core_rtl sh tb/core/run_tests.sh

tb-search:
	$(MAKE) -C tb/search test

# the hand-mapped cells of the search path, and a planted fault in each
tb-search-cells:
	BUILD=$(abspath $(BUILD)) sh tb/netlist/search_cells.sh
	BUILD=$(abspath $(BUILD)) sh tb/netlist/search_cells.sh --plant

# top level
tb-top-smoke:
	sh tb/top/run.sh smoke

tb-top-all:
	sh tb/top/run.sh all

# whole design
$(BUILD)/synth/skn_top.json: $(SOURCES) flow/synth.sh
	sh flow/synth.sh

synth: $(BUILD)/synth/skn_top.json

pack: $(BUILD)/synth/skn_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $< --lpf constraints/skn.lpf \
	  --pre-pack flow/floorplan.py --pack-only --log $(BUILD)/pack/nextpnr.log --quiet
	grep -A8 "Logic utilisation before packing" $(BUILD)/pack/nextpnr.log

# planted faults
mutants:
	$(PYTHON) scripts/mutants.py run

# protocol models, outside continuous integration
model:
	$(MAKE) -C murphi

# place and route, outside continuous integration
pnr: $(BUILD)/synth/skn_top.json
	pids=""; for seed in $(SEEDS); do \
	  GRADE=$(GRADE) SEED=$$seed sh flow/pnr.sh > $(BUILD)/pnr-$(GRADE)-$$seed.out 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/pnr-$(GRADE)-*.out; exit $$status

# units alone, out of context, outside continuous integration
ooc-lane:
	sh flow/ooc_unit.sh

ooc:
	UNIT=$(UNIT) FREQ=$(FREQ) GRADE=$(GRADE) EXTRA="$(EXTRA)" sh flow/ooc_unit.sh

ooc-store:
	UNIT=search_store sh flow/ooc_unit.sh

ooc-all:
	sh flow/ooc_all.sh

ooc-search:
	sh flow/ooc_search.sh

# every release result from committed files, each step's record in build/results; STEPS= picks steps
results:
	STEPS="$(STEPS)" sh flow/results.sh

# the results runner on made-up steps that pass, fail, time out or cannot run
results-check:
	$(PYTHON) -m pytest -q tests/test_results.py

# synthesized netlist and four-state run, outside continuous integration
.PHONY: netlist-cells netlist-smoke netlist-routed fourstate

netlist-cells:
	BUILD=$(abspath $(BUILD)) sh tb/netlist/cells.sh

netlist-smoke: netlist-cells
	BUILD=$(abspath $(BUILD)) JSON=$(JSON) sh tb/netlist/smoke.sh

# the smoke scenario on a routed netlist, ROUTED=path/to/routed.json
netlist-routed:
	BUILD=$(abspath $(BUILD)) sh tb/netlist/routed_smoke.sh $(abspath $(ROUTED))

fourstate:
	BUILD=$(abspath $(BUILD)) sh tb/fourstate/run.sh
	! BUILD=$(abspath $(BUILD)) sh tb/fourstate/run.sh --plant
	grep -q "flash_cs_n is x" $(abspath $(BUILD))/fourstate/planted/run.log
