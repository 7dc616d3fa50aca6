# Project checks of the targets that signoff does not measure

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# Inputs. CHECKS_DB is the final database, the placed one until the
# routed stages land.
CHECKS_DB ?= build/flow/3_2_place.odb
CHECKS_FLOORPLAN_DB ?= build/flow/2_floorplan.odb
CHECKS_SCAN_CHAINS ?= build/flow/scan_chains.txt
CHECKS_RTL ?= rtl

# Spare clusters as the spare stage listed them, on outlines that have them
CHECKS_SPARES ?=

# Logs and work files
export CHECKS_OUT ?= build/checks

# Limits
UTILISATION_TARGET ?= 51
SLVT_MAX_PCT ?= 28
IDLE_POWER_MAX_PCT ?= 15
CLOCK_SKEW_MAX_PCT ?= 5
CLOCK_LATENCY_MAX_PCT ?= 30
SPARE_DISTANCE_UM ?= 15

RUN_CHECK = scripts/run_check.sh $(1) $(CHECKS_OUT)/$(1).log

.PHONY: checks check-utilisation check-slvt check-idle-power check-reset-x \
  check-scan-shift check-clock-tree check-clock-slew check-spares

checks: check-utilisation check-slvt check-idle-power check-reset-x \
  check-scan-shift check-clock-tree check-clock-slew $(if $(CHECKS_SPARES),check-spares)

check-utilisation:
	@env CHECK_DB=$(CHECKS_FLOORPLAN_DB) UTILISATION_TARGET=$(UTILISATION_TARGET) \
	  $(call RUN_CHECK,utilisation) openroad -exit -no_init scripts/check_utilisation.tcl

check-slvt:
	@env CHECK_DB=$(CHECKS_DB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  $(call RUN_CHECK,slvt) openroad -exit -no_init scripts/check_slvt.tcl

check-idle-power:
	@env CHECK_DB=$(CHECKS_DB) IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) \
	  $(call RUN_CHECK,idle-power) scripts/check_idle_power.sh

check-reset-x:
	@env CHECK_RTL=$(CHECKS_RTL) $(call RUN_CHECK,reset-x) scripts/check_reset_x.sh

check-scan-shift:
	@env CHECK_DB=$(CHECKS_DB) SCAN_CHAINS=$(CHECKS_SCAN_CHAINS) \
	  $(call RUN_CHECK,scan-shift) scripts/check_scan_shift.sh

check-clock-tree:
	@env CHECK_DB=$(CHECKS_DB) CLOCK_SKEW_MAX_PCT=$(CLOCK_SKEW_MAX_PCT) CLOCK_LATENCY_MAX_PCT=$(CLOCK_LATENCY_MAX_PCT) \
	  $(call RUN_CHECK,clock-tree) scripts/check_clock_tree.sh

check-clock-slew:
	@env CHECK_DB=$(CHECKS_DB) $(call RUN_CHECK,clock-slew) scripts/check_clock_slew.sh

check-spares:
	@test -n "$(CHECKS_SPARES)" || { echo "check-spares: FAIL, no spare list named in CHECKS_SPARES"; exit 1; }
	@env CHECK_DB=$(CHECKS_DB) SPARES_LIST=$(CHECKS_SPARES) SCAN_CHAINS=$(CHECKS_SCAN_CHAINS) \
	  SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) SPARES_USED="$(CHECKS_SPARES_USED)" \
	  $(call RUN_CHECK,spares) openroad -exit -no_init scripts/check_spares.tcl
