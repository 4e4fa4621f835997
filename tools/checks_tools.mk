# Tool commands of the project's own checks

CHECK_THREADS ?= 8
EQUIV_BUDGET_S ?= 900

comma := ,
empty :=
space := $(empty) $(empty)

# Tools on the path
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not on the PATH"; exit 1; }; \
	  echo "tools-check: $$($$tool --version 2>&1 | head -1)"; \
	done

# Netlist of a placed database: $(call write_placed_netlist,DATABASE,NETLIST)
define write_placed_netlist
	@mkdir -p $(dir $(2))
	@echo "Netlist: $(2) from $(1)"
	@FIE_NETLIST_DB='$(abspath $(1))' FIE_NETLIST_OUT='$(abspath $(2)).new' \
	  $(PNR_TOOL) -no_splash -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@mv $(2).new $(2)
endef

# Equivalence of a placed netlist with scan to the RTL:
# $(call check_equivalence,TOP,RTL_FILES,NETLIST,STAGES,FOLDER,JOB_TEMPLATE,SCAN_OUTPUTS)
# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with the inputs in in/ below it.
EQUIV_PIPE_JOB := $(TOOLS_DIR)eqcheck_pipe.yaml.in
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach library,$(SLOW_LIBS) $(SRAM_LIB),'$(library)')))
define check_equivalence
	@rm -rf $(5) && mkdir -p $(5)/in
	@echo "Equivalence of $(1): reference from the RTL"
	@$(SYNTH_TOOL) ref --top $(1) $(foreach library,$(SLOW_LIBS) $(SRAM_LIB),--lib $(library)) \
	  $(foreach port,$(7),--remove-port $(port)) --findings $(5)/in/ref_findings.txt \
	  --threads $(CHECK_THREADS) -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	@$(PYTHON) scripts/remove_ports.py $(3) $(5)/in/net.v --top $(1) $(foreach port,$(7),--port $(port))
	@cp -r $(4) $(5)/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(6) > $(5)/job.yaml
	@echo "Equivalence of $(1): $(3) against the RTL, at most $(EQUIV_BUDGET_S) s"
	@cd "$$(realpath $(5))" && { $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -1 | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "Equivalence of $(1): FAIL, exit $$status; see $(5)/run.log"; exit 1; fi; }
	@echo "Equivalence of $(1): PASS"
endef

# Gate-level shift of a placed netlist, in four states from an unknown start.
# The kit's cell models run without their timing blocks.
SCAN_SIMULATE := $(SIMULATE) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Testbench runs on RTL, with assertions
BENCH_SIMULATE := $(SIMULATE) --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Four-state RTL run after resets. Assertions are left out because the
# resets that disable them are still unknown at the first edges, which this
# run starts from; the testbench runs check them.
XCHECK_SIMULATE := $(SIMULATE) --timescale 1ns/1ps --no-assert --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

.PHONY: tools-check
