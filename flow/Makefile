ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW    := $(ROOT)/flow
BUILD   := $(ROOT)/build
SOURCES ?= $(FLOW)/sources.f
LPF     ?= $(ROOT)/fpga/saraburi.lpf
IODB    ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
SEED    ?= 1
SEEDS   ?= 1 2 3 4
DEVICE  := --85k --package CABGA554 --speed 7
VARIANT ?=
PLACER  ?= static
FLOORPLAN ?= $(FLOW)/floorplan.py

# Every output directory is named by a hash of its sources, scripts, constraints and tool
# versions, so a rerun with unchanged inputs finds its outputs and does nothing. SOURCES
# and LPF must be absolute paths when make runs in this folder.
SOURCE_FILES := $(shell python3 $(FLOW)/sources.py list $(SOURCES))
ifneq ($(.SHELLSTATUS),0)
$(error source list $(SOURCES) does not expand)
endif

.PHONY: synth utilization pnr pnr-seeds bitstream check-pins check-pins-test pack-test crossings full variants pnr-dir trace-paths \
  variant-seeds variant-taps variant-notaps
.DELETE_ON_ERROR:
.SECONDARY:

# SYNTHESIS
# VARIANT=notaps builds without the trace unit and its taps.
ifeq ($(VARIANT),)
DEFINES :=
else ifeq ($(VARIANT),notaps)
DEFINES := -DTRACE_TAPS_REMOVED
else
$(error unknown VARIANT $(VARIANT), expected notaps or nothing)
endif

SYNTH_HASH := $(shell python3 $(FLOW)/sources.py hash $(SOURCES) --extra $(FLOW)/synth.ys $(FLOW)/Makefile --text "$(VARIANT)" --tool yosys)
ifneq ($(.SHELLSTATUS),0)
$(error cannot hash the synthesis inputs)
endif
SYNTH_DIR  := $(BUILD)/fpga/synth-$(SYNTH_HASH)
SYNTH_JSON := $(SYNTH_DIR)/fpga_top.json

synth: $(SYNTH_JSON)
	@grep -E '^ +[0-9]+ +(DP16KD|MULT18X18D|TRELLIS_FF|LUT4|CCU2C|EHXPLLL|CLKDIVF|ECLKSYNCB|IDDRX2F)$$' $(SYNTH_DIR)/stat.txt
	@echo "synthesis: $(SYNTH_JSON)"

$(SYNTH_JSON):
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && yosys -q -l yosys.log \
	  -p "read_verilog $(DEFINES) $(SOURCE_FILES); script $(FLOW)/synth.ys; write_json fpga_top.partial.json"
	mv $(SYNTH_DIR)/fpga_top.partial.json $@

# UTILIZATION BY UNIT
# A second synthesis keeps the hierarchy, so that every module's cells can be counted to its unit.
HIERARCHY_DIR := $(BUILD)/fpga/hierarchy-$(SYNTH_HASH)

$(HIERARCHY_DIR)/hierarchy.json:
	mkdir -p $(HIERARCHY_DIR)
	cd $(HIERARCHY_DIR) && yosys -q -l yosys.log \
	  -p "read_verilog $(DEFINES) $(SOURCE_FILES); synth_ecp5 -nowidelut -iopad -noflatten -top fpga_top; \
	      tee -q -o stat.txt stat; write_json hierarchy.partial.json"
	mv $(HIERARCHY_DIR)/hierarchy.partial.json $@

utilization: $(HIERARCHY_DIR)/hierarchy.json $(SYNTH_JSON) $(FLOW)/utilization.py
	python3 $(FLOW)/utilization.py --stat $(HIERARCHY_DIR)/stat.txt --netlist $< --flat $(SYNTH_DIR)/stat.txt

# PLACE AND ROUTE
PNR_HASH := $(shell python3 $(FLOW)/sources.py hash $(SOURCES) --extra $(FLOW)/synth.ys $(FLOW)/Makefile $(LPF) $(FLOORPLAN) $(FLOW)/clock_routes.py --text "$(VARIANT) $(PLACER)" --tool yosys nextpnr-ecp5)
ifneq ($(.SHELLSTATUS),0)
$(error cannot hash the place and route inputs)
endif
PNR_DIR := $(BUILD)/fpga/pnr-$(PNR_HASH)

# The pin check is cheap and its inputs are not in the hash, so every run repeats it.
check-pins:
	python3 $(FLOW)/check_pins.py --lpf $(LPF) --iodb $(IODB) --top $(ROOT)/fpga/fpga_top.v --doc $(ROOT)/doc/pins.rst

$(PNR_DIR)/seed-%/routed.json: $(SYNTH_JSON) | check-pins
	mkdir -p $(dir $@)
	cd $(dir $@) && nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pre-place $(FLOORPLAN) --post-route $(FLOW)/clock_routes.py --placer $(PLACER) \
	  --seed $* --report report.json --detailed-timing-report --textcfg saraburi.config --sdf routed.sdf \
	  --write routed.partial.json -l nextpnr.log -q
	mv $(dir $@)routed.partial.json $@

$(PNR_DIR)/seed-%/report.md: $(PNR_DIR)/seed-%/routed.json $(FLOW)/report.py $(FLOW)/routed_timing.py
	python3 $(FLOW)/report.py --log $(dir $@)nextpnr.log --report $(dir $@)report.json \
	  --routed $< --sdf $(dir $@)routed.sdf --clock-routes $(dir $@)clock_routes.json --out $@

$(PNR_DIR)/seed-%/placement.png: $(PNR_DIR)/seed-%/routed.json $(FLOW)/plot_placement.py
	python3 $(FLOW)/plot_placement.py $< $@

pnr: check-pins $(PNR_DIR)/seed-$(SEED)/report.md $(PNR_DIR)/seed-$(SEED)/placement.png
	@cat $(PNR_DIR)/seed-$(SEED)/report.md
	@echo "place and route: $(PNR_DIR)/seed-$(SEED)"

pnr-seeds: check-pins $(foreach seed,$(SEEDS),$(PNR_DIR)/seed-$(seed)/report.md)
	@grep -H '^Summary:' $(filter %.md,$^)
	@echo "seeds $(SEEDS): $(PNR_DIR)"

# CI CHECKS
check-pins-test:
	@if python3 $(FLOW)/check_pins.py --lpf $(LPF) --iodb $(IODB) --top $(ROOT)/fpga/fpga_top.v; \
	then echo "PASS pins"; echo "1 passed, 0 failed"; else echo "FAIL pins"; echo "0 passed, 1 failed"; exit 1; fi

pack-test: $(SYNTH_JSON)
	@mkdir -p $(SYNTH_DIR)/pack
	@if cd $(SYNTH_DIR)/pack && nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -l pack.log -q; \
	then grep -E '^ +[0-9]+ +(DP16KD|MULT18X18D|TRELLIS_FF|LUT4|CCU2C)$$' $(SYNTH_DIR)/stat.txt; \
	  grep -A12 'Device utilisation' $(SYNTH_DIR)/pack/pack.log; echo "PASS pack"; echo "1 passed, 0 failed"; \
	else tail -20 $(SYNTH_DIR)/pack/pack.log; echo "FAIL pack"; echo "0 passed, 1 failed"; exit 1; fi

# CLOCK CROSSINGS
$(PNR_DIR)/seed-%/crossings.md: $(PNR_DIR)/seed-%/routed.json $(FLOW)/crossings.py
	python3 $(FLOW)/crossings.py --routed $< --report $(dir $@)report.json --log $(dir $@)nextpnr.log --out $@

crossings: $(foreach seed,$(SEEDS),$(PNR_DIR)/seed-$(seed)/crossings.md)

# FULL-SIZE RESULTS
full: pnr-seeds crossings $(PNR_DIR)/seed-$(SEED)/placement.png
	$(MAKE) -f $(FLOW)/Makefile bitstream SEED=$(SEED)

# TRACE TAPS AGAINST NO TAPS
# Eight seeds with the trace unit and its taps and the same eight without, each clock's worst path
# and worst trace path in both, and the verdict of the bar. Each build is its own sub-make, so that
# make -j places and routes the seeds of both side by side. The crossing check keeps to SEEDS.
RTL_FILES := $(filter $(ROOT)/rtl/%,$(SOURCE_FILES))
VARIANT_SEEDS ?= 1 2 3 4 5 6 7 8

$(PNR_DIR)/seed-%/trace_paths.json: $(PNR_DIR)/seed-%/routed.json $(FLOW)/trace_paths.py $(FLOW)/routed_timing.py
	python3 $(FLOW)/trace_paths.py --routed $< --report $(dir $@)report.json --sdf $(dir $@)routed.sdf \
	  --rtl $(RTL_FILES) --out $@

trace-paths: $(foreach seed,$(SEEDS),$(PNR_DIR)/seed-$(seed)/trace_paths.json)

pnr-dir:
	@echo $(PNR_DIR)

