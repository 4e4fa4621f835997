# Simulator command of the idle toggle count

IDLE_SIM_TOOL ?= $(or $(SIM_TOOL),poppy)
IDLE_THREADS ?= 4

# Run a testbench with more than one top: $(call idle_simulate,FILES,TOPS,PLUSARGS,LOG)
define idle_simulate
	$(IDLE_SIM_TOOL) sim --timescale 1ns/1ps --threads $(IDLE_THREADS) --build-threads $(IDLE_THREADS) \
	  $(1) $(foreach top,$(2),--top $(top)) $(3) > $(4) 2>&1
endef
