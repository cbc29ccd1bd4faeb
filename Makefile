# pchd build

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

NETLIST ?= build/synth/pchd.v
SDC ?= constraints/pchd_func.sdc
SHIFT_SDC = $(dir $(SDC))pchd_shift.sdc
FLOW_DIR ?= build/flow
THREADS := 4
PICTURE_CMD ?= openroad

export FLOW_NETLIST = $(NETLIST)
export FLOW_SDC = $(SDC)
export FLOW_DIR
export QT_QPA_PLATFORM = offscreen

FLOW_SHARED = flow/settings.tcl flow/common.tcl $(TOOLS_MK)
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

.PHONY: floorplan scan pdn global_place spares place report report-bad pictures flow check clean cts route gds layout clock_tree layout_picture

floorplan: $(NETLIST)
	$(call stage,floorplan,$(NETLIST) $(RTL_FILES) flow/floorplan.tcl flow/pin_plan.tcl $(FLOW_SHARED),$(LAYOUT) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(FLOW_DIR)/floorplan.odb flow/scan.tcl $(FLOW_SHARED),$(LAYOUT) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(FLOW_DIR)/scan.odb flow/pdn.tcl $(FLOW_SHARED),$(LAYOUT) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place,$(FLOW_DIR)/pdn.odb $(SDC) flow/global_place.tcl flow/stitch.tcl $(FLOW_SHARED),$(LAYOUT) flow/global_place.tcl)

spares: global_place
	$(call stage,spares,$(FLOW_DIR)/global.odb flow/spares.tcl $(FLOW_SHARED),$(LAYOUT) flow/spares.tcl)
	@grep -E "^(Dense islands|Spare|Logic cells)" $(FLOW_DIR)/spares.log

place: spares
	$(call stage,place,$(FLOW_DIR)/spares.odb $(SDC) flow/place.tcl $(FLOW_SHARED),$(LAYOUT) flow/place.tcl)

report: place
	$(call stage,report,$(FLOW_DIR)/place.odb $(SDC) flow/report.tcl flow/timer_counts.tcl $(FLOW_SHARED),$(LAYOUT) flow/report.tcl)
	@grep -E "^(Setup WNS|Region|Farthest|Unconstrained|FAIL|Placement gates)" $(FLOW_DIR)/report.log

# Show that the placement gate's count fails on a case with exactly one unconstrained endpoint
BAD_ENDPOINT = tests/cases/one_unconstrained

report-bad:
	@mkdir -p $(FLOW_DIR)
	@echo "report-bad: $(BAD_ENDPOINT).v with $(BAD_ENDPOINT).sdc must fail on 1 unconstrained endpoint"
	@$(PNR_CMD) -exit scripts/unconstrained_bad.tcl > $(FLOW_DIR)/report_bad.log 2>&1 \
	  && { echo "report-bad: the case passed the gate"; exit 1; }; \
	grep "^FAIL" $(FLOW_DIR)/report_bad.log; \
	if [ "$$(grep -c '^FAIL' $(FLOW_DIR)/report_bad.log)" -ne 1 ] \
	  || ! grep -q '^FAIL: 1 unconstrained endpoint(s)' $(FLOW_DIR)/report_bad.log; then \
	  echo "report-bad: the case did not fail on exactly 1 unconstrained endpoint"; tail -5 $(FLOW_DIR)/report_bad.log; exit 1; \
	fi

pictures: place
	$(call stage,pictures,$(FLOW_DIR)/place.def flow/pictures.tcl $(FLOW_SHARED),$(PICTURE_CMD) -threads $(THREADS) -exit flow/pictures.tcl)

cts: place
	$(call stage,cts,$(FLOW_DIR)/place.odb $(SDC) $(SHIFT_SDC) flow/cts.tcl $(FLOW_SHARED),$(LAYOUT) flow/cts.tcl)
	@grep -E "^(Scene|Leaves split|Free sink|Free scan|Scan enable nets|Macro clock)" $(FLOW_DIR)/cts.log

route: cts
	$(call stage,route,$(FLOW_DIR)/cts.odb $(SDC) $(SHIFT_SDC) flow/route.tcl $(FLOW_SHARED),$(LAYOUT) flow/route.tcl)
	@grep -E "^(Global route|Repaired global route|Antenna faults|Router violations|Extracted|FAIL)" $(FLOW_DIR)/route.log

GDS_CMD ?= $(or $(PYTHON_EXE),python3)

