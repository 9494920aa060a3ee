ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/control

LIBRARY := $(ROOT)/rtl/lib/lib_synchronizer.v $(ROOT)/rtl/lib/lib_reset_synchronizer.v \
           $(ROOT)/rtl/mem/mem_simple_dual_port.v
UNITS   := $(ROOT)/rtl/registers.v $(ROOT)/rtl/sequencer.v $(ROOT)/rtl/reset_controller.v
BENCH   := tb_control.v

.PHONY: all lint run mutants clean

all: lint run

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/registers.v $(LIBRARY) --top-module registers
	verilator --lint-only -Wall $(ROOT)/rtl/sequencer.v --top-module sequencer
	verilator --lint-only -Wall $(ROOT)/rtl/reset_controller.v $(LIBRARY) --top-module reset_controller

$(BUILD)/tb_control.vvp: $(BENCH) $(UNITS) $(LIBRARY)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s tb_control $(BENCH) $(UNITS) $(LIBRARY)

run: $(BUILD)/tb_control.vvp
	vvp -n $< > $(BUILD)/tb_control.log 2>&1 ; status=$$? ; cat $(BUILD)/tb_control.log ; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/tb_control.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# Each mutant breaks one rule in a copy of the RTL, and the bench must report failures for it.
MUTANTS := interlock busy stretch shadow pll-reset-short pll-reset-lock

mutants:
	@set -e ; for mutant in $(MUTANTS) ; do \
	  directory=$(BUILD)/mutant_$$mutant ; rm -rf $$directory ; mkdir -p $$directory ; \
	  cp $(UNITS) $$directory/ ; \
	  case $$mutant in \
	    interlock) sed -i 's/depth == 9.d0 \&\& line_busy\[line\]/depth == 9'"'"'d0 \&\& 1'"'"'b0/' $$directory/sequencer.v ;; \
	    busy)      sed -i 's/tables_writable = sequencer_idle \& readout_drained/tables_writable = readout_drained/' $$directory/registers.v ;; \
	    stretch)   sed -i "s/STRETCH_LAST = 5'd31/STRETCH_LAST = 5'd15/" $$directory/reset_controller.v ;; \
	    shadow)    sed -i 's/wire        shadow_load    = state == STATE_IDLE || frame_start;/wire        shadow_load    = 1'"'"'b1;/' $$directory/sequencer.v ;; \
	    pll-reset-short) sed -i 's/assign usb_pll_reset = usb_stop_level;/assign usb_pll_reset = usb_stop_sync;/' $$directory/reset_controller.v ;; \
	    pll-reset-lock)  sed -i 's/assign usb_pll_reset = usb_stop_level;/assign usb_pll_reset = usb_stop_level | usb_lock_level;/' $$directory/reset_controller.v ;; \
	  esac ; \
	  cat $$directory/registers.v $$directory/sequencer.v $$directory/reset_controller.v > $$directory/all.v ; \
	  if cat $(UNITS) | cmp -s - $$directory/all.v ; then echo "mutant $$mutant changed nothing" ; exit 1 ; fi ; \
	  iverilog -g2005 -o $$directory/tb.vvp -s tb_control $(BENCH) $$directory/registers.v \
	    $$directory/sequencer.v $$directory/reset_controller.v $(LIBRARY) ; \
	  vvp -n $$directory/tb.vvp > $$directory/tb.log 2>&1 || true ; \
	  result=$$(tail -n 1 $$directory/tb.log) ; \
	  echo "mutant $$mutant: $$result" ; \
	  echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "mutant $$mutant not caught" ; exit 1 ; } ; \
	done

clean:
	rm -rf $(BUILD)
