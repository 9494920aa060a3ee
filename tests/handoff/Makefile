ROOT := $(abspath ../..)

.PHONY: all ports

all:
	@mkdir -p $(ROOT)/build/handoff
	python3 check_handoff.py

ports:
	python3 check_handoff.py --no-cases