gds: route
	$(call stage,gds,$(FLOW_DIR)/final.def flow/gds.py,$(GDS_CMD) flow/gds.py)

layout_picture: route
	$(call stage,layout_picture,$(FLOW_DIR)/final.def flow/layout_picture.tcl flow/layout_picture.py $(FLOW_SHARED),$(PICTURE_CMD) -threads $(THREADS) -exit flow/layout_picture.tcl)

layout: gds clock_tree layout_picture

# Write the hand-off views of one level from its routed database as it stands
# LEVEL is base, eco1, eco2 or eco3, whose database make layout or the ECO of that name builds.
# Each corner gets one session for its constraints and one for each mode's Liberty view.
LEVEL ?= base
VIEW_DIR = build/views/$(LEVEL)
VIEW_SOURCE = $(if $(filter base,$(LEVEL)),$(FLOW_DIR),build/$(LEVEL))
VIEW_CORNERS = slow typ fast
VIEW_ENV = VIEW_LEVEL=$(LEVEL) VIEW_LAYOUT=$(VIEW_SOURCE)/final.odb
VIEW_SHARED = $(VIEW_SOURCE)/final.odb flow/views_corner.tcl $(FLOW_SHARED)

# Take each corner's parasitics from the level's sign-off run, so that the views and their
# clock arrivals agree with the sign-off's timing
VIEW_PARASITICS = build/signoff/$(if $(filter base,$(LEVEL)),pchd-base,$(LEVEL))/parasitics
VIEW_SPEF_slow = slow_1p08V_125C.spef
VIEW_SPEF_typ = typ_1p20V_25C.spef
VIEW_SPEF_fast = fast_1p32V_m40C.spef

views:
	@case "$(LEVEL)" in base|eco1|eco2|eco3) ;; *) echo "views: LEVEL is $(LEVEL), not base, eco1, eco2 or eco3"; exit 1 ;; esac
	@test -f $(VIEW_SOURCE)/final.odb || { echo "views: $(VIEW_SOURCE)/final.odb is missing"; exit 1; }
	@for spef in $(VIEW_SPEF_slow) $(VIEW_SPEF_typ) $(VIEW_SPEF_fast); do \
	  test -f $(VIEW_PARASITICS)/$$spef || { echo "views: $(VIEW_PARASITICS)/$$spef is missing, run the level's sign-off first"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory view-stages FLOW_DIR=$(VIEW_DIR) VIEW_SOURCE=$(VIEW_SOURCE)

view-stages: $(addprefix view-corner-,$(VIEW_CORNERS))
	cp $(VIEW_SOURCE)/final.gds $(FLOW_DIR)/pchd.gds
	@cat $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/arrival_$(corner).txt) > $(FLOW_DIR)/arrival.txt
	@cat $(FLOW_DIR)/arrival.txt

view-extract:
	@test "$(FLOW_DIR)" = "$(VIEW_DIR)" || { echo "view-extract: run make views, which writes into $(VIEW_DIR)"; exit 1; }
	$(call stage,extract,$(VIEW_SHARED) flow/views_extract.tcl,$(VIEW_ENV) $(LAYOUT) flow/views_extract.tcl)

view-corner-%: view-extract
	cmp -s $(VIEW_PARASITICS)/$(VIEW_SPEF_$*) $(FLOW_DIR)/pchd_$*.spef || cp $(VIEW_PARASITICS)/$(VIEW_SPEF_$*) $(FLOW_DIR)/pchd_$*.spef
	$(call stage,sdc_$*,$(VIEW_SHARED) $(FLOW_DIR)/pchd_$*.spef $(SDC) $(SHIFT_SDC) flow/views_sdc.tcl,VIEW_CORNER=$* $(VIEW_ENV) $(LAYOUT) flow/views_sdc.tcl)
	$(call stage,liberty_$*,$(VIEW_SHARED) $(FLOW_DIR)/pchd_$*.spef $(FLOW_DIR)/pchd_func_$*.sdc flow/views.tcl,VIEW_MODE=func VIEW_CORNER=$* $(VIEW_ENV) $(LAYOUT) flow/views.tcl)
	$(call stage,liberty_shift_$*,$(VIEW_SHARED) $(FLOW_DIR)/pchd_$*.spef $(FLOW_DIR)/pchd_shift_$*.sdc flow/views.tcl,VIEW_MODE=shift VIEW_CORNER=$* $(VIEW_ENV) $(LAYOUT) flow/views.tcl)

