ROOT    := $(abspath ../..)
HERE    := $(ROOT)/tests/netlist
BUILD   ?= $(ROOT)/build/netlist
SOURCES ?= $(ROOT)/flow/sources.f
PYTHON  ?= python3
YOSYS   ?= yosys
VVP     ?= vvp

SIMULATOR    ?= verilator
TESTS        ?= smoke
TIMEOUT_MS   ?= $(if $(filter smoke fourstate,$(TESTS)),10,40)
SEED         ?= 1
WALL_SECONDS ?= $(if $(filter ci,$(TESTS)),14400,$(if $(filter fourstate,$(TESTS)),28800,7200))
SIM_ARGS     ?=

.PHONY: smoke smoke-icarus fourstate-icarus prepare netlist cases testbench bad-lut FORCE
.DELETE_ON_ERROR:

smoke:

# SYNTHESIS
# The flow's own sources, script and key, so the netlist is the one that place and route reads. The
# yosys command repeats the flow's synth recipe and must be kept equal to it.
SOURCE_FILES := $(shell $(PYTHON) $(ROOT)/flow/sources.py list $(SOURCES))
ifneq ($(.SHELLSTATUS),0)
$(error source list $(SOURCES) does not expand)
endif
SYNTH_HASH := $(shell $(PYTHON) $(ROOT)/flow/sources.py hash $(SOURCES) --extra $(ROOT)/flow/synth.ys $(ROOT)/flow/Makefile --tool yosys)
ifneq ($(.SHELLSTATUS),0)
$(error cannot hash the synthesis inputs)
endif
SYNTH_DIR := $(BUILD)/synth-$(SYNTH_HASH)

$(SYNTH_DIR)/fpga_top.json:
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && $(YOSYS) -q -l yosys.log \
	  -p "read_verilog $(SOURCE_FILES); script $(ROOT)/flow/synth.ys; write_json fpga_top.partial.json"
	mv $(SYNTH_DIR)/fpga_top.partial.json $@

# SIMULATION NETLIST
# NETLIST_JSON can name another netlist, for example a damaged copy, which is then simulated in a
# folder of its own.
NETLIST_JSON ?= $(SYNTH_DIR)/fpga_top.json
SIM_DIR      ?= $(patsubst %/,%,$(dir $(NETLIST_JSON)))/sim

# synth_ecp5 leaves one flat module, and it is kept flat so that the simulation reads the same
# cells as nextpnr. The I/O cells are mapped to buffers, because the yosys model of TRELLIS_IO
# fails in both simulators: Verilator cannot build its comparison of T with z, and in Icarus an
# output cell with T unconnected drives x for ever, since its always block never runs. Only
# unused wires are removed after the mapping, and every other cell is written as synthesized.
NETLIST := $(SIM_DIR)/fpga_top_netlist.v

$(NETLIST): $(NETLIST_JSON) $(HERE)/io_buffers.v $(SIM_DIR)/cells.txt
	mkdir -p $(SIM_DIR)
	$(YOSYS) -q -l $(SIM_DIR)/write_verilog.log \
	  -p "read_json $<; techmap -map $(HERE)/io_buffers.v t:TRELLIS_IO; opt_clean; write_verilog -noattr $@.partial"
	mv $@.partial $@

# CELL MODELS
# The generic cells come from the yosys installation. Its cells_sim.v is not read: it includes the
# flip-flop and I/O wrappers twice, so every one of them would be defined twice, and it adds only a
# DP16KD blackbox, which would clash with the DP16KD model here. Its two parts with the LUT, carry
# and flip-flop cells are read without the wrappers instead.
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5
ifeq ($(wildcard $(YOSYS_CELLS)/common_sim.vh $(YOSYS_CELLS)/ccu2c_sim.vh),)
$(error no ECP5 simulation cells under $(YOSYS_CELLS))
endif
CELL_LIBRARY := $(BUILD)/ecp5_cells.v

