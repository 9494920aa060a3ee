ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/trace

LIBRARY := $(ROOT)/rtl/mem/mem_simple_dual_port.v $(ROOT)/rtl/mem/mem_dual_clock.v $(ROOT)/rtl/lib/lib_synchronizer.v \
           $(ROOT)/rtl/lib/lib_reset_synchronizer.v
UNITS   := $(ROOT)/rtl/trace_capture.v $(ROOT)/rtl/stream_arbiter.v
BENCH   := tb_trace.v

.PHONY: all lint run mutants clean

all: lint run

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/trace_capture.v $(LIBRARY) --top-module trace_capture
	verilator --lint-only -Wall $(ROOT)/rtl/stream_arbiter.v --top-module stream_arbiter
	verilator --lint-only -Wall $(ROOT)/rtl/trace_fifo.v $(LIBRARY) --top-module trace_fifo

$(BUILD)/tb_trace.vvp: $(BENCH) $(UNITS) $(LIBRARY)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s tb_trace $(BENCH) $(UNITS) $(LIBRARY)

FIFO_BENCH := tb_trace_fifo.v

$(BUILD)/tb_trace_fifo.vvp: $(FIFO_BENCH) $(ROOT)/rtl/trace_fifo.v $(LIBRARY)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s tb_trace_fifo $(FIFO_BENCH) $(ROOT)/rtl/trace_fifo.v $(LIBRARY)

# Each bench prints one FAIL line per failed check and its count line, and the total closes the run.
run: $(BUILD)/tb_trace.vvp $(BUILD)/tb_trace_fifo.vvp
	@passed=0 ; failed=0 ; for bench in tb_trace tb_trace_fifo ; do \
	  vvp -n $(BUILD)/$$bench.vvp > $(BUILD)/$$bench.log 2>&1 ; status=$$? ; cat $(BUILD)/$$bench.log ; \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$bench.log | tail -n 1) ; \
	  if [ $$status -ne 0 ] || [ -z "$$counts" ] ; then echo "FAIL $$bench: no count line (exit $$status)" ; failed=$$((failed + 1)) ; \
	  else set -- $$counts ; passed=$$((passed + $$1)) ; failed=$$((failed + $$3)) ; fi ; \
	done ; echo "$$passed passed, $$failed failed" ; test $$failed -eq 0

# Each mutant breaks one rule in a copy of the RTL, and the bench must report failures for it.
MUTANTS := post_count value_mask column_lead turns fifo_full

mutants:
	@set -e ; for mutant in $(MUTANTS) ; do \
	  directory=$(BUILD)/mutant_$$mutant ; rm -rf $$directory ; mkdir -p $$directory ; \
	  cp $(UNITS) $$directory/ ; \
	  case $$mutant in \
	    post_count)  sed -i 's/if (post_left == 12.d1)/if (post_left == 12'"'"'d2)/' $$directory/trace_capture.v ;; \
	    value_mask)  sed -i 's/((entry\[31:0\] ^ trigger_value) \& trigger_mask)/(entry[31:0] ^ trigger_value)/' $$directory/trace_capture.v ;; \
	    column_lead) sed -i 's/column_sum_held   <= column_sum;/column_sum_held   <= group_sum[15:0];/' $$directory/trace_capture.v ;; \
	    turns)       sed -i 's/(served || !line_pending)/!line_pending/' $$directory/stream_arbiter.v ;; \
	  esac ; \
	  if [ $$mutant = fifo_full ] ; then \
	    sed 's/write_enable && !write_full;/write_enable;/' $(ROOT)/rtl/trace_fifo.v > $$directory/trace_fifo.v ; \
	    if cmp -s $(ROOT)/rtl/trace_fifo.v $$directory/trace_fifo.v ; then echo "mutant $$mutant changed nothing" ; exit 1 ; fi ; \
	    iverilog -g2005 -Wno-timescale -o $$directory/tb.vvp -s tb_trace_fifo $(FIFO_BENCH) $$directory/trace_fifo.v $(LIBRARY) ; \
	    vvp -n $$directory/tb.vvp > $$directory/tb.log 2>&1 || true ; \
	    result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$directory/tb.log | tail -n 1) ; \
	    echo "mutant $$mutant: $$result" ; \
	    echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "mutant $$mutant not caught" ; exit 1 ; } ; \
	    continue ; \
	  fi ; \
	  cat $(addprefix $$directory/,$(notdir $(UNITS))) > $$directory/all.v ; \
	  if cat $(UNITS) | cmp -s - $$directory/all.v ; then echo "mutant $$mutant changed nothing" ; exit 1 ; fi ; \
	  iverilog -g2005 -Wno-timescale -o $$directory/tb.vvp -s tb_trace $(BENCH) \
	    $(addprefix $$directory/,$(notdir $(UNITS))) $(LIBRARY) ; \
	  vvp -n $$directory/tb.vvp > $$directory/tb.log 2>&1 || true ; \
	  result=$$(tail -n 1 $$directory/tb.log) ; \
	  echo "mutant $$mutant: $$result" ; \
	  echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "mutant $$mutant not caught" ; exit 1 ; } ; \
	done

clean:
	rm -rf $(BUILD)
