# In Icarus the kit's own cell models lose bits behind a clock tree, so the cells are modelled from its Liberty
# at run time instead, with flip-flops that update by non-blocking assignment.
NETLIST_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
NETLIST_SRAM_MODELS := $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_core_behavioral_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)
NETLIST_CELL_MODELS := $(BUILD)/netlist_models/cells.v $(wildcard $(CURDIR)/tests/models/*.v)
NETLIST_TAG ?= $(subst .,_,$(notdir $(NETLIST)))
FOURSTATE_SCENE ?= tests/cases/quadratic
SCAN_REPORT ?= $(wildcard $(REPORTS)/scan_chains.txt)

FOURSTATE_DIR = $(BUILD)/fourstate/$(NETLIST_TAG)
SCAN_DIR = $(BUILD)/scan-sim/$(NETLIST_TAG)

# the netlist as given, or written from a database (.odb) into the run's folder
netlist_verilog = $(if $(filter %.odb,$(NETLIST)),$(1)/netlist.v,$(NETLIST))
define prepare_netlist
	@test -n "$(NETLIST)" || { echo "give a netlist: make $@ NETLIST=path/to/netlist.v or .odb"; exit 2; }
	@test -f "$(NETLIST)" || { echo "$(NETLIST) does not exist"; exit 2; }
	rm -rf $(1)
	mkdir -p $(1)
	$(if $(filter %.odb,$(NETLIST)),NETLIST_ODB=$(NETLIST) NETLIST_VERILOG=$(1)/netlist.v \
		$(OPENROAD) -no_init -no_splash -threads 4 -exit tests/write_netlist.tcl > $(1)/netlist.log 2>&1 \
		|| { tail -20 $(1)/netlist.log; exit 1; })
	$(if $(filter %.odb,$(NETLIST)),@grep -h '^renamed' $(1)/netlist.log || true)
endef

.PHONY: fourstate scan-sim

$(BUILD)/netlist_models/cells.v: $(NETLIST_LIBERTY)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)cells.log -p 'read_liberty -ignore_miss_func $<; opt_clean -purge; write_verilog -noattr $@.tmp'
	mv $@.tmp $@

fourstate: $(BUILD)/netlist_models/cells.v
	$(call prepare_netlist,$(FOURSTATE_DIR))
	iverilog -g2012 -DFUNCTIONAL -s dce_fourstate_tb -o $(FOURSTATE_DIR)/fourstate.vvp \
		tests/fourstate/dce_fourstate_tb.sv $(NETLIST_CELL_MODELS) $(NETLIST_SRAM_MODELS) \
		$(call netlist_verilog,$(FOURSTATE_DIR)) > $(FOURSTATE_DIR)/compile.log 2>&1 \
		|| { tail -20 $(FOURSTATE_DIR)/compile.log; exit 1; }
	/usr/bin/time -f %e -o $(FOURSTATE_DIR)/seconds stdbuf -oL vvp -n $(FOURSTATE_DIR)/fourstate.vvp +scene=$(FOURSTATE_SCENE) \
		> $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; \
		tail -12 $(FOURSTATE_DIR)/fourstate.log; echo "run time $$(tail -1 $(FOURSTATE_DIR)/seconds) s"; \
		[ $$status -eq 0 ] && tail -1 $(FOURSTATE_DIR)/fourstate.log | grep -q '^FOURSTATE PASS'

scan-sim: $(BUILD)/netlist_models/cells.v
	$(call prepare_netlist,$(SCAN_DIR))
	python3 tests/scan/trace_chains.py $(call netlist_verilog,$(SCAN_DIR)) $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) \
		--plusargs $(SCAN_DIR)/chains.args --chains $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log 2>&1; \
		status=$$?; tail -16 $(SCAN_DIR)/trace.log; exit $$status
	iverilog -g2012 -DFUNCTIONAL -s dce_scan_tb -o $(SCAN_DIR)/scan.vvp \
		tests/scan/dce_scan_tb.sv $(NETLIST_CELL_MODELS) $(NETLIST_SRAM_MODELS) \
		$(call netlist_verilog,$(SCAN_DIR)) > $(SCAN_DIR)/compile.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/compile.log; exit 1; }
	/usr/bin/time -f %e -o $(SCAN_DIR)/seconds vvp -n $(SCAN_DIR)/scan.vvp $$(cat $(SCAN_DIR)/chains.args) \
		> $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
		tail -10 $(SCAN_DIR)/scan.log; echo "run time $$(tail -1 $(SCAN_DIR)/seconds) s"; \
		[ $$status -eq 0 ] && tail -1 $(SCAN_DIR)/scan.log | grep -q '^SCAN PASS'
