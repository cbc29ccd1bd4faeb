# pchd build

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

NETLIST ?= build/synth/pchd.v
SDC ?= constraints/pchd_func.sdc
FLOW_DIR ?= build/flow
THREADS := 4
PICTURE_CMD ?= openroad

export FLOW_NETLIST = $(NETLIST)
export FLOW_SDC = $(SDC)
export FLOW_DIR
export QT_QPA_PLATFORM = offscreen

FLOW_SHARED = flow/settings.tcl flow/common.tcl $(TOOLS_MK) Makefile
RTL_FILES = $(sort $(wildcard rtl/*.sv))

# Run a layout stage unless the hash of its inputs is unchanged
# The stamp holds a hash of the inputs' contents, so restored or touched files with the same
# contents do not start the stage again. $(1) is the stage, $(2) its inputs, $(3) the command.
define stage
	@mkdir -p $(FLOW_DIR)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_DIR)/$(1).stamp ] && [ "$$(cat $(FLOW_DIR)/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(FLOW_DIR)/$(1).stamp; \
	  start=$$(date +%s); \
	  $(3) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $(FLOW_DIR)/$(1).stamp; \
	fi
endef

LAYOUT = $(PNR_CMD) -threads $(THREADS) -exit

.PHONY: floorplan scan pdn place report pictures flow check clean

floorplan: $(NETLIST)
	$(call stage,floorplan,$(NETLIST) $(RTL_FILES) flow/floorplan.tcl $(FLOW_SHARED),$(LAYOUT) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(FLOW_DIR)/floorplan.odb flow/scan.tcl $(FLOW_SHARED),$(LAYOUT) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(FLOW_DIR)/scan.odb flow/pdn.tcl $(FLOW_SHARED),$(LAYOUT) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(FLOW_DIR)/pdn.odb $(SDC) flow/place.tcl flow/stitch.tcl $(FLOW_SHARED),$(LAYOUT) flow/place.tcl)

report: place
	$(call stage,report,$(FLOW_DIR)/place.odb $(SDC) flow/report.tcl $(FLOW_SHARED),$(LAYOUT) flow/report.tcl)
	@grep -E "^(Setup WNS|Region|Farthest|Unconstrained|FAIL|Placement gates)" $(FLOW_DIR)/report.log

pictures: place
	$(call stage,pictures,$(FLOW_DIR)/place.def flow/pictures.tcl $(FLOW_SHARED),$(PICTURE_CMD) -threads $(THREADS) -exit flow/pictures.tcl)

# Check the floorplan and placement, and that the hand-made bad floorplan still fails
BAD_LAYOUT = tests/cases/bad_floorplan.def

check: place
	CHECK_STAGE=floorplan $(PNR_CMD) -exit scripts/check_floorplan.tcl
	CHECK_STAGE=place $(PNR_CMD) -exit scripts/check_floorplan.tcl
	@echo "check: $(BAD_LAYOUT) must fail"
	@CHECK_STAGE=place CHECK_LAYOUT=$(BAD_LAYOUT) $(PNR_CMD) -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_bad.log 2>&1 && { echo "check: $(BAD_LAYOUT) passed the check"; exit 1; }; \
	grep "^Floorplan check failed" $(FLOW_DIR)/check_bad.log || { tail -5 $(FLOW_DIR)/check_bad.log; exit 1; }

flow: check report

clean:
	rm -rf $(FLOW_DIR)

# Integration checks, as continuous integration runs them
ci:
	sh scripts/ci.sh

.PHONY: ci
