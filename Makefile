BUILD ?= build
PYTHON ?= python3

UNIT_TESTS := $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: ci lint test-model test-units test-top synth pack model full release-items clean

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

# RELEASE
# The four-state set on the netlist takes about two and a half hours in Icarus, so it is left
# out of the release and run by hand (make -C tests/netlist fourstate-icarus).
# Every full-size item writes its log and exit status to build/release, and release.py reads
# them into one table of the README's status targets. Items that share a build folder wait for
# the CI run, which makes the top-level binaries, the short cases and the flow's synthesis first.
RELEASE   := $(abspath $(BUILD))/release
OOC_UNITS := delay_generator channel_datapath frame_backend registers sequencer frontend_monitor \
             trace_capture frontend_spi host_link frontend_capture
ITEMS     := ci model flow variants top-full coverage fourstate-top netlist word-widths utilization \
             $(addprefix ooc-,$(OOC_UNITS))

command_ci                := $(PYTHON) tests/ci.py
command_model             := $(MAKE) model
command_flow              := $(MAKE) -C flow full; status=$$?; \
                             $(MAKE) -s --no-print-directory -C flow pnr-dir > $(RELEASE)/flow.pnr; exit $$status
command_variants          := $(MAKE) -C flow variants
command_top-full          := $(MAKE) -C tests/top full
command_coverage          := $(MAKE) -C tests/top coverage
command_fourstate-top     := $(MAKE) -C tests/top fourstate-icarus
command_netlist           := $(MAKE) -C tests/netlist TESTS=ci
command_word-widths       := $(PYTHON) -m model.word_widths
command_utilization       := $(MAKE) -C flow utilization
$(foreach unit,$(OOC_UNITS),$(eval command_ooc-$(unit) := $(MAKE) -C flow ooc-$(unit)))

full:
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	-$(MAKE) -k release-items
	$(PYTHON) flow/release.py --readme README.md --logs $(RELEASE) --out $(RELEASE)/release.md

release-items: $(foreach item,$(ITEMS),$(RELEASE)/$(item).status)

$(RELEASE)/%.status:
	($(command_$*)) > $(RELEASE)/$*.log 2>&1; echo $$? > $@

$(RELEASE)/flow.status: $(RELEASE)/ci.status
$(RELEASE)/variants.status: $(RELEASE)/flow.status
$(RELEASE)/utilization.status: $(RELEASE)/ci.status
$(RELEASE)/top-full.status: $(RELEASE)/ci.status
$(RELEASE)/coverage.status: $(RELEASE)/ci.status
$(RELEASE)/fourstate-top.status: $(RELEASE)/ci.status

clean:
	rm -rf $(BUILD)/*
