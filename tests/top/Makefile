ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top
PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
JOBS ?= 8

# DESIGN
# The FPGA build's own source list, and the shared ECP5 primitive models.
ifeq ($(origin DUT_SOURCES),undefined)
DESIGN := $(shell cd $(ROOT) && $(PYTHON) flow/sources.py list flow/sources.f)
ifeq ($(strip $(DESIGN)),)
$(error flow/sources.f did not expand to a design)
endif
DUT_SOURCES := $(DESIGN) $(wildcard $(ROOT)/sim/ecp5/*.v)
endif

TB := $(ROOT)/sim/top/tb_top.sv
TB_INCLUDES := $(wildcard $(ROOT)/sim/top/*.svh)
RUN := $(ROOT)/sim/top/run_top.sh

# CASES
CASES ?= $(BUILD)/cases
MODEL_SOURCES := $(wildcard $(ROOT)/model/*.py)
MASKS := 1 2 4 8

# Cases with the aperture off must be the release 1.0 cases bit for bit. The digests are of
# the case files that the model of the release commit writes (make release-digests).
RELEASE_COMMIT := 57e40ae
RELEASE_DIGESTS := $(ROOT)/tests/cases/top_release.sha256
check_release_digests = cd $(CASES) && listed=$$(grep -E '^[0-9a-f]{64}  $(1)(_mask[0-9]+)?/' $(RELEASE_DIGESTS)); \
  if [ -n "$$listed" ]; then echo "$$listed" | sha256sum --quiet -c - \
  || { echo "$(1): the model no longer writes the release 1.0 case"; exit 1; }; fi

SIM_ARGS ?=
SEED ?= 1
DEFINES ?=                     # -DNETLIST_DUT for the synthesized netlist
REFUSALS ?= random             # refusal pattern of both bridge flags in ci-refusals
REFUSAL_SEED ?= 2

.PHONY: alone-set ci ci-refusals ci-restart ci-aperture limit-bad release-digests full smoke-icarus fourstate-icarus fourstate-bad siwu-bad \
  icarus-elaborate cases

ci: $(BUILD)/verilator/tb_top $(CASES)/short/.done
	$(RUN) $(BUILD)/short.log 1500 $(BUILD)/verilator/tb_top +case=$(CASES)/short +tests=ci \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED) $(SIM_ARGS)

ci-refusals: $(BUILD)/verilator/tb_top $(CASES)/short/.done
	$(RUN) $(BUILD)/short_$(strip $(REFUSALS)).log 1500 $(BUILD)/verilator/tb_top +case=$(CASES)/short +tests=ci \
	  +txe_pattern=$(strip $(REFUSALS)) +rxf_pattern=$(strip $(REFUSALS)) \
	  +verilator+rand+reset+2 +verilator+seed+$(REFUSAL_SEED) $(SIM_ARGS)

# Each restart waits out the link's 300 us quiet, so the restart tests run as a set of their own.
ci-restart: $(BUILD)/verilator/tb_top $(CASES)/short/.done
	$(RUN) $(BUILD)/short_restart.log 1500 $(BUILD)/verilator/tb_top +case=$(CASES)/short +tests=restart \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED) $(SIM_ARGS)

# The aperture set runs on the case at F = 1.5, with the same capture at the aperture off
# (image 1), at F = 1 with APERTURE_MIN 0 (image 2) and at F = 0.55 with APERTURE_MIN 1544
# (image 3). Only APERTURE_MIN brings the end and virtual columns inside at the shallow
# depths, where the end columns' delays still lie in the 256-sample capture.
APERTURE_IMAGES := short short_aperture_f1 short_aperture_wide

ci-aperture: $(BUILD)/verilator/tb_top $(CASES)/short_aperture/.done $(APERTURE_IMAGES:%=$(CASES)/%/.done)
	$(RUN) $(BUILD)/short_aperture.log 1500 $(BUILD)/verilator/tb_top +case=$(CASES)/short_aperture \
	  +image1=$(CASES)/short +image2=$(CASES)/short_aperture_f1 +image3=$(CASES)/short_aperture_wide \
	  +tests=aperture +verilator+rand+reset+2 +verilator+seed+$(SEED) $(SIM_ARGS)

full: $(BUILD)/verilator/tb_top $(CASES)/full/.done $(CASES)/full_aperture/.done
	$(RUN) $(BUILD)/full.log 36000 $(BUILD)/verilator/tb_top +case=$(CASES)/full +image1=$(CASES)/full_aperture \
	  +tests=full +verilator+rand+reset+2 +verilator+seed+$(SEED) $(SIM_ARGS)

smoke-icarus: $(BUILD)/icarus/tb_top.vvp $(CASES)/short/.done
	$(RUN) $(BUILD)/icarus.log 7200 $(VVP) -n $(BUILD)/icarus/tb_top.vvp +case=$(CASES)/short +tests=smoke \
	  $(SIM_ARGS)

# Reset, clock loss and bridge clock stop tests with the output monitor, which fails any unknown
# output after its domain's reset.
fourstate-icarus: $(BUILD)/icarus/tb_top.vvp $(CASES)/short/.done
	$(RUN) $(BUILD)/fourstate-icarus.log 7200 $(VVP) -n $(BUILD)/icarus/tb_top.vvp +case=$(CASES)/short +tests=fourstate \
	  $(SIM_ARGS)

# BAD INPUTS
# An output forced to x for 5 ns in a testbench of its own: status_led[1] (BAD_OUTPUT=status_led)
# or usb_data[3] during a write (BAD_OUTPUT=usb_data). The target passes only when the smoke run
# on it fails with the output monitor's error.
BAD_OUTPUT ?= status_led
BAD_DEFINE  = $(if $(filter usb_data,$(BAD_OUTPUT)),-DFOURSTATE_BAD_BUS,-DFOURSTATE_BAD_OUTPUT)
BAD_MESSAGE = output monitor: $(if $(filter usb_data,$(BAD_OUTPUT)),usb_data is,status_led.1. is x)
BAD_BUILD  := $(BUILD)/icarus-bad-$(BAD_OUTPUT)

$(BAD_BUILD)/tb_top.vvp: $(TB) $(TB_INCLUDES) $(DUT_SOURCES)
	mkdir -p $(BAD_BUILD)
	$(IVERILOG) -g2012 -s tb_top -I $(ROOT)/sim/top $(DEFINES) $(BAD_DEFINE) -o $@ $(TB) $(DUT_SOURCES)

fourstate-bad: $(BAD_BUILD)/tb_top.vvp $(CASES)/short/.done
	@if $(RUN) $(BAD_BUILD)/smoke.log 7200 $(VVP) -n $< +case=$(CASES)/short +tests=smoke \
	  > /dev/null; then echo "FAIL fourstate-bad: the run with an unknown $(BAD_OUTPUT) passed"; echo "0 passed, 1 failed"; exit 1; \
	elif ! grep -q "$(BAD_MESSAGE)" $(BAD_BUILD)/smoke.log; then \
	  grep -E "^(FAIL|  error)" $(BAD_BUILD)/smoke.log | head -n 5; \
	  echo "FAIL fourstate-bad: the run failed without the output monitor's error"; echo "0 passed, 1 failed"; exit 1; \
	else grep -E "bad input|  error|^FAIL|passed," $(BAD_BUILD)/smoke.log; \
	  echo "PASS fourstate-bad: the output monitor caught the unknown $(BAD_OUTPUT)"; echo "1 passed, 0 failed"; fi

# A copy of host_bridge.v with usb_siwu_n held high, as before the bridge flush. The bridge model's
# latency timer is cut to 200 us, so that the start procedure and programming still get through
# and link_idle_flush runs. The target passes only when that test fails on its latency bound and
# the bridge model has released a partial packet on its timer.
SIWU_BUILD   := $(BUILD)/siwu-bad
SIWU_SOURCES := $(filter-out %/rtl/host_bridge.v,$(DUT_SOURCES)) $(SIWU_BUILD)/host_bridge.v

$(SIWU_BUILD)/host_bridge.v: $(ROOT)/rtl/host_bridge.v
	mkdir -p $(SIWU_BUILD)
	sed -e 's/assign usb_siwu_n  = !flush_sent;/assign usb_siwu_n  = 1'"'"'b1;/' $< > $@
	@if cmp -s $< $@; then echo "FAIL siwu-bad: the edit left host_bridge.v unchanged"; rm -f $@; exit 1; fi

$(SIWU_BUILD)/verilator/tb_top: $(TB) $(TB_INCLUDES) $(SIWU_SOURCES)
	mkdir -p $(SIWU_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique $(DEFINES) \
	  --top-module tb_top -I$(ROOT)/sim/top --Mdir $(SIWU_BUILD)/verilator -o tb_top $(TB) $(SIWU_SOURCES) \
	  > $(SIWU_BUILD)/verilator.log 2>&1 || { tail -n 40 $(SIWU_BUILD)/verilator.log; exit 1; }

siwu-bad: $(SIWU_BUILD)/verilator/tb_top $(CASES)/short/.done
	@if $(RUN) $(SIWU_BUILD)/run.log 1500 $< +case=$(CASES)/short +only=link_idle_flush +latency_timer_us=200 +latency_trace +timeout_ms=60 \
	  +verilator+rand+reset+2 +verilator+seed+$(SEED) > /dev/null; then \
	  echo "FAIL siwu-bad: link_idle_flush passed with usb_siwu_n held high"; echo "0 passed, 1 failed"; exit 1; \
	elif ! grep -q "in link_idle_flush: a read on an idle link reached the host" $(SIWU_BUILD)/run.log \
	  || ! grep -q "latency timer:" $(SIWU_BUILD)/run.log; then \
	  grep -E "^(FAIL|PASS)|  error" $(SIWU_BUILD)/run.log | head -n 10; \
	  echo "FAIL siwu-bad: the run failed, but not link_idle_flush on its latency bound"; echo "0 passed, 1 failed"; exit 1; \
	else grep -E "^(FAIL|PASS)|  error at .* link_idle_flush" $(SIWU_BUILD)/run.log | head -n 12; \
	  echo "PASS siwu-bad: link_idle_flush failed with usb_siwu_n held high"; echo "1 passed, 0 failed"; fi

# single_frames at LIMIT_PERCENT of its limit, then history_sample_zero. The target passes only
# when single_frames fails by name at its limit and history_sample_zero passes after the board reset.
LIMIT_PERCENT ?= 1

limit-bad: $(BUILD)/verilator/tb_top $(CASES)/short/.done
	@if $(RUN) $(BUILD)/limit-bad.log 1500 $(BUILD)/verilator/tb_top +case=$(CASES)/short +only=single_frames \
	  +then=history_sample_zero +limit_of=single_frames +limit_percent=$(LIMIT_PERCENT) +verilator+rand+reset+2 \
	  > /dev/null; \
	then echo "FAIL limit-bad: the run with single_frames at $(LIMIT_PERCENT) % of its limit passed"; echo "0 passed, 1 failed"; exit 1; \
	elif ! grep -q '^FAIL single_frames: reached its limit of ' $(BUILD)/limit-bad.log; then \
	  grep -E "^(FAIL|  error)" $(BUILD)/limit-bad.log | head -n 5; \
	  echo "FAIL limit-bad: the run failed without single_frames reaching its limit"; echo "0 passed, 1 failed"; exit 1; \
	elif ! grep -q '^PASS history_sample_zero$$' $(BUILD)/limit-bad.log || ! grep -q '^3 passed, 1 failed$$' $(BUILD)/limit-bad.log; then \
	  grep -E "^(PASS|FAIL|  error)|passed," $(BUILD)/limit-bad.log | head -n 8; \
	  echo "FAIL limit-bad: the tests around the limit did not pass"; echo "0 passed, 1 failed"; exit 1; \
	else grep -E "^(PASS|FAIL)|board reset|passed," $(BUILD)/limit-bad.log; \
	  echo "PASS limit-bad: single_frames failed at its limit and the next test passed"; echo "1 passed, 0 failed"; fi

# One test alone after link_sync_id and program_case, on the short case (ALONE=short or
# ALONE=restart), at full size (ALONE=full) or on the aperture set's case and images
# (ALONE=aperture), to show that it does not depend on a test before it.
ALONE ?= short
ALONE_ARGS_short := +case=$(CASES)/short
ALONE_ARGS_full  := +case=$(CASES)/full +image1=$(CASES)/full_aperture
ALONE_CASES_short := $(CASES)/short/.done
ALONE_CASES_full  := $(CASES)/full/.done $(CASES)/full_aperture/.done
ALONE_WALL_short := 1500
ALONE_WALL_full  := 36000
ALONE_ARGS_restart  := $(ALONE_ARGS_short)
ALONE_CASES_restart := $(ALONE_CASES_short)
ALONE_WALL_restart  := $(ALONE_WALL_short)
ALONE_ARGS_aperture  := +case=$(CASES)/short_aperture +image1=$(CASES)/short +image2=$(CASES)/short_aperture_f1 \
                        +image3=$(CASES)/short_aperture_wide
ALONE_CASES_aperture := $(CASES)/short_aperture/.done $(APERTURE_IMAGES:%=$(CASES)/%/.done)
ALONE_WALL_aperture  := $(ALONE_WALL_short)

alone-%: $(BUILD)/verilator/tb_top $(ALONE_CASES_$(ALONE))
	$(RUN) $(BUILD)/alone-$(ALONE)/$*.log $(ALONE_WALL_$(ALONE)) $(BUILD)/verilator/tb_top $(ALONE_ARGS_$(ALONE)) \
	  +only=$* +verilator+rand+reset+2 +verilator+seed+$(SEED) $(SIM_ARGS) > /dev/null

# Every test of the CI set (ALONE=short), the full-size set (ALONE=full), the restart set
# (ALONE=restart) or the aperture set (ALONE=aperture), each alone as above,
# ALONE_JOBS side by side; the table goes to alone-$(ALONE)/summary.md. ALONE_ONLY names tests in
# place of the set, for a check on a bad input.
ALONE_SET_short    := ci
ALONE_SET_full     := full
ALONE_SET_restart  := restart
ALONE_SET_aperture := aperture
ALONE_JOBS ?= 4
ALONE_ONLY ?=

alone-set: $(BUILD)/verilator/tb_top $(ALONE_CASES_$(ALONE))
	$(PYTHON) $(ROOT)/tests/top/alone.py --binary $(BUILD)/verilator/tb_top --run $(RUN) --out $(BUILD)/alone-$(ALONE) \
	  --set $(ALONE_SET_$(ALONE)) --jobs $(ALONE_JOBS) --wall $(ALONE_WALL_$(ALONE)) \
	  $(if $(strip $(ALONE_ONLY)),--only $(ALONE_ONLY)) -- $(ALONE_ARGS_$(ALONE))

release-digests:
	rm -rf $(BUILD)/release-model && mkdir -p $(BUILD)/release-model
	cd $(ROOT) && git archive $(RELEASE_COMMIT) model tests/cases/top_short.txt tests/cases/top_full.txt \
	  | tar -x -C $(BUILD)/release-model
	cd $(BUILD)/release-model && for name in short full; do \
	  arguments=$$(cat tests/cases/top_$$name.txt); \
	  $(PYTHON) -m model.write_case --out cases/$$name $$arguments > /dev/null || exit 1; \
	  for mask in $(MASKS); do $(PYTHON) -m model.write_case --out cases/$${name}_mask$$mask $$arguments \
	    --masked-front-ends $$mask > /dev/null || exit 1; done; done
	{ echo "# Written by make -C tests/top release-digests from the model at $(RELEASE_COMMIT)"; \
	  cd $(BUILD)/release-model/cases && sha256sum */*.hex | sort -k 2; } > $(RELEASE_DIGESTS)

