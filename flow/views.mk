# Hand-off views of the final layout: abstract, timing models at SS, TT
# and FF in the func mode, netlist, parasitics by corner and a standalone
# SDC by mode, each read back in a fresh session. VIEWS_DB may name the
# final database of another outline.

VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS ?= $(BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS) VIEWS_SPEF=$(VIEWS)/$(BLOCK).spef

VIEWS_FILES := $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(BLOCK).$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(BLOCK)_func_$(corner).lib $(VIEWS)/$(BLOCK)_$(corner).spef)

.PHONY: views views-commit pin-report check-pins

views: $(VIEWS)/views_check.txt

# The abstract and the timing models are committed under views/, one
# folder for each outline, and sign-off holds them to the rebuilt ones
views-commit: $(VIEWS)/views_check.txt
	mkdir -p views/$(OUTLINE)
	cp $(VIEWS)/$(BLOCK).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(BLOCK)_func_$(corner).lib) views/$(OUTLINE)/

# Parasitics by the flow's own extraction, in a session of their own
$(VIEWS)/extract.key: $(VIEWS_DB) FORCE
	@mkdir -p $(VIEWS)
	@$(STAMP) $@ -tool openroad $< flow/extract.tcl $(OPEN)

$(VIEWS)/$(BLOCK).spef: $(VIEWS)/extract.key
	$(call RUN,views_extract,env EXTRACT_DB=$(VIEWS_DB) EXTRACT_SPEF=$@ THREADS=2 openroad -exit -no_init flow/extract.tcl)

# ASAP7 has one set of extraction rules, so the SPEF of every corner is
# that one extraction under the corner's name
$(VIEWS)/$(BLOCK)_%.spef: $(VIEWS)/$(BLOCK).spef
	ln -f $< $@

# Abstract, netlist and standalone SDC
$(VIEWS)/views.key: $(VIEWS_DB) $(VIEWS)/$(BLOCK).spef FORCE
	@$(STAMP) $@ -tool openroad $(VIEWS_DB) $(VIEWS)/$(BLOCK).spef flow/views.tcl flow/modes.tcl flow/slack.tcl $(SDC) $(OPEN)

$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).func.sdc $(VIEWS)/$(BLOCK).shift.sdc $(VIEWS)/$(BLOCK).func.model.sdc &: $(VIEWS)/views.key
	$(call RUN,views,env $(VIEWS_ENV) openroad -exit -no_init flow/views.tcl)

# Timing models, one session for each corner
$(VIEWS)/models.key: $(VIEWS)/$(BLOCK).func.model.sdc FORCE
	@$(STAMP) $@ -tool openroad $(VIEWS_DB) $(VIEWS)/$(BLOCK).spef $< flow/views_liberty.tcl scripts/check_views.tcl $(SETUP)

$(VIEWS)/$(BLOCK)_func_%.lib: $(VIEWS)/models.key
	$(call RUN,views_liberty_$*,env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS)/$(BLOCK).func.model.sdc VIEWS_LIB=$@ \
	  openroad -exit -no_init flow/views_liberty.tcl)

# Read-back. A bare sta session warns rather than stops on a name that
# the SDC can't find, so a warning in its log fails too.
$(VIEWS)/views_check.txt: $(VIEWS_FILES) flow/views_check.tcl flow/views_pins.tcl
	$(call RUN,views_check_lef,env $(VIEWS_ENV) VIEWS_CHECK=lef openroad -exit -no_init flow/views_check.tcl)
	$(call RUN,views_check_func,env $(VIEWS_ENV) VIEWS_CHECK=sdc VIEWS_MODE=func sta -no_init -exit flow/views_check.tcl)
	$(call RUN,views_check_shift,env $(VIEWS_ENV) VIEWS_CHECK=sdc VIEWS_MODE=shift sta -no_init -exit flow/views_check.tcl)
	$(call RUN,views_check_models,env $(VIEWS_ENV) VIEWS_CHECK=models sta -no_init -exit flow/views_check.tcl)
	@! grep -H "^Warning\|^Error" $(BUILD)/logs/views_check_func.log $(BUILD)/logs/views_check_shift.log $(BUILD)/logs/views_check_models.log
	@grep -h "^views-" $(foreach check,lef func shift models,$(BUILD)/logs/views_check_$(check).log) > $@
	@cat $@

# Pins of two final databases side by side, and the narrow outline's
# pins held to the base's
PINS_BASE_DB ?= $(BUILD)/6_final.odb
PINS_REPORT ?= runs/pins.csv

pin-report:
	@test -n "$(PINS_NARROW_DB)" || { echo "pin-report: name the narrow outline's final database in PINS_NARROW_DB"; exit 1; }
	@mkdir -p $(dir $(PINS_REPORT)) $(BUILD)/logs
	env PINS_BASE=$(PINS_BASE_DB) PINS_NARROW=$(PINS_NARROW_DB) PIN_REPORT=$(PINS_REPORT) \
	  openroad -exit -no_init scripts/pin_report.tcl > $(BUILD)/logs/pin_report.log 2>&1 || { tail -20 $(BUILD)/logs/pin_report.log; exit 1; }
	@grep "^pin report:" $(BUILD)/logs/pin_report.log

check-pins:
	@test -n "$(PINS_NARROW_DB)" || { echo "check-pins: FAIL, name the narrow outline's final database in PINS_NARROW_DB"; exit 1; }
	@env PINS_BASE=$(PINS_BASE_DB) PINS_NARROW=$(PINS_NARROW_DB) \
	  scripts/run_check.sh pins $(CHECKS_OUT)/pins.log openroad -exit -no_init scripts/compare_pins.tcl
