MEMORY_FAULTS_LIST ?= tests/cases/memory_faults/faults.txt
MEMORY_FAULTS_JOBS ?= 4
MEMORY_FAULTS_TAG = $(if $(NETLIST),$(NETLIST_TAG),rtl)
MEMORY_FAULTS_DIR = $(BUILD)/memory-faults/$(MEMORY_FAULTS_TAG)

.PHONY: memory-faults

# planted faults in the macro models against the memory test, on the RTL of design.json or on NETLIST (.v)
memory-faults: $(if $(NETLIST),$(BUILD)/netlist_models/cells.v)
	rm -rf $(MEMORY_FAULTS_DIR)
	mkdir -p $(MEMORY_FAULTS_DIR)
	{ $(PYTHON_EXE) tests/memory/run_faults.py --list $(MEMORY_FAULTS_LIST) --build $(MEMORY_FAULTS_DIR) \
		--jobs $(MEMORY_FAULTS_JOBS) $(if $(NETLIST),--netlist $(NETLIST) --cells $(NETLIST_CELL_MODELS)); \
		echo $$? > $(MEMORY_FAULTS_DIR)/status; } 2>&1 | tee $(MEMORY_FAULTS_DIR)/summary.log
	@exit $$(cat $(MEMORY_FAULTS_DIR)/status)
