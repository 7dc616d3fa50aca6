# Hosta-TRA build

# A stage is redone when the content of its inputs changes, not their
# dates. Its .key file lists the hashes of its scripts, sources and tool
# versions, and is rewritten only when one of them differs.

BLOCK := hosta_tra
include flow/$(BLOCK).mk

# Outline. The base builds from synthesis in build/flow. Another outline
# builds in a folder of its own from the base's globally placed
# database, whose scan-stitched netlist and pins it keeps.
OUTLINE ?= base
BASE_BUILD := build/flow
NARROW_BUILD := build/narrow
ifeq ($(OUTLINE),base)
BUILD := $(BASE_BUILD)
else ifeq ($(OUTLINE),eco)
# The functional ECO of release 1.1, on the narrow outline's final
# database. Its checks read the patched RTL and the grown scan chain.
BUILD := build/eco
CHECKS_DB ?= $(BUILD)/6_final.odb
CHECKS_FLOORPLAN_DB ?= $(NARROW_BUILD)/2_floorplan.odb
CHECKS_SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CHECKS_RTL ?= $(BUILD)/src/rtl
CHECKS_SPARES ?= $(NARROW_BUILD)/spares.txt
PINS_BASE_DB ?= $(NARROW_BUILD)/6_final.odb
PINS_NARROW_DB ?= $(BUILD)/6_final.odb
UTILISATION_TARGET ?= 56
else ifeq ($(OUTLINE),reset_eco)
# The reset masks of release 1.3, in spare gates of the ECO's final
# database. Its checks read the twice-patched RTL, and the spares that it
# uses are named in its own list.
BUILD := build/reset_eco
CHECKS_DB ?= $(BUILD)/6_final.odb
CHECKS_FLOORPLAN_DB ?= $(NARROW_BUILD)/2_floorplan.odb
CHECKS_SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CHECKS_RTL ?= $(BUILD)/src/rtl
CHECKS_SPARES ?= $(NARROW_BUILD)/spares.txt
CHECKS_SPARES_USED ?= $(if $(wildcard $(BUILD)/spares_used.txt),$(shell cat $(BUILD)/spares_used.txt))
PINS_BASE_DB ?= build/eco/6_final.odb
PINS_NARROW_DB ?= $(BUILD)/6_final.odb
UTILISATION_TARGET ?= 56
else
BUILD := build/$(OUTLINE)
START_DB := $(BASE_BUILD)/3_1_global.odb
CHECKS_DB ?= $(BUILD)/3_2_place.odb
CHECKS_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECKS_SCAN_CHAINS ?= $(BASE_BUILD)/scan_chains.txt
CHECKS_SPARES ?= $(BUILD)/spares.txt
PINS_BASE_DB ?= $(BASE_BUILD)/6_final.odb
PINS_NARROW_DB ?= $(BUILD)/6_final.odb
PINS_REPORT ?= runs/pins.csv
UTILISATION_TARGET ?= 56
endif
VIEWS ?= $(BUILD)/views

# Logs and work files of the own checks, one folder for each outline. Set
# here rather than taken from the environment, because make signoff runs
# both outlines' checks at once.
ifeq ($(OUTLINE),base)
export CHECKS_OUT := build/checks
else
export CHECKS_OUT := build/checks-$(OUTLINE)
endif

export FLOW_HOME ?= /opt/orfs/flow
export BLOCK_DIR := flow/$(BLOCK)
export OUT := $(BUILD)
export TMPDIR := /tmp

# Threads of the stages from the clock tree on. Placement keeps the
# block's own fixed count, so that it repeats exactly.
export THREADS ?= 8

# The two outlines route side by side in make signoff, the base on eight
# threads and the narrow outline on seven. Each ECO takes eight.
ifeq ($(OUTLINE),base)
ROUTE_THREADS ?= 8
else
ROUTE_THREADS ?= 7
endif
ECO_THREADS := $(THREADS)

# Python with the klayout module, for the GDS and the pictures
PYTHON_EXE ?= python3

