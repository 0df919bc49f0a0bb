SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export RTL_LIST ?= rtl/files.f
THREADS := 8
OPENROAD := nice openroad -no_init -exit -threads $(THREADS)
YOSYS := TMPDIR=/tmp nice yosys
TOOLS := "=$(shell yosys -V)" "=openroad $(shell openroad -version)" "=$(FLOW_HOME)"
LIBRARY := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/report.tcl

TILE := build/xbar_tile
TOP := build/xbar_top

.PHONY: all synth-tile floorplan-tile place-tile cts-tile views-tile synth-top floorplan-top place-top \
	check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-cases ci-flow clean-flow FORCE

all: place-tile place-top

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
views-tile: $(TILE)/xbar_tile.lef $(TILE)/xbar_tile_SS.lib
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

$(TILE) $(TOP):
	mkdir -p $@

# stage runner: BLOCK, build folder, tool command, log
define run_stage
	@echo "$(1): $(3)"
	@BLOCK=$(1) BUILD_DIR=build/$(1) $(2) > build/$(1)/$(3).log 2>&1 \
		|| { tail -25 build/$(1)/$(3).log; echo "$(1): $(3) failed, see build/$(1)/$(3).log"; exit 1; }
endef

# tile
$(TILE)/1_synth.hash: FORCE | $(TILE)
	@scripts/stage_hash.sh $@ @$(RTL_LIST) flow/lib/synth.tcl flow/lib/platform.tcl flow/xbar_tile/setup.tcl $(TOOLS)

$(TILE)/1_synth.v: $(TILE)/1_synth.hash
	$(call run_stage,xbar_tile,$(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(TILE)/2_floorplan.hash: $(TILE)/1_synth.v FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/xbar_tile/setup.tcl flow/xbar_tile/floorplan.tcl $(TOOLS)

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.hash
	$(call run_stage,xbar_tile,$(OPENROAD) flow/xbar_tile/floorplan.tcl,2_floorplan)

$(TILE)/3_place.hash: $(TILE)/2_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/lib/place.tcl flow/xbar_tile/setup.tcl \
		constraints/xbar_tile.func.sdc $(TOOLS)

$(TILE)/3_place.odb: $(TILE)/3_place.hash
	$(call run_stage,xbar_tile,$(OPENROAD) flow/lib/place.tcl,3_place)

$(TILE)/4_cts.hash: $(TILE)/3_place.odb FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/xbar_tile/clock.tcl flow/xbar_tile/setup.tcl \
		constraints/xbar_tile.func.sdc $(TOOLS)

$(TILE)/4_cts.odb: $(TILE)/4_cts.hash
	$(call run_stage,xbar_tile,$(OPENROAD) flow/xbar_tile/clock.tcl,4_cts)

$(TILE)/views.hash: $(TILE)/3_place.odb FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/lib/views.tcl flow/xbar_tile/setup.tcl \
		constraints/xbar_tile.func.sdc $(TOOLS)

$(TILE)/xbar_tile.lef $(TILE)/xbar_tile_SS.lib $(TILE)/xbar_tile_TT.lib $(TILE)/xbar_tile_FF.lib &: $(TILE)/views.hash
	$(call run_stage,xbar_tile,VIEW_CORNER=SS $(OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_stage,xbar_tile,VIEW_CORNER=TT $(OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_stage,xbar_tile,VIEW_CORNER=FF $(OPENROAD) flow/lib/views.tcl,views_FF)

# top
$(TOP)/1_synth.hash: FORCE | $(TOP)
	@scripts/stage_hash.sh $@ @$(RTL_LIST) flow/lib/synth.tcl flow/lib/platform.tcl flow/xbar_top/setup.tcl $(TOOLS)

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call run_stage,xbar_top,$(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v $(TILE)/xbar_tile.lef $(TILE)/xbar_tile_SS.lib FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(LIBRARY) flow/xbar_top/setup.tcl flow/xbar_top/floorplan.tcl $(TOOLS)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(call run_stage,xbar_top,$(OPENROAD) flow/xbar_top/floorplan.tcl,2_floorplan)

$(TOP)/3_place.hash: $(TOP)/2_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $< $(TILE)/xbar_tile.lef $(TILE)/xbar_tile_SS.lib $(LIBRARY) flow/lib/place.tcl \
		flow/xbar_top/setup.tcl constraints/xbar_top.func.sdc $(TOOLS)

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call run_stage,xbar_top,$(OPENROAD) flow/lib/place.tcl,3_place)

# checks of the placed databases against the floorplan and scan targets
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/3_place.odb
	@for mode in func shift; do \
		BLOCK=xbar_tile BUILD_DIR=$(TILE) MODE=$$mode $(OPENROAD) scripts/check_floorplan.tcl \
			> $(TILE)/check_floorplan.$$mode.log 2>&1 || { grep -h "^CHECK" $(TILE)/check_floorplan.$$mode.log; tail -3 $(TILE)/check_floorplan.$$mode.log; exit 1; }; \
		grep -h "^CHECK" $(TILE)/check_floorplan.$$mode.log; \
	done

check-floorplan-top: $(TOP)/3_place.odb
	@for mode in func shift; do \
		BLOCK=xbar_top BUILD_DIR=$(TOP) MODE=$$mode $(OPENROAD) scripts/check_floorplan.tcl \
			> $(TOP)/check_floorplan.$$mode.log 2>&1 || { grep -h "^CHECK" $(TOP)/check_floorplan.$$mode.log; tail -3 $(TOP)/check_floorplan.$$mode.log; exit 1; }; \
		grep -h "^CHECK" $(TOP)/check_floorplan.$$mode.log; \
	done

# each bad case must fail the check
check-floorplan-cases: $(TILE)/3_place.odb $(TOP)/3_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
		block=xbar_$$(basename $$case .tcl | cut -d_ -f2); \
		if BLOCK=$$block BUILD_DIR=build/$$block MODE=func CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl \
			> build/$$block/check_case.log 2>&1; then \
			echo "$$case: passed, but it must fail"; exit 1; \
		fi; \
		echo "$$case: fails as it must"; grep -h "^CHECK FAIL" build/$$block/check_case.log; \
		grep -q "^CHECK FAIL" build/$$block/check_case.log || { tail -3 build/$$block/check_case.log; exit 1; }; \
	done

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place-tile check-floorplan-tile || exit 1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

# continuous integration: sign-off's function checks, the tile through placement,
# the early constraint checks of both levels, and the floorplan check
SIGNOFF_CI_CHECKS := lock,design,bench,mutants
SIGNOFF_JOBS := 8

.PHONY: ci ci-function ci-early test

test: ci

ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/xbar_tile.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_function
	signoff run signoff/xbar_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_function

ci-early: ci-flow synth-top
	signoff run signoff/xbar_tile.toml --early $(TILE)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_early
	signoff run signoff/xbar_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

clean-flow:
	rm -rf $(TILE) $(TOP)

FORCE:
