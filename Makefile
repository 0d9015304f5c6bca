# Ferrol-MME build

THREADS ?= 8
DESIGN ?= design.json
BUILD ?= build
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Design sources, relative to the folder that holds design.json
SOURCE_ROOT := $(patsubst %/,%,$(dir $(abspath $(DESIGN))))
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
RTL := $(addprefix $(SOURCE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN)))

BUILD_DIR := $(abspath $(BUILD))
FLOW := $(CURDIR)/flow
SDC_FUNC := $(CURDIR)/constraints/$(TOP).func.sdc
SDC_SHIFT := $(CURDIR)/constraints/$(TOP).shift.sdc

export BUILD_DIR PDK_ROOT PYTHON_EXE THREADS
export RTL_FILES := $(RTL)
export SDC_FUNC SDC_SHIFT

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q -l

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD_DIR)/kit/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(BUILD_DIR)/kit/$(sram).lef)

.PHONY: ci model-test vectors signoff-function $(addprefix signoff-function-,bench coverage mutants) signoff-early flow synth floorplan pdn place-global place cts grt route-parts route route-eco route-report finish check-floorplan check-floorplan-global clean-flow FORCE \
    check-scan check-x check-rdc check-random-start check-layout check-adder-map check-skew check-skew-final check-sram-slew check-sram-slew-b1 check-base-layers-test checks views signoff eco-rehearsal \
    check-views check-views-b1 check-views-lef check-views-gds check-views-netlists check-views-corners
flow: place

synth: $(BUILD_DIR)/synth/$(TOP).v
floorplan: $(BUILD_DIR)/floorplan/$(TOP).odb
pdn: $(BUILD_DIR)/pdn/$(TOP).odb
place-global: $(BUILD_DIR)/place_global/$(TOP).odb
place: $(BUILD_DIR)/place/$(TOP).odb
cts: $(BUILD_DIR)/cts/$(TOP).odb
grt: $(BUILD_DIR)/grt/$(TOP).odb
route-parts: $(BUILD_DIR)/route_parts/done
route: $(BUILD_DIR)/route/$(TOP).odb
route-eco: $(BUILD_DIR)/route_eco/$(TOP).odb
route-report: $(BUILD_DIR)/route_report/timing.rpt
finish: $(BUILD_DIR)/final/$(TOP).odb

# Stage inputs
SYNTH_INPUTS := $(DESIGN) $(RTL) $(FLOW)/synth.tcl $(FLOW)/adder_map.v $(SRAM_LIBS)
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth/$(TOP).v $(FLOW)/kit.tcl $(FLOW)/floorplan.tcl $(SRAM_LIBS)
PDN_INPUTS := $(BUILD_DIR)/floorplan/$(TOP).odb $(FLOW)/kit.tcl $(FLOW)/pdn.tcl
PLACE_GLOBAL_INPUTS := $(BUILD_DIR)/pdn/$(TOP).odb $(FLOW)/kit.tcl $(FLOW)/place_global.tcl $(FLOW)/spares.tcl \
    $(FLOW)/scan_chains.tcl $(SDC_FUNC) $(SRAM_LIBS)
PLACE_INPUTS := $(BUILD_DIR)/place_global/$(TOP).odb $(FLOW)/kit.tcl $(FLOW)/place.tcl $(FLOW)/detour.tcl $(FLOW)/layout_image.py $(SDC_FUNC) $(SRAM_LIBS)
CTS_INPUTS := $(BUILD_DIR)/place/$(TOP).odb $(FLOW)/cts.tcl $(SDC_FUNC) $(SRAM_LIBS)
GRT_INPUTS := $(BUILD_DIR)/cts/$(TOP).odb $(FLOW)/global_route.tcl $(FLOW)/sram_antenna.tcl $(FLOW)/layout_image.py $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
ROUTE_PARTS_INPUTS := $(BUILD_DIR)/grt/$(TOP).odb $(FLOW)/route_parts.tcl $(FLOW)/macro_crossings.tcl $(FLOW)/route_parts_retry.tcl $(FLOW)/drt_schedule.tcl $(FLOW)/sram_antenna.tcl $(SRAM_LIBS) $(SRAM_LEFS)
ROUTE_INPUTS := $(BUILD_DIR)/route_parts/done $(FLOW)/route.tcl $(FLOW)/macro_crossings.tcl $(FLOW)/notch_wires.tcl $(FLOW)/drt_schedule.tcl $(FLOW)/sram_antenna.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
ROUTE_ECO_INPUTS := $(BUILD_DIR)/route/$(TOP).odb $(addprefix $(FLOW)/,route_eco.tcl route_eco_round.tcl route_eco_extract.tcl) \
    $(FLOW)/sram_antenna.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
