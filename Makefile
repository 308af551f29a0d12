# Writeback translation unit: RTL to layout with Yosys and OpenROAD

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS FLOW_HOME

CONFIG := signoff/wtu.toml
SETTINGS := flow/settings.tcl
SDC_FILES := constraints/wtu_func.sdc constraints/wtu_shift.sdc
LOGS := build/logs
STAMPS := build/stamps

# RTL in the order design.json gives, else every file in rtl/
RTL_FILES := $(filter-out rtl/models/%,$(shell \
    if [ -f design.json ]; then \
        python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else \
        ls rtl/*.v 2>/dev/null; \
    fi))

# Databases
NETLIST := build/synth/wtu_synth.v
FLOORPLAN_DB := build/pnr/2_floorplan.odb
PLACE_DB := build/pnr/3_place.odb
CTS_DB := build/pnr/4_cts.odb
ROUTE_DB := build/pnr/5_route.odb
ECO_DB := build/pnr/5_eco.odb
FINAL_DB := build/pnr/6_final.odb

OPENROAD := openroad -threads $(NUM_THREADS) -no_init -no_splash -exit

# A stage script with the flow scripts that it sources, three levels deep
scripts_of = $(shell \
    found="$(1)"; \
    for level in 1 2 3; do \
        found="$$found $$(grep -ho '^ *source flow/[A-Za-z0-9_]*\.tcl' $$found 2>/dev/null | awk '{print $$2}')"; \
    done; \
    echo $$found | tr ' ' '\n' | sort -u)

# Stage runner
# A stage runs only when the sha256 of its scripts, the settings, its inputs
# and the stamp of the stage before it differs from its own stamp, so a touched
# file with unchanged content rebuilds nothing.
# $(call stage,NAME,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(LOGS) $(STAMPS) $(dir $(2))
	@for file in $(3); do \
	    test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; \
	done
	@hash=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	if [ -e $(2) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    if ! $(4) > $(LOGS)/$(1).log 2>&1; then \
	        tail -n 40 $(LOGS)/$(1).log; \
	        echo "$(1): failed"; \
	        exit 1; \
	    fi; \
	    echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth synth-netlist floorplan place cts route eco final views ci-flow ci ci-function ci-layout model mutant-proofs signoff

# Synthesis
synth-netlist:
	$(call stage,synth,$(NETLIST),flow/synth.tcl $(SETTINGS) $(RTL_FILES),\
	    env RTL_FILES="$(RTL_FILES)" OUT=$(NETLIST) yosys -c flow/synth.tcl)

synth: synth-netlist
	$(call stage,synth_report,build/synth/wtu_synth_cells.txt,\
	    flow/synth_report.tcl $(SETTINGS) $(SDC_FILES) $(STAMPS)/synth,\
	    env IN=$(NETLIST) OUT=build/synth/wtu_synth_cells.txt $(OPENROAD) flow/synth_report.tcl)

# Layout stages
floorplan: synth-netlist
	$(call stage,floorplan,$(FLOORPLAN_DB),\
	    $(call scripts_of,flow/floorplan.tcl) $(SETTINGS) $(SDC_FILES) $(STAMPS)/synth,\
	    env IN=$(NETLIST) OUT=$(FLOORPLAN_DB) $(OPENROAD) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,$(PLACE_DB),\
	    $(call scripts_of,flow/place.tcl) $(SETTINGS) $(SDC_FILES) $(STAMPS)/floorplan,\
	    env IN=$(FLOORPLAN_DB) OUT=$(PLACE_DB) $(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(CTS_DB),\
	    $(call scripts_of,flow/cts.tcl) $(SETTINGS) $(SDC_FILES) $(STAMPS)/place,\
	    env IN=$(PLACE_DB) OUT=$(CTS_DB) $(OPENROAD) flow/cts.tcl)

route: cts
	$(call stage,route,$(ROUTE_DB),\
	    $(call scripts_of,flow/route.tcl) $(SETTINGS) $(SDC_FILES) $(STAMPS)/cts,\
	    env IN=$(CTS_DB) OUT=$(ROUTE_DB) $(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,eco,$(ECO_DB),\
	    $(call scripts_of,flow/eco.tcl) $(SETTINGS) $(SDC_FILES) $(STAMPS)/route,\
	    env IN=$(ROUTE_DB) OUT=$(ECO_DB) $(OPENROAD) flow/eco.tcl)

final: eco
	$(call stage,final,$(FINAL_DB),\
	    $(call scripts_of,flow/final.tcl) flow/stream_gds.py $(SETTINGS) $(SDC_FILES) $(STAMPS)/eco,\
	    env IN=$(ECO_DB) OUT=$(FINAL_DB) $(OPENROAD) flow/final.tcl)

# Hand-off views, read back as chip integration reads them
views: final
	python3 scripts/read_views.py build/handoff

# Flow check in CI, through placement
# It fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
ci-flow: synth place
	$(call stage,check_placed_func,build/synth/check_placed_func.txt,\
	    flow/check_placed.tcl $(SETTINGS) $(SDC_FILES) $(STAMPS)/place,\
	    env MODE=func IN=$(PLACE_DB) OUT=build/synth/check_placed_func.txt $(OPENROAD) flow/check_placed.tcl)
	$(call stage,check_placed_shift,build/synth/check_placed_shift.txt,\
	    flow/check_placed.tcl $(SETTINGS) $(SDC_FILES) $(STAMPS)/place,\
	    env MODE=shift IN=$(PLACE_DB) OUT=build/synth/check_placed_shift.txt $(OPENROAD) flow/check_placed.tcl)

# Landing check
# The bench and the flow share no files, so they run side by side.
SIGNOFF_CORES ?= 6

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	bash scripts/xcheck.sh
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-layout: ci-flow
	env IN=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl
	signoff run $(CONFIG) --early $(PLACE_DB) --out build/signoff/ci-early

# Protocol models, outside CI
model:
	@test -f model/run.sh || { echo "model: model/run.sh is missing"; exit 1; }
	bash model/run.sh

# Equivalence proofs of the mutant check's survivors, outside CI
mutant-proofs:
	bash tests/mutants/run.sh

# Sign-off of the final layout
# The command and the project's own checks (scripts/signoff_level.sh)
signoff:
	@$(MAKE) --no-print-directory final
	@mkdir -p build/signoff
	SIGNOFF_CORES=10 NUM_THREADS=4 bash scripts/signoff_level.sh wtu $(CONFIG) $(FINAL_DB) build/handoff design.json
