FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
OPENROAD ?= openroad

BUILD := $(CURDIR)/build
PLATFORM_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk
SRAM_RELEASE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_COPY := $(BUILD)/platform/ihp-sg13g2
WITHDRAWN := RM_IHPSG13_1P_1024x64
FLOW_WORK ?= $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dce/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dce/base

# yosys-abc hangs on a long TMPDIR
export TMPDIR := /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS)

.PHONY: platform synth outline floorplan place cts route final ci-flow check-placed check-floorplan clean-flow

# run-time platform without the withdrawn macro. The platform's own SRAM views predate the release, whose
# Liberty states the output max_capacitance in pF (the older copy gives farads, which stops the resizer), so
# every SRAM view that the release also has is taken from it.
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(PLATFORM_KIT)/config.mk
	rm -rf $(PLATFORM_COPY) $(PLATFORM_COPY).tmp
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -a $(PLATFORM_KIT) $(PLATFORM_COPY).tmp
	for view in $(PLATFORM_COPY).tmp/*/RM_IHPSG13_*; do \
		release=$(SRAM_RELEASE)/$$(basename $$(dirname $$view))/$$(basename $$view); \
		if [ -f $$release ]; then cp -p $$release $$view; fi; \
	done
	find $(PLATFORM_COPY).tmp -name '*$(WITHDRAWN)*' -print -delete
	grep -rlZ $(WITHDRAWN) $(PLATFORM_COPY).tmp | xargs -0r sed -i '/$(WITHDRAWN)/d'
	! grep -rl $(WITHDRAWN) $(PLATFORM_COPY).tmp
	mv $(PLATFORM_COPY).tmp $(PLATFORM_COPY)

# stages
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

cts: platform
	$(ORFS) cts

route: platform
	$(ORFS) route

final: platform
	$(ORFS) finish

# core outline from the synthesized area, redone at RTL freeze
outline: synth
	tclsh scripts/outline.tcl $(REPORTS)/synth_stat.txt $(PLATFORM_COPY)/lib $(RESULTS)/1_2_yosys.v > flow/outline.mk.tmp
	mv flow/outline.mk.tmp flow/outline.mk
	cat flow/outline.mk

# through global placement, held to the constraints in every mode and to the floorplan and scan targets
ci-flow: platform
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-placed check-floorplan STAGE=3_3_place_gp

STAGE ?= 3_5_place_dp
CHECK_ENV = CHECK_ODB=$(RESULTS)/$(STAGE).odb CHECK_NETLIST=$(RESULTS)/1_2_yosys.v CHECK_CONFIG=flow/config.mk \
	CHECK_SDC=flow/dce.sdc PLATFORM_DIR=$(PLATFORM_COPY)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

check-placed:
	for mode in flow func scan_shift; do \
		$(CHECK_ENV) CHECK_MODE=$$mode $(OPENROAD_RUN) scripts/check_placed.tcl > $(REPORTS)/check_placed_$$mode.log 2>&1; \
		status=$$?; grep -E '^(FAIL|check_placed)' $(REPORTS)/check_placed_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

check-floorplan:
	$(CHECK_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|spine|utilization|check_floorplan)' $(REPORTS)/check_floorplan.log; exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)

include tests/netlist.mk
