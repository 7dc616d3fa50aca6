# Release 1.1 functional ECO: INT_STATUS.ABORTED
#
# The frozen RTL and bench stay as they are. The ECO's sources are a copy in
# build/eco/src with eco/rtl.patch and eco/tb.patch applied, and everything
# below reads that copy.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_COPIED := rtl tb tests model flow constraints design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_INPUTS = $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))
ECO_CASES := $(ECO_SRC)/tests/cases/model_replay.hex
ECO_SIGNOFF := signoff run signoff/$(BLOCK).toml -D outline=eco -D design=$(ECO)/design.json \
  -D synth=$(ECO)/synth/1_synth.v -D limits=narrow -j 6

.PHONY: eco-src eco-synth eco-bench ci-eco

# Logs of these targets go to build/eco/logs. The targets are named one by
# one, because a target's variables pass to its prerequisites, and the
# ECO's layout stages in build/eco have prerequisites in other folders.
$(ECO)/src.key $(ECO_CASES) $(ECO)/design.key $(ECO)/design.json: BUILD = $(ECO)
$(ECO)/synth/1_synth.key $(ECO)/synth/1_synth.v: BUILD = $(ECO)
eco-src eco-synth eco-bench ci-eco: BUILD = $(ECO)

eco-src: $(ECO)/design.json
eco-synth: $(ECO)/synth/1_synth.v

# Patched copy, with the replay case written again by the patched model
$(ECO)/src.key: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ -value "python $$(/usr/bin/python3 -V 2>&1)" $(ECO_INPUTS) $(ECO_PATCHES)

# A copy in folder $(1) with the patches $(2) applied in order
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -R $(ECO_COPIED) $(1)/ \
  $(foreach patch,$(2),&& patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$(patch)) \
  && cd $(1) && /usr/bin/python3 model/gen_cases.py
ECO_COPY = $(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_CASES): $(ECO)/src.key
	$(call RUN,eco_src,sh -c '$(ECO_COPY)')

# Design file with its paths into the copy, for sign-off from the root
$(ECO)/design.key: $(ECO_CASES) FORCE
	@$(STAMP) $@ $(ECO_SRC)/design.json eco/design_json.py

$(ECO)/design.json: $(ECO)/design.key
	$(call RUN,eco_design,/usr/bin/python3 eco/design_json.py $(ECO_SRC) $@)

# Synthesis of the patched RTL with the project's script, run in the copy.
# It is the reference of the ECO's equivalence check and nothing else.
$(ECO)/synth/1_synth.key: $(ECO)/design.json FORCE
	@mkdir -p $(ECO)/synth
	@$(STAMP) $@ -tool yosys -json $(ECO)/design.json $(addprefix $(ECO_SRC)/,flow/synth.tcl $(SETUP))

$(ECO)/synth/1_synth.v: $(ECO)/synth/1_synth.key
	$(call RUN,1_synth,env -C $(ECO_SRC) OUT=$(abspath $(ECO)/synth) BLOCK_DIR=$(BLOCK_DIR) yosys -c flow/synth.tcl)