# Check each Liberty view against the flat routed block, and that shifted views fail
# Each shifted copy of a slow view adds 20 ps to the first row, taken at zero slew, of every table
# of the listed pins, and must fail on each of them.
VIEW_CHECK_CMD ?= $(PNR_CMD) -threads $(THREADS)
VIEW_CHECK = VIEW_DIR=$(VIEW_DIR) VIEW_LEVEL=$(LEVEL) $(VIEW_CHECK_CMD) -exit scripts/check_views.tcl
VIEW_MODES = func shift
SHIFTED_PINS_func = blk_ready
SHIFTED_PINS_shift = scan_in[7] scan_out[0] core_rst_n

# Shift the tables of pins $(3) in view $(2) of mode $(1), and check that the copy fails on each
define shifted_view_check
	@awk -v pins="$(3)" 'BEGIN { count = split(pins, list, " "); for (i = 1; i <= count; i++) wanted["pin(\"" list[i] "\")"] = 1 } \
	  /^ *pin\(/ { inside = ($$1 in wanted) } \
	  inside && /values\(/ { rest = $$0; $$0 = ""; \
	    while (match(rest, /-?[0-9][0-9.e-]*/)) { \
	      $$0 = $$0 substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.020); \
	      rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = $$0 rest } { print }' $(VIEW_DIR)/$(2).lib > $(VIEW_DIR)/check/$(2)_shifted.lib
	@echo "views-check: $(VIEW_DIR)/check/$(2)_shifted.lib must fail on $(3)"
	@VIEW_MODE=$(1) VIEW_CORNER=slow CHECK_SIDE=view CHECK_LIB=$(VIEW_DIR)/check/$(2)_shifted.lib $(VIEW_CHECK) \
	  > $(VIEW_DIR)/check/$(2)_shifted.log 2>&1 \
	  && { echo "views-check: $(VIEW_DIR)/check/$(2)_shifted.lib passed the check"; exit 1; }; \
	grep -E "^(FAIL|Liberty view check failed)" $(VIEW_DIR)/check/$(2)_shifted.log || { tail -5 $(VIEW_DIR)/check/$(2)_shifted.log; exit 1; }; \
	for pin in $(3); do \
	  grep -qF "FAIL: $$pin " $(VIEW_DIR)/check/$(2)_shifted.log || { echo "views-check: no fault was reported on $$pin"; exit 1; }; \
	done
endef

views-check: views
	@mkdir -p $(VIEW_DIR)/check
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  tag=$$(test $$mode = func || echo $${mode}_); \
	  for corner in $(VIEW_CORNERS); do \
	    echo "views-check: $(LEVEL) at the $$corner corner, $$mode mode"; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner CHECK_SIDE=flat $(VIEW_CHECK) > $(VIEW_DIR)/check/flat_$$tag$$corner.log 2>&1 \
	      || { tail -5 $(VIEW_DIR)/check/flat_$$tag$$corner.log; status=1; continue; }; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner CHECK_SIDE=view $(VIEW_CHECK) > $(VIEW_DIR)/check/view_$$tag$$corner.log 2>&1 || status=1; \
	    sed -n '/^Liberty view .* against/,$$p' $(VIEW_DIR)/check/view_$$tag$$corner.log | grep . \
	      || tail -5 $(VIEW_DIR)/check/view_$$tag$$corner.log; \
	  done; \
	done; \
	test $$status = 0 || echo "views-check: $(LEVEL) has views that differ from the flat block"; \
	exit $$status
	$(call shifted_view_check,func,pchd_slow,$(SHIFTED_PINS_func))
	$(call shifted_view_check,shift,pchd_shift_slow,$(SHIFTED_PINS_shift))

.PHONY: views view-stages view-extract views-check

# Measure the clock tree, and check that the hand-made bad tree still fails
BAD_TREE = tests/cases/bad_clock_tree.def
BAD_TREE_SDC = tests/cases/bad_clock_tree.sdc

clock_tree: route
	$(PNR_CMD) -threads $(THREADS) -exit scripts/clock_tree.tcl > $(FLOW_DIR)/clock_tree.log 2>&1 \
	  || { grep -E "^(FAIL|Clock tree)" $(FLOW_DIR)/clock_tree.log; exit 1; }
	@grep -E "^(layout|sinks|macro|insertion|skew|earliest|latest|capture|least|u_|free|Clock tree|FAIL)" $(FLOW_DIR)/clock_tree.log
	@echo "clock_tree: $(BAD_TREE) must fail"
	@CLOCK_LAYOUT=$(BAD_TREE) CLOCK_SDC=$(BAD_TREE_SDC) CLOCK_REPORT=$(FLOW_DIR)/reports/clock_tree_bad.txt \
	  $(PNR_CMD) -exit scripts/clock_tree.tcl > $(FLOW_DIR)/clock_tree_bad.log 2>&1 \
	  && { echo "clock_tree: $(BAD_TREE) passed the check"; exit 1; }; \
	grep -E "^(FAIL|Clock tree check failed)" $(FLOW_DIR)/clock_tree_bad.log || { tail -5 $(FLOW_DIR)/clock_tree_bad.log; exit 1; }

