BUILD ?= /var/cache/tiree-build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2

MODELS = buffer_messages arbitration

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	cd $(BUILD) && ./$* | tee $*.log | tail -n 12
	grep -q "No error found" $(BUILD)/$*.log

$(BUILD)/%: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $< -o $(BUILD)/$*.c
	$(CC) -O2 -mcx16 -o $@ $(BUILD)/$*.c -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(addsuffix .c,$(MODELS)) $(addsuffix .log,$(MODELS)))
