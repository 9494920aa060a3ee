BUILD ?= build
PYTHON ?= python3

UNIT_TESTS := $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: ci lint test-model test-units test-top synth pack model full clean

ci:
	$(PYTHON) tests/ci.py

lint:
	$(MAKE) -C tests/lint

test-model:
	$(MAKE) -C tests/model

test-units:
	@set -e; for d in $(UNIT_TESTS); do $(MAKE) -C $$d; done

test-top:
	$(MAKE) -C tests/top

synth:
	$(MAKE) -C flow synth

pack:
	$(MAKE) -C flow pack

model:
	$(MAKE) -C formal/murphi all mutants

full:
	$(MAKE) -C flow full
	$(MAKE) -C flow variants
	$(MAKE) -C tests/top full
	$(MAKE) -C tests/top fourstate-icarus
	$(MAKE) -C tests/netlist TESTS=ci
	$(MAKE) -C tests/netlist fourstate-icarus

clean:
	rm -rf $(BUILD)/*