# Check the floorplan and placement, and that the hand-made bad floorplan still fails
BAD_LAYOUT = tests/cases/bad_floorplan.def

check: place
	CHECK_STAGE=floorplan $(PNR_CMD) -exit scripts/check_floorplan.tcl
	CHECK_STAGE=place $(PNR_CMD) -exit scripts/check_floorplan.tcl
	@echo "check: $(BAD_LAYOUT) must fail"
	@CHECK_STAGE=place CHECK_LAYOUT=$(BAD_LAYOUT) $(PNR_CMD) -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_bad.log 2>&1 && { echo "check: $(BAD_LAYOUT) passed the check"; exit 1; }; \
	grep "^Floorplan check failed" $(FLOW_DIR)/check_bad.log || { tail -5 $(FLOW_DIR)/check_bad.log; exit 1; }

flow: check report report-bad

# Map the spare islands and their reach from the control registers
spare-map: route
	@mkdir -p build/checks
	$(PNR_CMD) -exit scripts/spare_map.tcl > build/checks/spare_map.log 2>&1 \
	  || { grep -E "^(FAIL|Spare)" build/checks/spare_map.log; exit 1; }
	@grep -E "^(Spare|u_)" build/checks/spare_map.log

.PHONY: spare-map

clean:
	rm -rf $(FLOW_DIR)

# Every case of the testbench on the RTL
# The sign-off bench takes twelve runs, and its mutants and coverage take the rest.
bench:
	sh tb/run.sh

# Show that the bench rejects a trunk gate enable that misses a reset or a pulse
trunk-enable-bad:
	sh scripts/trunk_enable_bad.sh

.PHONY: bench trunk-enable-bad

# Integration checks, as continuous integration runs them
ci:
	sh scripts/ci.sh

.PHONY: ci

# Verification scripts on a netlist of the flow
CHECK_NETLIST ?= build/flow/place.v
CHECK_CASES = build/cases

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_NETLIST)

xprop:
	sh scripts/xprop.sh $(CHECK_NETLIST)

idle-power:
	sh scripts/idle_power.sh $(CHECK_NETLIST)

# Power of one netlist and one run by group, unit and clock branch
# The activity is a SAIF of the idle or workload run, or the sign-off run's activity file.
POWER_CORNER ?= slow_1p08V_125C
POWER_SPEF ?=
POWER_ACTIVITY ?=
POWER_SCOPE ?= pchd_power_top/bench/dut
POWER_SDC ?= $(SDC)
POWER_LIBERTY ?=
POWER_REPORT ?= build/checks/power_breakdown.txt

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_CORNER=$(POWER_CORNER) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=$(POWER_SDC) \
	  POWER_LIBERTY="$(POWER_LIBERTY)" POWER_REPORT=$(POWER_REPORT) sta -no_splash -exit scripts/power_breakdown.tcl

utilization:
	CHECK_STAGE=floorplan $(PNR_CMD) -exit scripts/check_utilization.tcl
	CHECK_STAGE=place $(PNR_CMD) -exit scripts/check_utilization.tcl

checks: scan-shift xprop idle-power utilization

