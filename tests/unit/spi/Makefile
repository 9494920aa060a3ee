ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/spi

UNIT  := $(ROOT)/rtl/frontend_spi.v
BENCH := tb_frontend_spi.v spi_frontend_model.v

.PHONY: all lint run mutants clean

all: lint run

lint:
	verilator --lint-only -Wall $(UNIT) --top-module frontend_spi

$(BUILD)/tb_frontend_spi.vvp: $(BENCH) $(UNIT)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s tb_frontend_spi $(BENCH) $(UNIT)

run: $(BUILD)/tb_frontend_spi.vvp
	vvp -n $< > $(BUILD)/tb_frontend_spi.log 2>&1 ; status=$$? ; cat $(BUILD)/tb_frontend_spi.log ; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/tb_frontend_spi.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# Each mutant breaks one timing rule in a copy of the RTL, and the bench must report failures for it.
MUTANTS := mosi_rising miso_early miso_late select_hold idle_short

mutants:
	@set -e ; for mutant in $(MUTANTS) ; do \
	  directory=$(BUILD)/mutant_$$mutant ; rm -rf $$directory ; mkdir -p $$directory ; \
	  cp $(UNIT) $$directory/ ; \
	  case $$mutant in \
	    mosi_rising) sed -i "s/step\[2:0\] == 3'd1 \&\&/step[2:0] == 3'd3 \&\&/" $$directory/frontend_spi.v ;; \
	    miso_early)  sed -i "s/FIRST_READ_STEP = 8'd72/FIRST_READ_STEP = 8'd71/; s/step\[2:0\] == 3'd0 \&\&/step[2:0] == 3'd7 \&\&/; s/step <= CLOCK_END;/step < CLOCK_END;/" $$directory/frontend_spi.v ;; \
	    miso_late)   sed -i "s/FIRST_READ_STEP = 8'd72/FIRST_READ_STEP = 8'd73/; s/READ_DONE       = 8'd193/READ_DONE       = 8'd194/; s/step\[2:0\] == 3'd0 \&\&/step[2:0] == 3'd1 \&\&/; s/step <= CLOCK_END;/step <= READ_DONE;/" $$directory/frontend_spi.v ;; \
	    select_hold) sed -i "s/SELECT_END      = 8'd196/SELECT_END      = 8'd194/" $$directory/frontend_spi.v ;; \
	    idle_short)  sed -i "s/BUSY_LAST       = 8'd202/BUSY_LAST       = 8'd200/" $$directory/frontend_spi.v ;; \
	  esac ; \
	  if cmp -s $(UNIT) $$directory/frontend_spi.v ; then echo "mutant $$mutant changed nothing" ; exit 1 ; fi ; \
	  iverilog -g2005 -Wno-timescale -o $$directory/tb.vvp -s tb_frontend_spi $(BENCH) $$directory/frontend_spi.v ; \
	  vvp -n $$directory/tb.vvp > $$directory/tb.log 2>&1 || true ; \
	  result=$$(tail -n 1 $$directory/tb.log) ; \
	  echo "mutant $$mutant: $$result" ; \
	  echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "mutant $$mutant not caught" ; exit 1 ; } ; \
	done

clean:
	rm -rf $(BUILD)
