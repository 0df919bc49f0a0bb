SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export RTL_LIST ?= rtl/files.f
# Python with the klayout module, for the GDS and picture scripts
PYTHON_EXE ?= python3
THREADS := 8
OPENROAD := nice openroad -no_init -exit -threads $(THREADS)
YOSYS := TMPDIR=/tmp nice yosys
TOOLS := "=$(shell yosys -V)" "=openroad $(shell openroad -version)" "=$(FLOW_HOME)"
LIBRARY := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/report.tcl

TILE := build/xbar_tile
TOP := build/xbar_top
# levels of release 1.5
TILE_POWER := build/xbar_tile_power
TOP_POWER := build/xbar_top_power

.PHONY: all synth-tile floorplan-tile place-tile cts-tile views-tile synth-top floorplan-top place-top \
	check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-tile-1200 check-floorplan-cases ci-flow \
	clean-flow FORCE

all: place-tile place-top

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
views-tile: $(TILE)/xbar_tile.lef $(TILE)/xbar_tile_place_SS.lib $(TILE)/xbar_tile_SS.lib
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
# The stages after placement read back_end.tcl.
TILE_OPENROAD := nice openroad -no_init -exit -threads 6
TILE_BACK_END := $(LIBRARY) flow/lib/layout.tcl flow/xbar_tile/setup.tcl flow/xbar_tile/back_end.tcl \
	constraints/xbar_tile.func.sdc $(TOOLS)
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_FLAVORS := R L SL
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavor,$(TILE_FLAVORS),$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TILE_GDS := $(foreach flavor,$(TILE_FLAVORS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: route-tile final-tile gds-tile

route-tile: $(TILE)/5_route.odb
final-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/6_final.gds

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
	@scripts/stage_hash.sh $@ $< flow/xbar_tile/clock.tcl $(TILE_BACK_END)

$(TILE)/4_cts.odb $(TILE)/scan.v &: $(TILE)/4_cts.hash
	$(call run_stage,xbar_tile,$(TILE_OPENROAD) flow/xbar_tile/clock.tcl,4_cts)

$(TILE)/5_1_detail.hash: $(TILE)/4_cts.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/route.tcl $(TILE_BACK_END)

$(TILE)/5_1_detail.odb $(TILE)/5_1_detail.spef &: $(TILE)/5_1_detail.hash
	$(call run_stage,xbar_tile,$(TILE_OPENROAD) flow/lib/route.tcl,5_1_detail)

$(TILE)/5_route.hash: $(TILE)/5_1_detail.odb $(TILE)/5_1_detail.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/route_hold.tcl $(TILE_BACK_END)

$(TILE)/5_route.odb: $(TILE)/5_route.hash
	$(call run_stage,xbar_tile,$(TILE_OPENROAD) flow/lib/route_hold.tcl,5_2_hold)

$(TILE)/6_final.hash: $(TILE)/5_route.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/final.tcl $(TILE_BACK_END)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/6_final.sdc &: $(TILE)/6_final.hash
	$(call run_stage,xbar_tile,$(TILE_OPENROAD) flow/lib/final.tcl,6_final)

# GDS stream of a final DEF: label, folder, design, LEFs and the cells' GDS
define stream_gds
	@echo "$(1): 6_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(2)/6_final.lyt --reference-dir $(2) --lef-files $(4)
	@klayout -zz -rd design_name=$(3) -rd in_def=$(2)/6_final.def -rd in_files="$(5)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(2)/6_final.lyt -rd out_file=$(2)/6_final.tmp.gds \
		-r $(FLOW_HOME)/util/def2stream.py > $(2)/6_gds.log 2>&1 \
		|| { tail -25 $(2)/6_gds.log; echo "$(1): 6_final.gds failed, see $(2)/6_gds.log"; exit 1; }
	@mv $(2)/6_final.tmp.gds $(2)/6_final.gds
endef

# The technology file names its LEFs relative to the DEF, so it is written
# beside the DEF for each stream.
$(TILE)/gds.hash: $(TILE)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt $(TOOLS) "=$(shell klayout -v)"

$(TILE)/6_final.gds: $(TILE)/gds.hash
	$(call stream_gds,xbar_tile,$(TILE),xbar_tile,$(TILE_LEFS),$(TILE_GDS))

# The placed tile's views serve the top's floorplan and placement, the routed
# tile's its later stages. Each corner is written in a session of its own. The
# routed tile's abstract is kept only for comparison, under a name that the
# GDS stream's reader, which loads every LEF beside the DEF, passes over.
$(TILE)/place_views.hash: $(TILE)/3_place.odb FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/lib/views.tcl flow/lib/timing_model.tcl flow/xbar_tile/setup.tcl \
		constraints/xbar_tile.func.sdc $(TOOLS)

$(TILE)/xbar_tile.lef $(TILE)/xbar_tile_place_SS.lib &: $(TILE)/place_views.hash
	$(call run_stage,xbar_tile,VIEW_STAGE=place VIEW_CORNER=SS $(OPENROAD) flow/lib/views.tcl,views_place)

$(TILE)/views.hash: $(TILE)/6_final.odb $(TILE)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_BACK_END)

$(TILE)/xbar_tile_final.lef.txt $(TILE)/xbar_tile_SS.lib $(TILE)/xbar_tile_TT.lib $(TILE)/xbar_tile_FF.lib &: $(TILE)/views.hash
	$(call run_stage,xbar_tile,VIEW_STAGE=final VIEW_CORNER=SS $(TILE_OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_stage,xbar_tile,VIEW_STAGE=final VIEW_CORNER=TT $(TILE_OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_stage,xbar_tile,VIEW_STAGE=final VIEW_CORNER=FF $(TILE_OPENROAD) flow/lib/views.tcl,views_FF)

# top
$(TOP)/1_synth.hash: FORCE | $(TOP)
	@scripts/stage_hash.sh $@ @$(RTL_LIST) flow/lib/synth.tcl flow/lib/platform.tcl flow/xbar_top/setup.tcl $(TOOLS)

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call run_stage,xbar_top,$(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v $(TILE)/xbar_tile.lef $(TILE)/xbar_tile_place_SS.lib FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(LIBRARY) flow/xbar_top/setup.tcl flow/xbar_top/floorplan.tcl \
		flow/xbar_top/bumps.tcl flow/xbar_top/pin_clearance.tcl $(TOOLS)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(call run_stage,xbar_top,$(OPENROAD) flow/xbar_top/floorplan.tcl,2_floorplan)

$(TOP)/3_place.hash: $(TOP)/2_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $< $(TILE)/xbar_tile.lef $(TILE)/xbar_tile_place_SS.lib $(LIBRARY) flow/lib/place.tcl \
		flow/xbar_top/setup.tcl constraints/xbar_top.func.sdc $(TOOLS)

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call run_stage,xbar_top,$(OPENROAD) flow/lib/place.tcl,3_place)

# The stages after placement read back_end.tcl and the tile's views of every corner.
TOP_OPENROAD := nice taskset -c 9-14 openroad -no_init -exit -threads 6
TOP_BACK_END := $(LIBRARY) flow/lib/layout.tcl flow/xbar_top/setup.tcl flow/xbar_top/back_end.tcl \
	flow/xbar_top/clock_report.tcl constraints/xbar_top.func.sdc $(TILE)/xbar_tile_SS.lib $(TILE)/xbar_tile_FF.lib $(TOOLS)

.PHONY: cts-top route-top final-top gds-top

cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

# The tile's final views are named as prerequisites too, so that a parallel
# make builds them before it hashes them.
$(TOP)/4_cts.hash: $(TOP)/3_place.odb $(TILE)/xbar_tile_SS.lib $(TILE)/xbar_tile_FF.lib FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/clock.tcl $(TOP_BACK_END)

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(call run_stage,xbar_top,$(TOP_OPENROAD) flow/xbar_top/clock.tcl,4_cts)

$(TOP)/5_global.hash: $(TOP)/4_cts.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/route.tcl $(TOP_BACK_END)

$(TOP)/5_global.odb: $(TOP)/5_global.hash
	$(call run_stage,xbar_top,$(TOP_OPENROAD) flow/xbar_top/route.tcl,5_global)

$(TOP)/5_route.hash: $(TOP)/5_global.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/detail.tcl $(TOP_BACK_END)

$(TOP)/5_route.odb $(TOP)/5_route.spef &: $(TOP)/5_route.hash
	$(call run_stage,xbar_top,$(TOP_OPENROAD) flow/xbar_top/detail.tcl,5_route)

$(TOP)/5_eco.hash: $(TOP)/5_route.odb $(TOP)/5_route.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/eco.tcl $(TOP_BACK_END)

$(TOP)/5_eco.odb $(TOP)/5_eco.spef &: $(TOP)/5_eco.hash
	$(call run_stage,xbar_top,$(TOP_OPENROAD) flow/xbar_top/eco.tcl,5_eco)

$(TOP)/6_final.hash: $(TOP)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_BACK_END)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc &: $(TOP)/6_final.hash
	$(call run_stage,xbar_top,$(TOP_OPENROAD) flow/xbar_top/final.tcl,6_final)

# The tile is streamed in from its own GDS, in place of its abstract.
TOP_LEFS := $(TILE_LEFS) $(TILE)/xbar_tile.lef
TOP_GDS := $(TILE)/6_final.gds

# GDS stream of a top: label, folder, the tile's GDS and, unless the base
# tile's, the LEFs
# The top is streamed with the kit's cells alone, which leaves its tile cell
# empty, and gds_tile.py then fills that cell from the tile's GDS. Read after
# the kit's files, the tile's GDS would add its own copy of each kit cell and
# via that it uses to the cell of that name, which would then hold every
# shape twice.
define stream_top_gds
	@echo "$(1): 6_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(2)/6_final.lyt --reference-dir $(2) --lef-files $(or $(4),$(TOP_LEFS))
	@GDS_ALLOW_EMPTY='xbar_tile$$' klayout -zz -rd design_name=xbar_top -rd in_def=$(2)/6_final.def \
		-rd in_files="$(TILE_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(2)/6_final.lyt \
		-rd out_file=$(2)/6_final.kit.gds -r $(FLOW_HOME)/util/def2stream.py > $(2)/6_gds.log 2>&1 \
		|| { tail -25 $(2)/6_gds.log; echo "$(1): 6_final.gds failed, see $(2)/6_gds.log"; exit 1; }
	@$(PYTHON_EXE) scripts/gds_tile.py $(2)/6_final.kit.gds $(3) $(2)/6_final.tmp.gds >> $(2)/6_gds.log 2>&1 \
		|| { tail -25 $(2)/6_gds.log; echo "$(1): 6_final.gds failed, see $(2)/6_gds.log"; exit 1; }
	@rm $(2)/6_final.kit.gds
	@mv $(2)/6_final.tmp.gds $(2)/6_final.gds
endef

$(TOP)/gds.hash: $(TOP)/6_final.def $(TILE)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(TOP)/6_final.gds: $(TOP)/gds.hash
	$(call stream_top_gds,xbar_top,$(TOP),$(TOP_GDS))

# ECO of the top on its routed database
# The patched RTL, model and testbench are a copy under build/eco. The ECO's
# stages run in their own folder from the base's final database, and the
# base's scripts repair and finish it.
ECO_SOURCE := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP := build/xbar_top_eco
ECO_OPENROAD := $(TOP_OPENROAD)

.PHONY: eco-source synth-eco patch-eco final-eco gds-eco

eco-source: $(ECO_SOURCE)/rtl/files.f
synth-eco: $(ECO_TOP)/1_synth.v
patch-eco: $(ECO_TOP)/5_patch.odb
final-eco: $(ECO_TOP)/6_final.odb
gds-eco: $(ECO_TOP)/6_final.gds

# stage runner of the ECO: tool command, log
define run_eco_stage
	@echo "xbar_top_eco: $(2)"
	@BLOCK=xbar_top BUILD_DIR=$(ECO_TOP) $(1) > $(ECO_TOP)/$(2).log 2>&1 \
		|| { tail -25 $(ECO_TOP)/$(2).log; echo "xbar_top_eco: $(2) failed, see $(ECO_TOP)/$(2).log"; exit 1; }
endef

$(ECO_SOURCE)/source.hash: FORCE
	@mkdir -p $(ECO_SOURCE)
	@scripts/stage_hash.sh $@ @$(RTL_LIST) model/xbar_model.sv tb/xbar_tb.sv $(ECO_PATCHES) scripts/eco_source.sh

$(ECO_SOURCE)/rtl/files.f: $(ECO_SOURCE)/source.hash
	@echo "xbar_top_eco: patched sources"
	@scripts/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES)

$(ECO_TOP)/1_synth.hash: $(ECO_SOURCE)/rtl/files.f FORCE
	@mkdir -p $(ECO_TOP)
	@scripts/stage_hash.sh $@ @$(ECO_SOURCE)/rtl/files.f flow/lib/synth.tcl flow/lib/platform.tcl flow/xbar_top/setup.tcl \
		$(TOOLS)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.hash
	$(call run_eco_stage,RTL_LIST=$(ECO_SOURCE)/rtl/files.f $(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(ECO_TOP)/patch.hash: $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v $(TOP)/6_final.v FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) scripts/eco_patch.py checks/netlist.py checks/cell_models.py $(TOOLS)

$(ECO_TOP)/patch.json: $(ECO_TOP)/patch.hash
	$(call run_eco_stage,scripts/eco_patch.py $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v $(TOP)/6_final.v $@.tmp --prefix counter_clear \
		&& mv $@.tmp $@,patch)

$(ECO_TOP)/5_patch.hash: $(ECO_TOP)/patch.json $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/functional_eco.tcl flow/lib/eco_route.tcl \
		$(TOP_BACK_END)

$(ECO_TOP)/5_patch.odb $(ECO_TOP)/5_patch.spef &: $(ECO_TOP)/5_patch.hash
	$(call run_eco_stage,BASE_DIR=$(TOP) $(ECO_OPENROAD) flow/xbar_top/functional_eco.tcl,5_patch)

$(ECO_TOP)/5_eco.hash: $(ECO_TOP)/5_patch.odb $(ECO_TOP)/5_patch.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/eco.tcl $(TOP_BACK_END)

# With nothing to repair the stage copies the SPEF with its old date, which
# would make it run again at every call of make.
$(ECO_TOP)/5_eco.odb $(ECO_TOP)/5_eco.spef &: $(ECO_TOP)/5_eco.hash
	$(call run_eco_stage,ECO_FROM=5_patch ECO_TO=5_eco $(ECO_OPENROAD) flow/xbar_top/eco.tcl,5_eco)
	@touch $(ECO_TOP)/5_eco.odb $(ECO_TOP)/5_eco.spef

$(ECO_TOP)/6_final.hash: $(ECO_TOP)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_BACK_END)

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.sdc &: \
		$(ECO_TOP)/6_final.hash
	$(call run_eco_stage,$(ECO_OPENROAD) flow/xbar_top/final.tcl,6_final)

$(ECO_TOP)/gds.hash: $(ECO_TOP)/6_final.def $(TILE)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/gds.hash
	$(call stream_top_gds,xbar_top_eco,$(ECO_TOP),$(TOP_GDS))

# function of the metal ECO of release 1.4 on the top
# The patches in eco/metal are applied after those of release 1.2 to a copy
# under build/metal, and every fault patch of the ECO must fail its bench.
METAL_SOURCE := build/metal
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_FAULTS := $(sort $(wildcard tests/cases/metal_*.patch))

.PHONY: metal-source metal-bench metal-faults

metal-source: $(METAL_SOURCE)/rtl/files.f

$(METAL_SOURCE)/source.hash: FORCE
	@mkdir -p $(METAL_SOURCE)
	@scripts/stage_hash.sh $@ @$(RTL_LIST) model/xbar_model.sv tb/xbar_tb.sv $(ECO_PATCHES) $(METAL_PATCHES) \
		scripts/eco_source.sh scripts/metal_source.sh

$(METAL_SOURCE)/rtl/files.f: $(METAL_SOURCE)/source.hash
	@echo "xbar_top metal: patched sources"
	@scripts/metal_source.sh $(METAL_SOURCE)

metal-bench: $(METAL_SOURCE)/rtl/files.f
	scripts/metal_bench.sh $(METAL_SOURCE)

# A bench that cannot be built or run exits with 2, which stops the loop.
metal-faults: $(METAL_SOURCE)/rtl/files.f
	@for fault in $(METAL_FAULTS); do \
		status=0; \
		scripts/metal_bench.sh $(METAL_SOURCE) $$fault > $(METAL_SOURCE)/fault.log 2>&1 || status=$$?; \
		case $$status in \
			0) echo "$$fault: passed, but it must fail"; exit 1 ;; \
			1) echo "$$fault: fails as it must"; grep "^FAIL" $(METAL_SOURCE)/fault.log ;; \
			*) cat $(METAL_SOURCE)/fault.log; exit 1 ;; \
		esac; \
	done

