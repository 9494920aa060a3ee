ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/host_link

LIBRARY := $(ROOT)/rtl/lib/lib_synchronizer.v $(ROOT)/rtl/lib/lib_reset_synchronizer.v \
           $(ROOT)/rtl/mem/mem_dual_clock.v
UNITS   := $(ROOT)/rtl/host_link.v $(ROOT)/rtl/host_bridge.v $(ROOT)/rtl/stream_fifo.v
BENCH   := tb_host_link.v
SEED    ?= 1

.PHONY: all lint run mutants variants clean

all: lint run

lint:
	verilator --lint-only -Wall $(UNITS) $(LIBRARY) --top-module host_link

$(BUILD)/tb_host_link.vvp: $(BENCH) $(UNITS) $(LIBRARY)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s tb_host_link $(BENCH) $(UNITS) $(LIBRARY)

run: $(BUILD)/tb_host_link.vvp
	vvp -n $< +seed=$(SEED) > $(BUILD)/tb_host_link.log 2>&1 ; status=$$? ; cat $(BUILD)/tb_host_link.log ; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/tb_host_link.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

clean:
	rm -rf $(BUILD)

# Each mutant breaks one rule in a copy of the RTL, and the bench must report failures for it.
# nopad, nodiscard, nohold, quietonce, readyearly and runon are counterexamples of the Murphi
# host link model. siwu-high holds usb_siwu_n high as before the flush strobe.
MUTANTS := nopad nodiscard nohold quietonce readyearly runon nocut noclear txe-late no-advance no-rxf response-late stray-write half-reset late-response read-unchecked write-unchecked siwu-high flush-early flush-halted flush-between flush-reset flush-open pad-midword

mutant_nopad         := 's/(if \(sender == PACKET_LINE && !core_ready\)\n\s*)padding <= 1.b1;/$${1}sender <= PACKET_NONE;/'
mutant_nodiscard     := 's/cancelled <= 1.b1;/stage <= STAGE_IDLE;/'
mutant_nohold        := 's/wire command_done   = \(command_end && !byte_ones\) \|\| hold_release;/wire command_done   = command_end || hold_release;/'
mutant_quietonce     := 's/if \(sync_found \|\| \(quiet && byte_taken\) \|\| !send_empty\)/if ((sync_found \&\& !quiet) || !send_empty)/'
mutant_readyearly    := 's/15.d18000/15'"'"'d3000/'
mutant_runon         := 's/(quiet   <= 1.b0;\n\s*)ones    <= 3.d0;/$${1}/'
mutant_nocut         := 's/if \(sync_found\) begin(\n\s*sender       <= PACKET_NONE;)/if (1'"'"'b0) begin$${1}/'
mutant_noclear       := 's/\.read_clear       \(hunting\)/.read_clear       (1'"'"'b0)/'
mutant_txe-late      := 's/wire       byte_accepted = offered && !usb_txe_n;/wire       byte_accepted = offered \&\& !txe_last_n;/'
mutant_no-advance    := 's/assign usb_data_out = byte_accepted \? byte_next : byte_now;/assign usb_data_out = byte_now;/'
mutant_no-rxf        := 's/byte_sampled  = read_strobe_2 && !usb_rxf_n;/byte_sampled  = read_strobe_2;/'
mutant_read-unchecked  := 's/byte_received = sampled_last && edge_seen && !clock_stopped;/byte_received = sampled_last;/'
mutant_write-unchecked := 's/byte_taken    = presumed_last && edge_seen && !clock_stopped;/byte_taken    = presumed_last;/'
mutant_response-late := 's/slot_start = sender == PACKET_NONE && slot != PACKET_NONE;/slot_start = sender == PACKET_NONE \&\& slot != PACKET_NONE \&\& !line_held;/'
mutant_stray-write   := 's/\(stream_write && stream_ready\)/(stream_write)/'
mutant_half-reset    := 's/read_joint_reset \(usb_joint_reset\)/read_joint_reset (usb_reset)/'
mutant_late-response := 's/reg_response && busy && !dropping && usb_ready_seen/reg_response \&\& busy/'
mutant_siwu-high     := 's/assign usb_siwu_n  = !flush_sent;/assign usb_siwu_n  = 1'"'"'b1;/'
mutant_flush-early   := 's/flush_owed && send_count == 3.d0 && !send_waiting/flush_owed \&\& !send_waiting/'
mutant_flush-halted  := 's/flush_sent = flush_strobe && !halted;/flush_sent = flush_strobe;/'
mutant_flush-between := 's/assign send_coming  = fifo_valid \|\| gathered != 2.d0 \|\| sender != PACKET_NONE;/assign send_coming  = 1'"'"'b0;/'
mutant_flush-open    := 's/ \|\| sender != PACKET_NONE;/;/'
mutant_pad-midword   := 's/: word_started \? word_rest\[7:0\]\n//'
mutant_flush-reset   := 's/flush_owed   <= 1.b1;/flush_owed   <= 1'"'"'b0;/'