ROUTE_REPORT_INPUTS := $(BUILD_DIR)/route/$(TOP).odb $(FLOW)/route_report.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
FINISH_INPUTS := $(BUILD_DIR)/route_eco/$(TOP).odb $(FLOW)/finish.tcl $(FLOW)/layout_image.py

# Stamp a stage's inputs by content, and touch the stamp only when the
# content changes, so that a new date alone rebuilds nothing. Of the
# settings, a stage hashes the kit's and those with its own prefixes. The
# route_eco settings count for their own prefix only, so that the ECO's
# settings do not rebuild the routing stages.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; \
	   echo 'source $(FLOW)/settings.tcl; foreach prefix {kit $(2)} { foreach name [lsort [info vars $${prefix}_*]] { if {$$prefix ne "route_eco" && [string match route_eco_* $$name]} continue; puts "$$name [set $$name]" } }' | tclsh | sed -e "s|$(BUILD_DIR)|BUILD|g"; \
	   $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

$(BUILD_DIR)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),synth,yosys -V)

$(BUILD_DIR)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),floorplan place_spare,openroad -version)

$(BUILD_DIR)/pdn/inputs.sha: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS),pdn,openroad -version)

$(BUILD_DIR)/place_global/inputs.sha: $(PLACE_GLOBAL_INPUTS) FORCE
	$(call stamp,$(PLACE_GLOBAL_INPUTS),place floorplan,openroad -version)

$(BUILD_DIR)/place/inputs.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),place floorplan,openroad -version)

$(BUILD_DIR)/cts/inputs.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),cts place,openroad -version)

$(BUILD_DIR)/grt/inputs.sha: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),route cts,openroad -version)

$(BUILD_DIR)/route_parts/inputs.sha: $(ROUTE_PARTS_INPUTS) FORCE
	$(call stamp,$(ROUTE_PARTS_INPUTS),route drt,openroad -version)

$(BUILD_DIR)/route/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),route drt,openroad -version)

# The ECO also hashes the extraction corners of the finish stage
$(BUILD_DIR)/route_eco/inputs.sha: $(ROUTE_ECO_INPUTS) FORCE
	$(call stamp,$(ROUTE_ECO_INPUTS),route_eco route drt,echo 'source $(FLOW)/settings.tcl; puts "finish_rcx_corners $$finish_rcx_corners"' | tclsh; openroad -version)

$(BUILD_DIR)/route_report/inputs.sha: $(ROUTE_REPORT_INPUTS) FORCE
	$(call stamp,$(ROUTE_REPORT_INPUTS),route drt,openroad -version)

$(BUILD_DIR)/final/inputs.sha: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),finish route,openroad -version; klayout -v)

# Copy the SRAM views without the input slew limit of their address and
# mask pins, and with the view's default limit on every other input pin
$(BUILD_DIR)/kit/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib scripts/sram_view_copy.py
	@mkdir -p $(@D)
	python3 scripts/sram_view_copy.py $< $@

# Copy the SRAM abstracts with a gate area on every input pin, which the
# kit's abstracts lack
$(BUILD_DIR)/kit/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Stages
$(BUILD_DIR)/synth/$(TOP).v: $(BUILD_DIR)/synth/inputs.sha
	@echo "synth: $(TOP) from $(words $(RTL)) files"
	$(YOSYS) $(@D)/synth.log -c $(FLOW)/synth.tcl

