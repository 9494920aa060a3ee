ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/usb_clocking
TOP    ?= $(ROOT)/fpga/fpga_top.v
MODELS ?= $(ROOT)/sim/ecp5
BENCH  := tb_usb_clocking.v
SOURCES = $(BENCH) $(MODELS)/EHXPLLL.v $(MODELS)/DCCA.v

.PHONY: all run mutants clean

all: run

# The bench takes the usb PLL's parameters from the FPGA top level, so it measures the build's
# own settings. No instance found is a failure.
$(BUILD)/usb_pll_parameters.vh: $(TOP)
	mkdir -p $(BUILD)
	perl -0ne 'if (/EHXPLLL\s*#\(((?:(?!EHXPLLL).)*?)\)\s*usb_pll\s*\(/s) { print "$$1\n"; $$found = 1 } END { exit($$found ? 0 : 1) }' \
	  $(TOP) > $@.new && mv $@.new $@

$(BUILD)/icarus/tb.vvp: $(BUILD)/usb_pll_parameters.vh $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -I $(BUILD) -o $@ -s tb_usb_clocking $(SOURCES)

$(BUILD)/verilator/tb: $(BUILD)/usb_pll_parameters.vh $(SOURCES)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tb_usb_clocking -I$(BUILD) \
	  --Mdir $(BUILD)/verilator -o tb $(SOURCES) > $(BUILD)/verilator.log 2>&1 || { tail -n 20 $(BUILD)/verilator.log; exit 1; }

# The same bench in both simulators, because the top-level CI runs the models in Verilator.
run:
	@rm -f $(BUILD)/results.txt
	@for simulator in icarus verilator ; do \
	  log=$(BUILD)/$$simulator.log ; mkdir -p $(BUILD) ; \
	  if [ $$simulator = icarus ] ; then \
	    $(MAKE) --no-print-directory $(BUILD)/icarus/tb.vvp > $(BUILD)/$$simulator.build.log 2>&1 \
	      && timeout 600 vvp -n $(BUILD)/icarus/tb.vvp > $$log 2>&1 ; \
	  else \
	    $(MAKE) --no-print-directory $(BUILD)/verilator/tb > $(BUILD)/$$simulator.build.log 2>&1 \
	      && timeout 600 $(BUILD)/verilator/tb > $$log 2>&1 ; \
	  fi ; \
	  status=$$? ; \
	  echo "---- $$simulator" ; \
	  if [ $$status -ne 0 ] && [ ! -s $$log ] ; then tail -n 20 $(BUILD)/$$simulator.build.log ; fi ; \
	  grep -v -E '^- (S i m u l a t i o n|Verilator:|.*Verilog \$$finish$$)' $$log > $$log.shown 2>/dev/null ; \
	  cat $$log.shown ; \
	  summary=$$(tail -n 1 $$log.shown) ; \
	  if [ $$status -eq 0 ] && echo "$$summary" | grep -Eq '^[0-9]+ passed, 0 failed$$' ; then \
	    echo "PASS $$simulator" ; else echo "FAIL $$simulator (status $$status)" ; fi >> $(BUILD)/results.txt ; \
	done
	@cat $(BUILD)/results.txt
	@awk '/^PASS/ { passed++ } /^FAIL/ { failed++ } END { printf "%d passed, %d failed\n", passed, failed ; exit failed > 0 || passed != 2 }' $(BUILD)/results.txt

# Each mutant moves one phase or disables the PLL reset, in a copy of the top level or of the
# PLL model, and the run must fail for it.
MUTANTS := sample-phase fine-phase reset-disabled reset-ignored

mutants:
	@set -e ; for mutant in $(MUTANTS) ; do \
	  directory=$(BUILD)/mutant_$$mutant ; rm -rf $$directory ; mkdir -p $$directory/ecp5 ; \
	  cp $(TOP) $$directory/fpga_top.v ; cp $(MODELS)/EHXPLLL.v $(MODELS)/DCCA.v $$directory/ecp5/ ; \
	  case $$mutant in \
	    sample-phase) file=fpga_top.v      ; perl -0pi -e 's/(\.CLKOS_FPHASE\s+)\(4\)/$${1}(0)/' $$directory/$$file ;; \
	    fine-phase)   file=ecp5/EHXPLLL.v  ; perl -0pi -e 's/ \+ \(fphase \+ 2\) \/ 4;/;/' $$directory/$$file ;; \
	    reset-disabled) file=fpga_top.v    ; perl -0pi -e 's/(\.PLLRST_ENA\s+)\("ENABLED"\)(\s*,(?:(?!EHXPLLL).)*?\)\s*usb_pll\s*\()/$${1}("DISABLED")$$2/s' $$directory/$$file ;; \
	    reset-ignored)  file=ecp5/EHXPLLL.v ; perl -0pi -e 's/(wire reset = )[^;]*;/$${1}1\x27b0;/' $$directory/$$file ;; \
	  esac ; \
	  original=$(TOP) ; [ $$file = fpga_top.v ] || original=$(MODELS)/EHXPLLL.v ; \
	  if cmp -s $$original $$directory/$$file ; then echo "mutant $$mutant changed nothing" ; exit 1 ; fi ; \
	  if $(MAKE) --no-print-directory run TOP=$$directory/fpga_top.v MODELS=$$directory/ecp5 \
	       BUILD=$$directory/build > $$directory/run.log 2>&1 ; then \
	    echo "mutant $$mutant was not caught" ; exit 1 ; fi ; \
	  echo "mutant $$mutant caught: $$(grep -E "^[0-9]+ passed" $$directory/run.log | tail -n 1)" ; \
	done

clean:
	rm -rf $(BUILD)
