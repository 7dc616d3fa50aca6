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

ECO_COPY = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -R $(ECO_COPIED) $(ECO_SRC)/ \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/eco/rtl.patch \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/eco/tb.patch \
  && cd $(ECO_SRC) && /usr/bin/python3 model/gen_cases.py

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