$(BUILD_DIR)/floorplan/$(TOP).odb: $(BUILD_DIR)/floorplan/inputs.sha
	$(OPENROAD) -log $(@D)/floorplan.log $(FLOW)/floorplan.tcl

$(BUILD_DIR)/pdn/$(TOP).odb: $(BUILD_DIR)/pdn/inputs.sha
	$(OPENROAD) -log $(@D)/pdn.log $(FLOW)/pdn.tcl

$(BUILD_DIR)/place_global/$(TOP).odb: $(BUILD_DIR)/place_global/inputs.sha
	$(OPENROAD) -log $(@D)/place_global.log $(FLOW)/place_global.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(@D)/place_global.log; then \
	    echo "place-global: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(BUILD_DIR)/place/$(TOP).odb: $(BUILD_DIR)/place/inputs.sha
	$(OPENROAD) -log $(@D)/place.log $(FLOW)/place.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(@D)/place.log; then \
	    echo "place: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(BUILD_DIR)/cts/$(TOP).odb: $(BUILD_DIR)/cts/inputs.sha
	$(OPENROAD) -log $(@D)/cts.log $(FLOW)/cts.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(@D)/cts.log; then \
	    echo "cts: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(BUILD_DIR)/grt/$(TOP).odb: $(BUILD_DIR)/grt/inputs.sha
	$(OPENROAD) -log $(@D)/global_route.log $(FLOW)/global_route.tcl

# Detailed routing in parts, one OpenROAD process a part, until
# route_parts.tcl writes done; a stopped route goes on from its last part.
# Each process's log is added to route_parts.log. A part that the router
# stops with DRT-1231 runs again with the named pins' nets unrouted
# (route_parts_retry.tcl). A lock on the folder stops a second run of the
# stage while one is routing, since both would write the same parts.
$(BUILD_DIR)/route_parts/done: $(BUILD_DIR)/route_parts/inputs.sha
	exec 9> $(@D)/lock; flock -n 9 || { echo "route-parts: FAIL another run of the stage holds $(@D)/lock"; exit 1; }; \
	rm -f $@; \
	n=0; while [ ! -f $@ ] && [ $$n -le 30 ]; do \
	    $(OPENROAD) -log $(@D)/part_session.log $(FLOW)/route_parts.tcl; status=$$?; \
	    cat $(@D)/part_session.log >> $(@D)/route_parts.log; \
	    [ $$status -eq 0 ] || tclsh $(FLOW)/route_parts_retry.tcl $(@D) || exit $$status; \
	    n=$$((n + 1)); \
	done; \
	[ -f $@ ] || { echo "route-parts: FAIL no done after $$n processes, more than the schedule has parts"; exit 1; }

$(BUILD_DIR)/route/$(TOP).odb: $(BUILD_DIR)/route/inputs.sha
	$(OPENROAD) -log $(@D)/route.log $(FLOW)/route.tcl

$(BUILD_DIR)/route_eco/$(TOP).odb: $(BUILD_DIR)/route_eco/inputs.sha
	$(OPENROAD) -log $(@D)/route_eco.log $(FLOW)/route_eco.tcl

$(BUILD_DIR)/route_report/timing.rpt: $(BUILD_DIR)/route_report/inputs.sha
	$(OPENROAD) -log $(@D)/route_report.log $(FLOW)/route_report.tcl

$(BUILD_DIR)/final/$(TOP).odb: $(BUILD_DIR)/final/inputs.sha
	$(OPENROAD) -log $(@D)/finish.log $(FLOW)/finish.tcl

# Map the B1 changes onto the spare cells of the routed database
eco-rehearsal: $(BUILD_DIR)/route/$(TOP).odb
	@mkdir -p $(BUILD_DIR)/eco
	$(OPENROAD) -log $(BUILD_DIR)/eco/b1_rehearsal.log $(CURDIR)/eco/b1_rehearsal.tcl

# Reference model and its vectors
model-test:
	python3 -m unittest discover -s model/tests -t model -v

vectors:
	python3 model/gen_cases.py --out tests/cases

