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
# a matching error. UNCOVERED="MESSAGE|..." deletes the cover properties that the copy
# cannot reach, because the verifier counts a cover never hit as an error.
SET ?=
VARIANT ?=
EXPECT ?=
UNCOVERED ?=

.PHONY: all mutants $(MODELS) accumulator-variants accumulator-mutants host_link-configurations \
	host_link-covers host_link-mutants

all: accumulator accumulator-variants host_link-configurations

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
	IFS='|' read -ra uncovered <<< '$(UNCOVERED)'; \
	for message in "$${uncovered[@]}"; do \
	  if [ "$$(grep -cE "^[[:space:]]*cover .*\"$$message\";" $$out.m)" != 1 ]; then \
	    echo "$$name: FAILED, $@.m has no single cover \"$$message\""; exit 1; \
	  fi; \
	  sed -E -i "/^[[:space:]]*cover .*\"$$message\";/d" $$out.m; \
	  echo "$$name: cover \"$$message\" left out"; \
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

# HOST LINK CONFIGURATIONS THAT MUST PASS
# The model with every event and its full sizes (the host_link target) has 57,315,314 states,
# more than 300 s on four threads, so make model splits it. A one-byte bridge toward the host
# loses no error, because the host can always read and the usb side only waits for room.
THREADS ?= 4
HOST_LINK_FLAGS := --threads $(THREADS) --pack-state off --scalarset-schedules off --set-capacity 2000000000
HOST_LINK_CONFIGURATIONS := all restarts-usb resets partial-core
CORE_COVERS := write answered RESET after it was executed|core response taken after the core reset|core reset \
	answers the request in flight|core reset after the address byte|core reset inside the payload
RESTART_COVERS := restart inside a packet|restart with every command outstanding|restart before the quiet
SYNC_COVERS := sync completes the run of a held command|sync while a response waits|sync inside the payload
USB_COVERS := time-out with every command outstanding|time-out inside a packet|sync while the core executes \
	a request|write of a lost command executed|usb reset inside the payload

SET_all := TX_DEPTH=1 IDS=2
SET_restarts-usb := CORE_RESETS=false
SET_resets := HOST_RESTARTS=false PARTIAL_RESTARTS=false
SET_partial-core := TX_DEPTH=1 HOST_RESTARTS=false USB_RESETS=false
UNCOVERED_all :=
UNCOVERED_restarts-usb := $(CORE_COVERS)
UNCOVERED_resets := restart inside a command with another outstanding|$(RESTART_COVERS)|$(SYNC_COVERS)
UNCOVERED_partial-core := $(RESTART_COVERS)|$(USB_COVERS)

# $(call host_link_run,CONFIGURATION,VARIANT,FLAGS,SETTINGS,EXPECT)
host_link_run = $(MAKE) --no-print-directory host_link VARIANT=$(2) RUMUR_FLAGS="$(3)" \
	SET="$(SET_$(1)) $(4)" UNCOVERED="$(UNCOVERED_$(1))" EXPECT="$(5)"

# One after another, because each takes four threads.
host_link-configurations:
	$(foreach configuration,$(HOST_LINK_CONFIGURATIONS),$(MAKE) --no-print-directory host_link-$(configuration) &&) true
	$(MAKE) --no-print-directory host_link-covers

.PHONY: $(addprefix host_link-,$(HOST_LINK_CONFIGURATIONS))
$(addprefix host_link-,$(HOST_LINK_CONFIGURATIONS)):
	$(call host_link_run,$(@:host_link-%=%),$(@:host_link-%=%),$(HOST_LINK_FLAGS))

# Every cover of the model must be hit by one configuration at least
host_link-covers:
	@covers=$$(sed -nE 's/^[[:space:]]*cover .*"([^"]+)";.*/\1/p' host_link.m); \
	count=$$(grep -cE '^[[:space:]]*cover ' host_link.m); \
	if [ -z "$$covers" ] || [ "$$(wc -l <<< "$$covers")" != $$count ]; then \
	  echo "host_link: FAILED, $$count cover lines but the messages of $$(wc -l <<< "$$covers") read"; exit 1; \
	fi; \
	missing=0; \
	while read -r message; do \
	  hits=""; \
	  for configuration in $(HOST_LINK_CONFIGURATIONS); do \
	    if grep -qF "cover \"$$message\" hit" $(BUILD)/host_link-$$configuration/host_link.log 2>/dev/null; then \
	      hits="$$hits $$configuration"; \
	    fi; \
	  done; \
	  if [ -z "$$hits" ]; then echo "host_link: FAILED, no configuration hits \"$$message\""; missing=1; \
	  else echo "host_link: \"$$message\" hit in$$hits"; fi; \
	done <<< "$$covers"; \
	if [ $$missing = 0 ]; then echo "host_link: $$count covers, every one hit"; else exit 1; fi

# HOST LINK BUGS THAT MUST BE CAUGHT
# Each runs in every configuration that has the events it needs
host_link_mutant = $(foreach configuration,$(1),\
	$(call host_link_run,$(configuration),$(configuration)-$(2),--threads 1,$(3),$(4)) &&) true

host_link-mutants:
	$(call host_link_mutant,all resets partial-core,nopad,PAD_OPEN_PACKET=false,TYPE out of place)
	$(call host_link_mutant,all resets partial-core,nodiscard,DISCARD_OPEN_COMMAND=false,\
	  write differs from every command sent)
	$(call host_link_mutant,all restarts-usb partial-core,nohold,HOLD_FF_TAIL=false,\
	  command made of sync bytes executed)
	$(call host_link_mutant,all restarts-usb,quietonce,QUIET_RESTARTS=false,deadlock)
	$(call host_link_mutant,$(HOST_LINK_CONFIGURATIONS),readyearly,READY_AFTER_QUIET=false,deadlock)
	$(call host_link_mutant,all restarts-usb,runon,RUN_ENDS_AT_READY=false,deadlock)
