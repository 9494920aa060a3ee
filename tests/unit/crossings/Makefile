ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/crossings
CHECK   := python3 $(ROOT)/flow/crossings.py
LIBRARY := $(ROOT)/rtl/lib/lib_synchronizer.v $(ROOT)/rtl/lib/lib_reset_synchronizer.v $(ROOT)/fpga/mem/mem_dual_clock.v \
           $(ROOT)/rtl/trace_fifo.v
DESIGN  := crossing_pair.v
DEVICE  := --85k --package CABGA554 --speed 7
RESULTS := $(BUILD)/results.txt

# Each case: variant, expected exit status and a phrase the output must contain
CASES := good-passes unsynchronized-fails logic-fails slow-fails unlisted-fails fifo-unlisted-fails \
         missing-report truncated-netlist unfinished-log no-net-timings \
         phase-good-passes phase-late-fails phase-falling-fails phase-unequal-fails phase-toggle-early-fails

.PHONY: all cases clean $(addprefix case-,$(CASES))
.DELETE_ON_ERROR:
.SECONDARY:

all:
	@mkdir -p $(BUILD) ; rm -f $(RESULTS) ; touch $(RESULTS)
	@$(MAKE) --no-print-directory -k -j4 cases ; true
	@cat $(RESULTS) ; passed=$$(grep -c '^PASS' $(RESULTS)) ; failed=$$(( $(words $(CASES)) - passed )) ; \
	  echo "$$passed passed, $$failed failed" ; test $$failed -eq 0

cases: $(addprefix case-,$(CASES))

clean:
	rm -rf $(BUILD)

# PLACE AND ROUTE OF THE VARIANTS
# unsynchronized captures a core register in the ref domain with no handshake, and logic feeds a
# synchronizer from two registers through a LUT.
define_good           :=
define_unsynchronized := -DUNSYNCHRONIZED_CAPTURE
define_logic          := -DSYNC_INPUT_THROUGH_LOGIC

$(BUILD)/%/synth.json: $(DESIGN) $(LIBRARY)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "read_verilog $(define_$*) $(LIBRARY) $(DESIGN); \
	  synth_ecp5 -nowidelut -top crossing_pair -json $@"

$(BUILD)/%/routed.json: $(BUILD)/%/synth.json crossing_pair.lpf
	cd $(dir $@) && nextpnr-ecp5 $(DEVICE) --json synth.json --lpf $(CURDIR)/crossing_pair.lpf \
	  --lpf-allow-unconstrained --out-of-context --placer static --report report.json --detailed-timing-report \
	  --write routed.partial.json -l nextpnr.log -q > /dev/null 2>&1
	mv $(dir $@)routed.partial.json $@

# PHASE-LOCKED PAIR
# Two outputs of one PLL on a real pad, because nextpnr cannot route a PLL reference out of
# context. falling captures the pair on the falling edge of the feedback clock.
define_phase_good    :=
define_phase_falling := -DFALLING_CAPTURE
define_phase_unequal := -DUNEQUAL_DIVIDERS

$(BUILD)/phase-%/synth.json: phase_pair.v
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "read_verilog $(define_phase_$*) phase_pair.v; \
	  synth_ecp5 -nowidelut -top phase_pair -json $@"

$(BUILD)/phase-%/routed.json: $(BUILD)/phase-%/synth.json phase_pair.lpf
	cd $(dir $@) && nextpnr-ecp5 $(DEVICE) --json synth.json --lpf $(CURDIR)/phase_pair.lpf \
	  --lpf-allow-unconstrained --placer static --report report.json --detailed-timing-report \
	  --write routed.partial.json -l nextpnr.log -q > /dev/null 2>&1
	mv $(dir $@)routed.partial.json $@

# late moves CLKOS to half a VCO cycle before CLKOP, which leaves less than the allowances.
$(BUILD)/phase-late/routed.json: $(BUILD)/phase-good/routed.json
	mkdir -p $(dir $@)
	sed 's/"CLKOS_CPHASE": "00000000000000000000000000010010"/"CLKOS_CPHASE": "00000000000000000000000000010110"/' \
	  $< > $@
	grep -q '"CLKOS_CPHASE": "00000000000000000000000000010110"' $@

# toggle-early moves CLKOS to 1.5 VCO cycles after CLKOP, too soon after the reference edge for
# the toggle that the reference pad clocks.
$(BUILD)/phase-toggle-early/routed.json: $(BUILD)/phase-good/routed.json
	mkdir -p $(dir $@)
	sed 's/"CLKOS_CPHASE": "00000000000000000000000000010010"/"CLKOS_CPHASE": "00000000000000000000000000001100"/' \
	  $< > $@
	grep -q '"CLKOS_CPHASE": "00000000000000000000000000001100"' $@

# BROKEN INPUTS
# slow scales every routed delay forty times, unlisted renames the request synchronizer and
# fifo-unlisted the trace FIFO so that no row of the crossing table names them, and the rest are
# damaged or missing files.
$(BUILD)/slow/report.json: $(BUILD)/good/routed.json
	mkdir -p $(dir $@)
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  [e.update(delay=[d * 40 for d in e['delay']]) for n in r['detailed_net_timings'] for e in n['endpoints']]; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(BUILD)/good/report.json $@

