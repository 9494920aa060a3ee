ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/variants-tests

.PHONY: all clean

all:
	@rm -rf $(BUILD)
	@python3 $(CURDIR)/test_variants.py --build $(BUILD)

clean:
	rm -rf $(BUILD)
