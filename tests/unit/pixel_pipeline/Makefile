ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/pixel_pipeline
HERE  := $(abspath .)

RTL := $(ROOT)/rtl/pixel_pipeline.v $(ROOT)/rtl/delay_generator.v $(ROOT)/rtl/channel_datapath.v \
       $(ROOT)/rtl/adder_tree.v $(ROOT)/rtl/square_root.v $(ROOT)/rtl/pixel_serial_multiplier.v \
       $(ROOT)/rtl/pixel_lateral_engine.v $(ROOT)/rtl/mem/mem_simple_dual_port.v

# Flops without a reset start from random values in every bench.
VERILATOR_OPTIONS := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
VERILATOR := verilator $(VERILATOR_OPTIONS) -j 4
RANDOM_START := +verilator+rand+reset+2

# Model cases: name, then write_case options
CASE_point  := --lines 16 --depths 64 --angles 4 --capture-length 1024 --phantom point --seed 5
CASE_masked := --lines 12 --depths 48 --angles 3 --capture-length 2048 --phantom cyst --seed 9 --masked-front-ends 0x4
CASE_short  := --lines 8 --depths 32 --angles 2 --capture-length 256 --phantom point --seed 3
CASE_narrow := --lines 12 --depths 16 --angles 2 --capture-length 512 --phantom cyst --seed 4
CASE_full   := --lines 64 --depths 512 --angles 8 --capture-length 2048 --phantom point --seed 2
CASE_aperture        := --lines 16 --depths 64 --angles 3 --capture-length 512 --phantom point --seed 21 \
                        --aperture 1.0 --aperture-min 0
CASE_aperture_masked := --lines 12 --depths 48 --angles 2 --capture-length 512 --phantom cyst --seed 22 \
                        --masked-front-ends 0x2 --aperture 1.5
MODEL_CASES := point masked short narrow full aperture aperture_masked

# Pixel runs: log name, case, percentage of idle issue cycles
PIXEL_RUNS := point:point:0 point_gaps:point:20 masked:masked:5 short:short:0 narrow:narrow:0 \
              narrow_weights:narrow_weights:0 masked_weights:masked_weights:10 full:full:2 \
              short_bad:short_bad:0 aperture:aperture:0 aperture_gaps:aperture:20 \
              aperture_masked:aperture_masked:5 aperture_masked_weights:aperture_masked_weights:10 \
              edge_constant:edge_constant:0 edge_random:edge_random:10

# Delay generator runs: log name, style, seed, idle percentage
DELAY_RUNS := delay_normal:normal:1:0 delay_gaps:normal:2:25 delay_depth_edge:depth_edge:11:0 \
              delay_lateral_edge:lateral_edge:13:10 delay_capture_edge:capture_edge:15:20 \
              delay_zero:zero:7:0 delay_extreme:extreme:17:0 \
              delay_disabled:disabled:21:10 delay_slope_zero:slope_zero:2:0 delay_slope_full:slope_full:2:0 \
              delay_min_zero:min_zero:5:0 delay_min_wide:min_wide:1:0 \
              delay_depth_zero_zero:depth_limits:4:0 delay_depth_zero_full:depth_limits:5:0 \
              delay_depth_full_zero:depth_limits:6:0 delay_depth_full_full:depth_limits:7:0 \
              delay_deep:deep:1:0 delay_off_left:off_array:3:0 delay_off_right:off_array:5:5 \
              delay_on_column:on_column:5:0 delay_end_columns:end_columns:1:0 delay_no_column:no_column:1:0 \
              delay_wrap_left:wrap:2:0 delay_wrap_right:wrap:1:0 delay_lateral_aperture:lateral_aperture:2:0 \
              delay_capture_aperture:capture_aperture:2:20 delay_aperture_random:aperture_random:5:25 \
              delay_aperture_random_2:aperture_random:9:25 delay_passes:passes:4:10

# Directed edge-weight cases of edge_case.py
EDGE_CASES := constant random

# Issue orders that the delay generator's order check must report, on the normal case
ORDER_FAULTS := descending_line depth_skipped short_lines line_not_zero

# Planted faults of the aperture rule, each in its own copy of the RTL (plant_faults.py),
# three built side by side with one compile job each
FAULT_JOBS := 3
FAULT_COMMAND = python3 $(HERE)/plant_faults.py --root $(ROOT) --work $(BUILD)/faults --bench $(HERE) \
                --cases $(BUILD)/cases --rtl "$(patsubst $(ROOT)/%,%,$(RTL))" --verilator "verilator $(VERILATOR_OPTIONS) -j 1" \
                --jobs $(FAULT_JOBS) \
                --random-start $(RANDOM_START) --delay-runs "$(DELAY_RUNS)" --pixel-runs "$(PIXEL_RUNS)"

.PHONY: all lint build cases run faults clean

all: lint run

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl -I$(ROOT)/rtl/mem --top-module pixel_pipeline $(RTL)

$(BUILD)/square_root/tb: tb_square_root.v $(ROOT)/rtl/square_root.v
	$(VERILATOR) --top-module tb_square_root -Mdir $(BUILD)/square_root -o tb $^ > $(BUILD)/square_root.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/square_root.build.log ; exit 1 ; }

$(BUILD)/delay/tb: tb_delay_generator.v $(RTL)
	$(VERILATOR) --top-module tb_delay_generator -Mdir $(BUILD)/delay -o tb $^ > $(BUILD)/delay.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/delay.build.log ; exit 1 ; }