# Sign-off checks of the RTL and testbench, in three runs of the tool. Each
# check builds its own Verilator model of the bench, mostly one compiler
# process on one large file for about 7 minutes. In a single run on four
# cores the three builds ran one after another, so each run here has one
# build, and make -j overlaps them. The tool empties its output folder and
# refuses one that holds other files, so each run has its own.
FUNCTION_RUNS := bench coverage mutants
FUNCTION_ONLY_bench := lock,design,bench
FUNCTION_ONLY_coverage := coverage
FUNCTION_ONLY_mutants := mutants

# The bench and coverage runs need one core each, and the mutants run,
# whose simulations follow its build, takes the rest of SIGNOFF_JOBS
FUNCTION_JOBS_bench := 1
FUNCTION_JOBS_coverage := 1
FUNCTION_JOBS_mutants := $(shell echo $$(( $(SIGNOFF_JOBS) > 2 ? $(SIGNOFF_JOBS) - 2 : 1 )))

signoff-function: $(addprefix signoff-function-,$(FUNCTION_RUNS))

$(addprefix signoff-function-,$(FUNCTION_RUNS)): signoff-function-%:
	rm -rf $(BUILD_DIR)/signoff/function/$*
	signoff run signoff/$(TOP).toml --only $(FUNCTION_ONLY_$*) --out $(BUILD_DIR)/signoff/function/$* -j $(FUNCTION_JOBS_$*)

# Constraints and taps of the global placement. The run takes about three
# minutes on one core, which CI spends while the function checks build.
signoff-early: $(BUILD_DIR)/place_global/$(TOP).odb
	rm -rf $(BUILD_DIR)/signoff/early
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD_DIR)/signoff/early -j 1

# Continuous integration: the function checks, the model's tests and the
# flow to global placement run side by side, and the early sign-off run
# and the floorplan check then judge the global placement. Repair,
# legalization and everything after them are left to make signoff.
ci:
	$(MAKE) -j 8 $(addprefix signoff-function-,mutants coverage bench) model-test check-rdc check-random-start check-adder-map check-base-layers-test route-parts-test signoff-early check-floorplan-global

