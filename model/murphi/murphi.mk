# ----------------------------------------------------------------------------
# murphi.mk  Murphi model checks of protocol and bank pipeline
# ----------------------------------------------------------------------------

RUMUR          ?= rumur
MURPHI_CC      ?= cc
MURPHI_CFLAGS  := -std=c11 -O2 -mcx16
MURPHI_THREADS ?= 2
MURPHI_LIMIT   ?= 300
MURPHI_SRC     ?= model/murphi
MURPHI_BUILD   := $(BUILD)/model/murphi

# Pipeline model sizes: name:entries:levels:one_sram
MURPHI_SIZES := split:2:2:0 shared:2:2:1 deep:1:3:0

# ----------------------------------------------------------------------------
# Generate, compile and run one verifier
# ----------------------------------------------------------------------------

# A run passes only if the verifier exits 0 within the limit, prints
# "No error found" and explored at least one state. An empty or broken model
# can exit 0 with no start state, so the count is checked too.
define murphi_run
	$(RUMUR) --threads $(MURPHI_THREADS) --pack-state off --output $(MURPHI_BUILD)/$(1).c $(2)
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	status=0; \
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	states=$$(awk '/ states, / {print $$1}' $(MURPHI_BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, over $(MURPHI_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1).log || \
	   [ -z "$$states" ] || [ "$$states" -eq 0 ]; then \
	  grep -v 'states explored' $(MURPHI_BUILD)/$(1).log | tail -60; \
	  echo "$(1): FAIL, see $(MURPHI_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): PASS, $$(grep ' states, ' $(MURPHI_BUILD)/$(1).log | sed 's/^[[:space:]]*//')" \
	  | tee -a $(MURPHI_BUILD)/summary.txt
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

model: model-protocol $(addprefix model-pipeline-,$(foreach s,$(MURPHI_SIZES),$(word 1,$(subst :, ,$(s)))))
	@cat $(MURPHI_BUILD)/summary.txt

model-setup:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MURPHI_BUILD)
	rm -f $(MURPHI_BUILD)/summary.txt

model-protocol: model-setup
	$(call murphi_run,vrf_protocol,$(MURPHI_SRC)/vrf_protocol.m)

# The sizes are set by rewriting the first three constants of a copy. The
# copy is checked so that a failed rewrite cannot run the default size twice.
define murphi_size
model-pipeline-$(1): model-setup
	sed -e 's/^  ENTRIES    : .*/  ENTRIES    : $(2);/' \
	    -e 's/^  LEVELS     : .*/  LEVELS     : $(3);/' \
	    -e 's/^  ONE_SRAM   : .*/  ONE_SRAM   : $(4);/' \
	    $(MURPHI_SRC)/vrf_pipeline.m > $(MURPHI_BUILD)/vrf_pipeline_$(1).m
	grep -q '^  ENTRIES    : $(2);' $(MURPHI_BUILD)/vrf_pipeline_$(1).m
	grep -q '^  LEVELS     : $(3);' $(MURPHI_BUILD)/vrf_pipeline_$(1).m
	grep -q '^  ONE_SRAM   : $(4);' $(MURPHI_BUILD)/vrf_pipeline_$(1).m
	$$(call murphi_run,vrf_pipeline_$(1),$(MURPHI_BUILD)/vrf_pipeline_$(1).m)
endef

$(foreach s,$(MURPHI_SIZES),$(eval $(call murphi_size,$(word 1,$(subst :, ,$(s))),$(word 2,$(subst :, ,$(s))),$(word 3,$(subst :, ,$(s))),$(word 4,$(subst :, ,$(s))))))

.PHONY: model model-setup model-protocol $(addprefix model-pipeline-,$(foreach s,$(MURPHI_SIZES),$(word 1,$(subst :, ,$(s)))))