variant-seeds: check-pins $(foreach seed,$(VARIANT_SEEDS),$(PNR_DIR)/seed-$(seed)/report.md $(PNR_DIR)/seed-$(seed)/trace_paths.json)
	@grep -H '^Summary:' $(filter %.md,$^)

variant-taps:
	$(MAKE) -f $(FLOW)/Makefile crossings variant-seeds VARIANT=

variant-notaps:
	$(MAKE) -f $(FLOW)/Makefile crossings variant-seeds VARIANT=notaps

variants: variant-taps variant-notaps
	python3 $(FLOW)/compare_variants.py $$($(MAKE) -s --no-print-directory -f $(FLOW)/Makefile pnr-dir VARIANT=) \
	  $$($(MAKE) -s --no-print-directory -f $(FLOW)/Makefile pnr-dir VARIANT=notaps) --seeds $(VARIANT_SEEDS) \
	  > $(PNR_DIR)/variants.md; \
	  status=$$?; cat $(PNR_DIR)/variants.md; exit $$status

# BITSTREAM
$(PNR_DIR)/seed-%/saraburi.bit: $(PNR_DIR)/seed-%/report.md
	ecppack --compress $(dir $@)saraburi.config $(dir $@)saraburi.partial.bit
	mv $(dir $@)saraburi.partial.bit $@

bitstream: check-pins $(PNR_DIR)/seed-$(SEED)/saraburi.bit
	@ls -l $(PNR_DIR)/seed-$(SEED)/saraburi.bit

# CAPTURE UNIT
# DELAYG and IDDRX2F must sit on a pad, so frontend_capture cannot be placed out of context. One
# unit is placed in the device instead, on the pins of front end 0 taken from the LPF, with its
# other ports behind harness registers and every clock a third above its own. Run it with make -j2.
CAPTURE_SEEDS ?= 1 2 3 4
CAPTURE_SOURCES := $(filter-out $(ROOT)/fpga/fpga_top.v,$(SOURCE_FILES)) $(ROOT)/fpga/ooc/capture_unit_top.v
CAPTURE_HASH := $(shell python3 $(FLOW)/sources.py hash $(SOURCES) --extra $(FLOW)/Makefile $(LPF) \
  $(ROOT)/fpga/ooc/capture_unit_top.v $(ROOT)/fpga/ooc/capture_unit.lpf --text "$(PLACER)" --tool yosys nextpnr-ecp5)
ifneq ($(.SHELLSTATUS),0)
$(error cannot hash the inputs of the capture unit)
endif
CAPTURE_DIR := $(BUILD)/ooc/capture_unit-$(CAPTURE_HASH)

.PHONY: capture-unit ooc-frontend_capture

ooc-frontend_capture: capture-unit

capture-unit: $(foreach seed,$(CAPTURE_SEEDS),$(CAPTURE_DIR)/seed-$(seed)/report.md) \
  $(CAPTURE_DIR)/seed-$(firstword $(CAPTURE_SEEDS))/placement.png
	@grep -H '^Summary:' $(filter %.md,$^)
	@echo "capture unit: $(CAPTURE_DIR)"

# Front end 0's lines of the LPF, under the harness's port names
$(CAPTURE_DIR)/capture_unit.lpf: $(LPF) $(ROOT)/fpga/ooc/capture_unit.lpf
	mkdir -p $(CAPTURE_DIR)
	grep -E '^(LOCATE COMP|IOBUF PORT) "(fe_bit_clock_p\[0\]|fe_frame_p\[0\]|fe_data_p\[[0-7]\])"' $(LPF) \
	  | sed -e 's/fe_bit_clock_p\[0\]/fe_bit_clock/' -e 's/fe_frame_p\[0\]/fe_frame/' > $@.partial
	test "$$(grep -c '^LOCATE' $@.partial) $$(grep -c '^IOBUF' $@.partial)" = "10 10"
	cat $(ROOT)/fpga/ooc/capture_unit.lpf >> $@.partial
	mv $@.partial $@

$(CAPTURE_DIR)/capture_unit.json:
	mkdir -p $(CAPTURE_DIR)
	cd $(CAPTURE_DIR) && yosys -q -l yosys.log \
	  -p "read_verilog $(CAPTURE_SOURCES); synth_ecp5 -nowidelut -iopad -top capture_unit_top; check -assert; \
	      tee -o stat.txt stat; write_json capture_unit.partial.json"
	mv $(CAPTURE_DIR)/capture_unit.partial.json $@

