MODELS := union readout
BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, or runs past the limit, fails the target.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.part 2>&1 || (tail -40 $@.part; exit 1)
	mv $@.part $@
	grep -A3 "^State Space Explored" $@

clean:
	rm -rf $(BUILD)