# function of the reset repair of release 1.6.1 on the top
# The patches in eco/reset are applied after those of releases 1.2 and 1.4
# to a copy under build/reset. Every fault patch of the repair, and the
# faults of release 1.4 written against that copy, must fail its bench.
RESET_SOURCE := build/reset
RESET_PATCHES := $(sort $(wildcard eco/reset/*.patch))
RESET_FAULTS := $(sort $(wildcard tests/cases/reset_drain_*.patch tests/cases/reset_metal_*.patch))
RESET_BENCH := scripts/metal_bench.sh --design designs/xbar_top_reset.json

.PHONY: reset-source reset-bench reset-faults check-reset-bank check-reset-bank-cases

reset-source: $(RESET_SOURCE)/rtl/files.f

$(RESET_SOURCE)/source.hash: FORCE
	@mkdir -p $(RESET_SOURCE)
	@scripts/stage_hash.sh $@ @$(RTL_LIST) model/xbar_model.sv tb/xbar_tb.sv $(ECO_PATCHES) $(METAL_PATCHES) \
		$(RESET_PATCHES) scripts/eco_source.sh scripts/reset_source.sh

$(RESET_SOURCE)/rtl/files.f: $(RESET_SOURCE)/source.hash
	@echo "xbar_top reset: patched sources"
	@scripts/reset_source.sh $(RESET_SOURCE)

reset-bench: $(RESET_SOURCE)/rtl/files.f
	$(RESET_BENCH) $(RESET_SOURCE)

# A bench that cannot be built or run exits with 2, which stops the loop.
reset-faults: $(RESET_SOURCE)/rtl/files.f
	@for fault in $(RESET_FAULTS); do \
		status=0; \
		$(RESET_BENCH) $(RESET_SOURCE) $$fault > $(RESET_SOURCE)/fault.log 2>&1 || status=$$?; \
		case $$status in \
			0) echo "$$fault: passed, but it must fail"; exit 1 ;; \
			1) echo "$$fault: fails as it must"; grep "^FAIL" $(RESET_SOURCE)/fault.log ;; \
			*) cat $(RESET_SOURCE)/fault.log; exit 1 ;; \
		esac; \
	done

# reset simulation of the repaired RTL, which leaves the bank outputs
# unknown after power-up until A + 7
check-reset-bank: $(RESET_SOURCE)/rtl/files.f
	checks/reset_sim/run.sh --files $< --early-ready --bank-drain --out $(RESET_SOURCE)/reset_sim

# Each fault leaves one bank output unknown at A + 7 and must fail the rule
# of release 1.6.1.
RESET_BANK_CASES := reset_drain_address_kept:bank_addr reset_drain_enable_kept:bank_we
# A stage_phase without reset leaves the bank outputs unknown at A + 7 in
# gates only, because the RTL's multiplexers pass equal inputs under an
# unknown select. That case is synthesized and simulated with the tile's
# synthesized netlist.
RESET_PHASE_CASE := $(RESET_SOURCE)/reset_cases/reset_phase_kept

check-reset-bank-cases: $(RESET_SOURCE)/rtl/files.f
	@for item in $(RESET_BANK_CASES); do \
		name=$${item%%:*}; \
		output=$${item#*:}; \
		copy=$(RESET_SOURCE)/reset_cases/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r $(RESET_SOURCE)/rtl $$copy/; \
		patch --quiet --no-backup-if-mismatch -p3 -d $$copy < tests/cases/$$name.patch || exit 1; \
		sed -i "s#^$(RESET_SOURCE)/#$$copy/#" $$copy/rtl/files.f; \
		if checks/reset_sim/run.sh --files $$copy/rtl/files.f --early-ready --bank-drain --out $$copy/sim \
				> $$copy/sim.log 2>&1; then \
			echo "bank_drain: passed with $$name, but it must fail"; exit 1; \
		fi; \
		grep -qE "^unknown: $$output: unknown, first at edge A\+7," $$copy/sim.log \
			|| { tail -5 $$copy/sim.log; echo "bank_drain: $$name failed for another reason"; exit 1; }; \
		echo "bank_drain: $$name fails as it must"; grep -h "^unknown: $$output:" $$copy/sim.log; \
	done
	@copy=$(RESET_PHASE_CASE); \
	rm -rf $$copy; \
	mkdir -p $$copy/synth; \
	cp -r $(RESET_SOURCE)/rtl $$copy/; \
	patch --quiet --no-backup-if-mismatch -p3 -d $$copy < tests/cases/reset_phase_kept.patch || exit 1; \
	sed -i "s#^$(RESET_SOURCE)/#$$copy/#" $$copy/rtl/files.f; \
	BLOCK=xbar_top BUILD_DIR=$$copy/synth RTL_LIST=$$copy/rtl/files.f $(YOSYS) -c flow/lib/synth.tcl > $$copy/synth.log 2>&1 \
		|| { tail -5 $$copy/synth.log; echo "bank_drain: synthesis with reset_phase_kept failed"; exit 1; }; \
	if checks/reset_sim/run.sh --early-ready --bank-drain --out $$copy/sim $$copy/synth/1_synth.v $(TILE)/1_synth.v \
			> $$copy/sim.log 2>&1; then \
		echo "bank_drain: passed with reset_phase_kept, but it must fail"; exit 1; \
	fi; \
	grep -qE "^unknown: bank_we: unknown, first at edge A\+7," $$copy/sim.log \
		|| { tail -5 $$copy/sim.log; echo "bank_drain: reset_phase_kept failed for another reason"; exit 1; }; \
	echo "bank_drain: reset_phase_kept fails as it must"; grep -hE "^unknown: bank_(we|addr):" $$copy/sim.log

# spare cells on the released databases of both levels
# Each level's stages run in a folder of their own from its released final
# database. The top's stages read the spare tile's timing views.
TILE_SPARE := build/xbar_tile_spare
TOP_SPARE := build/xbar_top_spare
SPARE_SCRIPTS := flow/lib/spare_cells.tcl flow/lib/spare_sites.tcl flow/lib/spare_route.tcl flow/lib/spare_check.tcl \
	flow/lib/eco_route.tcl

.PHONY: final-tile-spare views-tile-spare gds-tile-spare final-top-spare gds-top-spare

final-tile-spare: $(TILE_SPARE)/6_final.odb
views-tile-spare: $(TILE_SPARE)/xbar_tile_SS.lib
gds-tile-spare: $(TILE_SPARE)/6_final.gds
final-top-spare: $(TOP_SPARE)/6_final.odb
gds-top-spare: $(TOP_SPARE)/6_final.gds

# stage runner of a spare level: BLOCK, folder, tool command, log
define run_spare_stage
	@echo "$(2): $(4)"
	@mkdir -p $(2)
	@BLOCK=$(1) BUILD_DIR=$(2) $(3) > $(2)/$(4).log 2>&1 \
		|| { tail -25 $(2)/$(4).log; echo "$(2): $(4) failed, see $(2)/$(4).log"; exit 1; }
endef

$(TILE_SPARE)/5_spare.hash: $(TILE)/6_final.odb $(TILE)/6_final.spef FORCE
	@mkdir -p $(TILE_SPARE)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(SPARE_SCRIPTS) flow/xbar_tile/spares.tcl $(TILE_BACK_END) $(TILE_LEFS)

$(TILE_SPARE)/5_spare.odb $(TILE_SPARE)/5_spare.spef &: $(TILE_SPARE)/5_spare.hash
	$(call run_spare_stage,xbar_tile,$(TILE_SPARE),BASE_DIR=$(TILE) SPARE_LEFS="$(TILE_LEFS)" $(TILE_OPENROAD) flow/lib/spare_cells.tcl,5_spare)

# The tile's repair stage routes every signal wire again, which would undo
# a change in the tie nets alone. The spare stage stops on any timing miss
# instead, and its database goes on to the final stage as it is.
$(TILE_SPARE)/5_route.odb: $(TILE_SPARE)/5_spare.odb
	cp $< $@

$(TILE_SPARE)/6_final.hash: $(TILE_SPARE)/5_route.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/final.tcl $(TILE_BACK_END)

$(TILE_SPARE)/6_final.odb $(TILE_SPARE)/6_final.def $(TILE_SPARE)/6_final.v $(TILE_SPARE)/6_final.spef \
		$(TILE_SPARE)/6_final.sdc &: $(TILE_SPARE)/6_final.hash
	$(call run_spare_stage,xbar_tile,$(TILE_SPARE),$(TILE_OPENROAD) flow/lib/final.tcl,6_final)

$(TILE_SPARE)/views.hash: $(TILE_SPARE)/6_final.odb $(TILE_SPARE)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_BACK_END)

$(TILE_SPARE)/xbar_tile_final.lef.txt $(TILE_SPARE)/xbar_tile_SS.lib $(TILE_SPARE)/xbar_tile_TT.lib \
		$(TILE_SPARE)/xbar_tile_FF.lib &: $(TILE_SPARE)/views.hash
	$(call run_spare_stage,xbar_tile,$(TILE_SPARE),VIEW_STAGE=final VIEW_CORNER=SS $(TILE_OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_spare_stage,xbar_tile,$(TILE_SPARE),VIEW_STAGE=final VIEW_CORNER=TT $(TILE_OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_spare_stage,xbar_tile,$(TILE_SPARE),VIEW_STAGE=final VIEW_CORNER=FF $(TILE_OPENROAD) flow/lib/views.tcl,views_FF)

$(TILE_SPARE)/gds.hash: $(TILE_SPARE)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt $(TOOLS) "=$(shell klayout -v)"

$(TILE_SPARE)/6_final.gds: $(TILE_SPARE)/gds.hash
	$(call stream_gds,xbar_tile_spare,$(TILE_SPARE),xbar_tile,$(TILE_LEFS),$(TILE_GDS))

# The spare tile keeps the base tile's pins and outline, so the top keeps
# its abstract.
TOP_SPARE_OPENROAD := TILE_VIEWS=$(TILE_SPARE) $(TOP_OPENROAD)
TOP_SPARE_BACK_END := $(filter-out $(TILE)/%.lib,$(TOP_BACK_END)) $(TILE_SPARE)/xbar_tile_SS.lib $(TILE_SPARE)/xbar_tile_FF.lib

$(TOP_SPARE)/5_spare.hash: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(TILE_SPARE)/xbar_tile_SS.lib \
		$(TILE_SPARE)/xbar_tile_FF.lib FORCE
	@mkdir -p $(TOP_SPARE)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(SPARE_SCRIPTS) flow/xbar_top/spares.tcl $(TOP_SPARE_BACK_END) $(TOP_LEFS)

$(TOP_SPARE)/5_spare.odb $(TOP_SPARE)/5_spare.spef &: $(TOP_SPARE)/5_spare.hash
	$(call run_spare_stage,xbar_top,$(TOP_SPARE),BASE_DIR=$(ECO_TOP) SPARE_LEFS="$(TOP_LEFS)" $(TOP_SPARE_OPENROAD) flow/lib/spare_cells.tcl,5_spare)

$(TOP_SPARE)/5_eco.hash: $(TOP_SPARE)/5_spare.odb $(TOP_SPARE)/5_spare.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/eco.tcl $(TOP_SPARE_BACK_END)

# With nothing to repair the stage copies the SPEF with its old date.
$(TOP_SPARE)/5_eco.odb $(TOP_SPARE)/5_eco.spef &: $(TOP_SPARE)/5_eco.hash
	$(call run_spare_stage,xbar_top,$(TOP_SPARE),ECO_FROM=5_spare ECO_TO=5_eco $(TOP_SPARE_OPENROAD) flow/xbar_top/eco.tcl,5_eco)
	@touch $(TOP_SPARE)/5_eco.odb $(TOP_SPARE)/5_eco.spef

$(TOP_SPARE)/6_final.hash: $(TOP_SPARE)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_SPARE_BACK_END)

$(TOP_SPARE)/6_final.odb $(TOP_SPARE)/6_final.def $(TOP_SPARE)/6_final.v $(TOP_SPARE)/6_final.spef \
		$(TOP_SPARE)/6_final.sdc &: $(TOP_SPARE)/6_final.hash
	$(call run_spare_stage,xbar_top,$(TOP_SPARE),$(TOP_SPARE_OPENROAD) flow/xbar_top/final.tcl,6_final)

TOP_SPARE_GDS := $(TILE_SPARE)/6_final.gds

$(TOP_SPARE)/gds.hash: $(TOP_SPARE)/6_final.def $(TILE_SPARE)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(TOP_SPARE)/6_final.gds: $(TOP_SPARE)/gds.hash
	$(call stream_top_gds,xbar_top_spare,$(TOP_SPARE),$(TOP_SPARE_GDS))

# metal change of release 1.4 on the spare top
# The patched sources of build/metal are synthesized, the patch is found on
# the spare top's final netlist and mapped onto its spares, and the stage
# rewires and routes it in metal alone. An identification read needs index
# 0, which uniform random values give in one pattern of 256, so the search
# holds the index bits of the request register mostly at 0.
METAL_TOP := build/xbar_top_metal
METAL_BIAS := u_config.request[23:16]=0:0.92

.PHONY: synth-metal patch-metal final-metal gds-metal check-metal-patch-cases

synth-metal: $(METAL_TOP)/1_synth.v
patch-metal: $(METAL_TOP)/patch.json
final-metal: $(METAL_TOP)/6_final.odb
gds-metal: $(METAL_TOP)/6_final.gds

$(METAL_TOP)/1_synth.hash: $(METAL_SOURCE)/rtl/files.f FORCE
	@mkdir -p $(METAL_TOP)
	@scripts/stage_hash.sh $@ @$(METAL_SOURCE)/rtl/files.f flow/lib/synth.tcl flow/lib/platform.tcl \
		flow/xbar_top/setup.tcl $(TOOLS)

$(METAL_TOP)/1_synth.v: $(METAL_TOP)/1_synth.hash
	$(call run_spare_stage,xbar_top,$(METAL_TOP),RTL_LIST=$(METAL_SOURCE)/rtl/files.f $(YOSYS) -c flow/lib/synth.tcl,1_synth)

# slack and arrival of every pin of the spare top, for the choice of the
# pins where the spares join
$(METAL_TOP)/metal_timing.hash: $(TOP_SPARE)/6_final.odb $(TOP_SPARE)/6_final.spef $(TILE_SPARE)/xbar_tile_SS.lib \
		$(TILE_SPARE)/xbar_tile_FF.lib FORCE
	@mkdir -p $(METAL_TOP)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/metal_timing.tcl flow/xbar_top/spares.tcl \
		$(TOP_SPARE_BACK_END)

$(METAL_TOP)/metal_timing.txt: $(METAL_TOP)/metal_timing.hash
	$(call run_spare_stage,xbar_top,$(METAL_TOP),BASE_DIR=$(TOP_SPARE) $(TOP_SPARE_OPENROAD) flow/xbar_top/metal_timing.tcl,metal_timing)

$(METAL_TOP)/patch.hash: $(ECO_TOP)/1_synth.v $(METAL_TOP)/1_synth.v $(TOP_SPARE)/6_final.v $(TOP_SPARE)/6_final.def \
		$(METAL_TOP)/metal_timing.txt FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) scripts/metal_patch.py scripts/eco_patch.py scripts/nearest_spare.py \
		scripts/spare_def.py checks/netlist.py checks/cell_models.py $(TOOLS) "=$(METAL_BIAS)"

$(METAL_TOP)/patch.json: $(METAL_TOP)/patch.hash
	$(call run_spare_stage,xbar_top,$(METAL_TOP),scripts/metal_patch.py $(ECO_TOP)/1_synth.v $(METAL_TOP)/1_synth.v \
		$(TOP_SPARE)/6_final.v $(TOP_SPARE)/6_final.def $(METAL_TOP)/metal_timing.txt $@.tmp --bias '$(METAL_BIAS)',patch)
	@mv $@.tmp $@

$(METAL_TOP)/5_metal.hash: $(METAL_TOP)/patch.json $(TOP_SPARE)/6_final.odb $(TOP_SPARE)/6_final.spef \
		$(TILE_SPARE)/xbar_tile_SS.lib $(TILE_SPARE)/xbar_tile_FF.lib FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/metal.tcl flow/lib/metal_route.tcl $(SPARE_SCRIPTS) \
		flow/xbar_top/spares.tcl $(TOP_SPARE_BACK_END) $(TOP_LEFS)

$(METAL_TOP)/5_metal.odb $(METAL_TOP)/5_metal.spef &: $(METAL_TOP)/5_metal.hash
	$(call run_spare_stage,xbar_top,$(METAL_TOP),BASE_DIR=$(TOP_SPARE) METAL_PATCH=$(METAL_TOP)/patch.json \
		METAL_LEFS="$(TOP_LEFS)" SPARE_LEFS="$(TOP_LEFS)" $(TOP_SPARE_OPENROAD) flow/xbar_top/metal.tcl,5_metal)

# No repair step runs on a metal change, so the stage's database goes on to
# the final stage as it is.
$(METAL_TOP)/5_eco.odb: $(METAL_TOP)/5_metal.odb
	cp $< $@

$(METAL_TOP)/6_final.hash: $(METAL_TOP)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_SPARE_BACK_END)

$(METAL_TOP)/6_final.odb $(METAL_TOP)/6_final.def $(METAL_TOP)/6_final.v $(METAL_TOP)/6_final.spef \
		$(METAL_TOP)/6_final.sdc &: $(METAL_TOP)/6_final.hash
	$(call run_spare_stage,xbar_top,$(METAL_TOP),$(TOP_SPARE_OPENROAD) flow/xbar_top/final.tcl,6_final)

$(METAL_TOP)/gds.hash: $(METAL_TOP)/6_final.def $(TILE_SPARE)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(METAL_TOP)/6_final.gds: $(METAL_TOP)/gds.hash
	$(call stream_top_gds,xbar_top_metal,$(METAL_TOP),$(TOP_SPARE_GDS))

# Without the bias few random patterns read the identification register, so
# the search proposes forms for bit 4 that the proof rejects, and it must
# stop with none taken.
check-metal-patch-cases: $(ECO_TOP)/1_synth.v $(METAL_TOP)/1_synth.v $(TOP_SPARE)/6_final.v $(TOP_SPARE)/6_final.def \
		$(METAL_TOP)/metal_timing.txt
	@mkdir -p $(METAL_TOP)/cases
	@if scripts/metal_patch.py $(ECO_TOP)/1_synth.v $(METAL_TOP)/1_synth.v $(TOP_SPARE)/6_final.v $(TOP_SPARE)/6_final.def \
			$(METAL_TOP)/metal_timing.txt $(METAL_TOP)/cases/no_bias.json > $(METAL_TOP)/cases/no_bias.log 2>&1; then \
		echo "no_bias: passed, but it must fail"; exit 1; \
	fi
	@grep -qF "u_config.cfg_out_data[4]: none of 12 proposed forms was proved" $(METAL_TOP)/cases/no_bias.log \
		|| { tail -3 $(METAL_TOP)/cases/no_bias.log; echo "no_bias: failed for another reason"; exit 1; }
	@echo "no_bias: fails as it must"; grep -h "^error" $(METAL_TOP)/cases/no_bias.log

# layers of the metal change
# The GDS of the spare top and of the change may differ only in metal and
# via layers, and the report lists the masks that a re-spin of the change
# needs. The spare stage placed cells, so its GDS against the ECO's must
# fail the same check.
METAL_MASKS := M1,M2,M3,M4,M5,M6,M7,M8,M9,V1,V2,V3,V4,V5,V6,V7,V8,V9
GDS_CASES := build/checks/gds_cases

.PHONY: check-gds-layers check-gds-layers-cases

check-gds-layers: $(TOP_SPARE)/6_final.gds $(METAL_TOP)/6_final.gds
	@mkdir -p $(METAL_TOP)/reports
	$(PYTHON_EXE) scripts/gds_layers.py $(TOP_SPARE)/6_final.gds $(METAL_TOP)/6_final.gds --top xbar_top \
		--allow $(METAL_MASKS) --report $(METAL_TOP)/reports/gds_layers.txt

check-gds-layers-cases: $(ECO_TOP)/6_final.gds $(TOP_SPARE)/6_final.gds
	@mkdir -p $(GDS_CASES)
	@if $(PYTHON_EXE) scripts/gds_layers.py $(ECO_TOP)/6_final.gds $(TOP_SPARE)/6_final.gds --top xbar_top \
			--allow $(METAL_MASKS) > $(GDS_CASES)/spare_cells.log 2>&1; then \
		echo "spare_cells: passed, but it must fail"; exit 1; \
	fi
	@grep -qF "not allowed: well well.PIN fin P_SUB.PIN GATE" $(GDS_CASES)/spare_cells.log \
		|| { tail -3 $(GDS_CASES)/spare_cells.log; echo "spare_cells: failed for another reason"; exit 1; }
	@echo "spare_cells: fails as it must"; tail -2 $(GDS_CASES)/spare_cells.log

# cells of the final top's GDS against the kit
# Every cell of the kit must hold the kit's shapes, each as often as the kit
# does, and no other cell may hold its content more than once. Release 1.4's
# top, streamed again the way it was, with the tile's GDS read after the
# kit's, must fail.
GDS_CELLS_TOP ?= build/xbar_top_reset
GDS_CELLS_CASE := $(GDS_CASES)/tile_twice

.PHONY: check-gds-cells check-gds-cells-cases

check-gds-cells: $(GDS_CELLS_TOP)/6_final.gds
	$(PYTHON_EXE) scripts/gds_cells.py $< $(TILE_GDS)

check-gds-cells-cases: $(METAL_TOP)/6_final.def $(TILE_SPARE)/6_final.gds
	@mkdir -p $(GDS_CELLS_CASE)
	@ln -sf $(abspath $(METAL_TOP)/6_final.def) $(GDS_CELLS_CASE)/6_final.def
	$(call stream_gds,tile_twice,$(GDS_CELLS_CASE),xbar_top,$(TOP_LEFS),$(TILE_GDS) $(TOP_SPARE_GDS))
	@if $(PYTHON_EXE) scripts/gds_cells.py $(GDS_CELLS_CASE)/6_final.gds $(TILE_GDS) > $(GDS_CASES)/tile_twice.log 2>&1; then \
		echo "tile_twice: passed, but it must fail"; exit 1; \
	fi
	@grep -qF "holds the kit's shapes 2 times" $(GDS_CASES)/tile_twice.log \
		|| { tail -3 $(GDS_CASES)/tile_twice.log; echo "tile_twice: failed for another reason"; exit 1; }
	@echo "tile_twice: fails as it must"; tail -2 $(GDS_CASES)/tile_twice.log

# power recovery of release 1.5 on both levels
# Each level's changes are chosen on its released final database, in mode
# func and then again in mode shift, against its own timing and against
# flat timing of release 1.4, whose slack at each pin gives the change its
# real clock arrivals. The top's changes are chosen with the new tile, from
# flat timing of the top of release 1.4 with the new tile.
POWER_DECIDE := flow/lib/power_changes.tcl flow/lib/power_decide.tcl
POWER_ECO := flow/lib/power_changes.tcl flow/lib/power_eco.tcl flow/lib/power_route.tcl flow/lib/spare_sites.tcl \
	flow/lib/spare_check.tcl
FLAT_PINS := scripts/flat_pin_slacks.sh checks/flat_timing/flat_timing.tcl flow/lib/platform.tcl \
	constraints/xbar_top.func.sdc constraints/xbar_top.shift.sdc

.PHONY: final-tile-power views-tile-power gds-tile-power final-top-power gds-top-power

final-tile-power: $(TILE_POWER)/6_final.odb
views-tile-power: $(TILE_POWER)/xbar_tile_SS.lib
gds-tile-power: $(TILE_POWER)/6_final.gds
final-top-power: $(TOP_POWER)/6_final.odb
gds-top-power: $(TOP_POWER)/6_final.gds

# flat slacks of release 1.4
$(TILE_POWER)/flat.hash: $(METAL_TOP)/6_final.v $(TILE_SPARE)/6_final.v $(METAL_TOP)/6_final.spef \
		$(TILE_SPARE)/6_final.spef FORCE
	@mkdir -p $(TILE_POWER)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(FLAT_PINS) "=$(shell sta -version)"

$(TILE_POWER)/flat/SS_func.pins: $(TILE_POWER)/flat.hash
	@echo "$(TILE_POWER): flat pin slacks"
	@scripts/flat_pin_slacks.sh $(TILE_POWER)/flat $(METAL_TOP)/6_final.v $(TILE_SPARE)/6_final.v \
		$(METAL_TOP)/6_final.spef $(TILE_SPARE)/6_final.spef

$(TILE_POWER)/changes.hash: $(TILE_SPARE)/6_final.odb $(TILE_SPARE)/6_final.spef $(TILE_POWER)/flat/SS_func.pins FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TILE_POWER)/flat/*.pins $(POWER_DECIDE) flow/xbar_tile/power.tcl \
		$(TILE_BACK_END)

$(TILE_POWER)/changes.txt: $(TILE_POWER)/changes.hash
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),BASE_DIR=$(TILE_SPARE) POWER_MODE=func POWER_FLAT=$(TILE_POWER)/flat \
		POWER_OUTPUT=$(TILE_POWER)/changes_func.txt $(TILE_OPENROAD) flow/lib/power_decide.tcl,5_power_func)
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),BASE_DIR=$(TILE_SPARE) POWER_MODE=shift POWER_FLAT=$(TILE_POWER)/flat \
		POWER_CHANGES=$(TILE_POWER)/changes_func.txt POWER_OUTPUT=$@ $(TILE_OPENROAD) flow/lib/power_decide.tcl,5_power_shift)

$(TILE_POWER)/5_power.hash: $(TILE_POWER)/changes.txt $(TILE_SPARE)/6_final.odb $(TILE_SPARE)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(POWER_ECO) flow/xbar_tile/power.tcl $(TILE_BACK_END) $(TILE_LEFS)

$(TILE_POWER)/5_power.odb $(TILE_POWER)/5_power.spef &: $(TILE_POWER)/5_power.hash
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),BASE_DIR=$(TILE_SPARE) POWER_CHANGES=$(TILE_POWER)/changes.txt \
		POWER_LEFS="$(TILE_LEFS)" SPARE_LEFS="$(TILE_LEFS)" $(TILE_OPENROAD) flow/lib/power_eco.tcl,5_power)

# No repair step follows, so the stage's database goes on to the final stage.
$(TILE_POWER)/5_route.odb: $(TILE_POWER)/5_power.odb
	cp $< $@

$(TILE_POWER)/6_final.hash: $(TILE_POWER)/5_route.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/final.tcl $(TILE_BACK_END)

$(TILE_POWER)/6_final.odb $(TILE_POWER)/6_final.def $(TILE_POWER)/6_final.v $(TILE_POWER)/6_final.spef \
		$(TILE_POWER)/6_final.sdc &: $(TILE_POWER)/6_final.hash
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),$(TILE_OPENROAD) flow/lib/final.tcl,6_final)

$(TILE_POWER)/views.hash: $(TILE_POWER)/6_final.odb $(TILE_POWER)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_BACK_END)

$(TILE_POWER)/xbar_tile_final.lef.txt $(TILE_POWER)/xbar_tile_SS.lib $(TILE_POWER)/xbar_tile_TT.lib \
		$(TILE_POWER)/xbar_tile_FF.lib &: $(TILE_POWER)/views.hash
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),VIEW_STAGE=final VIEW_CORNER=SS $(TILE_OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),VIEW_STAGE=final VIEW_CORNER=TT $(TILE_OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_spare_stage,xbar_tile,$(TILE_POWER),VIEW_STAGE=final VIEW_CORNER=FF $(TILE_OPENROAD) flow/lib/views.tcl,views_FF)

$(TILE_POWER)/gds.hash: $(TILE_POWER)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt $(TOOLS) "=$(shell klayout -v)"

$(TILE_POWER)/6_final.gds: $(TILE_POWER)/gds.hash
	$(call stream_gds,xbar_tile_power,$(TILE_POWER),xbar_tile,$(TILE_LEFS),$(TILE_GDS))

# The top reads the new tile's views, and keeps the tile's abstract, whose
# pins and outline the recovery leaves.
TOP_POWER_OPENROAD := TILE_VIEWS=$(TILE_POWER) $(TOP_OPENROAD)
TOP_POWER_BACK_END := $(filter-out $(TILE)/%.lib,$(TOP_BACK_END)) $(TILE_POWER)/xbar_tile_SS.lib $(TILE_POWER)/xbar_tile_FF.lib

$(TOP_POWER)/flat.hash: $(METAL_TOP)/6_final.v $(TILE_POWER)/6_final.v $(METAL_TOP)/6_final.spef \
		$(TILE_POWER)/6_final.spef FORCE
	@mkdir -p $(TOP_POWER)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(FLAT_PINS) "=$(shell sta -version)"

$(TOP_POWER)/flat/SS_func.pins: $(TOP_POWER)/flat.hash
	@echo "$(TOP_POWER): flat pin slacks"
	@scripts/flat_pin_slacks.sh $(TOP_POWER)/flat $(METAL_TOP)/6_final.v $(TILE_POWER)/6_final.v \
		$(METAL_TOP)/6_final.spef $(TILE_POWER)/6_final.spef

$(TOP_POWER)/changes.hash: $(METAL_TOP)/6_final.odb $(METAL_TOP)/6_final.spef $(TOP_POWER)/flat/SS_func.pins \
		$(TILE_POWER)/xbar_tile_SS.lib $(TILE_POWER)/xbar_tile_FF.lib FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_POWER)/flat/*.pins $(POWER_DECIDE) flow/xbar_top/power.tcl \
		$(TOP_POWER_BACK_END)

$(TOP_POWER)/changes.txt: $(TOP_POWER)/changes.hash
	$(call run_spare_stage,xbar_top,$(TOP_POWER),BASE_DIR=$(METAL_TOP) POWER_MODE=func POWER_FLAT=$(TOP_POWER)/flat \
		POWER_OUTPUT=$(TOP_POWER)/changes_func.txt $(TOP_POWER_OPENROAD) flow/lib/power_decide.tcl,5_power_func)
	$(call run_spare_stage,xbar_top,$(TOP_POWER),BASE_DIR=$(METAL_TOP) POWER_MODE=shift POWER_FLAT=$(TOP_POWER)/flat \
		POWER_CHANGES=$(TOP_POWER)/changes_func.txt POWER_OUTPUT=$@ $(TOP_POWER_OPENROAD) flow/lib/power_decide.tcl,5_power_shift)

$(TOP_POWER)/5_power.hash: $(TOP_POWER)/changes.txt $(METAL_TOP)/6_final.odb $(METAL_TOP)/6_final.spef \
		$(TILE_POWER)/xbar_tile_SS.lib $(TILE_POWER)/xbar_tile_FF.lib FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(POWER_ECO) flow/xbar_top/power.tcl $(TOP_POWER_BACK_END) $(TOP_LEFS)

$(TOP_POWER)/5_power.odb $(TOP_POWER)/5_power.spef &: $(TOP_POWER)/5_power.hash
	$(call run_spare_stage,xbar_top,$(TOP_POWER),BASE_DIR=$(METAL_TOP) POWER_CHANGES=$(TOP_POWER)/changes.txt \
		POWER_LEFS="$(TOP_LEFS)" SPARE_LEFS="$(TOP_LEFS)" $(TOP_POWER_OPENROAD) flow/lib/power_eco.tcl,5_power)

$(TOP_POWER)/5_eco.odb: $(TOP_POWER)/5_power.odb
	cp $< $@

$(TOP_POWER)/6_final.hash: $(TOP_POWER)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_POWER_BACK_END)

$(TOP_POWER)/6_final.odb $(TOP_POWER)/6_final.def $(TOP_POWER)/6_final.v $(TOP_POWER)/6_final.spef \
		$(TOP_POWER)/6_final.sdc &: $(TOP_POWER)/6_final.hash
	$(call run_spare_stage,xbar_top,$(TOP_POWER),$(TOP_POWER_OPENROAD) flow/xbar_top/final.tcl,6_final)

TOP_POWER_GDS := $(TILE_POWER)/6_final.gds

$(TOP_POWER)/gds.hash: $(TOP_POWER)/6_final.def $(TILE_POWER)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(TOP_POWER)/6_final.gds: $(TOP_POWER)/gds.hash
	$(call stream_top_gds,xbar_top_power,$(TOP_POWER),$(TOP_POWER_GDS))

# clock trees of release 1.6 on both levels
# Each level's tree is built anew on its final database of release 1.5,
# with every other cell in its place, and every net is routed again. The
# top's stages read the new tile's views.
TILE_CLOCK := build/xbar_tile_clock
TOP_CLOCK := build/xbar_top_clock
TREE_SCRIPTS := flow/lib/tree_rebuild.tcl flow/lib/tree_cells.tcl

.PHONY: final-tile-clock views-tile-clock gds-tile-clock final-top-clock gds-top-clock

final-tile-clock: $(TILE_CLOCK)/6_final.odb
views-tile-clock: $(TILE_CLOCK)/xbar_tile_SS.lib
gds-tile-clock: $(TILE_CLOCK)/6_final.gds
final-top-clock: $(TOP_CLOCK)/6_final.odb
gds-top-clock: $(TOP_CLOCK)/6_final.gds

$(TILE_CLOCK)/4_tree.hash: $(TILE_POWER)/6_final.odb FORCE
	@mkdir -p $(TILE_CLOCK)
	@scripts/stage_hash.sh $@ $< $(TREE_SCRIPTS) flow/xbar_tile/tree.tcl $(TILE_BACK_END)

$(TILE_CLOCK)/4_tree.odb: $(TILE_CLOCK)/4_tree.hash
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),BASE_DIR=$(TILE_POWER) $(TILE_OPENROAD) flow/lib/tree_rebuild.tcl,4_tree)

$(TILE_CLOCK)/5_1_detail.hash: $(TILE_CLOCK)/4_tree.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/tree_route.tcl $(TILE_BACK_END)

$(TILE_CLOCK)/5_1_detail.odb $(TILE_CLOCK)/5_1_detail.spef &: $(TILE_CLOCK)/5_1_detail.hash
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),$(TILE_OPENROAD) flow/lib/tree_route.tcl,5_1_detail)

$(TILE_CLOCK)/5_route.hash: $(TILE_CLOCK)/5_1_detail.odb $(TILE_CLOCK)/5_1_detail.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/tree_hold.tcl flow/xbar_tile/tree.tcl $(TILE_BACK_END)

$(TILE_CLOCK)/5_route.odb: $(TILE_CLOCK)/5_route.hash
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),$(TILE_OPENROAD) flow/lib/tree_hold.tcl,5_2_hold)

$(TILE_CLOCK)/6_final.hash: $(TILE_CLOCK)/5_route.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/final.tcl $(TILE_BACK_END)

$(TILE_CLOCK)/6_final.odb $(TILE_CLOCK)/6_final.def $(TILE_CLOCK)/6_final.v $(TILE_CLOCK)/6_final.spef \
		$(TILE_CLOCK)/6_final.sdc &: $(TILE_CLOCK)/6_final.hash
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),$(TILE_OPENROAD) flow/lib/final.tcl,6_final)

$(TILE_CLOCK)/views.hash: $(TILE_CLOCK)/6_final.odb $(TILE_CLOCK)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_BACK_END)

$(TILE_CLOCK)/xbar_tile_final.lef.txt $(TILE_CLOCK)/xbar_tile_SS.lib $(TILE_CLOCK)/xbar_tile_TT.lib \
		$(TILE_CLOCK)/xbar_tile_FF.lib &: $(TILE_CLOCK)/views.hash
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),VIEW_STAGE=final VIEW_CORNER=SS $(TILE_OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),VIEW_STAGE=final VIEW_CORNER=TT $(TILE_OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_spare_stage,xbar_tile,$(TILE_CLOCK),VIEW_STAGE=final VIEW_CORNER=FF $(TILE_OPENROAD) flow/lib/views.tcl,views_FF)

$(TILE_CLOCK)/gds.hash: $(TILE_CLOCK)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt $(TOOLS) "=$(shell klayout -v)"

$(TILE_CLOCK)/6_final.gds: $(TILE_CLOCK)/gds.hash
	$(call stream_gds,xbar_tile_clock,$(TILE_CLOCK),xbar_tile,$(TILE_LEFS),$(TILE_GDS))

# The top's stages read the new tile's views. Their clock report adds the
# tile's own tree from the report of the tile of release 1.1 unless
# TILE_STAGE names another, so it is pointed at the new tile's final report.
TOP_CLOCK_OPENROAD := TILE_VIEWS=$(TILE_CLOCK) TILE_STAGE=../../xbar_tile_clock/reports/6_final $(TOP_OPENROAD)
TOP_CLOCK_BACK_END := $(filter-out $(TILE)/%.lib,$(TOP_BACK_END)) $(TILE_CLOCK)/xbar_tile_SS.lib \
	$(TILE_CLOCK)/xbar_tile_FF.lib $(TILE_CLOCK)/reports/6_final.corners.txt

$(TOP_CLOCK)/4_tree.hash: $(TOP_POWER)/6_final.odb $(TILE_CLOCK)/xbar_tile_SS.lib $(TILE_CLOCK)/xbar_tile_FF.lib FORCE
	@mkdir -p $(TOP_CLOCK)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TREE_SCRIPTS) flow/xbar_top/tree_rebuild.tcl flow/xbar_top/tree.tcl \
		$(TOP_CLOCK_BACK_END)

$(TOP_CLOCK)/4_cts.odb: $(TOP_CLOCK)/4_tree.hash
	$(call run_spare_stage,xbar_top,$(TOP_CLOCK),BASE_DIR=$(TOP_POWER) $(TOP_CLOCK_OPENROAD) flow/xbar_top/tree_rebuild.tcl,4_tree)

$(TOP_CLOCK)/5_global.hash: $(TOP_CLOCK)/4_cts.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/tree_route.tcl flow/xbar_top/tree_repair.tcl flow/xbar_top/route.tcl \
		$(TREE_SCRIPTS) $(TOP_CLOCK_BACK_END)

$(TOP_CLOCK)/5_global.odb: $(TOP_CLOCK)/5_global.hash
	$(call run_spare_stage,xbar_top,$(TOP_CLOCK),$(TOP_CLOCK_OPENROAD) flow/xbar_top/tree_route.tcl,5_global)

$(TOP_CLOCK)/5_route.hash: $(TOP_CLOCK)/5_global.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/detail.tcl $(TOP_CLOCK_BACK_END)

$(TOP_CLOCK)/5_route.odb $(TOP_CLOCK)/5_route.spef &: $(TOP_CLOCK)/5_route.hash
	$(call run_spare_stage,xbar_top,$(TOP_CLOCK),$(TOP_CLOCK_OPENROAD) flow/xbar_top/detail.tcl,5_route)

# The repair round's input hold lead is the top's reference less the
# block's at FF in flat timing of the routed top with the new tiles, in place
# of the fixed 15 ps of the earlier releases. The round always runs.
$(TOP_CLOCK)/5_route.v: $(TOP_CLOCK)/5_route.odb
	$(call run_spare_stage,xbar_top,$(TOP_CLOCK),NETLIST_STAGE=5_route $(TOP_CLOCK_OPENROAD) flow/xbar_top/netlist.tcl,5_route_netlist)

$(TOP_CLOCK)/input_hold_lead.hash: $(TOP_CLOCK)/5_route.v $(TOP_CLOCK)/5_route.spef $(TILE_CLOCK)/6_final.v \
		$(TILE_CLOCK)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) checks/flat_timing/run.py checks/flat_timing/flat_timing.tcl \
		flow/lib/platform.tcl constraints/xbar_top.func.sdc "=$(shell sta -version)"

$(TOP_CLOCK)/input_hold_lead.txt: $(TOP_CLOCK)/input_hold_lead.hash
	@echo "$(TOP_CLOCK): flat reference at FF"
	@checks/flat_timing/run.py $(TOP_CLOCK)/flat_route --corners FF --modes func --top-netlist $(TOP_CLOCK)/5_route.v \
		--tile-netlist $(TILE_CLOCK)/6_final.v --top-spef $(TOP_CLOCK)/5_route.spef --tile-spef $(TILE_CLOCK)/6_final.spef \
		> $(TOP_CLOCK)/flat_route.log 2>&1 || true
	@awk '$$1 == "flat" && $$2 == "FF" && $$3 == "func" { for (i = 4; i < NF; i += 2) value[$$i] = $$(i + 1); found = 1 } \
		END { if (!found || value["top_reference_ps"] == "" || value["reference_mean_ps"] == "") { print "error: no flat FF func figures" > "/dev/stderr"; exit 1 } \
		lead = value["top_reference_ps"] - value["reference_mean_ps"]; printf "%.1f\n", (lead > 0 ? lead : 0) }' \
		$(TOP_CLOCK)/flat_route/summary.txt > $@.tmp || { tail -5 $(TOP_CLOCK)/flat_route.log; exit 1; }
	@grep -qE '^[0-9]+\.[0-9]$$' $@.tmp || { echo "error: no input hold lead in $@.tmp"; exit 1; }
	@mv $@.tmp $@
	@echo "input hold lead $$(cat $@) ps"

$(TOP_CLOCK)/5_eco.hash: $(TOP_CLOCK)/5_route.odb $(TOP_CLOCK)/5_route.spef $(TOP_CLOCK)/input_hold_lead.txt FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/tree_eco.tcl flow/xbar_top/tree_repair.tcl \
		flow/xbar_top/eco.tcl $(TREE_SCRIPTS) $(TOP_CLOCK_BACK_END)

# The round's own holding of the wide nets is left off: held as special
# wiring of their own nets, they stopped the router with a double free (run
# top-clock-1). tree_eco.tcl holds them apart as special wiring without pins.
$(TOP_CLOCK)/5_eco.odb $(TOP_CLOCK)/5_eco.spef &: $(TOP_CLOCK)/5_eco.hash
	$(call run_spare_stage,xbar_top,$(TOP_CLOCK),ECO_INPUT_HOLD_LEAD=$$(cat $(TOP_CLOCK)/input_hold_lead.txt) \
		ECO_HOLD_WIDE_NETS=0 $(TOP_CLOCK_OPENROAD) flow/xbar_top/tree_eco.tcl,5_eco)

$(TOP_CLOCK)/6_final.hash: $(TOP_CLOCK)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_CLOCK_BACK_END)

$(TOP_CLOCK)/6_final.odb $(TOP_CLOCK)/6_final.def $(TOP_CLOCK)/6_final.v $(TOP_CLOCK)/6_final.spef \
		$(TOP_CLOCK)/6_final.sdc &: $(TOP_CLOCK)/6_final.hash
	$(call run_spare_stage,xbar_top,$(TOP_CLOCK),$(TOP_CLOCK_OPENROAD) flow/xbar_top/final.tcl,6_final)

TOP_CLOCK_GDS := $(TILE_CLOCK)/6_final.gds

$(TOP_CLOCK)/gds.hash: $(TOP_CLOCK)/6_final.def $(TILE_CLOCK)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(TOP_CLOCK)/6_final.gds: $(TOP_CLOCK)/gds.hash
	$(call stream_top_gds,xbar_top_clock,$(TOP_CLOCK),$(TOP_CLOCK_GDS))

# reset repair of release 1.6.1 on the top of release 1.6
# The patch of eco/reset is applied after those of releases 1.2 and 1.4 to
# the copy under build/reset. Its gate-level patch is worked out against the
# synthesis of release 1.4's RTL and made on release 1.6's final database,
# whose tiles it keeps. The wide nets of the rebuilt tree are held apart
# while the changed nets are routed, and release 1.6's last repair round
# then runs on the result without a lead from flat timing.
TOP_RESET := build/xbar_top_reset
# The stages run when nothing else does, on twelve threads.
TOP_RESET_OPENROAD := TILE_VIEWS=$(TILE_CLOCK) TILE_STAGE=../../xbar_tile_clock/reports/6_final \
	nice openroad -no_init -exit -threads 12

.PHONY: synth-top-reset patch-top-reset final-top-reset gds-top-reset

synth-top-reset: $(TOP_RESET)/1_synth.v
patch-top-reset: $(TOP_RESET)/5_patch.odb
final-top-reset: $(TOP_RESET)/6_final.odb
gds-top-reset: $(TOP_RESET)/6_final.gds

$(TOP_RESET)/1_synth.hash: $(RESET_SOURCE)/rtl/files.f FORCE
	@mkdir -p $(TOP_RESET)
	@scripts/stage_hash.sh $@ @$(RESET_SOURCE)/rtl/files.f flow/lib/synth.tcl flow/lib/platform.tcl flow/xbar_top/setup.tcl \
		$(TOOLS)

$(TOP_RESET)/1_synth.v: $(TOP_RESET)/1_synth.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),RTL_LIST=$(RESET_SOURCE)/rtl/files.f $(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(TOP_RESET)/patch.hash: $(METAL_TOP)/1_synth.v $(TOP_RESET)/1_synth.v $(TOP_CLOCK)/6_final.v FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) scripts/eco_patch.py checks/netlist.py checks/cell_models.py $(TOOLS)

$(TOP_RESET)/patch.json: $(TOP_RESET)/patch.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),scripts/eco_patch.py $(METAL_TOP)/1_synth.v $(TOP_RESET)/1_synth.v \
		$(TOP_CLOCK)/6_final.v $@.tmp --prefix address_reset && mv $@.tmp $@,patch)

RESET_RELEASED := flow/xbar_top/reset_released_pins.txt

$(TOP_RESET)/5_patch.hash: $(TOP_RESET)/patch.json $(TOP_CLOCK)/6_final.odb $(TOP_CLOCK)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(RESET_RELEASED) flow/xbar_top/reset_eco.tcl flow/xbar_top/functional_eco.tcl \
		flow/lib/eco_route.tcl flow/lib/wide_nets_apart.tcl $(TOP_CLOCK_BACK_END)

# A stop of the detailed router on a pin without access point (DRT-1231)
# ends the process with status 3, and the pin named in the log is added to
# 5_patch.released, which starts as a copy of the pins found before
# ($(RESET_RELEASED)); the stage then runs again in a new process, which routes
# the listed pins' nets again, at most eight times in all, and never for a
# pin listed before.
$(TOP_RESET)/5_patch.odb $(TOP_RESET)/5_patch.spef &: $(TOP_RESET)/5_patch.hash
	@echo "$(TOP_RESET): 5_patch"
	@rm -f $(TOP_RESET)/5_patch.attempt*.log
	@grep -v '^#' $(RESET_RELEASED) > $(TOP_RESET)/5_patch.released
	@for attempt in 1 2 3 4 5 6 7 8; do \
		BLOCK=xbar_top BUILD_DIR=$(TOP_RESET) BASE_DIR=$(TOP_CLOCK) ECO_WIDE_NETS_APART=1 \
			RELEASED_NETS=$(TOP_RESET)/5_patch.released $(TOP_RESET_OPENROAD) flow/xbar_top/reset_eco.tcl \
			> $(TOP_RESET)/5_patch.log 2>&1; status=$$?; \
		[ $$status -eq 3 ] || break; \
		cp $(TOP_RESET)/5_patch.log $(TOP_RESET)/5_patch.attempt$$attempt.log; \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(TOP_RESET)/5_patch.log | tail -1); \
		if [ -z "$$pin" ] || grep -qxF "$$pin" $(TOP_RESET)/5_patch.released; then \
			echo "$(TOP_RESET): 5_patch stopped with status 3 without a new pin: '$$pin'"; status=1; break; fi; \
		echo "$$pin" >> $(TOP_RESET)/5_patch.released; \
		echo "$(TOP_RESET): 5_patch attempt $$attempt stopped on DRT-1231, pins listed: $$(wc -l < $(TOP_RESET)/5_patch.released)"; \
	done; \
	[ $$status -eq 0 ] || { tail -25 $(TOP_RESET)/5_patch.log; echo "$(TOP_RESET): 5_patch failed, see $(TOP_RESET)/5_patch.log"; exit 1; }

# Two repair rounds: the first (5_eco1) took the patch from -110.3 ps at SS
# to -10.9 ps once its nets were routed and extracted (run top-reset-9), on
# paths of the start control whose inverters gained the patch's loads, and
# the second (5_eco2) repairs on those extracted routes.
$(TOP_RESET)/5_eco1.hash: $(TOP_RESET)/5_patch.odb $(TOP_RESET)/5_patch.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/tree_eco.tcl flow/xbar_top/tree_repair.tcl \
		flow/xbar_top/eco.tcl $(TREE_SCRIPTS) $(TOP_CLOCK_BACK_END)

# With nothing to repair the round copies the SPEF with its old date.
$(TOP_RESET)/5_eco1.odb $(TOP_RESET)/5_eco1.spef &: $(TOP_RESET)/5_eco1.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),ECO_FROM=5_patch ECO_TO=5_eco1 ECO_HOLD_WIDE_NETS=0 \
		$(TOP_RESET_OPENROAD) flow/xbar_top/tree_eco.tcl,5_eco1)
	@touch $(TOP_RESET)/5_eco1.odb $(TOP_RESET)/5_eco1.spef

$(TOP_RESET)/5_eco2.hash: $(TOP_RESET)/5_eco1.odb $(TOP_RESET)/5_eco1.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/tree_eco.tcl flow/xbar_top/tree_repair.tcl \
		flow/xbar_top/eco.tcl $(TREE_SCRIPTS) $(TOP_CLOCK_BACK_END)

$(TOP_RESET)/5_eco2.odb $(TOP_RESET)/5_eco2.spef &: $(TOP_RESET)/5_eco2.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),ECO_FROM=5_eco1 ECO_TO=5_eco2 ECO_HOLD_WIDE_NETS=0 \
		$(TOP_RESET_OPENROAD) flow/xbar_top/tree_eco.tcl,5_eco2)
	@touch $(TOP_RESET)/5_eco2.odb $(TOP_RESET)/5_eco2.spef

# threshold swaps of the same footprint on the routed database, for the
# last electrical misses that sign-off found (flow/xbar_top/reset_swaps.txt)
$(TOP_RESET)/5_swaps.hash: $(TOP_RESET)/5_eco2.odb flow/xbar_top/reset_swaps.txt FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/reset_swaps.tcl flow/lib/common.tcl

$(TOP_RESET)/5_swaps.odb: $(TOP_RESET)/5_swaps.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),RESET_SWAPS=flow/xbar_top/reset_swaps.txt \
		$(TOP_RESET_OPENROAD) flow/xbar_top/reset_swaps.tcl,5_swaps)

# the floorplan's M4 rail straps drawn again at a width of the kit
$(TOP_RESET)/5_eco.hash: $(TOP_RESET)/5_swaps.odb FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/rail_straps.tcl flow/lib/common.tcl

$(TOP_RESET)/5_eco.odb: $(TOP_RESET)/5_eco.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),$(TOP_RESET_OPENROAD) flow/xbar_top/rail_straps.tcl,5_eco)

$(TOP_RESET)/6_final.hash: $(TOP_RESET)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_CLOCK_BACK_END)

$(TOP_RESET)/6_final.odb $(TOP_RESET)/6_final.def $(TOP_RESET)/6_final.v $(TOP_RESET)/6_final.spef \
		$(TOP_RESET)/6_final.sdc &: $(TOP_RESET)/6_final.hash
	$(call run_spare_stage,xbar_top,$(TOP_RESET),$(TOP_RESET_OPENROAD) flow/xbar_top/final.tcl,6_final)

$(TOP_RESET)/gds.hash: $(TOP_RESET)/6_final.def $(TILE_CLOCK)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(TOP_RESET)/6_final.gds: $(TOP_RESET)/gds.hash
	$(call stream_top_gds,xbar_top_reset,$(TOP_RESET),$(TOP_CLOCK_GDS))

# power split of a sign-off run by unit and cell class, for the record
# The case cuts one line of the tile's per-instance power short, and the
# split must stop on it.
# 1.2 GHz speed grade
# Both levels are built again at 833 ps from the sources of release 1.4, in
# the outline, pins and clock plan of the 1.0625 GHz grade. Their stages are
# those of the base flow, with the grade's setup and back-end settings.
TILE_1200 := build/xbar_tile_1200
TOP_1200 := build/xbar_top_1200
TILE_1200_SETUP := flow/xbar_tile/setup.tcl flow/xbar_tile_1200/setup.tcl
TILE_1200_BACK_END := $(LIBRARY) flow/lib/layout.tcl $(TILE_1200_SETUP) flow/xbar_tile/back_end.tcl \
	flow/xbar_tile_1200/back_end.tcl constraints/xbar_tile_1200.func.sdc $(TOOLS)

.PHONY: synth-tile-1200 floorplan-tile-1200 place-tile-1200 cts-tile-1200 route-tile-1200 final-tile-1200 \
	views-tile-1200 gds-tile-1200

synth-tile-1200: $(TILE_1200)/1_synth.v
floorplan-tile-1200: $(TILE_1200)/2_floorplan.odb
place-tile-1200: $(TILE_1200)/3_place.odb
cts-tile-1200: $(TILE_1200)/4_cts.odb
route-tile-1200: $(TILE_1200)/5_route.odb
final-tile-1200: $(TILE_1200)/6_final.odb
views-tile-1200: $(TILE_1200)/xbar_tile_1200_SS.lib
gds-tile-1200: $(TILE_1200)/6_final.gds

$(TILE_1200)/1_synth.hash: $(METAL_SOURCE)/rtl/files.f FORCE
	@mkdir -p $(TILE_1200)
	@scripts/stage_hash.sh $@ @$(METAL_SOURCE)/rtl/files.f flow/lib/synth.tcl flow/lib/platform.tcl \
		$(TILE_1200_SETUP) $(TOOLS)

$(TILE_1200)/1_synth.v: $(TILE_1200)/1_synth.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),RTL_LIST=$(METAL_SOURCE)/rtl/files.f $(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(TILE_1200)/2_floorplan.hash: $(TILE_1200)/1_synth.v FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) $(TILE_1200_SETUP) flow/xbar_tile/floorplan.tcl $(TOOLS)

$(TILE_1200)/2_floorplan.odb: $(TILE_1200)/2_floorplan.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),$(OPENROAD) flow/xbar_tile/floorplan.tcl,2_floorplan)

$(TILE_1200)/3_place.hash: $(TILE_1200)/2_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/lib/place.tcl $(TILE_1200_SETUP) \
		constraints/xbar_tile_1200.func.sdc $(TOOLS)

$(TILE_1200)/3_place.odb: $(TILE_1200)/3_place.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),$(OPENROAD) flow/lib/place.tcl,3_place)

$(TILE_1200)/4_cts.hash: $(TILE_1200)/3_place.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_tile_1200/clock.tcl $(TILE_1200_BACK_END)

$(TILE_1200)/4_cts.odb $(TILE_1200)/scan.v &: $(TILE_1200)/4_cts.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),$(TILE_OPENROAD) flow/xbar_tile_1200/clock.tcl,4_cts)

$(TILE_1200)/5_1_detail.hash: $(TILE_1200)/4_cts.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/route.tcl $(TILE_1200_BACK_END)

$(TILE_1200)/5_1_detail.odb $(TILE_1200)/5_1_detail.spef &: $(TILE_1200)/5_1_detail.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),$(TILE_OPENROAD) flow/lib/route.tcl,5_1_detail)

$(TILE_1200)/5_route.hash: $(TILE_1200)/5_1_detail.odb $(TILE_1200)/5_1_detail.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/route_hold.tcl $(TILE_1200_BACK_END)

$(TILE_1200)/5_route.odb: $(TILE_1200)/5_route.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),$(TILE_OPENROAD) flow/lib/route_hold.tcl,5_2_hold)

$(TILE_1200)/6_final.hash: $(TILE_1200)/5_route.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/final.tcl $(TILE_1200_BACK_END)

$(TILE_1200)/6_final.odb $(TILE_1200)/6_final.def $(TILE_1200)/6_final.v $(TILE_1200)/6_final.spef \
		$(TILE_1200)/6_final.sdc &: $(TILE_1200)/6_final.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),$(TILE_OPENROAD) flow/lib/final.tcl,6_final)

$(TILE_1200)/place_views.hash: $(TILE_1200)/3_place.odb FORCE
	@scripts/stage_hash.sh $@ $< $(LIBRARY) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_1200_SETUP) \
		constraints/xbar_tile_1200.func.sdc $(TOOLS)

$(TILE_1200)/xbar_tile_1200.lef $(TILE_1200)/xbar_tile_1200_place_SS.lib &: $(TILE_1200)/place_views.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),VIEW_STAGE=place VIEW_CORNER=SS $(OPENROAD) flow/lib/views.tcl,views_place)

$(TILE_1200)/views.hash: $(TILE_1200)/6_final.odb $(TILE_1200)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_1200_BACK_END)

$(TILE_1200)/xbar_tile_1200_final.lef.txt $(TILE_1200)/xbar_tile_1200_SS.lib $(TILE_1200)/xbar_tile_1200_TT.lib \
		$(TILE_1200)/xbar_tile_1200_FF.lib &: $(TILE_1200)/views.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),VIEW_STAGE=final VIEW_CORNER=SS $(TILE_OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),VIEW_STAGE=final VIEW_CORNER=TT $(TILE_OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200),VIEW_STAGE=final VIEW_CORNER=FF $(TILE_OPENROAD) flow/lib/views.tcl,views_FF)

$(TILE_1200)/gds.hash: $(TILE_1200)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt $(TOOLS) "=$(shell klayout -v)"

$(TILE_1200)/6_final.gds: $(TILE_1200)/gds.hash
	$(call stream_gds,xbar_tile_1200,$(TILE_1200),xbar_tile,$(TILE_LEFS),$(TILE_GDS))

# spares on the grade's top, as in release 1.3.1, then the ECO's repair
# round, which runs only where extraction shows a miss
TOP_1200_SPARE := build/xbar_top_1200_spare
TOP_1200_LEFS := $(TILE_LEFS) $(TILE_1200)/xbar_tile_1200.lef

.PHONY: final-top-1200-spare gds-top-1200-spare

final-top-1200-spare: $(TOP_1200_SPARE)/6_final.odb
gds-top-1200-spare: $(TOP_1200_SPARE)/6_final.gds

$(TOP_1200_SPARE)/5_spare.hash: $(TOP_1200)/6_final.odb $(TOP_1200)/6_final.spef FORCE
	@mkdir -p $(TOP_1200_SPARE)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(SPARE_SCRIPTS) flow/xbar_top/spares.tcl \
		flow/xbar_top_1200/spares.tcl flow/xbar_top_1200/back_end.tcl $(TOP_1200_BACK_END) $(TOP_1200_LEFS)

$(TOP_1200_SPARE)/5_spare.odb $(TOP_1200_SPARE)/5_spare.spef &: $(TOP_1200_SPARE)/5_spare.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200_SPARE),BASE_DIR=$(TOP_1200) SPARE_LEFS="$(TOP_1200_LEFS)" $(TOP_1200_OPENROAD) flow/lib/spare_cells.tcl,5_spare)

$(TOP_1200_SPARE)/5_eco.hash: $(TOP_1200_SPARE)/5_spare.odb $(TOP_1200_SPARE)/5_spare.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/eco.tcl $(TOP_1200_BACK_END)

$(TOP_1200_SPARE)/5_eco.odb $(TOP_1200_SPARE)/5_eco.spef &: $(TOP_1200_SPARE)/5_eco.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200_SPARE),ECO_FROM=5_spare ECO_TO=5_eco $(TOP_1200_OPENROAD) flow/xbar_top/eco.tcl,5_eco)
	@touch $(TOP_1200_SPARE)/5_eco.odb $(TOP_1200_SPARE)/5_eco.spef

$(TOP_1200_SPARE)/6_final.hash: $(TOP_1200_SPARE)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_1200_BACK_END)

$(TOP_1200_SPARE)/6_final.odb $(TOP_1200_SPARE)/6_final.def $(TOP_1200_SPARE)/6_final.v $(TOP_1200_SPARE)/6_final.spef \
		$(TOP_1200_SPARE)/6_final.sdc &: $(TOP_1200_SPARE)/6_final.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200_SPARE),$(TOP_1200_OPENROAD) flow/xbar_top/final.tcl,6_final)

$(TOP_1200_SPARE)/gds.hash: $(TOP_1200_SPARE)/6_final.def $(TILE_1200_SPARE)/6_final.gds FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(TOP_1200_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt \
		scripts/gds_tile.py $(TOOLS) "=$(shell klayout -v)"

$(TOP_1200_SPARE)/6_final.gds: $(TOP_1200_SPARE)/gds.hash
	$(call stream_top_gds,xbar_top_1200_spare,$(TOP_1200_SPARE),$(TILE_1200_SPARE)/6_final.gds,$(TOP_1200_LEFS))

# static timing of release 1.6's final layouts at the grade's period, with
# release 1.6's constraints and budgets and the period alone changed
GRADE_PROBE := build/grade_probe
PROBE_INPUTS := PROBE_TILE_NETLIST=$(TILE_CLOCK)/6_final.v PROBE_TILE_SPEF=$(TILE_CLOCK)/6_final.spef \
	PROBE_TOP_NETLIST=$(TOP_CLOCK)/6_final.v PROBE_TOP_SPEF=$(TOP_CLOCK)/6_final.spef \
	PROBE_TILE_LIB=$(TILE_CLOCK)/xbar_tile_SS.lib

.PHONY: grade-probe

grade-probe: $(TILE_CLOCK)/6_final.spef $(TOP_CLOCK)/6_final.spef $(TILE_CLOCK)/xbar_tile_SS.lib scripts/grade_probe.tcl
	@mkdir -p $(GRADE_PROBE)
	sed 's/941/833/g' constraints/xbar_tile.func.sdc > $(GRADE_PROBE)/xbar_tile.func.sdc
	sed 's/941/833/g' constraints/xbar_top.func.sdc > $(GRADE_PROBE)/xbar_top.func.sdc
	PROBE_LEVEL=tile PROBE_SDC=$(GRADE_PROBE)/xbar_tile.func.sdc PROBE_REPORT=$(GRADE_PROBE)/tile.txt $(PROBE_INPUTS) \
		sta -no_init -exit scripts/grade_probe.tcl > $(GRADE_PROBE)/tile.log 2>&1
	PROBE_LEVEL=top PROBE_SDC=$(GRADE_PROBE)/xbar_top.func.sdc PROBE_REPORT=$(GRADE_PROBE)/top.txt $(PROBE_INPUTS) \
		sta -no_init -exit scripts/grade_probe.tcl > $(GRADE_PROBE)/top.log 2>&1
	PROBE_LEVEL=flat PROBE_SDC=$(GRADE_PROBE)/xbar_top.func.sdc PROBE_REPORT=$(GRADE_PROBE)/flat.txt $(PROBE_INPUTS) \
		sta -no_init -exit scripts/grade_probe.tcl > $(GRADE_PROBE)/flat.log 2>&1
	cat $(GRADE_PROBE)/tile.txt $(GRADE_PROBE)/top.txt $(GRADE_PROBE)/flat.txt

# spares on the grade's tile, as in release 1.3.1
TILE_1200_SPARE := build/xbar_tile_1200_spare

.PHONY: final-tile-1200-spare views-tile-1200-spare gds-tile-1200-spare

final-tile-1200-spare: $(TILE_1200_SPARE)/6_final.odb
views-tile-1200-spare: $(TILE_1200_SPARE)/xbar_tile_1200_SS.lib
gds-tile-1200-spare: $(TILE_1200_SPARE)/6_final.gds

$(TILE_1200_SPARE)/5_spare.hash: $(TILE_1200)/6_final.odb $(TILE_1200)/6_final.spef FORCE
	@mkdir -p $(TILE_1200_SPARE)
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(SPARE_SCRIPTS) flow/xbar_tile/spares.tcl \
		flow/xbar_tile_1200/spares.tcl $(TILE_1200_BACK_END) $(TILE_LEFS)

$(TILE_1200_SPARE)/5_spare.odb $(TILE_1200_SPARE)/5_spare.spef &: $(TILE_1200_SPARE)/5_spare.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200_SPARE),BASE_DIR=$(TILE_1200) SPARE_LEFS="$(TILE_LEFS)" $(TILE_OPENROAD) flow/lib/spare_cells.tcl,5_spare)

$(TILE_1200_SPARE)/5_route.odb: $(TILE_1200_SPARE)/5_spare.odb
	cp $< $@

$(TILE_1200_SPARE)/6_final.hash: $(TILE_1200_SPARE)/5_route.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/lib/final.tcl $(TILE_1200_BACK_END)

$(TILE_1200_SPARE)/6_final.odb $(TILE_1200_SPARE)/6_final.def $(TILE_1200_SPARE)/6_final.v \
		$(TILE_1200_SPARE)/6_final.spef $(TILE_1200_SPARE)/6_final.sdc &: $(TILE_1200_SPARE)/6_final.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200_SPARE),$(TILE_OPENROAD) flow/lib/final.tcl,6_final)

$(TILE_1200_SPARE)/views.hash: $(TILE_1200_SPARE)/6_final.odb $(TILE_1200_SPARE)/6_final.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/lib/views.tcl flow/lib/timing_model.tcl $(TILE_1200_BACK_END)

$(TILE_1200_SPARE)/xbar_tile_1200_final.lef.txt $(TILE_1200_SPARE)/xbar_tile_1200_SS.lib \
		$(TILE_1200_SPARE)/xbar_tile_1200_TT.lib $(TILE_1200_SPARE)/xbar_tile_1200_FF.lib &: $(TILE_1200_SPARE)/views.hash
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200_SPARE),VIEW_STAGE=final VIEW_CORNER=SS $(TILE_OPENROAD) flow/lib/views.tcl,views_SS)
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200_SPARE),VIEW_STAGE=final VIEW_CORNER=TT $(TILE_OPENROAD) flow/lib/views.tcl,views_TT)
	$(call run_spare_stage,xbar_tile_1200,$(TILE_1200_SPARE),VIEW_STAGE=final VIEW_CORNER=FF $(TILE_OPENROAD) flow/lib/views.tcl,views_FF)

$(TILE_1200_SPARE)/gds.hash: $(TILE_1200_SPARE)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_LEFS) $(TILE_GDS) $(ASAP7)/KLayout/asap7.lyt $(TOOLS) "=$(shell klayout -v)"

$(TILE_1200_SPARE)/6_final.gds: $(TILE_1200_SPARE)/gds.hash
	$(call stream_gds,xbar_tile_1200_spare,$(TILE_1200_SPARE),xbar_tile,$(TILE_LEFS),$(TILE_GDS))

# The top reads the grade's spare tile views under the names that its
# back-end settings look for.
$(TILE_1200_SPARE)/xbar_tile_%.lib: $(TILE_1200_SPARE)/xbar_tile_1200_%.lib
	cp $< $@

TOP_1200_SETUP := flow/xbar_top/setup.tcl flow/xbar_top_1200/setup.tcl
TOP_1200_OPENROAD := TILE_VIEWS=$(TILE_1200_SPARE) TILE_STAGE=../../xbar_tile_1200_spare/reports/6_final $(TOP_OPENROAD)
TOP_1200_BACK_END := $(LIBRARY) flow/lib/layout.tcl $(TOP_1200_SETUP) flow/xbar_top/back_end.tcl \
	flow/xbar_top/clock_report.tcl constraints/xbar_top_1200.func.sdc $(TILE_1200_SPARE)/xbar_tile_SS.lib \
	$(TILE_1200_SPARE)/xbar_tile_FF.lib $(TOOLS)

.PHONY: synth-top-1200 floorplan-top-1200 place-top-1200 cts-top-1200 route-top-1200 final-top-1200

synth-top-1200: $(TOP_1200)/1_synth.v
floorplan-top-1200: $(TOP_1200)/2_floorplan.odb
place-top-1200: $(TOP_1200)/3_place.odb
cts-top-1200: $(TOP_1200)/4_cts.odb
route-top-1200: $(TOP_1200)/5_route.odb
final-top-1200: $(TOP_1200)/6_final.odb

$(TOP_1200)/1_synth.hash: $(METAL_SOURCE)/rtl/files.f FORCE
	@mkdir -p $(TOP_1200)
	@scripts/stage_hash.sh $@ @$(METAL_SOURCE)/rtl/files.f flow/lib/synth.tcl flow/lib/platform.tcl \
		$(TOP_1200_SETUP) $(TOOLS)

$(TOP_1200)/1_synth.v: $(TOP_1200)/1_synth.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),RTL_LIST=$(METAL_SOURCE)/rtl/files.f $(YOSYS) -c flow/lib/synth.tcl,1_synth)

$(TOP_1200)/2_floorplan.hash: $(TOP_1200)/1_synth.v $(TILE_1200)/xbar_tile_1200.lef $(TILE_1200)/xbar_tile_1200_place_SS.lib FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) $(LIBRARY) $(TOP_1200_SETUP) flow/xbar_top/floorplan.tcl \
		flow/xbar_top/bumps.tcl flow/xbar_top/pin_clearance.tcl $(TOOLS)

$(TOP_1200)/2_floorplan.odb: $(TOP_1200)/2_floorplan.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(OPENROAD) flow/xbar_top/floorplan.tcl,2_floorplan)

$(TOP_1200)/3_place.hash: $(TOP_1200)/2_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $< $(TILE_1200)/xbar_tile_1200.lef $(TILE_1200)/xbar_tile_1200_place_SS.lib $(LIBRARY) \
		flow/lib/place.tcl $(TOP_1200_SETUP) constraints/xbar_top_1200.func.sdc $(TOOLS)

$(TOP_1200)/3_place.odb: $(TOP_1200)/3_place.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(OPENROAD) flow/lib/place.tcl,3_place)

# TILE_STAGE is read relative to the base tile's report folder.
build/xbar_tile/reports:
	mkdir -p $@

$(TOP_1200)/4_cts.hash: $(TOP_1200)/3_place.odb $(TILE_1200_SPARE)/xbar_tile_SS.lib $(TILE_1200_SPARE)/xbar_tile_FF.lib FORCE \
		| build/xbar_tile/reports
	@scripts/stage_hash.sh $@ $< flow/xbar_top/clock.tcl flow/xbar_top_1200/late_paths.tcl $(TOP_1200_BACK_END)

$(TOP_1200)/4_cts.odb: $(TOP_1200)/4_cts.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(TOP_1200_OPENROAD) flow/xbar_top/clock.tcl,4_cts)

$(TOP_1200)/5_global.hash: $(TOP_1200)/4_cts.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/route.tcl $(TOP_1200_BACK_END)

$(TOP_1200)/5_global.odb: $(TOP_1200)/5_global.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(TOP_1200_OPENROAD) flow/xbar_top/route.tcl,5_global)

$(TOP_1200)/5_route.hash: $(TOP_1200)/5_global.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/detail.tcl $(TOP_1200_BACK_END)

$(TOP_1200)/5_route.odb $(TOP_1200)/5_route.spef &: $(TOP_1200)/5_route.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(TOP_1200_OPENROAD) flow/xbar_top/detail.tcl,5_route)

$(TOP_1200)/5_eco.hash: $(TOP_1200)/5_route.odb $(TOP_1200)/5_route.spef FORCE
	@scripts/stage_hash.sh $@ $(filter-out FORCE,$^) flow/xbar_top/eco.tcl $(TOP_1200_BACK_END)

$(TOP_1200)/5_eco.odb $(TOP_1200)/5_eco.spef &: $(TOP_1200)/5_eco.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(TOP_1200_OPENROAD) flow/xbar_top/eco.tcl,5_eco)

$(TOP_1200)/6_final.hash: $(TOP_1200)/5_eco.odb FORCE
	@scripts/stage_hash.sh $@ $< flow/xbar_top/final.tcl $(TOP_1200_BACK_END)

$(TOP_1200)/6_final.odb $(TOP_1200)/6_final.def $(TOP_1200)/6_final.v $(TOP_1200)/6_final.spef \
		$(TOP_1200)/6_final.sdc &: $(TOP_1200)/6_final.hash
	$(call run_spare_stage,xbar_top_1200,$(TOP_1200),$(TOP_1200_OPENROAD) flow/xbar_top/final.tcl,6_final)

POWER_CASES := build/checks/power_cases

.PHONY: check-power-breakdown-cases

check-power-breakdown-cases: $(TILE_POWER)/6_final.v
	@mkdir -p $(POWER_CASES)
	@sed -f tests/cases/power_breakdown_short_line.sed $(FINAL_TILE_SIGNOFF)/power/instances.tsv \
		> $(POWER_CASES)/short_line.tsv
	@! cmp -s $(FINAL_TILE_SIGNOFF)/power/instances.tsv $(POWER_CASES)/short_line.tsv
	@if scripts/power_breakdown.py $(POWER_CASES)/short_line.tsv $(FINAL_TILE)/6_final.v \
			$(FINAL_TILE_SIGNOFF)/report.json tile $(POWER_CASES)/short_line > $(POWER_CASES)/short_line.log 2>&1; then \
		echo "short_line: passed, but it must fail"; exit 1; \
	fi
	@grep -qF "4 fields instead of 6" $(POWER_CASES)/short_line.log \
		|| { tail -3 $(POWER_CASES)/short_line.log; echo "short_line: failed for another reason"; exit 1; }
	@echo "short_line: fails as it must"; grep -h "^error" $(POWER_CASES)/short_line.log | cut -c1-160

# clock power by tree level of release 1.5 and release 1.6, from each
# level's final database and sign-off run, one corner a session
CLOCK_TABLES := build/clock_tables
CLOCK_SESSIONS := TT:- SS:func SS:shift FF:func FF:shift
# run names that the tables of release 1.6 give
CLOCK_TILE_RUN ?= tile-clock-4
CLOCK_TOP_RUN ?= top-clock-10

.PHONY: clock-tables

# release, tile folder, tile sign-off, tile run, top folder, top sign-off, top run
define clock_tables
	@mkdir -p $(CLOCK_TABLES)/$(1)
	@for session in $(CLOCK_SESSIONS); do \
		corner=$${session%%:*}; mode=$${session##*:}; \
		for level in tile top; do \
			if [ $$level = tile ]; then database=$(2)/6_final.odb; signoff=$(3); else database=$(5)/6_final.odb; signoff=$(6); fi; \
			CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DATABASE=$$database CLOCK_SIGNOFF=$$signoff \
				CLOCK_MACRO_LIB=$(2)/xbar_tile_$$corner.lib CLOCK_OUTPUT=$(CLOCK_TABLES)/$(1) \
				$(OPENROAD) scripts/clock_breakdown.tcl > $(CLOCK_TABLES)/$(1)/$$level.$$corner.$$mode.log 2>&1 \
				|| { tail -5 $(CLOCK_TABLES)/$(1)/$$level.$$corner.$$mode.log; exit 1; }; \
		done; \
	done
	scripts/clock_breakdown.py $(CLOCK_TABLES)/$(1) $(CLOCK_TABLES)/$(1)/tables.rst --tile $(3) $(4) --top $(6) $(7)
endef

clock-tables:
	$(call clock_tables,1.5,$(TILE_POWER),build/signoff/xbar_tile-power,tile-power-4,$(TOP_POWER),build/signoff/xbar_top-power,top-power-5)
	$(call clock_tables,1.6,$(TILE_CLOCK),build/signoff/xbar_tile-clock,$(CLOCK_TILE_RUN),$(TOP_CLOCK),build/signoff/xbar_top-clock,$(CLOCK_TOP_RUN))

# spare cell maps of both levels
SPARE_TOOLS := scripts/spare_map.py scripts/spare_def.py
SPARE_CASES := build/checks/spare_cases

.PHONY: spare-maps check-spare-tools-cases

spare-maps: doc/spares/xbar_tile.csv doc/spares/xbar_top.csv

doc/spares/xbar_tile.csv: $(TILE_CLOCK)/6_final.def $(SPARE_TOOLS)
	@mkdir -p $(@D)
	scripts/spare_map.py $< $@

# The top's map marks the spares that the metal change of release 1.4 uses
# and the pins that they now drive. The power recovery and the clock trees
# leave every spare.
doc/spares/xbar_top.csv: $(TOP_CLOCK)/6_final.def $(SPARE_TOOLS)
	@mkdir -p $(@D)
	scripts/spare_map.py $< $@

# bad case: its name, the message it must fail with, and its command
define spare_case
	@if $(3) > $(SPARE_CASES)/$(1).log 2>&1; then \
		echo "$(1): passed, but it must fail"; exit 1; \
	fi
	@grep -qF "$(2)" $(SPARE_CASES)/$(1).log \
		|| { tail -3 $(SPARE_CASES)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): fails as it must"; grep -h "^error" $(SPARE_CASES)/$(1).log
endef

# The DEF without spares is the base tile's.
check-spare-tools-cases: $(TILE)/6_final.def $(TILE_SPARE)/6_final.def
	@mkdir -p $(SPARE_CASES)
	$(call spare_case,no_spares,$(TILE)/6_final.def holds no spare cell,\
		scripts/spare_map.py $(TILE)/6_final.def $(SPARE_CASES)/no_spares.csv)
	$(call spare_case,unknown_function,unknown function nand3,\
		scripts/nearest_spare.py $(TILE_SPARE)/6_final.def nand3 30 30)
	$(call spare_case,outside_die,lies outside the die of xbar_tile,\
		scripts/nearest_spare.py $(TILE_SPARE)/6_final.def nand2 80 30)
	@sed -f tests/cases/spare_broken_name.sed $(TILE_SPARE)/6_final.def > $(SPARE_CASES)/broken_name.def
	@! cmp -s $(TILE_SPARE)/6_final.def $(SPARE_CASES)/broken_name.def
	$(call spare_case,broken_name,spare name spare_nand_core07 has the unknown function nand,\
		scripts/spare_map.py $(SPARE_CASES)/broken_name.def $(SPARE_CASES)/broken_name.csv)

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

check-floorplan-tile-1200: $(TILE_1200)/3_place.odb
	@for mode in func shift; do \
		BLOCK=xbar_tile_1200 BUILD_DIR=$(TILE_1200) MODE=$$mode $(OPENROAD) scripts/check_floorplan.tcl \
			> $(TILE_1200)/check_floorplan.$$mode.log 2>&1 || { grep -h "^CHECK" $(TILE_1200)/check_floorplan.$$mode.log; tail -3 $(TILE_1200)/check_floorplan.$$mode.log; exit 1; }; \
		grep -h "^CHECK" $(TILE_1200)/check_floorplan.$$mode.log; \
	done

# a grade whose configuration unit is not the patched one must be told apart
.PHONY: check-grade-sources-cases

check-grade-sources-cases: $(METAL_SOURCE)/rtl/files.f
	@status=0; scripts/grade_sources.py designs/xbar_top_metal.json tests/cases/grade_sources_unpatched.json || status=$$?; \
	if [ $$status -ne 3 ]; then echo "tests/cases/grade_sources_unpatched.json: status $$status, but it must differ"; exit 1; fi; \
	echo "tests/cases/grade_sources_unpatched.json: differs as it must"

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place-tile check-floorplan-tile || exit 1; \
	$(MAKE) --no-print-directory place-tile-1200 check-floorplan-tile-1200 || exit 1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

# continuous integration: sign-off's function checks, the tile through placement,
# the early constraint checks of both levels, and the floorplan check
# coverage joined at RTL freeze
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
# The metal change alters two lines of the configuration unit, whose faults
# the release run plants, so CI runs its bench alone.
SIGNOFF_CI_METAL_CHECKS := lock,design,bench
SIGNOFF_JOBS := 8

.PHONY: ci ci-function ci-early test

test: ci

ci: ci-function ci-flow ci-early

ci-function: eco-source metal-source reset-source
	signoff run signoff/xbar_tile.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_function
	signoff run signoff/xbar_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_function
	signoff run signoff/xbar_top_eco.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_eco_function
	signoff run signoff/xbar_top_metal.toml --only $(SIGNOFF_CI_METAL_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_metal_function
	signoff run signoff/xbar_top_reset.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_reset_function
	signoff validate signoff/xbar_tile_spare.toml
	signoff validate signoff/xbar_top_spare.toml
	signoff validate signoff/xbar_top_metal.toml
	signoff validate signoff/xbar_tile_power.toml
	signoff validate signoff/xbar_top_power.toml
	signoff validate signoff/xbar_tile_clock.toml
	signoff validate signoff/xbar_top_clock.toml
	signoff validate signoff/xbar_top_reset.toml
	signoff run signoff/xbar_tile_1200.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_1200_function
	signoff run signoff/xbar_top_1200.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_1200_function
	@for pair in xbar_tile:xbar_tile_1200 xbar_top_metal:xbar_top_1200; do \
		base=$${pair%%:*}; grade=$${pair##*:}; status=0; \
		scripts/grade_sources.py designs/$$base.json designs/$$grade.json || status=$$?; \
		case $$status in \
			0) ;; \
			3) signoff run signoff/$$grade.toml --only bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_$${grade}_bench || exit 1 ;; \
			*) exit 1 ;; \
		esac; \
	done

ci-early: ci-flow synth-top synth-top-1200
	signoff run signoff/xbar_tile.toml --early $(TILE)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_early
	signoff run signoff/xbar_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early
	signoff run signoff/xbar_tile_1200.toml --early $(TILE_1200)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_1200_early
	signoff run signoff/xbar_top_1200.toml --early $(TOP_1200)/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_1200_early

# digests of the final netlist and DEF of each released level
# Sign-off's rebuilt check compares the committed copies with fresh ones, so
# commit-digests copies them unchanged.
DIGEST_LEVELS := xbar_tile xbar_top xbar_top_eco xbar_tile_spare xbar_top_spare xbar_top_metal xbar_tile_power \
	xbar_top_power xbar_tile_clock xbar_top_clock xbar_top_reset
DIGESTS := $(foreach level,$(DIGEST_LEVELS),build/digests/$(level).sha256)

.PHONY: digests commit-digests

digests: $(DIGESTS)

$(DIGESTS): build/digests/%.sha256: build/%/6_final.v build/%/6_final.def scripts/level_digest.sh
	scripts/level_digest.sh build/$* $@

commit-digests: $(DIGESTS)
	@mkdir -p release/digests
	cp $(DIGESTS) release/digests/

# the project's own checks on the final netlists, run after sign-off
# The released levels are release 1.6's tile and release 1.6.1's top.
FINAL_TILE := $(TILE_CLOCK)
FINAL_TOP ?= $(TOP_RESET)
FINAL_TOP_SIGNOFF ?= build/signoff/xbar_top-reset
FINAL_TILE_SIGNOFF := build/signoff/xbar_tile-clock
FINAL_TILE_NETLIST := $(FINAL_TILE)/6_final.v
FINAL_TOP_NETLIST := $(FINAL_TOP)/6_final.v

.PHONY: own-checks check-reset check-reset-cases check-scan check-slvt check-reset-rtl signoff

check-reset-rtl:
	checks/reset_sim/run.sh

# The released top keeps the rule of release 1.4, which holds cfg_in_ready
# low in the cycle before reset acts, and takes that of release 1.6.1 as
# well, which leaves the bank outputs unknown after power-up until A + 7.
# An earlier top is checked with RESET_RULES=--early-ready. The spare top
# of release 1.3.1 must fail the first rule.
RESET_RULES ?= --early-ready --bank-drain

check-reset:
	checks/reset_sim/run.sh $(RESET_RULES) $(FINAL_TOP_NETLIST) $(FINAL_TILE_NETLIST)

check-reset-cases: $(TOP_SPARE)/6_final.v $(FINAL_TILE_NETLIST)
	@if checks/reset_sim/run.sh --early-ready $^ > build/checks/reset_early_case.log 2>&1; then \
		echo "early_ready: passed on release 1.3.1, but it must fail"; exit 1; \
	fi
	@grep -qE "^unknown: cfg_in_ready: .* first at edge A\+3," build/checks/reset_early_case.log \
		|| { tail -5 build/checks/reset_early_case.log; echo "early_ready: failed for another reason"; exit 1; }
	@echo "early_ready: fails as it must"; grep -h "cfg_in_ready" build/checks/reset_early_case.log

check-scan:
	checks/scan_shift/run.py $(FINAL_TILE_NETLIST)
	checks/scan_shift/run.py $(FINAL_TOP_NETLIST) $(FINAL_TILE_NETLIST)

check-slvt:
	checks/slvt_share.py $(FINAL_TOP_NETLIST) $(FINAL_TILE_NETLIST)

# flat timing of the top with its eight tiles, every corner and mode
FINAL_TILE_SPEF := $(FINAL_TILE)/6_final.spef
FINAL_TOP_SPEF := $(FINAL_TOP)/6_final.spef
FLAT_TIMING := build/checks/flat_timing
FLAT_TIMING_JOBS := 3
FLAT_TIMING_INPUTS := --top-netlist $(FINAL_TOP_NETLIST) --tile-netlist $(FINAL_TILE_NETLIST) \
	--top-spef $(FINAL_TOP_SPEF) --tile-spef $(FINAL_TILE_SPEF)
# margins of release 1.6, the smallest of release 1.5
FLAT_TIMING_MARGINS := --setup-margin 3.0 --hold-margin 5.0

.PHONY: check-flat-timing check-flat-timing-cases

check-flat-timing:
	checks/flat_timing/run.py $(FLAT_TIMING) $(FLAT_TIMING_INPUTS) $(FLAT_TIMING_MARGINS) --jobs $(FLAT_TIMING_JOBS)

# bad case: its name, the message it must fail with, and its options
define flat_timing_case
	@if checks/flat_timing/run.py $(FLAT_TIMING)/cases/$(1) --corners SS --modes func $(FLAT_TIMING_INPUTS) $(3) \
		> $(FLAT_TIMING)/cases/$(1).log 2>&1; then \
		echo "$(1): passed, but it must fail"; exit 1; \
	fi
	@grep -qF "$(2)" $(FLAT_TIMING)/cases/$(1).log \
		|| { tail -3 $(FLAT_TIMING)/cases/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): fails as it must"; grep -h "^error" $(FLAT_TIMING)/cases/$(1).log
endef

check-flat-timing-cases:
	@mkdir -p $(FLAT_TIMING)/cases
	@sed -f tests/cases/flat_timing_missing_tile.sed $(FINAL_TOP_NETLIST) > $(FLAT_TIMING)/cases/missing_tile.v
	@! cmp -s $(FINAL_TOP_NETLIST) $(FLAT_TIMING)/cases/missing_tile.v
	$(call flat_timing_case,missing_tile,u_tile3 is not an instance,--top-netlist $(FLAT_TIMING)/cases/missing_tile.v)
	@sed -f tests/cases/flat_timing_wrong_clock.sed constraints/xbar_top.func.sdc > $(FLAT_TIMING)/cases/wrong_clock.sdc
	@! cmp -s constraints/xbar_top.func.sdc $(FLAT_TIMING)/cases/wrong_clock.sdc
	$(call flat_timing_case,wrong_clock,clock 'core_clk' not found,--sdc func=$(FLAT_TIMING)/cases/wrong_clock.sdc)
	$(call flat_timing_hold_case)

# Release 1.5's flat hold of +6.3 ps at FF must fail a margin of 7 ps.
define flat_timing_hold_case
	@if checks/flat_timing/run.py $(FLAT_TIMING)/cases/hold_margin --corners FF --modes func --hold-margin 7.0 \
		--top-netlist $(TOP_POWER)/6_final.v --tile-netlist $(TILE_POWER)/6_final.v --top-spef $(TOP_POWER)/6_final.spef \
		--tile-spef $(TILE_POWER)/6_final.spef > $(FLAT_TIMING)/cases/hold_margin.log 2>&1; then \
		echo "hold_margin: passed, but it must fail"; exit 1; \
	fi
	@grep -qE "^miss: FF func hold_ps [0-9.]+, at least 7$$" $(FLAT_TIMING)/cases/hold_margin.log \
		|| { tail -3 $(FLAT_TIMING)/cases/hold_margin.log; echo "hold_margin: failed for another reason"; exit 1; }
	@echo "hold_margin: fails as it must"; grep -h "^miss" $(FLAT_TIMING)/cases/hold_margin.log
endef

# the own checks on the top of the 1.2 GHz grade with its tiles
GRADE_TILE := $(TILE_1200_SPARE)
GRADE_TOP := $(TOP_1200_SPARE)
FLAT_TIMING_1200 := build/checks/flat_timing_1200
FLAT_TIMING_1200_INPUTS := --top-netlist $(GRADE_TOP)/6_final.v --tile-netlist $(GRADE_TILE)/6_final.v \
	--top-spef $(GRADE_TOP)/6_final.spef --tile-spef $(GRADE_TILE)/6_final.spef \
	--sdc func=constraints/xbar_top_1200.func.sdc --sdc shift=constraints/xbar_top_1200.shift.sdc

.PHONY: own-checks-1200 check-reset-1200 check-scan-1200 check-slvt-1200 check-flat-timing-1200 \
	check-ir-placements-1200 check-gds-cells-1200

own-checks-1200: check-reset-1200 check-scan-1200 check-slvt-1200 check-flat-timing-1200 check-ir-placements-1200 \
	check-gds-cells-1200

check-reset-1200:
	checks/reset_sim/run.sh --early-ready $(GRADE_TOP)/6_final.v $(GRADE_TILE)/6_final.v

check-scan-1200:
	checks/scan_shift/run.py $(GRADE_TILE)/6_final.v
	checks/scan_shift/run.py $(GRADE_TOP)/6_final.v $(GRADE_TILE)/6_final.v

check-slvt-1200:
	checks/slvt_share.py $(GRADE_TOP)/6_final.v $(GRADE_TILE)/6_final.v

check-flat-timing-1200:
	checks/flat_timing/run.py $(FLAT_TIMING_1200) $(FLAT_TIMING_1200_INPUTS) $(FLAT_TIMING_MARGINS) --jobs $(FLAT_TIMING_JOBS)

check-ir-placements-1200: $(GRADE_TOP)/6_final.odb $(GRADE_TILE)/6_final.odb
	checks/ir_placements/run.py --top-odb $(GRADE_TOP)/6_final.odb --tile-odb $(GRADE_TILE)/6_final.odb \
		--top-signoff build/signoff/xbar_top_1200 --tile-signoff build/signoff/xbar_tile_1200 \
		--out build/checks/ir_placements_1200

check-gds-cells-1200: $(GRADE_TOP)/6_final.gds
	$(PYTHON_EXE) scripts/gds_cells.py $< $(TILE_GDS)

# IR of each tile placement, from the sign-off runs of both levels
.PHONY: check-ir-placements

check-ir-placements: $(FINAL_TOP)/6_final.odb $(FINAL_TILE)/6_final.odb
	checks/ir_placements/run.py --top-odb $(FINAL_TOP)/6_final.odb --tile-odb $(FINAL_TILE)/6_final.odb \
		--top-signoff $(FINAL_TOP_SIGNOFF) --tile-signoff $(FINAL_TILE_SIGNOFF)

# the kit's bend rule on M4 to M7 and its M1 to M3 gap rules at short
# edges, over each whole die
# Sign-off's deck reads about a fifth of a large die in windows, and its M1
# to M3 gap rules report no gap at a wire end.
.PHONY: check-metal-rules check-metal-rules-cases

check-metal-rules: $(FINAL_TILE)/6_final.gds $(FINAL_TOP)/6_final.gds
	$(PYTHON_EXE) checks/metal_rules.py $(FINAL_TILE)/6_final.gds xbar_tile --top-layer M6
	$(PYTHON_EXE) checks/metal_rules.py $(FINAL_TOP)/6_final.gds xbar_top

METAL_RULES_CASES := build/checks/metal_rules_cases

check-metal-rules-cases:
	@mkdir -p $(METAL_RULES_CASES)
	@$(PYTHON_EXE) checks/metal_rules.py --boxes tests/cases/metal_rules/clean.txt case > /dev/null \
		|| { echo "clean: fails, but it must pass"; exit 1; }
	@echo "clean: passes as it must"
	@for name in bend gaps; do \
		if $(PYTHON_EXE) checks/metal_rules.py --boxes tests/cases/metal_rules/$$name.txt case > $(METAL_RULES_CASES)/$$name.log; then \
			echo "$$name: passes, but it must fail"; exit 1; fi; \
		sed -n 's/^# fails: //p' tests/cases/metal_rules/$$name.txt | while IFS= read -r line; do \
			grep -qxF "$$line" $(METAL_RULES_CASES)/$$name.log || { echo "$$name: no line '$$line'"; exit 1; }; \
		done || exit 1; \
		echo "$$name: fails as it must"; \
	done

# M1's stock gap rules S.2, S.4 and S.5, which the check leaves out, sorted by
# the cells on the two sides of each gap; a measurement, not a check
GAP_SORT_TILE ?= $(FINAL_TILE)
GAP_SORT_TOP ?= $(FINAL_TOP)

.PHONY: m1-gap-sort
m1-gap-sort: $(GAP_SORT_TILE)/6_final.gds $(GAP_SORT_TOP)/6_final.gds
	$(PYTHON_EXE) scripts/m1_gap_sort.py $(GAP_SORT_TILE)/6_final.gds xbar_tile
	$(PYTHON_EXE) scripts/m1_gap_sort.py $(GAP_SORT_TOP)/6_final.gds xbar_top

# the base cells that the patch removes, which the frozen check lets go
signoff/xbar_top_eco.removed.toml: $(ECO_TOP)/5_patch.odb
	@{ echo "# written by make from the patch stage's report"; \
		echo "[frozen]"; \
		echo "except = ["; \
		awk '/^removed /{ printf "  \"%s\",\n", $$2 }' $(ECO_TOP)/reports/5_patch.eco.txt; \
		echo "]"; \
		echo 'reason = "cells of the old counter cones that drive nothing once the patch has rewired the counters"'; \
	} > $@

signoff/xbar_top_reset.removed.toml: $(TOP_RESET)/5_patch.odb
	@{ echo "# written by make from the patch stage's report"; \
		echo "[frozen]"; \
		echo "except = ["; \
		awk '/^removed /{ printf "  \"%s\",\n", $$2 }' $(TOP_RESET)/reports/5_patch.eco.txt; \
		echo "]"; \
		echo 'reason = "cells of the old cones of the first stage and output register of the address diagonal, which drive nothing once the patch has rewired those registers"'; \
	} > $@

# the cells that the power recovery takes out, which the frozen check lets go
define removed_cells
	@{ echo "# written by make from the power stage's report"; \
		echo "[frozen]"; \
		echo "except = ["; \
		awk '/^removed /{ printf "  \"%s\",\n", $$2 }' $(1); \
		echo "]"; \
		echo 'reason = "buffers that the power recovery takes out, whose loads their input nets now drive"'; \
	} > $@
endef

signoff/xbar_tile_power.removed.toml: $(TILE_POWER)/5_power.odb
	$(call removed_cells,$(TILE_POWER)/reports/5_power.eco.txt)

signoff/xbar_top_power.removed.toml: $(TOP_POWER)/5_power.odb
	$(call removed_cells,$(TOP_POWER)/reports/5_power.eco.txt)

# the cells that a tree stage takes out, which the frozen check lets go
# The new tree reuses some of the old names, and a cell of the final layout
# is left off the list.
define tree_removed_cells
	@{ echo "# written by make from the tree stage's report and the final DEF"; \
		echo "[frozen]"; \
		echo "except = ["; \
		awk 'FNR == NR { if ($$1 == "-") kept[$$2] = 1; next } /^removed / && !($$2 in kept) { printf "  \"%s\",\n", $$2 }' \
			$(2) $(1); \
		echo "]"; \
		echo 'reason = "$(3)"'; \
	} > $@
endef

TILE_TREE_REMOVED := the buffers and dummy loads of the old clock tree and the hold buffers of release 1.5, which the \
	new tree and its hold repair replace
TOP_TREE_REMOVED := the buffers and dummy loads of the old clock tree of the top region, which the new tree replaces

signoff/xbar_tile_clock.removed.toml: $(TILE_CLOCK)/6_final.def
	$(call tree_removed_cells,$(TILE_CLOCK)/reports/4_tree.removed.txt,$<,$(TILE_TREE_REMOVED))

signoff/xbar_top_clock.removed.toml: $(TOP_CLOCK)/6_final.def
	$(call tree_removed_cells,$(TOP_CLOCK)/reports/4_tree.removed.txt,$<,$(TOP_TREE_REMOVED))

# the IR feed points on the bump landings, from the final outline
signoff/xbar_top.bumps.toml: $(TOP)/6_final.def scripts/bump_sources.py
	scripts/bump_sources.py $<

# the tile's own IR feed points, where the top's M7 straps meet its M6 pins
signoff/xbar_tile.sources.toml: $(TOP)/6_final.odb scripts/tile_sources.tcl
	@TOP_ODB=$< $(OPENROAD) scripts/tile_sources.tcl > $(TOP)/tile_sources.log 2>&1 \
		|| { tail -5 $(TOP)/tile_sources.log; echo "tile sources failed, see $(TOP)/tile_sources.log"; exit 1; }

own-checks: check-reset check-scan check-slvt check-flat-timing check-ir-placements check-metal-rules

# sign-off of release 1.6.2 of the 1.0625 GHz grade, which make -j2 builds
# side by side where levels are independent
# Both levels to GDS, the counter ECO on the base top, the spares on the
# tile and the ECO's top, the metal change on the spare top, the power
# recovery and the clock trees of both levels, and the reset ECO with the
# rail straps on the top of release 1.6. Then the digests of every released
# level, sign-off of release 1.6's tile and then of the new top, and the own
# checks on those two levels. Each level's figures go into runs/signoff.csv.
# The 1.2 GHz grade is not closed, so its chain runs on its own
# (signoff-grade-1200): both levels from synthesis to their spare stages
# and GDS, sign-off of the tile and then the top, whose frozen check reads
# the final databases of release 1.6, then the own checks on them.
.PHONY: signoff signoff-grade-1200 signoff-1062 signoff-1200 build-1062 build-1200

signoff:
	$(MAKE) --no-print-directory eco-source metal-source reset-source
	$(MAKE) --no-print-directory build-1062
	$(MAKE) --no-print-directory digests
	$(MAKE) --no-print-directory signoff-1062

signoff-grade-1200:
	$(MAKE) --no-print-directory eco-source metal-source
	$(MAKE) --no-print-directory build-1200
	$(MAKE) --no-print-directory signoff-1200

build-1062:
	$(MAKE) --no-print-directory final-tile views-tile gds-tile final-top gds-top signoff/xbar_top.bumps.toml \
		signoff/xbar_tile.sources.toml final-eco gds-eco signoff/xbar_top_eco.removed.toml
	$(MAKE) --no-print-directory final-tile-spare views-tile-spare gds-tile-spare final-top-spare gds-top-spare
	$(MAKE) --no-print-directory final-metal gds-metal check-gds-layers
	$(MAKE) --no-print-directory final-tile-power views-tile-power gds-tile-power final-top-power gds-top-power \
		signoff/xbar_tile_power.removed.toml signoff/xbar_top_power.removed.toml
	$(MAKE) --no-print-directory final-tile-clock views-tile-clock gds-tile-clock final-top-clock gds-top-clock \
		signoff/xbar_tile_clock.removed.toml signoff/xbar_top_clock.removed.toml
	$(MAKE) --no-print-directory final-top-reset gds-top-reset signoff/xbar_top_reset.removed.toml check-gds-cells

build-1200:
	$(MAKE) --no-print-directory final-tile-1200-spare views-tile-1200-spare gds-tile-1200-spare
	$(MAKE) --no-print-directory final-top-1200-spare gds-top-1200-spare check-gds-cells-1200

signoff-1062:
	signoff run signoff/xbar_tile_clock.toml -j $(SIGNOFF_JOBS) --record
	signoff run signoff/xbar_top_reset.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) --no-print-directory -k own-checks

signoff-1200:
	signoff run signoff/xbar_tile_1200.toml -j $(SIGNOFF_JOBS) --record
	signoff run signoff/xbar_top_1200.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) --no-print-directory -k own-checks-1200

# pictures of the final layouts for the documents, drawn from the DEF
.PHONY: pictures picture-reset

# the new cells of release 1.6.1's patch on its final top
picture-reset: $(TOP_RESET)/6_final.def
	@echo $(abspath $(TOP_LEFS)) > $(TOP_RESET)/picture_lefs.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(TOP_RESET)/6_final.def $(TOP_RESET)/picture_lefs.txt \
		doc/images/xbar_top_reset.png address_reset_ 1200

pictures: $(FINAL_TILE)/6_final.def $(FINAL_TOP)/6_final.def
	@echo $(abspath $(TILE_LEFS)) > $(FINAL_TILE)/picture_lefs.txt
	@echo $(abspath $(TOP_LEFS)) > $(FINAL_TOP)/picture_lefs.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_TILE)/6_final.def $(FINAL_TILE)/picture_lefs.txt doc/images/xbar_tile.png 900
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_TOP)/6_final.def $(FINAL_TOP)/picture_lefs.txt doc/images/xbar_top.png 1800
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL_TOP)/6_final.def $(FINAL_TOP)/picture_lefs.txt doc/images/xbar_top_eco.png \
		counter_clear_ 360
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL_TILE)/6_final.def $(FINAL_TILE)/picture_lefs.txt \
		doc/images/xbar_tile_spares.png spare_ 900
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL_TOP)/6_final.def $(FINAL_TOP)/picture_lefs.txt \
		doc/images/xbar_top_spares.png spare_ 1800
	$(PYTHON_EXE) scripts/metal_picture.py $(FINAL_TOP)/6_final.def $(FINAL_TOP)/picture_lefs.txt $(METAL_TOP)/patch.json \
		doc/images/xbar_top_metal.png 900
	$(PYTHON_EXE) scripts/power_picture.py $(TILE_POWER)/6_final.def $(FINAL_TILE)/picture_lefs.txt \
		$(TILE_POWER)/reports/5_power.eco.txt doc/images/xbar_tile_power.png 900
	$(PYTHON_EXE) scripts/power_picture.py $(TOP_POWER)/6_final.def $(FINAL_TOP)/picture_lefs.txt \
		$(TOP_POWER)/reports/5_power.eco.txt doc/images/xbar_top_power.png 1800
	$(PYTHON_EXE) scripts/clock_picture.py $(TILE_POWER)/6_final.def $(FINAL_TILE)/picture_lefs.txt clk \
		doc/images/xbar_tile_clock_1.5.png 900
	$(PYTHON_EXE) scripts/clock_picture.py $(TILE_CLOCK)/6_final.def $(FINAL_TILE)/picture_lefs.txt clk \
		doc/images/xbar_tile_clock_1.6.png 900
	$(PYTHON_EXE) scripts/clock_picture.py $(TOP_POWER)/6_final.def $(FINAL_TOP)/picture_lefs.txt clk,scan_clk \
		doc/images/xbar_top_clock_1.5.png 1800
	$(PYTHON_EXE) scripts/clock_picture.py $(TOP_CLOCK)/6_final.def $(FINAL_TOP)/picture_lefs.txt clk,scan_clk \
		doc/images/xbar_top_clock_1.6.png 1800
	$(PYTHON_EXE) scripts/clock_picture.py $(TOP_POWER)/6_final.def $(FINAL_TOP)/picture_lefs.txt clk,scan_clk \
		doc/images/xbar_top_clock_east_1.5.png 900 --window 660,0,733,87.5
	$(PYTHON_EXE) scripts/clock_picture.py $(TOP_CLOCK)/6_final.def $(FINAL_TOP)/picture_lefs.txt clk,scan_clk \
		doc/images/xbar_top_clock_east_1.6.png 900 --window 660,0,733,87.5

# pictures of the 1.2 GHz grade's final layouts and clock trees
.PHONY: pictures-1200

pictures-1200: $(GRADE_TILE)/6_final.def $(GRADE_TOP)/6_final.def
	@echo $(abspath $(TILE_LEFS)) > $(GRADE_TILE)/picture_lefs.txt
	@echo $(abspath $(TOP_1200_LEFS)) > $(GRADE_TOP)/picture_lefs.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_TILE)/6_final.def $(GRADE_TILE)/picture_lefs.txt \
		doc/images/xbar_tile_1200.png 900
	$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_TOP)/6_final.def $(GRADE_TOP)/picture_lefs.txt \
		doc/images/xbar_top_1200.png 1800
	$(PYTHON_EXE) scripts/clock_picture.py $(GRADE_TILE)/6_final.def $(GRADE_TILE)/picture_lefs.txt clk \
		doc/images/xbar_tile_1200_clock.png 900
	$(PYTHON_EXE) scripts/clock_picture.py $(GRADE_TOP)/6_final.def $(GRADE_TOP)/picture_lefs.txt clk,scan_clk \
		doc/images/xbar_top_1200_clock.png 1800

# hand-off views of both levels, from the folders that hold their final databases
# The target starts no flow stage. A missing input stops it instead, so the
# final stages and GDS of both levels must have been built first.
HANDOFF := build/handoff
HANDOFF_TILE := $(FINAL_TILE)
HANDOFF_TOP := $(FINAL_TOP)
HANDOFF_STEPS := SS TT FF func shift

.PHONY: handoff check-handoff-cases

# views of one level: BLOCK, the folder of its final database, the folder
# of the grade's views and the views' name, which is the level's module
define handoff_level
	@rm -rf $(3)/$(4)
	@mkdir -p $(3)/work
	@for step in $(HANDOFF_STEPS); do \
		echo "$(1): handoff $$step"; \
		BLOCK=$(1) BUILD_DIR=$(2) HANDOFF_STEP=$$step HANDOFF_DIR=$(3)/$(4) HANDOFF_WORK=$(3)/work \
			TILE_VIEWS=$(3)/xbar_tile $(OPENROAD) scripts/handoff.tcl > $(3)/work/$(1).$$step.log 2>&1 \
			|| { tail -25 $(3)/work/$(1).$$step.log; echo "$(1): handoff $$step failed, see $(3)/work/$(1).$$step.log"; exit 1; }; \
	done
	scripts/handoff_check.py $(3)/$(4) $(4)
endef

# The top reads the tile's new timing models, so the tile goes first. The
# 1.2 GHz grade's views keep the modules' names in a folder of their own.
HANDOFF_1200 := $(HANDOFF)/1200

.PHONY: handoff-1062 handoff-1200

handoff: handoff-1062 handoff-1200

handoff-1062:
	$(call handoff_level,xbar_tile,$(HANDOFF_TILE),$(HANDOFF),xbar_tile)
	$(call handoff_level,xbar_top,$(HANDOFF_TOP),$(HANDOFF),xbar_top)

handoff-1200:
	$(call handoff_level,xbar_tile_1200,$(TILE_1200_SPARE),$(HANDOFF_1200),xbar_tile)
	$(call handoff_level,xbar_top_1200,$(TOP_1200_SPARE),$(HANDOFF_1200),xbar_top)

# bad case: a pin-order table with one pin left out must fail the check
check-handoff-cases:
	@mkdir -p $(HANDOFF)/cases
	@sed -f tests/cases/handoff_missing_pin.sed $(HANDOFF)/xbar_tile/xbar_tile.pins.csv > $(HANDOFF)/cases/missing_pin.csv
	@! cmp -s $(HANDOFF)/xbar_tile/xbar_tile.pins.csv $(HANDOFF)/cases/missing_pin.csv
	@if scripts/handoff_check.py $(HANDOFF)/xbar_tile xbar_tile --view xbar_tile.pins.csv=$(HANDOFF)/cases/missing_pin.csv \
		> $(HANDOFF)/cases/missing_pin.log 2>&1; then \
		echo "missing_pin: passed, but it must fail"; exit 1; \
	fi
	@grep -qF "xbar_tile.pins.csv lacks 1 pin of xbar_tile.lef: bank_data[17]" $(HANDOFF)/cases/missing_pin.log \
		|| { tail -3 $(HANDOFF)/cases/missing_pin.log; echo "missing_pin: failed for another reason"; exit 1; }
	@echo "missing_pin: fails as it must"; grep -h "^error" $(HANDOFF)/cases/missing_pin.log

clean-flow:
	rm -rf $(TILE) $(TOP)

FORCE:
