# Reference, cycle and Murphi models (make model, outside CI)

MODEL_BUILD := build/h_model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MURPHI_MODELS := pending_slot exchange_pipeline
RUMUR_FLAGS := --deadlock-detection off --threads $(MODEL_THREADS)
MURPHI_CFLAGS := -O2 -mcx16

.PHONY: model model-reference model-cycle model-murphi model-mutants model-rumur

model: model-reference model-cycle model-murphi model-mutants
	@echo "model: all checks passed"

model-rumur:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/%.c

# Reference model
model-reference: | $(MODEL_BUILD)
	python3 model/bvh_reference.py --self-test
	@echo "inverted tie rule, the self-test must fail"
	! python3 model/bvh_reference.py --self-test --tie-to-right
	python3 model/bvh_reference.py --deep-chain $(MODEL_BUILD)/deep_chain.hex
	cmp $(MODEL_BUILD)/deep_chain.hex tests/cases/deep_chain.hex

# Cycle model. L = 128 misses its own bound in the deepest chain, so the
# margin check must fail there.
model-cycle: | $(MODEL_BUILD)
	python3 model/cycle_model.py --leaves 128,256,512 --rings 1,2 | tee $(MODEL_BUILD)/cycle_model.log
	python3 model/cycle_model.py --leaves 256 --rings 1 --require
	! python3 model/cycle_model.py --leaves 128 --rings 1 --seeds 1 --require
	python3 model/cycle_model.py --case tests/cases/deep_chain.hex --rings 1

# Murphi models
$(MODEL_BUILD)/%.c: model/murphi/%.m | $(MODEL_BUILD) model-rumur
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	gcc $(MURPHI_CFLAGS) -o $@ $< -lpthread

model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)
	for name in $(MURPHI_MODELS); do \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.checker \
	    > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  echo "$$name:"; grep -E 'hit|No error found|states,' $(MODEL_BUILD)/$$name.log; \
	done

# Each mutant breaks one rule of a model, and its checker must report an error
define murphi_mutant
	sed '$(3)' model/murphi/$(1).m > $(MODEL_BUILD)/$(2).m
	! cmp -s model/murphi/$(1).m $(MODEL_BUILD)/$(2).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	gcc $(MURPHI_CFLAGS) -o $(MODEL_BUILD)/$(2).checker $(MODEL_BUILD)/$(2).c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(2).checker > $(MODEL_BUILD)/$(2).log 2>&1
	grep -E 'failed|violated' $(MODEL_BUILD)/$(2).log
endef

model-mutants: | $(MODEL_BUILD) model-rumur
	$(call murphi_mutant,exchange_pipeline,forward_by_slot,s/last_write.word = word_of(p)/last_write.node = p/)
	$(call murphi_mutant,exchange_pipeline,write_from_macro,s/        write.data := word;/        write.data := c2.data; write.data[p % 2] := c2.child;/)
	$(call murphi_mutant,exchange_pipeline,no_forwarding,s/if last_write.valid & last_write.word = word_of(p)/if false \& last_write.valid/)
	$(call murphi_mutant,pending_slot,park_near_end,s/word\[p % 2\].far := climber\[c\].low;/word[p % 2].far := climber[c].high;/)
	$(call murphi_mutant,pending_slot,eject_anywhere,s/if owner(climber\[c\].parent) = stop & ring_in_count/if ring_in_count/)
	$(call murphi_mutant,pending_slot,refused_packet_lost,/^      else$$/{N;s/      else\n\(\s*-- Refused\)/      elsif owner(climber[c].parent) != stop then\n\1/})