cases: $(CASES)/short/.done $(CASES)/short_aperture/.done $(APERTURE_IMAGES:%=$(CASES)/%/.done)

# BUILD LOCK
# ci and ci-refusals run side by side on one binary and one set of cases, so
# each is made under a lock by a second make, which looks at the dates again
# once it holds the lock and so skips what the other run has just made.
ifeq ($(LOCKED),)
$(CASES)/%/.done: $(ROOT)/tests/cases/top_%.txt $(MODEL_SOURCES)
	mkdir -p $(BUILD)
	flock $(BUILD)/.lock $(MAKE) --no-print-directory LOCKED=1 $@

$(BUILD)/verilator/tb_top: $(TB) $(TB_INCLUDES) $(DUT_SOURCES)
	mkdir -p $(BUILD)
	flock $(BUILD)/.lock $(MAKE) --no-print-directory LOCKED=1 $@
else
$(CASES)/%/.done: $(ROOT)/tests/cases/top_%.txt $(MODEL_SOURCES) $(RELEASE_DIGESTS)
	rm -rf $(CASES)/$* $(CASES)/$*_mask*
	cd $(ROOT) && $(PYTHON) -m model.write_case --out $(CASES)/$* $(shell cat $<)
	cd $(ROOT) && for mask in $(MASKS); do \
	  $(PYTHON) -m model.write_case --out $(CASES)/$*_mask$$mask $(shell cat $<) --masked-front-ends $$mask \
	  || exit 1; done
	$(call check_release_digests,$*)
	touch $@