# Show that each script fails on a broken input
checks-bad:
	sh scripts/bad_inputs.sh $(CHECK_NETLIST) $(CHECK_CASES)
	! python3 scripts/scan_shift.py $(CHECK_CASES)/scan_scd_tied.v --figures $(CHECK_CASES)/scan_scd_tied.txt
	! python3 scripts/scan_shift.py $(CHECK_CASES)/scan_sce_tied.v --figures $(CHECK_CASES)/scan_sce_tied.txt
	! XPROP_FIGURES=$(CHECK_CASES)/xprop.txt sh scripts/xprop.sh $(CHECK_CASES)/rf_ctrl_no_reset.v
	! POWER_FIGURES=$(CHECK_CASES)/idle_power.txt sh scripts/idle_power.sh $(CHECK_CASES)/unit_gates_open.v
	! POWER_NETLIST=$(CHECK_NETLIST) POWER_ACTIVITY=tests/cases/power_wrong_scope.saif POWER_SDC=$(SDC) \
	  POWER_REPORT=$(CHECK_CASES)/power_breakdown.txt sta -no_splash -exit scripts/power_breakdown.tcl
	! CHECK_STAGE=floorplan CHECK_LAYOUT=tests/cases/macros_only_floorplan.def \
	  CHECK_FIGURES=$(CHECK_CASES)/utilization.txt $(PNR_CMD) -exit scripts/check_utilization.tcl
	! SPARE_LAYOUT=$(FLOW_DIR)/global.odb SPARE_TABLE=$(CHECK_CASES)/spare_map.rst $(PNR_CMD) -exit scripts/spare_map.tcl

.PHONY: scan-shift xprop idle-power power-breakdown utilization checks checks-bad

# Sign-off from the RTL: layout to GDS, hand-off views, the project's own checks and the sign-off command
SIGNOFF_ARGS ?=

# The ECOs follow the base, each on the routed database before it, with its equivalence and
# scan shift on its own netlist. One whole sign-off run goes at a time.
signoff: signoff-base signoff-eco1 signoff-eco2 signoff-eco3

# Idle power is taken last, with the parasitics that the sign-off run extracted.
POWER_PARASITICS = parasitics/slow_1p08V_125C.spef

# The clock tree is measured again and the views are written last, from the parasitics of
# that level's sign-off run.
signoff-base: flow layout spare-map
	$(MAKE) bench trunk-enable-bad
	$(MAKE) scan-shift xprop utilization CHECK_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) utilization-level LEVEL=base
	$(MAKE) pin-check pins-bad PIN_LEVELS=base PIN_FIGURES=build/checks/pin_check_base.txt
	$(MAKE) checks-bad CHECK_NETLIST=$(FLOW_DIR)/final.v
	signoff run signoff/pchd.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) idle-power CHECK_NETLIST=$(FLOW_DIR)/final.v POWER_SPEF=build/signoff/pchd-base/$(POWER_PARASITICS)
	$(MAKE) clock-tree-level views-check LEVEL=base

ECO_BAD_eco1 = eco1-registers-bad
ECO_BAD_eco2 =
ECO_BAD_eco3 = eco3-registers-bad eco3-masks masks-bad

signoff-eco1 signoff-eco2 signoff-eco3: signoff-eco%: signoff-base
	$(MAKE) eco$*-bench eco$* eco$*-equiv eco$*-registers $(ECO_BAD_eco$*)
	python3 scripts/scan_shift.py build/eco$*/final.v --figures build/checks/scan_shift_eco$*.txt
	$(MAKE) xprop CHECK_NETLIST=build/eco$*/final.v XPROP_FIGURES=build/checks/xprop_eco$*.txt
	$(MAKE) utilization-level LEVEL=eco$*
	$(MAKE) pin-check PIN_LEVELS=eco$* PIN_FIGURES=build/checks/pin_check_eco$*.txt
	signoff run signoff/pchd.toml -D variant=eco$* -j 8 --out build/signoff/eco$* $(SIGNOFF_ARGS)
	$(MAKE) idle-power CHECK_NETLIST=build/eco$*/final.v POWER_SPEF=build/signoff/eco$*/$(POWER_PARASITICS) \
	  POWER_FIGURES=build/checks/idle_power_eco$*.txt POWER_SOURCE=build/eco$*/src
	$(MAKE) clock-tree-level views-check LEVEL=eco$*

# Measure a level's clock tree with the slow parasitics of its sign-off run
# The reserve of free sink slots binds the base only, because the ECOs spend it.
LEVEL_LAYOUT = $(if $(filter base,$(LEVEL)),$(FLOW_DIR),build/$(LEVEL))/final.odb
CLOCK_RESERVE_base = 1
CLOCK_RESERVE_eco1 = 0
CLOCK_RESERVE_eco2 = 0
CLOCK_RESERVE_eco3 = 0

clock-tree-level:
	@mkdir -p build/checks
	CLOCK_LAYOUT=$(LEVEL_LAYOUT) CLOCK_SPEF=$(VIEW_PARASITICS)/$(VIEW_SPEF_slow) \
	  CLOCK_RESERVE=$(CLOCK_RESERVE_$(LEVEL)) CLOCK_REPORT=build/checks/clock_tree_$(LEVEL).txt \
	  $(PNR_CMD) -threads $(THREADS) -exit scripts/clock_tree.tcl > build/checks/clock_tree_$(LEVEL).log 2>&1 \
	  || { grep -E "^(FAIL|Clock tree)" build/checks/clock_tree_$(LEVEL).log; exit 1; }
	@grep -E "^(insertion|skew|u_|Clock tree)" build/checks/clock_tree_$(LEVEL).log

