MODEL_BUILD ?= build/model
MODELS := ctx_protocol ctx_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/.rumur:
	@mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	touch $@

$(MODEL_BUILD)/%.c: model/%.m $(MODEL_BUILD)/.rumur
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes fails and must be cut down
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.exe
	timeout 300 $< > $@.part 2>&1 || (cat $@.part; exit 1)
	mv $@.part $@
	@grep -E '^[[:space:]]*[0-9]+ states, ' $@