$(BUILD)/unlisted/routed.json: $(BUILD)/good/routed.json
	mkdir -p $(dir $@)
	sed 's/timebase\.request_sync/timebase.spare_sync/g' $< > $@

$(BUILD)/fifo-unlisted/routed.json: $(BUILD)/good/routed.json
	mkdir -p $(dir $@)
	sed 's/crossing\[0\]\.fifo\./crossing[0].queue./g' $< > $@

$(BUILD)/truncated/routed.json: $(BUILD)/good/routed.json
	mkdir -p $(dir $@)
	head -c 20000 $< > $@

$(BUILD)/unfinished/nextpnr.log: $(BUILD)/good/routed.json
	mkdir -p $(dir $@)
	grep -v 'Routing complete' $(BUILD)/good/nextpnr.log > $@

$(BUILD)/untimed/report.json: $(BUILD)/good/routed.json
	mkdir -p $(dir $@)
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r.pop('detailed_net_timings'); \
	  json.dump(r, open(sys.argv[2], 'w'))" $(BUILD)/good/report.json $@

# CASES
# expect NAME STATUS PHRASE ROUTED REPORT LOG
expect = $(CHECK) --routed $(4) --report $(5) --log $(6) --out $(BUILD)/$(1).md > $(BUILD)/$(1).txt 2>&1 ; \
  status=$$? ; \
  if [ $$status -eq $(2) ] && grep -q '$(3)' $(BUILD)/$(1).txt ; then echo "PASS $(1)" ; \
  else echo "FAIL $(1): exit $$status, expected $(2) and '$(3)'" ; fi >> $(RESULTS)

case-good-passes: $(BUILD)/good/routed.json
	@$(call expect,good-passes,0,Crossings: PASS,$<,$(BUILD)/good/report.json,$(BUILD)/good/nextpnr.log)

case-unsynchronized-fails: $(BUILD)/unsynchronized/routed.json
	@$(call expect,unsynchronized-fails,1,no synchronizer from the same clock controls the capture,\
	  $<,$(BUILD)/unsynchronized/report.json,$(BUILD)/unsynchronized/nextpnr.log)

case-logic-fails: $(BUILD)/logic/routed.json
	@$(call expect,logic-fails,1,fed through logic from more than one register,\
	  $<,$(BUILD)/logic/report.json,$(BUILD)/logic/nextpnr.log)

case-slow-fails: $(BUILD)/slow/report.json
	@$(call expect,slow-fails,1,above the bound,$(BUILD)/good/routed.json,$<,$(BUILD)/good/nextpnr.log)

case-unlisted-fails: $(BUILD)/unlisted/routed.json
	@$(call expect,unlisted-fails,1,timebase.spare_sync from core to ref is not in the crossing table,\
	  $<,$(BUILD)/good/report.json,$(BUILD)/good/nextpnr.log)

case-fifo-unlisted-fails: $(BUILD)/fifo-unlisted/routed.json
	@$(call expect,fifo-unlisted-fails,1,crossing\[0\].queue.write_pointer_sync from cap to core is not in the crossing table,\
	  $<,$(BUILD)/good/report.json,$(BUILD)/good/nextpnr.log)

case-missing-report: $(BUILD)/good/routed.json
	@$(call expect,missing-report,1,cannot read,$<,$(BUILD)/good/no-report.json,$(BUILD)/good/nextpnr.log)

case-truncated-netlist: $(BUILD)/truncated/routed.json
	@$(call expect,truncated-netlist,1,cannot read,$<,$(BUILD)/good/report.json,$(BUILD)/good/nextpnr.log)

case-unfinished-log: $(BUILD)/unfinished/nextpnr.log
	@$(call expect,unfinished-log,1,does not show a finished routing,$(BUILD)/good/routed.json,\
	  $(BUILD)/good/report.json,$<)

case-no-net-timings: $(BUILD)/untimed/report.json
	@$(call expect,no-net-timings,1,has no detailed_net_timings,$(BUILD)/good/routed.json,$<,\
	  $(BUILD)/good/nextpnr.log)

case-phase-good-passes: $(BUILD)/phase-good/routed.json
	@$(call expect,phase-good-passes,0,bridge | usb_sample | bridge clock sample,$<,$(BUILD)/phase-good/report.json,\
	  $(BUILD)/phase-good/nextpnr.log)

case-phase-late-fails: $(BUILD)/phase-late/routed.json
	@$(call expect,phase-late-fails,1,delay above the bound,$<,$(BUILD)/phase-good/report.json,\
	  $(BUILD)/phase-good/nextpnr.log)

case-phase-falling-fails: $(BUILD)/phase-falling/routed.json
	@$(call expect,phase-falling-fails,1,on a falling edge,$<,$(BUILD)/phase-falling/report.json,\
	  $(BUILD)/phase-falling/nextpnr.log)

case-phase-unequal-fails: $(BUILD)/phase-unequal/routed.json
	@$(call expect,phase-unequal-fails,1,no synchronizer from the same clock controls the capture,$<,\
	  $(BUILD)/phase-unequal/report.json,$(BUILD)/phase-unequal/nextpnr.log)

case-phase-toggle-early-fails: $(BUILD)/phase-toggle-early/routed.json
	@$(call expect,phase-toggle-early-fails,1,usb_clock_toggle_sample: delay above the bound,$<,\
	  $(BUILD)/phase-good/report.json,$(BUILD)/phase-good/nextpnr.log)
