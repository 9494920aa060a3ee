ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/capture

SYNCHRONIZERS := $(ROOT)/rtl/lib/lib_synchronizer.v $(ROOT)/rtl/lib/lib_reset_synchronizer.v
SILICON_CELLS := $(ROOT)/rtl/lib/lib_clock_gate.v $(ROOT)/rtl/lib/lib_clock_divider.v \
                 $(ROOT)/rtl/lib/lib_deserializer.v $(ROOT)/rtl/lib/lib_input_delay.v
FPGA_CELLS    := $(ROOT)/fpga/lib/lib_clock_gate.v $(ROOT)/fpga/lib/lib_clock_divider.v \
                 $(ROOT)/fpga/lib/lib_deserializer.v $(ROOT)/fpga/lib/lib_input_delay.v
ECP5_MODELS   := $(addprefix $(ROOT)/sim/ecp5/,IDDRX2F.v ECLKSYNCB.v CLKDIVF.v DELAYG.v DELAYF.v DCCA.v)
UNITS         := $(ROOT)/rtl/mem/mem_dual_clock.v $(ROOT)/rtl/sample_timebase.v \
                 $(ROOT)/rtl/frontend_monitor.v
CAPTURE       := $(ROOT)/rtl/frontend_capture.v
TESTBENCH     := frontend_source.v capture_tb.v

VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD --top-module capture_tb

# Rising-edge-only marker sampling, planted in a copy of frontend_capture.
RISING_ONLY := $(BUILD)/rising_only/frontend_capture.v

# A label check flag that follows the word count a cycle late, planted in a copy.
LABEL_LATE := $(BUILD)/label_late/frontend_capture.v

.PHONY: all test binaries models bad-input rising-only label-late

all: test

$(BUILD)/silicon/Vcapture_tb: $(TESTBENCH) $(SYNCHRONIZERS) $(SILICON_CELLS) $(UNITS) $(CAPTURE)
	mkdir -p $(BUILD)/silicon
	$(VERILATOR) -Mdir $(BUILD)/silicon $^ >$(BUILD)/silicon/build.log 2>&1 || (tail -30 $(BUILD)/silicon/build.log; exit 1)

$(BUILD)/fpga/Vcapture_tb: $(TESTBENCH) $(SYNCHRONIZERS) $(FPGA_CELLS) $(ECP5_MODELS) $(UNITS) $(CAPTURE)
	mkdir -p $(BUILD)/fpga
	$(VERILATOR) -Mdir $(BUILD)/fpga $^ >$(BUILD)/fpga/build.log 2>&1 || (tail -30 $(BUILD)/fpga/build.log; exit 1)

$(RISING_ONLY): $(CAPTURE)
	mkdir -p $(dir $@)
	sed 's/{marker_fall, marker_fall, marker_rise, marker_rise, lane_parallel}/{marker_rise, marker_rise, marker_rise, marker_rise, lane_parallel}/' $< >$@
	! cmp -s $< $@

$(BUILD)/rising_only/Vcapture_tb: $(TESTBENCH) $(SYNCHRONIZERS) $(SILICON_CELLS) $(UNITS) $(RISING_ONLY)
	$(VERILATOR) -Mdir $(BUILD)/rising_only $^ >$(BUILD)/rising_only/build.log 2>&1 || (tail -30 $(BUILD)/rising_only/build.log; exit 1)

$(LABEL_LATE): $(CAPTURE)
	mkdir -p $(dir $@)
	sed 's/held_differs <= step_differs;/held_differs <= label != marker_label;/' $< >$@
	! cmp -s $< $@

$(BUILD)/label_late/Vcapture_tb: $(TESTBENCH) $(SYNCHRONIZERS) $(SILICON_CELLS) $(UNITS) $(LABEL_LATE)
	$(VERILATOR) -Mdir $(BUILD)/label_late $^ >$(BUILD)/label_late/build.log 2>&1 || (tail -30 $(BUILD)/label_late/build.log; exit 1)

# Both builds run the whole testbench, the silicon cells and the FPGA cells on
# the ECP5 models, and the models must also compile in Icarus.
binaries: $(BUILD)/silicon/Vcapture_tb $(BUILD)/fpga/Vcapture_tb

test:
	@$(MAKE) --no-print-directory -j2 binaries
	@$(MAKE) --no-print-directory models >$(BUILD)/models.log 2>&1; echo $$? >$(BUILD)/models.status
	@(timeout 100 $(BUILD)/silicon/Vcapture_tb +verilator+quiet >$(BUILD)/silicon.log 2>&1 & \
	  timeout 100 $(BUILD)/fpga/Vcapture_tb +verilator+quiet >$(BUILD)/fpga.log 2>&1 & wait)
	@python3 summarize.py $(BUILD)/silicon.log $(BUILD)/fpga.log $(BUILD)/models.log $(BUILD)/models.status

models:
	mkdir -p $(BUILD)/models
	iverilog -g2005 -o $(BUILD)/models/models.vvp $(ECP5_MODELS) $(FPGA_CELLS)
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module lib_clock_divider $(ECP5_MODELS) $(FPGA_CELLS)
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module lib_deserializer $(ECP5_MODELS) $(FPGA_CELLS)
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module lib_input_delay $(ECP5_MODELS) $(FPGA_CELLS)
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module lib_clock_gate $(ECP5_MODELS) $(FPGA_CELLS)
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module DELAYF $(ECP5_MODELS)

# Runs meant to fail: wrong samples from front end 0, and the planted
# rising-edge-only marker sampling.
bad-input: $(BUILD)/silicon/Vcapture_tb
	@timeout 100 $< +verilator+quiet +bad_input >$(BUILD)/bad_input.log 2>&1; grep -E "FAIL|passed" $(BUILD)/bad_input.log | tail -12

rising-only: $(BUILD)/rising_only/Vcapture_tb
	@timeout 100 $< +verilator+quiet >$(BUILD)/rising_only.log 2>&1; grep -E "FAIL|passed|phases" $(BUILD)/rising_only.log | awk '/FAIL|passed/ || $$(NF) != 0 || $$(NF-1) != 0' | tail -40

# The label check monitor must report the planted flag, and the summary must count it as a failure.
label-late: $(BUILD)/label_late/Vcapture_tb
	@timeout 100 $< +verilator+quiet >$(BUILD)/label_late.log 2>&1; \
	  echo "label check errors: $$(grep -c '^ERROR:' $(BUILD)/label_late.log)"; grep -m 2 '^ERROR:' $(BUILD)/label_late.log; \
	  echo 0 >$(BUILD)/label_late.status; \
	  python3 summarize.py $(BUILD)/label_late.log $(BUILD)/label_late.log /dev/null $(BUILD)/label_late.status \
	    >$(BUILD)/label_late.summary; status=$$?; grep -E 'error line|passed' $(BUILD)/label_late.summary; \
	  if [ $$status -ne 1 ] || ! grep -q '^ERROR: .*label_differs' $(BUILD)/label_late.log; \
	  then echo "FAIL label-late: the planted flag was not caught"; exit 1; else echo "PASS label-late: the planted flag was caught"; fi
