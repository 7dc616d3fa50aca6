# Hosta-TRA build

# A stage is redone when the content of its inputs changes, not their
# dates. Its .key file lists the hashes of its scripts, sources and tool
# versions, and is rewritten only when one of them differs.

BLOCK := hosta_tra
include flow/$(BLOCK).mk

BUILD := build/flow
export FLOW_HOME ?= /opt/orfs/flow
export BLOCK_DIR := flow/$(BLOCK)
export OUT := $(BUILD)
export TMPDIR := /tmp

# Threads of the stages from the clock tree on. Placement keeps the
# block's own fixed count, so that it repeats exactly.
export THREADS ?= 8

STAMP := tclsh flow/stamp.tcl
SETUP := flow/asap7.tcl $(BLOCK_DIR)/setup.tcl
OPEN := $(SETUP) flow/open.tcl
SDC := $(wildcard constraints/$(BLOCK).*.sdc)
RUN = @mkdir -p $(BUILD)/logs; start=$$(date +%s); echo "$(1)"; \
  $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
  echo "$(1): $$(( $$(date +%s) - start )) s"

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global place cts check report ci-flow ci model clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_2_place.odb
cts: $(BUILD)/4_cts.odb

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

# Legal placement with timing repair
$(BUILD)/3_2_place.key: $(BUILD)/3_1_global.odb FORCE
	@$(STAMP) $@ -tool openroad $< flow/repair.tcl flow/modes.tcl $(SDC) $(OPEN)

$(BUILD)/3_2_place.odb: $(BUILD)/3_2_place.key
	$(call RUN,3_2_place,openroad -exit -no_init flow/repair.tcl)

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
	signoff run signoff/$(BLOCK).toml -j 6 --only lock,design,bench,mutants --out build/signoff/ci-function
	/usr/bin/python3 -m pytest -q tests/model
	$(MAKE) ci-flow
	signoff run signoff/$(BLOCK).toml -j 6 --early $(BUILD)/3_1_global.odb --out build/signoff/ci-early

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)