STAMP := tclsh flow/stamp.tcl
SETUP := flow/asap7.tcl $(BLOCK_DIR)/setup.tcl
OPEN := $(SETUP) flow/open.tcl
SDC := $(wildcard constraints/$(BLOCK).*.sdc)
RUN = @mkdir -p $(BUILD)/logs; start=$$(date +%s); echo "$(1)"; \
  $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
  echo "$(1): $$(( $$(date +%s) - start )) s"

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global place cts route gds pictures eco-trial signoff signoff-outline check report ci-flow ci model clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_2_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_3_fill.odb
gds: $(BUILD)/6_final.gds

ifeq ($(OUTLINE),base)
# Synthesis
$(BUILD)/1_synth.key: FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ -tool yosys -json $(DESIGN_JSON) flow/synth.tcl $(SETUP)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	$(call RUN,1_synth,yosys -c flow/synth.tcl)

# Scan flops, outline, macros, pins, taps and supply grid
$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ -tool openroad $< flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
	  flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl $(BLOCK_DIR)/floorplan.tcl $(OPEN)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	$(call RUN,2_floorplan,openroad -exit -no_init flow/floorplan.tcl)

# Global placement and scan chains
$(BUILD)/3_1_global.key: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/place.tcl flow/scan_chains.tcl flow/netlist.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.key
	$(call RUN,3_1_global,openroad -exit -no_init flow/place.tcl)

else

# Floorplan of the outline around the base's netlist and pins
$(BUILD)/2_floorplan.key: $(START_DB) FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ -tool openroad $< flow/floorplan_frozen.tcl flow/macros.tcl \
	  flow/tapcell.tcl flow/pdn.tcl $(BLOCK_DIR)/floorplan_$(OUTLINE).tcl $(OPEN)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	$(call RUN,2_floorplan,env START_DB=$(START_DB) OUTLINE=$(OUTLINE) openroad -exit -no_init flow/floorplan_frozen.tcl)

# Global placement without stitching
$(BUILD)/3_1_global.key: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/place_frozen.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.key
	$(call RUN,3_1_global,openroad -exit -no_init flow/place_frozen.tcl)

# Spare-cell clusters, placed roughly for detailed placement to legalise
$(BUILD)/3_1_spares.key: $(BUILD)/3_1_global.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/spares.tcl $(OPEN)

$(BUILD)/3_1_spares.odb: $(BUILD)/3_1_spares.key
	$(call RUN,3_1_spares,openroad -exit -no_init flow/spares.tcl)
	@grep "^spares:" $(BUILD)/logs/3_1_spares.log
endif

# The base places its global placement, the narrow outline its spares
ifeq ($(OUTLINE),base)
PLACE_START_DB := $(BUILD)/3_1_global.odb
else
PLACE_START_DB := $(BUILD)/3_1_spares.odb
endif

ifeq ($(filter eco reset_eco,$(OUTLINE)),)
# Legal placement with timing repair
$(BUILD)/3_2_place.key: $(PLACE_START_DB) FORCE
	@$(STAMP) $@ -tool openroad $< flow/repair.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/3_2_place.odb: $(BUILD)/3_2_place.key
	$(call RUN,3_2_place,env PLACE_START_DB=$(PLACE_START_DB) openroad -exit -no_init flow/repair.tcl)

# Clock tree, with the macros joined to it afterwards
$(BUILD)/4_1_cts.key: $(BUILD)/3_2_place.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/cts.tcl flow/netlist.tcl flow/clock_report.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.key
	$(call RUN,4_1_cts,openroad -exit -no_init flow/cts.tcl)

