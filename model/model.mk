MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off

MODELS := ntb_messages ntb_release

.PHONY: model model-narrow model-tools

# rumur comes from Debian's packages
model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y --no-install-recommends rumur; }

# both verifiers run every time, and each must report no error within the time-out
model: model-tools $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name: running, log in $$log"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, no result within $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -v "^	 thread" $$log | grep -m 3 -A 2 "error trace for\|violated\|Status" ; \
	    echo "model $$name: FAIL, exit $$rc"; status=1; \
	  else \
	    echo "model $$name: pass, $$(grep -A 2 'State Space Explored' $$log | tail -n 1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'), $$seconds s"; \
	  fi; \
	done; \
	exit $$status

# the release model with a sequence width one bit too narrow must find a misorder
model-narrow: model-tools $(MODEL_BUILD)/ntb_release_narrow
	@log=$(MODEL_BUILD)/ntb_release_narrow.log; \
	timeout $(MODEL_TIMEOUT) $< > $$log 2>&1; \
	rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q "Assertion failed: .*: order" $$log; then \
	  echo "model ntb_release with SEQ_BITS 1: order violation found as expected, log in $$log"; \
	else \
	  echo "model ntb_release with SEQ_BITS 1: FAIL, exit $$rc without the expected order violation"; \
	  exit 1; \
	fi

$(MODEL_BUILD)/ntb_release_narrow.m: $(MODEL_DIR)/ntb_release.m
	@mkdir -p $(@D)
	sed 's/^  SEQ_BITS : 2;$$/  SEQ_BITS : 1;/' $< > $@
	grep -q '^  SEQ_BITS : 1;$$' $@

$(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODELS))): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/ntb_release_narrow.c: $(MODEL_BUILD)/ntb_release_narrow.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODELS) ntb_release_narrow): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