# Floorplan and scan targets on the legalized database
check-floorplan: $(BUILD_DIR)/place/$(TOP).odb $(BUILD_DIR)/place_global/$(TOP).odb
	$(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# The same on the global placement alone
check-floorplan-global: $(BUILD_DIR)/place_global/$(TOP).odb
	CHECK_PLACED=$< $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place_global $(BUILD_DIR)/place $(BUILD_DIR)/kit

FORCE:

# Own sign-off checks: scan shift on the final netlist, unknown values at
# the RTL's outputs after reset, the bench from random register starts, the
# layout rules of the final database, the local clock skew of the clock-tree
# database, and the base-layer check on its test layouts
CHECKS_DIR := $(BUILD_DIR)/checks

check-scan: $(BUILD_DIR)/final/$(TOP).odb
	python3 scripts/scan_shift.py --netlist $(BUILD_DIR)/final/$(TOP).v \
	    --report $(BUILD_DIR)/place_global/scan_chains.rpt --work $(CHECKS_DIR)/scan_shift

check-adder-map:
	scripts/check_adder_map.sh

check-x:
	python3 scripts/xcheck.py --design $(DESIGN) --work $(CHECKS_DIR)/xcheck

# Reset-domain crossings of the RTL, against scripts/rdc_waivers.txt
check-rdc:
	python3 scripts/check_rdc.py --design $(DESIGN) --work $(CHECKS_DIR)/rdc

# Every bench run from random register starts, on two seeds
RANDOM_START_SEEDS ?= 3 4

check-random-start:
	python3 scripts/random_start.py --design $(DESIGN) --work $(CHECKS_DIR)/random_start --seeds $(RANDOM_START_SEEDS) --jobs 2

check-layout: $(BUILD_DIR)/final/$(TOP).odb
	$(OPENROAD) $(CURDIR)/scripts/check_layout.tcl

# SRAM pin slew against the views' own limit on the final database, which
# the sign-off's timer does not read (check-sram-slew-b1, with B1, judges B1's)
check-sram-slew: $(BUILD_DIR)/final/$(TOP).odb $(SRAM_LIBS)
	$(OPENROAD) $(CURDIR)/scripts/check_sram_slew.tcl

# Local clock skew against the specification's budget, after the tree
check-skew: $(BUILD_DIR)/cts/$(TOP).odb
	$(OPENROAD) $(CURDIR)/scripts/check_skew.tcl

# The same on the finished layout, with its slow corner's extraction
check-skew-final: $(BUILD_DIR)/final/$(TOP).odb
	CHECK_SKEW_DB=$< CHECK_SKEW_SPEF=$(BUILD_DIR)/final/$(TOP).ss_100C_1v60.spef $(OPENROAD) $(CURDIR)/scripts/check_skew.tcl

# Base-layer check on two test layouts: the met1 pair must pass, and the
# li1 pair must fail on li1 alone. BASE_LAYERS_CHECK selects another copy of
# the script, to see the test fail.
BASE_LAYERS_CHECK ?= scripts/check_base_layers.py
BASE_LAYERS_TEST := $(CHECKS_DIR)/base_layers

# Self-test of the route-parts stage's decisions on made-up files
route-parts-test:
	tests/route_parts/run.sh $(CHECKS_DIR)/route_parts

check-base-layers-test:
	rm -rf $(BASE_LAYERS_TEST)
	$(PYTHON_EXE) tests/base_layers/make_pairs.py $(BASE_LAYERS_TEST)
	$(PYTHON_EXE) $(BASE_LAYERS_CHECK) $(BASE_LAYERS_TEST)/a0.gds $(BASE_LAYERS_TEST)/met1.gds \
	    --top base_layers_test --report $(BASE_LAYERS_TEST)/met1.rpt
	@status=0; \
	$(PYTHON_EXE) $(BASE_LAYERS_CHECK) $(BASE_LAYERS_TEST)/a0.gds $(BASE_LAYERS_TEST)/li1.gds \
	    --top base_layers_test --report $(BASE_LAYERS_TEST)/li1.rpt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-base-layers-test: FAIL, the li1 pair gave status $$status, not 1"; exit 1; fi; \
	if ! grep -Eq '^67/20 .* DIFFER$$' $(BASE_LAYERS_TEST)/li1.rpt || \
	   ! grep -q '^base layers: 6 layers compared, 1 differ$$' $(BASE_LAYERS_TEST)/li1.rpt; then \
	    echo "check-base-layers-test: FAIL, the li1 pair did not fail on li1 alone"; exit 1; fi; \
	echo "check-base-layers-test: pass, the met1 pair passed and the li1 pair failed on li1"

# Run every own check, even after one fails
checks: $(BUILD_DIR)/final/$(TOP).odb
	@failed=""; \
	for check in check-floorplan check-x check-random-start check-scan check-layout check-sram-slew check-adder-map check-skew check-skew-final check-base-layers-test; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: all own checks passed"

# Hand-off views from the final database, each timing corner and each
# mode's constraints in an OpenROAD session of its own
VIEW_SESSIONS := layout func shift ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

views: $(BUILD_DIR)/final/$(TOP).odb $(BUILD_DIR)/synth/$(TOP).v $(SRAM_LIBS)
	@mkdir -p $(BUILD_DIR)/views/logs
	for session in $(VIEW_SESSIONS); do \
	    VIEWS_SESSION=$$session $(OPENROAD) -log $(BUILD_DIR)/views/logs/$$session.log $(FLOW)/views.tcl || exit 1; \
	done

# Check the hand-off views of VIEWS_BUILD as their readers use them: the
# abstract in OpenROAD beside a stand-in for the router, the GDS in
# KLayout, both netlists in Yosys, each timing model in OpenSTA and Yosys
# and the three side by side, and the parasitics and constraints in
# OpenSTA on the final netlist. Every check runs, even after one fails.
VIEWS_BUILD ?= $(BUILD_DIR)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_CHECKS := check-views-lef check-views-gds check-views-netlists $(addprefix check-views-lib-,$(VIEW_CORNERS)) check-views-corners \
    $(addprefix check-views-spef-,$(VIEW_CORNERS)) $(addprefix check-views-sdc-,$(VIEW_MODES))
STA := sta -no_init -no_splash -exit

check-views:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	    echo "check-views: $$check on $(VIEWS_BUILD)/views"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL$$failed"; exit 1; fi; \
	echo "check-views: all $(words $(VIEW_CHECKS)) view checks passed"

check-views-b1:
	$(MAKE) --no-print-directory check-views VIEWS_BUILD=$(B1_DIR)

check-views-lef:
	BUILD_DIR=$(VIEWS_BUILD) $(OPENROAD) $(CURDIR)/scripts/check_views_lef.tcl

check-views-gds:
	$(PYTHON_EXE) scripts/check_views_gds.py --views $(VIEWS_BUILD)/views --top $(TOP) --macros $(SRAMS)

# Each timing model in OpenSTA and then in Yosys, even after OpenSTA fails
check-views-lib-%:
	@mkdir -p $(VIEWS_BUILD)/checks/views
	@status=0; \
	BUILD_DIR=$(VIEWS_BUILD) VIEWS_READ=liberty VIEWS_CORNER=$* $(STA) scripts/check_views_sta.tcl || status=1; \
	BUILD_DIR=$(VIEWS_BUILD) VIEWS_READ=liberty VIEWS_CORNER=$* $(YOSYS) $(VIEWS_BUILD)/checks/views/yosys.$*.log -c scripts/check_views_yosys.tcl || status=1; \
	exit $$status

check-views-netlists:
	@mkdir -p $(VIEWS_BUILD)/checks/views
	BUILD_DIR=$(VIEWS_BUILD) VIEWS_READ=netlists $(YOSYS) $(VIEWS_BUILD)/checks/views/yosys.netlists.log -c scripts/check_views_yosys.tcl

check-views-corners:
	BUILD_DIR=$(VIEWS_BUILD) VIEWS_READ=corners $(STA) scripts/check_views_sta.tcl

check-views-spef-%:
	BUILD_DIR=$(VIEWS_BUILD) VIEWS_READ=spef VIEWS_CORNER=$* $(STA) scripts/check_views_sta.tcl

check-views-sdc-%:
	BUILD_DIR=$(VIEWS_BUILD) VIEWS_READ=sdc VIEWS_MODE=$* $(STA) scripts/check_views_sta.tcl

# Full sign-off: the tool's run on the finished layout, the own checks, A0's
# hand-off views and their checks, and then B1's run. Both verdict lines
# are repeated at the end, and any failure fails. B1 runs from a make of
# its own, so that a B1 build that fails still leaves A0's verdict.
# SIGNOFF_FLAGS=--record adds the run's figures to runs/signoff.csv.
signoff: finish route-report
	rm -rf $(BUILD_DIR)/signoff/full $(BUILD_DIR)/signoff/b1.log $(BUILD_DIR)/signoff/b1-checks.log
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; \
	signoff run signoff/$(TOP).toml --out $(BUILD_DIR)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff/full.log || status=$$?; \
	checks=0; \
	$(MAKE) --no-print-directory checks || checks=1; \
	views=0; \
	$(MAKE) --no-print-directory views check-views || views=1; \
	b1=0; \
	$(MAKE) --no-print-directory signoff-b1 || b1=1; \
	echo "signoff: $$(tail -n 1 $(BUILD_DIR)/signoff/full.log) (exit $$status)"; \
	if [ $$checks -ne 0 ]; then echo "signoff: own checks FAIL"; else echo "signoff: own checks pass"; fi; \
	if [ $$views -ne 0 ]; then echo "signoff: hand-off views FAIL"; else echo "signoff: hand-off views pass"; fi; \
	if [ -f $(BUILD_DIR)/signoff/b1.log ]; then echo "signoff: B1 $$(tail -n 1 $(BUILD_DIR)/signoff/b1.log) (exit $$b1)"; \
	else echo "signoff: B1 not judged, since its layout or netlist was not built (exit $$b1)"; fi; \
	if [ ! -f $(BUILD_DIR)/signoff/b1-checks.log ]; then echo "signoff: B1 own checks not run"; \
	elif grep -q '^check_sram_slew: pass$$' $(BUILD_DIR)/signoff/b1-checks.log; then echo "signoff: B1 own checks pass"; \
	else echo "signoff: B1 own checks FAIL"; fi; \
	[ $$status -eq 0 ] && [ $$checks -eq 0 ] && [ $$views -eq 0 ] && [ $$b1 -eq 0 ]

# B1: a copy of the tree with the patches of eco/ applied, its vectors and
# its bench. The A0 sources are left as they are.
B1_DIR := $(BUILD_DIR)/b1
B1_SRC := $(B1_DIR)/src
B1_PATCHES := $(CURDIR)/eco/b1_rtl.patch $(CURDIR)/eco/b1_model.patch $(CURDIR)/eco/b1_tb.patch

.PHONY: b1-rtl b1-vectors b1-model-test b1-bench b1-nets check-b1-xor

b1-rtl:
	rm -rf $(B1_SRC)
	@mkdir -p $(B1_SRC)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(B1_SRC)
	for patch in $(B1_PATCHES); do \
	    echo "b1-rtl: applying $$(basename $$patch)"; \
	    patch -d $(B1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done

b1-vectors: b1-rtl
	cd $(B1_SRC) && python3 model/gen_cases.py --out tests/cases

b1-model-test: b1-vectors
	cd $(B1_SRC) && python3 -m unittest discover -s model/tests -t model -v

b1-bench: b1-vectors
	rm -rf $(B1_DIR)/bench
	cd $(B1_SRC) && signoff run signoff/$(TOP).toml --only bench --out $(B1_DIR)/bench -j 4

# Nets that the B1 patch taps, in the synthesized A0 netlist
b1-nets:
	python3 eco/b1_nets.py $(BUILD_DIR)/synth/$(TOP).v --report $(BUILD_DIR)/eco/b1_nets.rpt

# B1 layout: the metal-only ECO on A0's routed database, its finish and
# views, and a synthesis of B1's RTL for the equivalence check. The finish,
# views and synthesis run the flow's scripts with BUILD_DIR set to the B1
# folder. B1_RTL is expanded in the recipes, after b1-rtl has written the
# tree.
B1_DESIGN := $(B1_SRC)/design.json
B1_RTL = $(addprefix $(B1_SRC)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B1_DESIGN)))
B1_SRAM_LIBS := $(foreach sram,$(SRAMS),$(B1_DIR)/kit/$(sram)_TT_1p8V_25C.lib)
ECO_SCRIPTS := $(addprefix $(CURDIR)/eco/,b1_eco.tcl b1_check.tcl b1_mapping.tcl b1_netlist.tcl)