$(BUILD)/pixel/tb: tb_pixel_pipeline.v $(RTL)
	$(VERILATOR) --top-module tb_pixel_pipeline -Mdir $(BUILD)/pixel -o tb $^ > $(BUILD)/pixel.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/pixel.build.log ; exit 1 ; }

# Four-state run in Icarus, with the history beyond the capture left unknown
$(BUILD)/pixel_icarus.vvp: tb_pixel_pipeline.v $(RTL)
	iverilog -g2005 -Wno-timescale -o $@ -s tb_pixel_pipeline $^

build: $(BUILD)/square_root/tb $(BUILD)/delay/tb $(BUILD)/pixel/tb $(BUILD)/pixel_icarus.vvp

$(BUILD)/square_root/tb $(BUILD)/delay/tb $(BUILD)/pixel/tb $(BUILD)/pixel_icarus.vvp: | $(BUILD)

$(BUILD):
	mkdir -p $(BUILD)

# The model's weights are the same on every line, so two cases get a weight of
# their own per line and column. The planted error adds one to the first
# channel sum of the short case.
cases: | $(BUILD)
	mkdir -p $(BUILD)/cases
	cd $(ROOT) && for name in $(MODEL_CASES) ; do \
	  case $$name in \
	    point)  options="$(CASE_point)" ;; \
	    masked) options="$(CASE_masked)" ;; \
	    short)  options="$(CASE_short)" ;; \
	    narrow) options="$(CASE_narrow)" ;; \
	    full)   options="$(CASE_full)" ;; \
	    aperture)        options="$(CASE_aperture)" ;; \
	    aperture_masked) options="$(CASE_aperture_masked)" ;; \
	  esac ; \
	  rm -rf $(BUILD)/cases/$$name ; \
	  python3 -m model.write_case --out $(BUILD)/cases/$$name $$options > $(BUILD)/cases/$$name.log 2>&1 \
	    || { cat $(BUILD)/cases/$$name.log ; exit 1 ; } ; \
	done
	for name in narrow masked aperture_masked ; do \
	  PYTHONPATH=$(ROOT) python3 $(HERE)/vary_weights.py $(BUILD)/cases/$$name $(BUILD)/cases/$${name}_weights || exit 1 ; \
	done
	rm -rf $(BUILD)/cases/short_bad && cp -r $(BUILD)/cases/short $(BUILD)/cases/short_bad
	python3 -c "import sys; p=sys.argv[1]; w=open(p).read().split(); w[0]='%07x' % ((int(w[0],16)+1) & 0x3ffffff); open(p,'w').write('\n'.join(w)+'\n')" \
	  $(BUILD)/cases/short_bad/channel_sum.hex
	for run in $(DELAY_RUNS) ; do \
	  set -- $$(echo $$run | tr ':' ' ') ; \
	  python3 $(HERE)/delay_reference.py --out $(BUILD)/cases/$$1 --seed $$3 --style $$2 || exit 1 ; \
	done
	for name in $(EDGE_CASES) ; do \
	  python3 $(HERE)/edge_case.py --out $(BUILD)/cases/edge_$$name --case $$name || exit 1 ; \
	done

run: build cases
	rm -f $(BUILD)/*.log
	$(BUILD)/square_root/tb > $(BUILD)/square_root.log 2>&1 || true
	for run in $(DELAY_RUNS) ; do \
	  set -- $$(echo $$run | tr ':' ' ') ; \
	  $(BUILD)/delay/tb $(RANDOM_START) +case=$(BUILD)/cases/$$1 +gap=$$4 > $(BUILD)/$$1.log 2>&1 || true ; \
	done
	for fault in $(ORDER_FAULTS) ; do \
	  $(BUILD)/delay/tb $(RANDOM_START) +case=$(BUILD)/cases/delay_normal +order_fault=$$fault \
	    > $(BUILD)/delay_order_$$fault.log 2>&1 || true ; \
	done
	for run in $(PIXEL_RUNS) ; do \
	  set -- $$(echo $$run | tr ':' ' ') ; \
	  $(BUILD)/pixel/tb $(RANDOM_START) +case=$(BUILD)/cases/$$2 +gap=$$3 > $(BUILD)/pixel_$$1.log 2>&1 || true ; \
	done
	vvp -n $(BUILD)/pixel_icarus.vvp +case=$(BUILD)/cases/short +unknown_outside 2>&1 \
	  | grep -v 'Not enough words' > $(BUILD)/pixel_four_state.log || true
	vvp -n $(BUILD)/pixel_icarus.vvp +case=$(BUILD)/cases/aperture_masked +unknown_outside 2>&1 \
	  | grep -v 'Not enough words' > $(BUILD)/pixel_four_state_aperture.log || true
	$(FAULT_COMMAND) > $(BUILD)/aperture_faults.log 2>&1 || true
	python3 $(HERE)/summarize.py $(BUILD)/square_root.log $(BUILD)/pixel_four_state.log \
	  $(BUILD)/pixel_four_state_aperture.log $(BUILD)/aperture_faults.log \
	  $(foreach run,$(DELAY_RUNS),$(BUILD)/$(firstword $(subst :, ,$(run))).log) \
	  $(foreach fault,$(ORDER_FAULTS),$(BUILD)/delay_order_$(fault).log) \
	  $(foreach run,$(PIXEL_RUNS),$(BUILD)/pixel_$(firstword $(subst :, ,$(run))).log)

faults: cases
	$(FAULT_COMMAND)

clean:
	rm -rf $(BUILD)