$(CAPTURE_DIR)/seed-%/routed.json: $(CAPTURE_DIR)/capture_unit.json $(CAPTURE_DIR)/capture_unit.lpf
	mkdir -p $(dir $@)
	cd $(dir $@) && nextpnr-ecp5 $(DEVICE) --json $< --lpf $(CAPTURE_DIR)/capture_unit.lpf --placer $(PLACER) --freq 125 \
	  --threads 1 --seed $* --report report.json --detailed-timing-report --sdf routed.sdf \
	  --write routed.partial.json -l nextpnr.log -q
	mv $(dir $@)routed.partial.json $@

$(CAPTURE_DIR)/seed-%/report.md: $(CAPTURE_DIR)/seed-%/routed.json $(FLOW)/report.py $(FLOW)/routed_timing.py
	python3 $(FLOW)/report.py --ooc --log $(dir $@)nextpnr.log --report $(dir $@)report.json --routed $< \
	  --sdf $(dir $@)routed.sdf --out $@

$(CAPTURE_DIR)/seed-%/placement.png: $(CAPTURE_DIR)/seed-%/routed.json $(FLOW)/plot_placement.py
	python3 $(FLOW)/plot_placement.py $< $@ --instance 'capture.=subsystem.capture[0].front_end_capture.'

# OUT-OF-CONTEXT UNITS
# Each unit is timed about a third above its own clock.
OOC_FREQ_host_link        := 80
OOC_FREQ_sample_timebase  := 41.7
OOC_FREQ_reset_controller := 41.7

# The static placer stalls on the trace buffer's block RAMs out of context.
OOC_PLACER_trace_capture := heap

# Where each unit sits in the whole design, so that its picture takes the unit's colour
OOC_PATH_delay_generator  := subsystem.pipeline.generator
OOC_PATH_channel_datapath := subsystem.pipeline.channels
OOC_PATH_pixel_pipeline   := subsystem.pipeline
OOC_PATH_frame_backend    := subsystem.backend
OOC_PATH_trace_capture    := subsystem.trace.unit
OOC_PATH_host_link        := subsystem.link
OOC_PATH_registers        := subsystem.register_file

ooc-%:
	$(MAKE) -f $(FLOW)/Makefile ooc UNIT=$*

ifdef UNIT
ifeq ($(UNIT),frontend_capture)
$(error frontend_capture is placed on its pads by the capture-unit target)
endif
OOC_FREQ ?= $(or $(OOC_FREQ_$(UNIT)),66.7)
OOC_PLACER ?= $(or $(OOC_PLACER_$(UNIT)),static)
OOC_HASH := $(shell python3 $(FLOW)/sources.py hash $(SOURCES) --extra $(FLOW)/Makefile --text "$(UNIT) $(OOC_FREQ) $(OOC_PLACER)" --tool yosys nextpnr-ecp5)
ifneq ($(.SHELLSTATUS),0)
$(error cannot hash the inputs of $(UNIT))
endif
OOC_DIR := $(BUILD)/ooc/$(UNIT)-$(OOC_HASH)

.PHONY: ooc

ooc: $(OOC_DIR)/report.md $(OOC_DIR)/placement.png
	@cat $<
	@echo "out of context: $(OOC_DIR)"

$(OOC_DIR)/$(UNIT).json:
	mkdir -p $(OOC_DIR)
	cd $(OOC_DIR) && yosys -q -l yosys.log \
	  -p "read_verilog $(SOURCE_FILES); synth_ecp5 -nowidelut -top $(UNIT); tee -o stat.txt stat; write_json $(UNIT).partial.json"
	mv $(OOC_DIR)/$(UNIT).partial.json $@

$(OOC_DIR)/routed.json: $(OOC_DIR)/$(UNIT).json
	cd $(OOC_DIR) && nextpnr-ecp5 $(DEVICE) --json $< --out-of-context --placer $(OOC_PLACER) --freq $(OOC_FREQ) \
	  --report report.json --detailed-timing-report --sdf routed.sdf --write routed.partial.json -l nextpnr.log -q
	mv $(OOC_DIR)/routed.partial.json $@

$(OOC_DIR)/report.md: $(OOC_DIR)/routed.json $(FLOW)/report.py $(FLOW)/routed_timing.py
	python3 $(FLOW)/report.py --ooc --log $(OOC_DIR)/nextpnr.log --report $(OOC_DIR)/report.json \
	  --routed $< --sdf $(OOC_DIR)/routed.sdf --out $@

$(OOC_DIR)/placement.png: $(OOC_DIR)/routed.json $(FLOW)/plot_placement.py
	python3 $(FLOW)/plot_placement.py $< $@ $(if $(OOC_PATH_$(UNIT)),--instance '=$(OOC_PATH_$(UNIT)).')
endif