# Setup and hold repair on the built tree
$(BUILD)/4_cts.key: $(BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/cts_repair.tcl flow/slack.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key
	$(call RUN,4_cts,openroad -exit -no_init flow/cts_repair.tcl)

# Global route with timing repair
$(BUILD)/5_1_grt.key: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ -tool openroad -value "threads $(ROUTE_THREADS)" $< flow/route_global.tcl flow/route_layers.tcl flow/slack.tcl flow/clock_report.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.key
	$(call RUN,5_1_grt,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init flow/route_global.tcl)

# Detailed route, antennas and fill
$(BUILD)/5_2_route.key: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ -tool openroad -value "threads $(ROUTE_THREADS)" $< flow/route_detail.tcl $(OPEN)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.key
	$(call RUN,5_2_route,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init flow/route_detail.tcl)

$(BUILD)/5_3_fill.key: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/fill.tcl $(OPEN)

$(BUILD)/5_3_fill.odb: $(BUILD)/5_3_fill.key
	$(call RUN,5_3_fill,env FILL_DB=$(BUILD)/5_2_route.odb FILLED_DB=$@ openroad -exit -no_init flow/fill.tcl)

# Timing ECO on the routed database, with its extracted parasitics
$(BUILD)/5_3_fill.spef: $(BUILD)/5_3_fill.odb
	$(call RUN,5_3_extract,env EXTRACT_DB=$< EXTRACT_SPEF=$@ openroad -exit -no_init flow/extract.tcl)

$(BUILD)/6_1_eco.key: $(BUILD)/5_3_fill.odb $(BUILD)/5_3_fill.spef FORCE
	@$(STAMP) $@ -tool openroad $< flow/eco.tcl flow/route_layers.tcl flow/extract.tcl flow/slack.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/6_1_eco.odb: $(BUILD)/6_1_eco.key
	$(call RUN,6_1_eco,env THREADS=$(ECO_THREADS) openroad -exit -no_init flow/eco.tcl)

# A trial of the ECO stage on a real change: the routed database's hold
# repaired to a 20 ps margin, in a folder of its own
ECO_TRIAL := $(BUILD)/eco_trial
eco-trial: $(BUILD)/5_3_fill.odb $(BUILD)/5_3_fill.spef
	@mkdir -p $(ECO_TRIAL)
	$(call RUN,6_1_eco_trial,env THREADS=$(ECO_THREADS) ECO_OUT=$(ECO_TRIAL) ECO_HOLD_MARGIN=20 openroad -exit -no_init flow/eco.tcl)
	@grep -E "^eco:|Number of violations|RSZ-00(46|32)" $(BUILD)/logs/6_1_eco_trial.log

else ifeq ($(OUTLINE),eco)

# Functional ECO: INT_STATUS and INT_ENABLE bit 6 on the narrow outline's
# final database, timed on its parasitics. The narrow outline is built by
# its own make.
ECO_START := $(NARROW_BUILD)/6_final.odb
$(ECO_START) $(NARROW_BUILD)/6_final.spef: FORCE
	@$(MAKE) OUTLINE=narrow $(ECO_START)

$(BUILD)/6_1_eco.key: $(ECO_START) $(NARROW_BUILD)/6_final.spef FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ -tool openroad $< $(NARROW_BUILD)/6_final.spef $(BASE_BUILD)/scan_chains.txt \
	  eco/abort_interrupt.tcl flow/route_layers.tcl flow/slack.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/6_1_eco.odb: $(BUILD)/6_1_eco.key
	$(call RUN,6_1_eco,env THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_SPEF=$(NARROW_BUILD)/6_final.spef \
	  ECO_CHAINS_IN=$(BASE_BUILD)/scan_chains.txt openroad -exit -no_init eco/abort_interrupt.tcl)
else

# Reset masks in spare gates of the ECO's final database, timed on its
# parasitics. The ECO is built by its own make.
RESET_ECO_START := build/eco/6_final.odb
$(RESET_ECO_START) build/eco/6_final.spef build/eco/scan_chains.txt: FORCE
	@$(MAKE) OUTLINE=eco $(RESET_ECO_START)

$(BUILD)/6_1_eco.key: $(RESET_ECO_START) build/eco/6_final.spef build/eco/scan_chains.txt FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ -tool openroad $< build/eco/6_final.spef build/eco/scan_chains.txt \
	  eco/reset_outputs.tcl flow/route_layers.tcl flow/slack.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/6_1_eco.odb: $(BUILD)/6_1_eco.key
	$(call RUN,6_1_eco,env THREADS=$(ECO_THREADS) ECO_START=$(RESET_ECO_START) ECO_SPEF=build/eco/6_final.spef \
	  ECO_CHAINS_IN=build/eco/scan_chains.txt openroad -exit -no_init eco/reset_outputs.tcl)
	@grep "^eco:" $(BUILD)/logs/6_1_eco.log
endif

# Final database, DEF and netlist
$(BUILD)/6_final.key: $(BUILD)/6_1_eco.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/final.tcl flow/slack.tcl flow/clock_report.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/6_final.odb: $(BUILD)/6_final.key
	$(call RUN,6_final,openroad -exit -no_init flow/final.tcl)

# GDS from the final DEF and the kit's cell layouts, cells kept as
# instances. The layer map's LEF paths count from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	@grep -c ERROR $(BUILD)/logs/6_gds.log | grep -qx 0 || { grep ERROR $(BUILD)/logs/6_gds.log; rm -f $@; exit 1; }

# Hand-off views and pin reports
include flow/views.mk

# Constraints, macros, supplies, floorplan and scan of the globally
# placed design
check: $(BUILD)/3_1_global.odb
	$(call RUN,check,env CHECK_DB=$< openroad -exit -no_init flow/check.tcl)
	@tail -1 $(BUILD)/logs/check.log

# Slack by mode, worst paths, cell mix and utilisation after placement
report: $(BUILD)/3_2_place.odb
	$(call RUN,report,env REPORT_DB=$< openroad -exit -no_init flow/report.tcl)
	@sed -n '/^== /,$$p' $(BUILD)/logs/report.log > $(BUILD)/place_report.txt

ci-flow: check

# The CI test command. signoff shares the machine with other runs, so it
# takes six cores.
ci:
	signoff run signoff/$(BLOCK).toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	/usr/bin/python3 -m pytest -q tests/model
	env BUILD=build/inside tb/inside.sh
	$(MAKE) ci-eco
	$(MAKE) ci-reset-eco
	$(MAKE) ci-flow
	signoff run signoff/$(BLOCK).toml -j 6 --early $(BUILD)/3_1_global.odb --out build/signoff/ci-early

# Pictures of the placed block, cells by kind, and of the routed one.
# The narrow outline's have its name in front. The ECO has no placed
# database of its own, so it gets the routed picture and a detail of
# the register block with its cells outlined in red.
PICTURES := $(if $(filter base,$(OUTLINE)),,$(OUTLINE)_)
ifeq ($(OUTLINE),eco)
pictures: $(BUILD)/6_final.gds
	env MARK_DB=$(BUILD)/6_final.odb MARK_FILE=$(BUILD)/eco_cells.txt \
	  openroad -exit -no_init eco/cell_marks.tcl > $(BUILD)/logs/pictures.log 2>&1
	env PICTURE_WINDOW="88 66 118 102" PICTURE_MARKS=$(BUILD)/eco_cells.txt \
	  $(PYTHON_EXE) flow/picture.py metal $(BUILD)/6_final.gds runs/eco_detail.png \
	  $(BUILD)/klayout.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp
else ifeq ($(OUTLINE),reset_eco)
pictures: $(BUILD)/6_final.gds
	env MARK_DB=$(BUILD)/6_final.odb MARK_LIST=$(BUILD)/spares_used.txt MARK_FILE=$(BUILD)/spare_marks.txt \
	  openroad -exit -no_init eco/cell_marks.tcl > $(BUILD)/logs/pictures.log 2>&1
	for place in "upd_ready 2 46 18 62" "alw_valid 152 42 168 58" "apb 112 106 128 122"; do \
	  set -- $$place; \
	  env PICTURE_WINDOW="$$2 $$3 $$4 $$5" PICTURE_MARKS=$(BUILD)/spare_marks.txt \
	    $(PYTHON_EXE) flow/picture.py metal $(BUILD)/6_final.gds runs/reset_eco_$$1.png \
	    $(BUILD)/klayout.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp || exit 1; \
	done
else
pictures: $(BUILD)/4_cts.odb $(BUILD)/6_final.gds
	env PICTURE_DB=$(BUILD)/4_cts.odb PICTURE_BOXES=$(BUILD)/4_cts.boxes \
	  openroad -exit -no_init flow/cell_boxes.tcl > $(BUILD)/logs/pictures.log 2>&1
	$(PYTHON_EXE) flow/picture.py cells $(BUILD)/4_cts.boxes runs/$(PICTURES)placed.png
endif
	$(PYTHON_EXE) flow/picture.py metal $(BUILD)/6_final.gds runs/$(PICTURES)routed.png \
	  $(BUILD)/klayout.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp

# The whole sign-off run on the final layout, both modes and every
# corner, then the project's own checks. Each runs whatever the other
# gives, every check runs even after one fails (make -k), and the target
# fails if any does. Without the checks' make
# file they have not run, which fails too.
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif

SIGNOFF_RUN := $(if $(filter base,$(OUTLINE)),full,full-$(OUTLINE))

# Both outlines and the two ECOs. The narrow one starts from the base's
# global placement and is built beside the rest of the base, on its own
# threads. Release 1.1's ECO starts from its final database, and release
# 1.3's from the ECO's while that is judged. The narrow outline's pins are
# held to the base's final ones, and each ECO's to those of its start.
# Each is judged even when another fails.
signoff:
	@$(MAKE) OUTLINE=base $(BASE_BUILD)/3_1_global.odb
	@mkdir -p build/signoff; status=0; \
	$(MAKE) OUTLINE=base signoff-outline > build/signoff/make_base.log 2>&1 & base=$$!; \
	$(MAKE) OUTLINE=narrow $(NARROW_BUILD)/6_final.gds || status=1; \
	$(MAKE) OUTLINE=narrow signoff-outline > build/signoff/make_narrow.log 2>&1 & narrow=$$!; \
	$(MAKE) OUTLINE=eco build/eco/6_final.gds || status=1; \
	$(MAKE) OUTLINE=eco signoff-outline > build/signoff/make_eco.log 2>&1 & eco=$$!; \
	$(MAKE) OUTLINE=reset_eco signoff-outline || status=1; \
	wait $$eco || status=1; \
	wait $$narrow || status=1; \
	wait $$base || status=1; \
	cat build/signoff/make_base.log build/signoff/make_narrow.log build/signoff/make_eco.log; \
	$(MAKE) OUTLINE=narrow check-pins pin-report || status=1; \
	$(MAKE) OUTLINE=eco check-pins || status=1; \
	$(MAKE) OUTLINE=reset_eco check-pins || status=1; \
	exit $$status

# One outline: its views, the whole sign-off run and the project's checks.
# The ECO keeps the narrow limits and is judged against the patched RTL
# and its synthesis.
SIGNOFF_VARS := -D outline=$(OUTLINE)
SIGNOFF_INPUTS := $(BUILD)/6_final.gds
ifeq ($(OUTLINE),eco)
SIGNOFF_VARS += -D limits=narrow -D design=build/eco/design.json -D synth=build/eco/synth/1_synth.v
SIGNOFF_INPUTS += build/eco/design.json build/eco/synth/1_synth.v
endif
ifeq ($(OUTLINE),reset_eco)
SIGNOFF_VARS += -D limits=narrow -D design=build/reset_eco/design.json -D synth=build/reset_eco/synth/1_synth.v
SIGNOFF_INPUTS += build/reset_eco/design.json build/reset_eco/synth/1_synth.v
endif

signoff-outline: $(SIGNOFF_INPUTS)
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/$(BLOCK).toml $(SIGNOFF_VARS) -j 8 --out build/signoff/$(SIGNOFF_RUN) || status=1; \
	if [ -f scripts/checks.mk ]; then $(MAKE) -k checks CHECKS_DB=$(BUILD)/6_final.odb || status=1; \
	else echo "project checks: scripts/checks.mk is missing, so they did not run"; status=1; fi; \
	exit $$status

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

include eco/eco.mk
