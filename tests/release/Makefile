ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/release-tests
CASES   := $(ROOT)/tests/cases/release
CHECK   := python3 $(ROOT)/flow/release.py --readme $(CASES)/README.md
RESULTS := $(BUILD)/results.txt

TESTS := good-passes miss-fails missing-item-fails missing-seed-fails unparsable-log-fails

.PHONY: all tests clean $(addprefix test-,$(TESTS))

all:
	@rm -rf $(BUILD) ; mkdir -p $(BUILD) ; touch $(RESULTS)
	@$(MAKE) --no-print-directory -k tests ; true
	@cat $(RESULTS) ; passed=$$(grep -c '^PASS' $(RESULTS)) ; failed=$$(( $(words $(TESTS)) - passed )) ; \
	  echo "$$passed passed, $$failed failed" ; test $$failed -eq 0

tests: $(addprefix test-,$(TESTS))

clean:
	rm -rf $(BUILD)

# PLANTED SETS
# Each copies the good set and damages one item: a coverage below its target, an item that did not
# run, a seed whose place and route left nothing, and a full-size log without its summary line.
$(BUILD)/%/ci.status:
	mkdir -p $(dir $@)
	cp -r $(CASES)/good/. $(dir $@)

$(BUILD)/miss/.planted: $(BUILD)/miss/ci.status
	sed -i 's/97.6 %/85.0 %/' $(dir $@)coverage.log
	touch $@

$(BUILD)/missing-item/.planted: $(BUILD)/missing-item/ci.status
	rm $(dir $@)word-widths.status
	touch $@

$(BUILD)/missing-seed/.planted: $(BUILD)/missing-seed/ci.status
	rm -r $(dir $@)pnr/seed-4
	touch $@

$(BUILD)/unparsable/.planted: $(BUILD)/unparsable/ci.status
	sed -i '/passed, .* failed/d' $(dir $@)top-full.log
	touch $@

$(BUILD)/good/.planted: $(BUILD)/good/ci.status
	touch $@

# TESTS
# expect NAME SET STATUS PHRASE
expect = $(CHECK) --logs $(BUILD)/$(2) > $(BUILD)/$(1).txt 2>&1 ; status=$$? ; \
  if [ $$status -eq $(3) ] && grep -q '$(4)' $(BUILD)/$(1).txt ; then echo "PASS $(1)" ; \
  else echo "FAIL $(1): exit $$status, expected $(3) and '$(4)'" ; fi >> $(RESULTS)

test-good-passes: $(BUILD)/good/.planted
	@$(call expect,good-passes,good,0,release: met. 8 met)

test-miss-fails: $(BUILD)/miss/.planted
	@$(call expect,miss-fails,miss,1,| 85.0 %.* | MISS |)

test-missing-item-fails: $(BUILD)/missing-item/.planted
	@$(call expect,missing-item-fails,missing-item,1,word-widths.status not found | NOT RUN |)

test-missing-seed-fails: $(BUILD)/missing-seed/.planted
	@$(call expect,missing-seed-fails,missing-seed,1,seed 4: report.md not found | NOT RUN |)

test-unparsable-log-fails: $(BUILD)/unparsable/.planted
	@$(call expect,unparsable-log-fails,unparsable,1,top-full.log has no .N passed.* | UNPARSED |)