B1_SYNTH_INPUTS := $(FLOW)/synth.tcl $(FLOW)/adder_map.v $(B1_SRAM_LIBS)
B1_ROUTE_INPUTS := $(BUILD_DIR)/route_eco/$(TOP).odb $(ECO_SCRIPTS) $(FLOW)/sram_antenna.tcl $(SRAM_LEFS)
B1_FINISH_INPUTS := $(B1_DIR)/route/$(TOP).odb $(FLOW)/finish.tcl $(FLOW)/layout_image.py

.PHONY: b1-synth b1-route b1-check b1-finish views-b1 signoff-b1

b1-synth: $(B1_DIR)/synth/$(TOP).v
b1-route: $(B1_DIR)/route/$(TOP).odb
b1-finish: $(B1_DIR)/final/$(TOP).odb

$(B1_DIR)/kit/%: $(BUILD_DIR)/kit/%
	@mkdir -p $(@D)
	cp $< $@

$(B1_DIR)/synth/inputs.sha: b1-rtl $(B1_SYNTH_INPUTS) FORCE
	$(call stamp,$(B1_DESIGN) $(B1_RTL) $(B1_SYNTH_INPUTS),synth,yosys -V)

$(B1_DIR)/route/inputs.sha: $(B1_ROUTE_INPUTS) FORCE
	$(call stamp,$(B1_ROUTE_INPUTS),route drt place_spare,openroad -version)

