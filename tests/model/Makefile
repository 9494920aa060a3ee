PYTHON ?= python3
ROOT := $(abspath ../..)

# Planted aperture faults, each with the tests that must catch it
APERTURE_FAULTS := strict-compare:test_aperture_line_on_a_column \
                   no-virtual-columns:test_aperture_end_column_is_an_edge+test_aperture_end_lines_profile \
                   abs-wrap:test_aperture_column_at_the_coordinate_limit \
                   inside-ignored:test_aperture_pixel_with_no_column_inside \
                   ignore-enable:test_aperture_disabled_is_release_1_0 \
                   ignore-min:test_aperture_beyond_the_array_is_release_1_0 \
                   mask-is-outside:test_aperture_masked_front_end_is_a_gap \
                   near-neighbour:test_aperture_matches_scalar_specification \
                   no-edge:test_aperture_end_column_is_an_edge+test_full_scale_word_widths_with_aperture \
                   reference-no-edge:test_reference_aperture_follows_the_fixed_rule \
                   register-no-enable:test_aperture_registers_and_case_files

.PHONY: all fault

all:
	cd $(ROOT) && $(PYTHON) tests/model/run_tests.py

# One word of iq.hex is flipped after writing, so the read-back test must fail
fault:
	cd $(ROOT) && ! $(PYTHON) tests/model/run_tests.py --corrupt-case
	@mkdir -p $(ROOT)/build/model && cd $(ROOT) && for pair in $(APERTURE_FAULTS); do \
	  fault=$${pair%%:*}; tests=$${pair#*:}; log=build/model/fault-$$fault.log; \
	  if $(PYTHON) tests/model/run_tests.py --aperture-fault $$fault > $$log 2>&1; then \
	    echo "fault $$fault: run passed"; exit 1; fi; \
	  for test in $$(echo $$tests | tr + ' '); do \
	    grep -qx "FAIL $$test" $$log || { echo "fault $$fault: $$test did not fail"; exit 1; }; done; \
	  echo "fault $$fault caught by $$tests ($$(grep -c '^FAIL ' $$log) tests fail)"; \
	done