# Check every level's pins against the released pin plan, and the floorplan's plan against it
# PIN_LEVELS names the levels to check, by default each one whose routed DEF is in the build.
PIN_PLAN = doc/pin_plan.csv
PIN_DERIVED = $(FLOW_DIR)/pin_plan.csv
PIN_LAYOUT_base = $(FLOW_DIR)/final.def
PIN_LAYOUT_eco1 = $(ECO1_DIR)/final.def
PIN_LAYOUT_eco2 = $(ECO2_DIR)/final.def
PIN_LAYOUT_eco3 = $(ECO3_DIR)/final.def
PIN_LEVELS ?= $(foreach level,base eco1 eco2 eco3,$(if $(wildcard $(PIN_LAYOUT_$(level))),$(level)))
PIN_FIGURES ?= build/checks/pin_check.txt

pin-check:
	@test -n "$(PIN_LEVELS)" || { echo "pin-check: no level has a routed DEF in the build"; exit 1; }
	@for level in $(PIN_LEVELS); do \
	  case $$level in base|eco1|eco2|eco3) ;; *) echo "pin-check: $$level is not base, eco1, eco2 or eco3"; exit 1 ;; esac; \
	done
	python3 scripts/check_pins.py --plan $(PIN_PLAN) --derived $(PIN_DERIVED) --figures $(PIN_FIGURES) \
	  $(foreach level,$(PIN_LEVELS),$(PIN_LAYOUT_$(level)))

# Show that the pin check fails on a moved, a removed and an added pin of the base
# Each broken copy must fail with exactly one fault, the one named here. The moved pin goes one
# Metal3 track (0.42 um) north, so that only its centre leaves the plan.
PIN_BAD_DIR = build/checks/pins_bad

# Make one broken copy and check it
# $(1) is the case, $(2) the arguments of move_one_pin.py after the files, $(3) the expected fault.
define pin_bad_case
	python3 scripts/move_one_pin.py $(PIN_LAYOUT_base) $(PIN_BAD_DIR)/$(1).def $(2)
	@python3 scripts/check_pins.py --plan $(PIN_PLAN) --figures $(PIN_BAD_DIR)/$(1).txt $(PIN_BAD_DIR)/$(1).def \
	  > $(PIN_BAD_DIR)/$(1).log 2>&1; \
	status=$$?; grep "^FAIL" $(PIN_BAD_DIR)/$(1).log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL' $(PIN_BAD_DIR)/$(1).log)" -ne 1 ] \
	  || ! grep -qF ": $(3)" $(PIN_BAD_DIR)/$(1).log; then \
	  echo "pins-bad: the $(1) copy did not fail on '$(3)' alone (status $$status)"; exit 1; \
	fi
endef