$(B1_DIR)/final/inputs.sha: $(B1_FINISH_INPUTS) FORCE
	$(call stamp,$(B1_FINISH_INPUTS),finish route,openroad -version; klayout -v)

$(B1_DIR)/synth/$(TOP).v: $(B1_DIR)/synth/inputs.sha
	@echo "b1-synth: $(TOP) from $(words $(B1_RTL)) files of $(B1_SRC)"
	BUILD_DIR=$(B1_DIR) RTL_FILES="$(B1_RTL)" $(YOSYS) $(@D)/synth.log -c $(FLOW)/synth.tcl

# The ECO, then the check of its netlist and cells against A0. A failed
# check removes the database.
$(B1_DIR)/route/$(TOP).odb: $(B1_DIR)/route/inputs.sha
	$(OPENROAD) -log $(@D)/b1_eco.log $(CURDIR)/eco/b1_eco.tcl
	$(OPENROAD) -log $(@D)/b1_check.log $(CURDIR)/eco/b1_check.tcl

b1-check: $(B1_DIR)/route/$(TOP).odb
	$(OPENROAD) -log $(B1_DIR)/route/b1_check.log $(CURDIR)/eco/b1_check.tcl

$(B1_DIR)/final/$(TOP).odb: $(B1_DIR)/final/inputs.sha
	BUILD_DIR=$(B1_DIR) FINISH_DB=$(B1_DIR)/route/$(TOP).odb $(OPENROAD) -log $(@D)/finish.log $(FLOW)/finish.tcl

