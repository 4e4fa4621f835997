# Starling-FIE grid link window at the top

ifndef flat_liberty
$(error port_window.mk reads flat_liberty, FLAT_KIT_LEFS and FLAT_TIMER from flat.mk: include it after flat.mk)
endif

# Sign-off's netlist and extraction of the top, and the pipe's hardened
# views, which stand for the pipes
PORT_WINDOW_SIGNOFF ?= $(BUILD)/signoff
PORT_WINDOW_VIEWS ?= $(BUILD)/fie_pipe/views
PORT_WINDOW_PORTS ?= grid_*
PORT_WINDOW_DIR ?= $(BUILD)/flat/port_window
PORT_WINDOW_JOBS ?= 3
PORT_WINDOW_TIMEOUT ?= 900

.PHONY: port-window test-port-window

# Worst setup aged at SS and hold at FF from the ports, one session each
port-window:
	@$(PYTHON) scripts/port_window.py --timer "$(FLAT_TIMER)" --signoff $(PORT_WINDOW_SIGNOFF) \
	  --views $(PORT_WINDOW_VIEWS) --sdc constraints/starling_fie.sdc --grade-dir $(BUILD)/grade \
	  --lef $(FLAT_KIT_LEFS) $(foreach corner,SS FF,--liberty $(corner) $(call flat_liberty,$(corner))) \
	  --ports '$(PORT_WINDOW_PORTS)' --jobs $(PORT_WINDOW_JOBS) --timeout $(PORT_WINDOW_TIMEOUT) --out $(PORT_WINDOW_DIR)

# Tables of hand-made results, intact and damaged
test-port-window:
	@$(PYTHON) tests/test_port_window.py --out $(PORT_WINDOW_DIR)/test
