SHELL := /bin/bash

MODELS := accumulator host_link
BUILD ?= $(abspath $(CURDIR)/../../build/murphi)

RUMUR ?= rumur
RUMUR_FLAGS ?=
CC := gcc
CFLAGS := -O2 -mcx16
TIMEOUT ?= 300

# SET="NAME=VALUE ..." rewrites constants of the model's copy, VARIANT names that copy,
# and EXPECT (an extended regular expression) turns the run into one that must stop on
# a matching error.
SET ?=
VARIANT ?=
EXPECT ?=

.PHONY: all mutants $(MODELS) accumulator-variants accumulator-mutants host_link-mutants

all: $(MODELS) accumulator-variants

mutants: accumulator-mutants host_link-mutants

# A run passes only when the verifier finishes and prints "No error found".
$(MODELS):
	@name=$@$(if $(VARIANT),-$(VARIANT)); out=$(BUILD)/$$name/$@; \
	mkdir -p $(BUILD)/$$name && cp $@.m $$out.m || exit 1; \
	for setting in $(SET); do \
	  constant=$${setting%%=*}; value=$${setting#*=}; \
	  if [ "$$(grep -cE "^[[:space:]]*$$constant[[:space:]]*:" $$out.m)" != 1 ]; then \
	    echo "$$name: FAILED, $@.m has no single constant $$constant"; exit 1; \
	  fi; \
	  sed -E -i "s/^([[:space:]]*$$constant[[:space:]]*:)[^;]*;/\1 $$value;/" $$out.m; \
	  echo "$$name: $$constant = $$value"; \
	done; \
	$(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m > $$out.rumur.log 2>&1 \
	  || { cat $$out.rumur.log; echo "$$name: FAILED, rumur did not translate the model"; exit 1; }; \
	$(CC) $(CFLAGS) -o $$out $$out.c -lpthread \
	  || { echo "$$name: FAILED, the verifier did not compile"; exit 1; }; \
	start=$$SECONDS; status=0; \
	timeout $(TIMEOUT) $$out > $$out.log 2>&1 || status=$$?; \
	grep -E "^[[:space:]]+(cover |Assertion|liveness |deadlock|.*read of undefined)|error\(s\) found|No error found|states, .* rules fired" $$out.log; \
	echo "$$name: verifier exit $$status after $$((SECONDS - start)) s, log in $$out.log"; \
	if [ $$status = 124 ]; then echo "$$name: FAILED, no result within $(TIMEOUT) s"; exit 1; fi; \
	if [ -z '$(EXPECT)' ]; then \
	  if [ $$status = 0 ] && grep -q "No error found" $$out.log; then echo "$$name: passed"; \
	  else echo "$$name: FAILED"; exit 1; fi; \
	else \
	  if [ $$status = 1 ] && grep -q "error(s) found" $$out.log && grep -qE '$(EXPECT)' $$out.log; then \
	    echo "$$name: failed as expected"; \
	  else echo "$$name: FAILED, expected an error matching '$(EXPECT)'"; exit 1; fi; \
	fi

# ACCUMULATOR CONFIGURATIONS THAT MUST PASS
accumulator-variants:
	$(MAKE) --no-print-directory accumulator VARIANT=latency0 SET="LATENCY=0"
	$(MAKE) --no-print-directory accumulator VARIANT=after-done SET="LAST_PASS_AFTER_DONE=true FRAME_GAP=0"

# ACCUMULATOR BUGS THAT MUST BE CAUGHT
accumulator-mutants:
	$(MAKE) --no-print-directory accumulator RUMUR_FLAGS="--threads 1" VARIANT=bypass2 SET="BYPASS_DEPTH=2" \
	  EXPECT="adder used read-during-write data"
	$(MAKE) --no-print-directory accumulator RUMUR_FLAGS="--threads 1" VARIANT=oldest SET="YOUNGEST_FIRST=false" \
	  EXPECT="written with a wrong sum"
	$(MAKE) --no-print-directory accumulator RUMUR_FLAGS="--threads 1" VARIANT=gap-short SET="FRAME_GAP=LATENCY+2" \
	  EXPECT="frame store line overwritten before readout"
	$(MAKE) --no-print-directory accumulator RUMUR_FLAGS="--threads 1" VARIANT=gap-shorter SET="FRAME_GAP=LATENCY+1" \
	  EXPECT="frame_done for the wrong frame"
	$(MAKE) --no-print-directory accumulator RUMUR_FLAGS="--threads 1" VARIANT=busy-every-pixel SET="BUSY_EVERY_PIXEL=true" \
	  EXPECT="deadlock"

# HOST LINK BUGS THAT MUST BE CAUGHT
host_link-mutants:
	$(MAKE) --no-print-directory host_link RUMUR_FLAGS="--threads 1" VARIANT=nopad SET="PAD_OPEN_PACKET=false" \
	  EXPECT="TYPE out of place"
	$(MAKE) --no-print-directory host_link RUMUR_FLAGS="--threads 1" VARIANT=nodiscard SET="DISCARD_OPEN_COMMAND=false" \
	  EXPECT="write differs from every command sent"
	$(MAKE) --no-print-directory host_link RUMUR_FLAGS="--threads 1" VARIANT=nohold SET="HOLD_FF_TAIL=false" \
	  EXPECT="command made of sync bytes executed"
	$(MAKE) --no-print-directory host_link RUMUR_FLAGS="--threads 1" VARIANT=quietonce SET="QUIET_RESTARTS=false" \
	  EXPECT="deadlock"
	$(MAKE) --no-print-directory host_link RUMUR_FLAGS="--threads 1" VARIANT=readyearly SET="READY_AFTER_QUIET=false" \
	  EXPECT="deadlock"
	$(MAKE) --no-print-directory host_link RUMUR_FLAGS="--threads 1" VARIANT=runon SET="RUN_ENDS_AT_READY=false" \
	  EXPECT="deadlock"
