# Daphnis-TRU build

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all help
all: place

help:
	@echo "make bench      run the testbench on RTL (Verilator)"
	@echo "make model      run the protocol models (Murphi, outside CI)"
	@echo "make synth      synthesize both levels"
	@echo "make place      take both levels through placement"
	@echo "make ci         what CI runs"

include tb/tb.mk
include model/model.mk
include flow/flow.mk
