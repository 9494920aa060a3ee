ROOT := $(abspath ../..)
PYTHON ?= python3
BUILD ?= $(ROOT)/build/host-tests
TOP_BUILD ?= $(ROOT)/build/top-tests
JOBS ?= 3
LIMIT ?= 400

BINARY := $(TOP_BUILD)/verilator/tb_top
CASES := $(TOP_BUILD)/cases
SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'

.PHONY: all codec sim faults transport cli testbench

# Codec, register table, link on a scripted FPGA, frame assembly and setups: no simulation
codec:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; for script in test_codec.py test_link.py test_frames.py test_setup.py; do \
	  $(PYTHON) $$script --here > $(BUILD)/$${script%.py}.log 2>&1; \
	  grep -E '^(PASS|FAIL) |^host package' $(BUILD)/$${script%.py}.log; \
	  line=$$(grep -E $(SUMMARY) $(BUILD)/$${script%.py}.log | tail -n 1); \
	  if [ -z "$$line" ]; then tail -n 20 $(BUILD)/$${script%.py}.log; line="0 passed, 1 failed"; fi; \
	  passed=$$((passed + $${line%% *})); rest=$${line#*, }; failed=$$((failed + $${rest%% *})); \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The testbench and the short cases are made by the top-level Makefile in a build folder of
# their own, so that its CI binary is left alone. The sim, faults and transport targets run side
# by side in CI, so the build holds a lock and the later ones find it made.
testbench:
	@mkdir -p $(TOP_BUILD)
	@flock $(TOP_BUILD)/.build-lock $(MAKE) --no-print-directory -C $(ROOT)/tests/top BUILD=$(TOP_BUILD) JOBS=$(JOBS) \
	  $(BINARY) cases > $(BUILD)/testbench.log 2>&1 || { tail -n 30 $(BUILD)/testbench.log; \
	  echo "sim: the testbench or the short cases could not be made, log $(BUILD)/testbench.log"; \
	  echo "0 passed, 1 failed"; exit 1; }

sim:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory testbench
	HOST_TEST_BINARY=$(BINARY) HOST_TEST_CASES=$(CASES) $(PYTHON) test_sim.py --jobs $(JOBS) --limit $(LIMIT) \
	  --logs $(BUILD)/sim $(TESTS)

# Transports, the recorder and replay, the simulation protocol against a scripted peer and the
# external-host testbench end to end
transport:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory testbench
	HOST_TEST_BINARY=$(BINARY) HOST_TEST_CASES=$(CASES) $(PYTHON) test_transport.py --here

# The command line, each test running python3 -m host against the testbench in a process of its own
cli:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory testbench
	HOST_TEST_BINARY=$(BINARY) HOST_TEST_CASES=$(CASES) $(PYTHON) test_cli.py --jobs $(JOBS) --limit $(LIMIT) \
	  --logs $(BUILD)/cli $(TESTS)

faults:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory testbench
	HOST_TEST_BINARY=$(BINARY) HOST_TEST_CASES=$(CASES) $(PYTHON) faults/plant.py --jobs $(JOBS) \
	  --logs $(BUILD)/faults

all:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; for target in codec transport cli sim faults; do \
	  $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.log 2>&1; \
	  grep -E '^(PASS|FAIL) |^    ' $(BUILD)/$$target.log; \
	  line=$$(grep -E $(SUMMARY) $(BUILD)/$$target.log | tail -n 1); \
	  if [ -z "$$line" ]; then echo "$$target: no summary line, log $(BUILD)/$$target.log"; line="0 passed, 1 failed"; fi; \
	  echo "$$target: $$line"; \
	  passed=$$((passed + $${line%% *})); rest=$${line#*, }; failed=$$((failed + $${rest%% *})); \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
