# =============================================================================
# model.mk : Murphi models of the pending table
# =============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := pending_messages pending_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.bin)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on an error and timeout stops a run that does not
# finish, so either fails the target.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log
	touch $@

# Each verifier takes all model threads, so the two run one after the other.
$(MODEL_BUILD)/pending_pipeline.pass: | $(MODEL_BUILD)/pending_messages.pass
