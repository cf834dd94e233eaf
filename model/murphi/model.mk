MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_SECONDS := 300

# verify one model: $(1) model name, $(2) source file
define model_check
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$? > $(MODEL_BUILD)/$(1).status
endef

# a model with one rule broken must report an error, or the check proves nothing
define model_break
	sed 's/^  $(3): true;/  $(3): false;/' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	! cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	$(call model_check,$(1),$(MODEL_BUILD)/$(1).m)
	test "$$(cat $(MODEL_BUILD)/$(1).status)" = 1
	grep -q "error(s) found" $(MODEL_BUILD)/$(1).log
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call model_check,rfs_messages,$(MODEL_SOURCE)/rfs_messages.m)
	test "$$(cat $(MODEL_BUILD)/rfs_messages.status)" = 0
	grep -q "No error found" $(MODEL_BUILD)/rfs_messages.log
	$(call model_check,rfs_lookup,$(MODEL_SOURCE)/rfs_lookup.m)
	test "$$(cat $(MODEL_BUILD)/rfs_lookup.status)" = 0
	grep -q "No error found" $(MODEL_BUILD)/rfs_lookup.log
	$(call model_break,rfs_messages_no_clamp,rfs_messages,clamp_bottom)
	$(call model_break,rfs_lookup_no_fill_bypass,rfs_lookup,fill_bypass_write)
	grep "states," $(MODEL_BUILD)/rfs_messages.log $(MODEL_BUILD)/rfs_lookup.log