# Block RAM and multiplier models of our own, because the yosys library has only blackboxes for them,
# and the I/O and clock primitives shared with the RTL testbenches.
MODELS      ?= $(wildcard $(HERE)/models/*.v)
ECP5_MODELS ?= $(wildcard $(ROOT)/sim/ecp5/*.v)

# The file is rewritten only when its text changes, so that the testbench is not rebuilt for nothing.
# The new text goes to a file named for the shell's process id, because the release runs the CI set
# and the four-state set on the netlist side by side and both pass here.
$(CELL_LIBRARY): FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' '`timescale 1ns / 1ps' '`define NO_INCLUDES' \
	  '`include "$(YOSYS_CELLS)/common_sim.vh"' '`include "$(YOSYS_CELLS)/ccu2c_sim.vh"' \
	  '`undef NO_INCLUDES' >$@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SIM_DIR)/cells.txt: $(NETLIST_JSON) $(CELL_LIBRARY) $(MODELS) $(ECP5_MODELS) $(HERE)/cell_models.py $(HERE)/io_buffers.v
	mkdir -p $(SIM_DIR)
	$(PYTHON) $(HERE)/cell_models.py --netlist $(NETLIST_JSON) --out $@ --mapped TRELLIS_IO=$(HERE)/io_buffers.v \
	  $(CELL_LIBRARY) $(MODELS) $(ECP5_MODELS)

# TESTBENCH
# The top-level testbench builds and writes its cases as for the RTL, with the netlist as the design.
CASES := $(BUILD)/cases

ifeq ($(SIMULATOR),verilator)
TESTBENCH := $(SIM_DIR)/verilator/tb_top
RUN_SIM   := $(TESTBENCH) +verilator+rand+reset+2 +verilator+seed+$(SEED)
else ifeq ($(SIMULATOR),icarus)
TESTBENCH := $(SIM_DIR)/icarus/tb_top.vvp
RUN_SIM   := $(VVP) -n $(TESTBENCH)
else
$(error SIMULATOR must be verilator or icarus)
endif
DUT := $(NETLIST) $(CELL_LIBRARY) $(MODELS) $(ECP5_MODELS)

netlist: $(NETLIST) $(SIM_DIR)/cells.txt

TOP_MAKE := $(MAKE) --no-print-directory -C $(ROOT)/tests/top BUILD=$(SIM_DIR) CASES=$(CASES) DUT_SOURCES="$(DUT)" \
  DEFINES=-DNETLIST_DUT

testbench: netlist
	$(TOP_MAKE) $(TESTBENCH)

cases:
	$(TOP_MAKE) cases

prepare: testbench cases

# RUN
# A build that fails still ends in a summary line, so it is counted as a failure.
smoke:
	@$(MAKE) --no-print-directory prepare || \
	  { echo "FAIL build: the netlist testbench could not be built"; echo "0 passed, 1 failed"; exit 1; }
	@echo "netlist: $(NETLIST)"
	@$(ROOT)/sim/top/run_top.sh $(SIM_DIR)/$(TESTS)-$(SIMULATOR).log $(WALL_SECONDS) $(RUN_SIM) \
	  +case=$(CASES)/short +tests=$(TESTS) +timeout_ms=$(TIMEOUT_MS) $(SIM_ARGS)

smoke-icarus:
	@$(MAKE) --no-print-directory smoke SIMULATOR=icarus

fourstate-icarus:
	@$(MAKE) --no-print-directory smoke SIMULATOR=icarus TESTS=fourstate

# BAD INPUT
# One INIT bit flipped in a LUT of the synthesized netlist, by default the one in front of the
# bridge write strobe. The target passes only when the smoke run fails on that netlist.
BAD_LUT     ?= usb_wr_n_core_LUT4_Z
BAD_LUT_BIT ?= 0
BAD_DIR     := $(SYNTH_DIR)/bad-$(BAD_LUT)-$(BAD_LUT_BIT)

$(BAD_DIR)/fpga_top.json: $(SYNTH_DIR)/fpga_top.json $(HERE)/flip_lut.py
	mkdir -p $(BAD_DIR)
	$(PYTHON) $(HERE)/flip_lut.py $< $@ $(BAD_LUT) $(BAD_LUT_BIT)

bad-lut: $(BAD_DIR)/fpga_top.json
	@if $(MAKE) --no-print-directory smoke NETLIST_JSON=$<; then \
	  echo "FAIL bad-lut: the damaged netlist passed"; echo "0 passed, 1 failed"; exit 1; \
	else echo "PASS bad-lut: the damaged netlist failed"; echo "1 passed, 0 failed"; fi