$(BUILD)/verilator/tb_top: $(TB) $(TB_INCLUDES) $(DUT_SOURCES)
	mkdir -p $(BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique $(DEFINES) \
	  --top-module tb_top -I$(ROOT)/sim/top --Mdir $(BUILD)/verilator -o tb_top $(TB) $(DUT_SOURCES) \
	  > $(BUILD)/verilator.log 2>&1 || { tail -n 40 $(BUILD)/verilator.log; exit 1; }
endif

$(BUILD)/icarus/tb_top.vvp: $(TB) $(TB_INCLUDES) $(DUT_SOURCES)
	mkdir -p $(BUILD)/icarus
	$(IVERILOG) -g2012 -s tb_top -I $(ROOT)/sim/top $(DEFINES) -o $@ $(TB) $(DUT_SOURCES)

# The four-state run is outside CI, so CI at least checks that Icarus still elaborates the testbench.
icarus-elaborate:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory $(BUILD)/icarus/tb_top.vvp > $(BUILD)/icarus-elaborate.log 2>&1; \
	then echo "PASS icarus-elaborate"; echo "1 passed, 0 failed"; \
	else tail -n 20 $(BUILD)/icarus-elaborate.log; echo "FAIL icarus-elaborate"; echo "0 passed, 1 failed"; exit 1; fi

include $(ROOT)/tests/top/coverage.mk