mutants: $(BUILD)/tb_host_link.vvp
	@set -e ; for mutant in $(MUTANTS) ; do \
	  directory=$(BUILD)/mutant_$$mutant ; rm -rf $$directory ; mkdir -p $$directory ; \
	  cp $(UNITS) $$directory/ ; \
	  case $$mutant in \
	    nopad)         file=host_link.v   ; edit=$(mutant_nopad) ;; \
	    nodiscard)     file=host_link.v   ; edit=$(mutant_nodiscard) ;; \
	    nohold)        file=host_link.v   ; edit=$(mutant_nohold) ;; \
	    quietonce)     file=host_link.v   ; edit=$(mutant_quietonce) ;; \
	    readyearly)    file=host_link.v   ; edit=$(mutant_readyearly) ;; \
	    runon)         file=host_link.v   ; edit=$(mutant_runon) ;; \
	    nocut)         file=host_link.v   ; edit=$(mutant_nocut) ;; \
	    noclear)       file=host_link.v   ; edit=$(mutant_noclear) ;; \
	    txe-late)      file=host_bridge.v ; edit=$(mutant_txe-late) ;; \
	    no-advance)    file=host_bridge.v ; edit=$(mutant_no-advance) ;; \
	    no-rxf)        file=host_bridge.v ; edit=$(mutant_no-rxf) ;; \
	    response-late) file=host_link.v   ; edit=$(mutant_response-late) ;; \
	    stray-write)   file=host_link.v   ; edit=$(mutant_stray-write) ;; \
	    half-reset)    file=host_link.v   ; edit=$(mutant_half-reset) ;; \
	    late-response) file=host_link.v   ; edit=$(mutant_late-response) ;; \
	    read-unchecked)  file=host_bridge.v ; edit=$(mutant_read-unchecked) ;; \
	    write-unchecked) file=host_bridge.v ; edit=$(mutant_write-unchecked) ;; \
	    siwu-high)     file=host_bridge.v ; edit=$(mutant_siwu-high) ;; \
	    flush-early)   file=host_bridge.v ; edit=$(mutant_flush-early) ;; \
	    flush-halted)  file=host_bridge.v ; edit=$(mutant_flush-halted) ;; \
	    flush-between) file=host_link.v   ; edit=$(mutant_flush-between) ;; \
	    flush-reset)   file=host_bridge.v ; edit=$(mutant_flush-reset) ;; \
	    flush-open)    file=host_link.v   ; edit=$(mutant_flush-open) ;; \
	    pad-midword)   file=host_link.v   ; edit=$(mutant_pad-midword) ;; \
	  esac ; \
	  perl -0pi -e "$$edit" $$directory/$$file ; \
	  if cmp -s $(ROOT)/rtl/$$file $$directory/$$file ; then echo "mutant $$mutant changed nothing" ; exit 1 ; fi ; \
	  iverilog -g2005 -Wno-timescale -o $$directory/tb.vvp -s tb_host_link $(BENCH) \
	    $$directory/host_link.v $$directory/host_bridge.v $$directory/stream_fifo.v $(LIBRARY) ; \
	  vvp -n $$directory/tb.vvp +seed=$(SEED) > $$directory/tb.log 2>&1 || true ; \
	  result=$$(tail -n 1 $$directory/tb.log) ; \
	  echo "mutant $$mutant: $$result" ; \
	  echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "mutant $$mutant not caught" ; exit 1 ; } ; \
	done

# Other seeds and clock ratios: core at 66.7 MHz and 38.5 MHz against the 60 MHz usb clock.
VARIANTS := seed=2 seed=3 core_half=7.5 core_half=13.0

variants: $(BUILD)/tb_host_link.vvp
	@set -e ; for variant in $(VARIANTS) ; do \
	  vvp -n $< +$$variant > $(BUILD)/variant_$$variant.log 2>&1 || true ; \
	  result=$$(tail -n 1 $(BUILD)/variant_$$variant.log) ; \
	  echo "$$variant: $$result" ; \
	  echo "$$result" | grep -Eq '^[0-9]+ passed, 0 failed$$' || exit 1 ; \
	done