views-b1: $(B1_DIR)/final/$(TOP).odb $(B1_DIR)/synth/$(TOP).v $(B1_SRAM_LIBS)
	@mkdir -p $(B1_DIR)/views/logs
	for session in $(VIEW_SESSIONS); do \
	    BUILD_DIR=$(B1_DIR) VIEWS_SESSION=$$session $(OPENROAD) -log $(B1_DIR)/views/logs/$$session.log $(FLOW)/views.tcl || exit 1; \
	done

# The SRAM pin slew of B1's final database against the views' own limit,
# as check-sram-slew judges A0's
check-sram-slew-b1: $(B1_DIR)/final/$(TOP).odb $(B1_SRAM_LIBS)
	BUILD_DIR=$(B1_DIR) $(OPENROAD) $(CURDIR)/scripts/check_sram_slew.tcl

# B1's sign-off: the tool's run on its layout against A0's final database,
# its synthesized RTL and its bench with B1's vectors, and then the stand-in
# for the tool's electrical check on the SRAM pins. Both verdict lines are
# repeated at the end, and either failure fails.
signoff-b1: b1-finish b1-synth b1-vectors
	rm -rf $(BUILD_DIR)/signoff/b1 $(BUILD_DIR)/signoff/b1-checks.log
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; \
	signoff run signoff/$(TOP)_b1.toml --out $(BUILD_DIR)/signoff/b1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff/b1.log || status=$$?; \
	checks=0; \
	$(MAKE) --no-print-directory check-sram-slew-b1 2>&1 | tee $(BUILD_DIR)/signoff/b1-checks.log || checks=1; \
	echo "signoff-b1: $$(tail -n 1 $(BUILD_DIR)/signoff/b1.log) (exit $$status)"; \
	if [ $$checks -ne 0 ]; then echo "signoff-b1: own checks FAIL"; else echo "signoff-b1: own checks pass"; fi; \
	[ $$status -eq 0 ] && [ $$checks -eq 0 ]

# Compare the layers through li1 of B1's final GDS with A0's
check-b1-xor: $(BUILD_DIR)/final/$(TOP).odb $(B1_DIR)/final/$(TOP).odb
	$(PYTHON_EXE) scripts/check_base_layers.py $(BUILD_DIR)/final/$(TOP).gds $(B1_DIR)/final/$(TOP).gds \
	    --top $(TOP) --report $(B1_DIR)/xor.rpt
