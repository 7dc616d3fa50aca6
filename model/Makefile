# Murphi models of the update protocol and the update pipeline

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection off --pack-state off --set-capacity 1000000000
CC := cc
CFLAGS := -O2 -mcx16
BUILD := ../build/model

MODELS := flow_protocol update_pipeline update_pipeline_one_entry

.PHONY: model clean
.DELETE_ON_ERROR:

model: $(MODELS:%=$(BUILD)/%.log)

# The one-entry run is the only size at which U4 holds and the queue fills.
$(BUILD)/update_pipeline_one_entry.m: update_pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/^  ENTRY_COUNT: 2;/  ENTRY_COUNT: 1;/' -e 's/^  WAIT_LIMIT: 10;/  WAIT_LIMIT: 6;/' $< > $@
	grep -q '^  ENTRY_COUNT: 1;' $@

$(BUILD)/%.m: %.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on any error, including a cover never reached.
$(BUILD)/%.log: $(BUILD)/%.checker
	@echo "checking $*"
	@start=$$(date +%s); \
	./$< > $@.run 2>&1; status=$$?; \
	grep -v -e 'states explored in' -e 'further liveness constraints' $@.run > $@.tmp; \
	echo "elapsed: $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	rm -f $@.run; \
	grep -A2 -e 'Status:' -e 'State Space Explored:' $@.tmp | grep -v -e '^--' -e '^$$'; \
	tail -1 $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then mv $@.tmp $@.failed; echo "$* failed, see $@.failed"; exit 1; fi; \
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