pins-bad:
	@mkdir -p $(PIN_BAD_DIR)
	$(call pin_bad_case,moved,'smp_data[0]' 0 0.42,smp_data[0] centre)
	$(call pin_bad_case,removed,blk_valid --remove,blk_valid is in the plan but missing from the layout)
	$(call pin_bad_case,added,test_mode 0 0.42 --copy-as test_mode_spare,test_mode_spare is a signal pin that the plan does not list)
	@rm -f $(PIN_BAD_DIR)/*.def

# Copy the floorplan's plan over the released one, only for a change of the block's interface
pin-table: floorplan
	cp $(FLOW_DIR)/pin_plan.csv $(PIN_PLAN)

# The integration notes' pin table, from the routed base, both modes' constraints and the plan
pin-doc-table: route
	@tclsh scripts/pin_table.tcl $(FLOW_DIR)/final.def constraints/pchd_func.sdc constraints/pchd_shift.sdc $(PIN_PLAN)

.PHONY: pin-check pins-bad pin-table pin-doc-table

# Stages of one path of a level at the slow corner, with the parasitics of its sign-off run
# PATH_FROM and PATH_TO name the start and end pins.
PATH_LEVEL ?= base
PATH_RUN_base = build/signoff/pchd-base
PATH_RUN_eco1 = build/signoff/eco1
PATH_RUN_eco2 = build/signoff/eco2
PATH_RUN_eco3 = build/signoff/eco3
PATH_NETLIST_base = $(FLOW_DIR)/final.v
PATH_NETLIST_eco1 = build/eco1/final.v
PATH_NETLIST_eco2 = build/eco2/final.v
PATH_NETLIST_eco3 = build/eco3/final.v

path-stages:
	PATH_NETLIST=$(PATH_NETLIST_$(PATH_LEVEL)) PATH_SPEF=$(PATH_RUN_$(PATH_LEVEL))/parasitics/slow_1p08V_125C.spef \
	  PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' sta -no_splash -exit scripts/path_stages.tcl

.PHONY: path-stages

# Report a level's utilization on its final layout
utilization-level:
	CHECK_STAGE=final CHECK_LAYOUT=$(LEVEL_LAYOUT) CHECK_FIGURES=build/checks/utilization_$(LEVEL).txt \
	  $(PNR_CMD) -exit scripts/check_utilization.tcl

.PHONY: signoff signoff-base signoff-eco1 signoff-eco2 signoff-eco3 clock-tree-level utilization-level

# Functional ECOs, each a script on the routed database before it
# Each ECO's netlist is synthesized from its patched sources only to give the cells that its
# script copies into the database.
ECO1_DIR = build/eco1
ECO2_DIR = build/eco2
ECO3_DIR = build/eco3

eco1: route eco1-src
	$(MAKE) synth SYNTH_RTL="$(sort $(wildcard $(ECO1_DIR)/src/rtl/*.sv))" SYNTH_DIR=$(ECO1_DIR)/synth
	$(MAKE) eco-layout ECO=eco1 ECO_START=$(FLOW_DIR)/final.odb FLOW_DIR=$(ECO1_DIR)

eco2: eco1 eco2-src
	$(MAKE) synth SYNTH_RTL="$(sort $(wildcard $(ECO2_DIR)/src/rtl/*.sv))" SYNTH_DIR=$(ECO2_DIR)/synth
	$(MAKE) eco-layout ECO=eco2 ECO_START=$(ECO1_DIR)/final.odb FLOW_DIR=$(ECO2_DIR)

# ECO 3 changes metal only, on the routed database of ECO 2
eco3: eco2 eco3-src
	$(MAKE) synth SYNTH_RTL="$(sort $(wildcard $(ECO3_DIR)/src/rtl/*.sv))" SYNTH_DIR=$(ECO3_DIR)/synth
	$(MAKE) eco-layout ECO=eco3 ECO_START=$(ECO2_DIR)/final.odb FLOW_DIR=$(ECO3_DIR)

ECO_NETLIST = $(FLOW_DIR)/synth/pchd.v

eco-layout:
	$(call stage,$(ECO),$(ECO_START) $(ECO_NETLIST) flow/$(ECO).tcl flow/eco_common.tcl $(FLOW_SHARED),ECO_DIR=$(FLOW_DIR) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) $(LAYOUT) flow/$(ECO).tcl)
	@grep -E "^(Guard|New cells|Threshold|New loads|Cells added|Status bit|Spare|Hold slack|Antenna faults|Router violations|Extracted|FAIL)" $(FLOW_DIR)/$(ECO).log
	$(call stage,gds,$(FLOW_DIR)/final.def flow/gds.py,$(GDS_CMD) flow/gds.py)

# List each ECO's new registers with their clock leaves, and fail on one off a gate's leaf
ECO_BEFORE_eco1 = $(FLOW_DIR)/final.odb
ECO_BEFORE_eco2 = $(ECO1_DIR)/final.odb
ECO_BEFORE_eco3 = $(ECO2_DIR)/final.odb
ECO_DATA_CHANGES_eco3 = 1

eco1-registers eco2-registers eco3-registers: eco%-registers:
	ECO_DUMP=build/eco$*/reports/leaves_before.txt ECO_DUMP_LAYOUT=$(ECO_BEFORE_eco$*) \
	  $(PNR_CMD) -exit scripts/eco_registers.tcl > build/eco$*/reports/leaves_before.log 2>&1
	ECO_DATA_CHANGES=$(or $(ECO_DATA_CHANGES_eco$*),0) ECO_START=build/eco$*/reports/leaves_before.txt ECO_LAYOUT=build/eco$*/final.odb \
	  ECO_TABLE=build/eco$*/reports/new_registers.rst $(PNR_CMD) -exit scripts/eco_registers.tcl \
	  > build/eco$*/reports/new_registers.log 2>&1 || { grep -E "^(New|FAIL)" build/eco$*/reports/new_registers.log; exit 1; }
	@grep -E "^(New|FAIL)" build/eco$*/reports/new_registers.log

