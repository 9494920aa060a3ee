ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/report
CASES   := $(ROOT)/tests/cases/report
REPORT  := python3 $(ROOT)/flow/report.py --ooc
CHECK   := python3 $(CURDIR)/check_slack.py
DEVICE  := --85k --package CABGA554 --speed 7
RESULTS := $(BUILD)/results.txt

TESTS := hidden-half-cycle limiting-half-cycle reloaded-passes reloaded-uncorrected-fails missing-sdf

.PHONY: all tests clean $(addprefix test-,$(TESTS))
.DELETE_ON_ERROR:
.SECONDARY:

all:
	@mkdir -p $(BUILD) ; rm -f $(RESULTS) ; touch $(RESULTS)
	@$(MAKE) --no-print-directory -k -j4 tests ; true
	@cat $(RESULTS) ; passed=$$(grep -c '^PASS' $(RESULTS)) ; failed=$$(( $(words $(TESTS)) - passed )) ; \
	  echo "$$passed passed, $$failed failed" ; test $$failed -eq 0

tests: $(addprefix test-,$(TESTS))

clean:
	rm -rf $(BUILD)

# PLACE AND ROUTE
# hidden has a short half-cycle path with less slack than the multiply-accumulate that sets Fmax,
# and limiting a half-cycle path through the multiplier that sets Fmax itself.
define_hidden   :=
define_limiting := -DLONG_HALF

$(BUILD)/%/synth.json: $(CASES)/half_cycle.v
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "read_verilog $(define_$*) $<; synth_ecp5 -nowidelut -top half_cycle -json $@"

$(BUILD)/%/routed.json: $(BUILD)/%/synth.json
	cd $(dir $@) && timeout 300 nextpnr-ecp5 $(DEVICE) --json synth.json --out-of-context --placer heap --freq 50 \
	  --report report.json --detailed-timing-report --sdf routed.sdf --write routed.partial.json -l nextpnr.log -q \
	  > /dev/null 2>&1
	mv $(dir $@)routed.partial.json $@

# The routed design read back, whose SDF has the first half's carry delays on every carry cell.
$(BUILD)/hidden/reloaded.sdf: $(BUILD)/hidden/routed.json
	cd $(dir $@) && timeout 300 nextpnr-ecp5 $(DEVICE) --json routed.json --out-of-context --no-pack --no-place --no-route \
	  --sdf reloaded.partial.sdf -l reload.log -q > /dev/null 2>&1
	mv $(dir $@)reloaded.partial.sdf $@

# TESTS
# expect NAME STATUS PHRASE DESIGN SDF [OPTIONS]
expect = $(REPORT) $(6) --log $(BUILD)/$(4)/nextpnr.log --report $(BUILD)/$(4)/report.json \
  --routed $(BUILD)/$(4)/routed.json --sdf $(5) --out $(BUILD)/$(1).md > $(BUILD)/$(1).txt 2>&1 ; \
  status=$$? ; \
  if [ $$status -eq $(2) ] && grep -q '$(3)' $(BUILD)/$(1).txt ; then echo "PASS $(1)" ; \
  else echo "FAIL $(1): exit $$status, expected $(2) and '$(3)'" ; fi >> $(RESULTS)

# slack NAME CASE DESIGN
slack = if $(CHECK) $(2) --markdown $(BUILD)/$(1).md --report $(BUILD)/$(3)/report.json > $(BUILD)/$(1).check 2>&1 ; \
  then echo "PASS $(1): $$(tail -1 $(BUILD)/$(1).check)" ; \
  else echo "FAIL $(1): $$(tail -1 $(BUILD)/$(1).check)" ; fi >> $(RESULTS)

test-hidden-half-cycle: $(BUILD)/hidden/routed.json
	@$(REPORT) --log $(BUILD)/hidden/nextpnr.log --report $(BUILD)/hidden/report.json --routed $< \
	  --sdf $(BUILD)/hidden/routed.sdf --out $(BUILD)/hidden-half-cycle.md > $(BUILD)/hidden-half-cycle.txt 2>&1 ; \
	  $(call slack,hidden-half-cycle,hidden,hidden)

test-limiting-half-cycle: $(BUILD)/limiting/routed.json
	@$(REPORT) --log $(BUILD)/limiting/nextpnr.log --report $(BUILD)/limiting/report.json --routed $< \
	  --sdf $(BUILD)/limiting/routed.sdf --out $(BUILD)/limiting-half-cycle.md > $(BUILD)/limiting-half-cycle.txt 2>&1 ; \
	  $(call slack,limiting-half-cycle,limiting,limiting)

test-reloaded-passes: $(BUILD)/hidden/reloaded.sdf
	@$(call expect,reloaded-passes,0,Summary: worst setup slack,hidden,$<,--reloaded)

test-reloaded-uncorrected-fails: $(BUILD)/hidden/reloaded.sdf
	@$(call expect,reloaded-uncorrected-fails,1,arrival times differ from nextpnr,hidden,$<)

test-missing-sdf: $(BUILD)/hidden/routed.json
	@$(call expect,missing-sdf,1,cannot read,hidden,$(BUILD)/hidden/absent.sdf)