# The function checks of sign-off on the patched sources, the bench with the
# bound checker, the unit benches and the model's tests. Each runs whatever
# the others give, and the target fails if any does.
eco-bench: $(ECO)/design.json $(ECO)/synth/1_synth.v
	@status=0; \
	$(ECO_SIGNOFF) --only design,bench,coverage,mutants --out build/signoff/eco-function || status=1; \
	env BUILD=$(abspath $(ECO)/inside) $(ECO_SRC)/tb/inside.sh || status=1; \
	env BUILD=$(abspath $(ECO)/unit) sh $(ECO_SRC)/tests/unit/run.sh || status=1; \
	(cd $(ECO_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model) || status=1; \
	exit $$status

# What CI runs for the ECO's sources
ci-eco: $(ECO)/design.json
	@status=0; start=$$(date +%s); \
	$(ECO_SIGNOFF) --only design,bench,coverage,mutants --out build/signoff/ci-eco || status=1; \
	env BUILD=$(abspath $(ECO)/unit) sh $(ECO_SRC)/tests/unit/run.sh || status=1; \
	(cd $(ECO_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model) || status=1; \
	echo "ci-eco: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Release 1.3 ECO: the reset masks of upd_ready, alw_valid, apb_pready and
# irq, on top of release 1.1's patches. Its copy, synthesis and function
# checks are built in build/reset_eco as above.
RESET_ECO := build/reset_eco
RESET_ECO_SRC := $(RESET_ECO)/src
RESET_ECO_PATCHES := $(ECO_PATCHES) eco/reset_rtl.patch eco/reset_tb.patch
RESET_ECO_CASES := $(RESET_ECO_SRC)/tests/cases/model_replay.hex
RESET_ECO_SIGNOFF := signoff run signoff/$(BLOCK).toml -D outline=reset_eco -D design=$(RESET_ECO)/design.json \
  -D synth=$(RESET_ECO)/synth/1_synth.v -D limits=narrow -j 6

.PHONY: reset-eco-src reset-eco-synth reset-eco-bench ci-reset-eco

$(RESET_ECO)/src.key $(RESET_ECO_CASES) $(RESET_ECO)/design.key $(RESET_ECO)/design.json: BUILD = $(RESET_ECO)
$(RESET_ECO)/synth/1_synth.key $(RESET_ECO)/synth/1_synth.v: BUILD = $(RESET_ECO)
reset-eco-src reset-eco-synth reset-eco-bench ci-reset-eco: BUILD = $(RESET_ECO)

reset-eco-src: $(RESET_ECO)/design.json
reset-eco-synth: $(RESET_ECO)/synth/1_synth.v

$(RESET_ECO)/src.key: FORCE
	@mkdir -p $(RESET_ECO)
	@$(STAMP) $@ -value "python $$(/usr/bin/python3 -V 2>&1)" $(ECO_INPUTS) $(RESET_ECO_PATCHES)

$(RESET_ECO_CASES): $(RESET_ECO)/src.key
	$(call RUN,eco_src,sh -c '$(call eco_copy,$(RESET_ECO_SRC),$(RESET_ECO_PATCHES))')

$(RESET_ECO)/design.key: $(RESET_ECO_CASES) FORCE
	@$(STAMP) $@ $(RESET_ECO_SRC)/design.json eco/design_json.py

$(RESET_ECO)/design.json: $(RESET_ECO)/design.key
	$(call RUN,eco_design,/usr/bin/python3 eco/design_json.py $(RESET_ECO_SRC) $@)

$(RESET_ECO)/synth/1_synth.key: $(RESET_ECO)/design.json FORCE
	@mkdir -p $(RESET_ECO)/synth
	@$(STAMP) $@ -tool yosys -json $(RESET_ECO)/design.json $(addprefix $(RESET_ECO_SRC)/,flow/synth.tcl $(SETUP))

$(RESET_ECO)/synth/1_synth.v: $(RESET_ECO)/synth/1_synth.key
	$(call RUN,1_synth,env -C $(RESET_ECO_SRC) OUT=$(abspath $(RESET_ECO)/synth) BLOCK_DIR=$(BLOCK_DIR) yosys -c flow/synth.tcl)

reset-eco-bench: $(RESET_ECO)/design.json $(RESET_ECO)/synth/1_synth.v
	@status=0; \
	$(RESET_ECO_SIGNOFF) --only design,bench,coverage,mutants --out build/signoff/reset_eco-function || status=1; \
	env BUILD=$(abspath $(RESET_ECO)/inside) $(RESET_ECO_SRC)/tb/inside.sh || status=1; \
	env BUILD=$(abspath $(RESET_ECO)/unit) sh $(RESET_ECO_SRC)/tests/unit/run.sh || status=1; \
	(cd $(RESET_ECO_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model) || status=1; \
	exit $$status

ci-reset-eco: $(RESET_ECO)/design.json
	@status=0; start=$$(date +%s); \
	$(RESET_ECO_SIGNOFF) --only design,bench,coverage,mutants --out build/signoff/ci-reset_eco || status=1; \
	env BUILD=$(abspath $(RESET_ECO)/unit) sh $(RESET_ECO_SRC)/tests/unit/run.sh || status=1; \
	(cd $(RESET_ECO_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model) || status=1; \
	echo "ci-reset-eco: $$(( $$(date +%s) - start )) s"; \
	exit $$status