# Show that the clock-leaf check fails with a threshold register on a free-running leaf
# The core reset synchronizer's leaf is free-running by design.
eco1-registers-bad: eco1-registers
	@mkdir -p build/checks
	ECO_LAYOUT=build/eco1/final.odb BREAK_REGISTER='u_cfg.page_thr\[0\]$$_DFFE_PP1P_' \
	  BREAK_LEAF_OF='u_core_rst.meta$$_DFF_PN0_' BREAK_OUTPUT=build/checks/eco1_free_leaf.odb \
	  $(PNR_CMD) -exit scripts/break_clock_leaf.tcl > build/checks/eco1_free_leaf.log 2>&1
	@ECO_START=build/eco1/reports/leaves_before.txt ECO_LAYOUT=build/checks/eco1_free_leaf.odb \
	  ECO_TABLE=build/checks/eco1_free_leaf.rst $(PNR_CMD) -exit scripts/eco_registers.tcl \
	  > build/checks/eco1_free_leaf_check.log 2>&1 && { echo "eco1-registers: the broken layout passed"; exit 1; }; \
	grep "^FAIL" build/checks/eco1_free_leaf_check.log

# Show that the check fails with a spare flop hung on a net that clocks only clock gates
eco3-registers-bad: eco3-registers
	@mkdir -p build/checks
	ECO_LAYOUT=build/eco3/final.odb BREAK_REGISTER=spare_00_dff_0 BREAK_OUTPUT=build/checks/eco3_gate_leaf.odb \
	  $(PNR_CMD) -exit scripts/break_clock_leaf.tcl > build/checks/eco3_gate_leaf.log 2>&1
	@grep "clocks" build/checks/eco3_gate_leaf.log
	@ECO_DATA_CHANGES=1 ECO_START=build/eco3/reports/leaves_before.txt ECO_LAYOUT=build/checks/eco3_gate_leaf.odb \
	  ECO_TABLE=build/checks/eco3_gate_leaf.rst $(PNR_CMD) -exit scripts/eco_registers.tcl \
	  > build/checks/eco3_gate_leaf_check.log 2>&1 && { echo "eco3-registers: the broken layout passed"; exit 1; }; \
	grep -E "^(FAIL|spare)" build/checks/eco3_gate_leaf_check.log

.PHONY: eco1-registers eco2-registers eco3-registers eco1-registers-bad eco3-registers-bad

# Prove each ECO's routed netlist equal to its patched RTL
eco1-equiv eco2-equiv eco3-equiv: eco%-equiv:
	$(MAKE) equiv EQ_NETLIST=build/eco$*/final.v SYNTH_RTL="$(sort $(wildcard build/eco$*/src/rtl/*.sv))" \
	  SYNTH_DIR=build/eco$*/synth EQ_DIR=$(shell realpath -m build)/eco$*/equiv

.PHONY: eco1 eco2 eco3 eco-layout eco1-equiv eco2-equiv eco3-equiv

# Patched copies of the sources for the ECOs
include eco/eco.mk

# Compare the masks of ECO 3 with ECO 2's, and check that a moved cell fails the metal-only compare
# masks-bad moves exactly one standard cell of ECO 2 by one site, which must change base layers.
eco3-masks:
	@mkdir -p $(ECO3_DIR)/reports
	$(GDS_CMD) scripts/mask_diff.py --metal-only --report $(ECO3_DIR)/reports/masks.rst \
	  $(ECO2_DIR)/final.gds $(ECO3_DIR)/final.gds pchd

masks-bad:
	@mkdir -p build/checks
	$(GDS_CMD) scripts/move_one_cell.py $(ECO2_DIR)/final.gds build/checks/eco2_moved_cell.gds
	@$(GDS_CMD) scripts/mask_diff.py --metal-only --report build/checks/eco2_moved_cell.rst \
	  $(ECO2_DIR)/final.gds build/checks/eco2_moved_cell.gds pchd > build/checks/eco2_moved_cell.log 2>&1; \
	status=$$?; grep -E "^(FAIL|ERROR)" build/checks/eco2_moved_cell.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL base layer" build/checks/eco2_moved_cell.log; then \
	  echo "masks-bad: the moved cell was not caught as a base layer change (status $$status)"; exit 1; \
	fi

.PHONY: eco3-masks masks-bad
