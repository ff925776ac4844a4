# Whydah-OCTA implementation flow: make synth | floorplan | place | scan | cts | grt | route | repair | fix | final | gds | views | views_check | signoff

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/octa
THREADS := 8
# Placement results depend on the thread count; the recorded placements ran at 4.
PLACE_THREADS := 4
ABC_DELAY_PS ?= 6000
# The detailed route starts only from a global route without overflow. ALLOW_OVERFLOW=1 lets it start anyway, to
# see where the router leaves its violations. DROUTE_END_ITER bounds the detailed router's passes.
ALLOW_OVERFLOW ?= 0
DROUTE_END_ITER ?= 64
# Rounds of repair and detailed route on the routed block, with extracted parasitics. The nets that the antenna
# rounds route again leave new transition misses (63 pins at ss in runs full-7 and full-8, some of them detoured
# several times their length), which the next round repairs. A round that finds nothing to repair ends the stage.
REPAIR_ROUNDS ?= 3
export ALLOW_OVERFLOW DROUTE_END_ITER

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export BUILD_DIR

KIT := $(PDK_ROOT)/sky130A
CELL_LIB := $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
DONT_USE_FILE := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF_KIT := $(KIT)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB_KIT := $(KIT)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD_DIR)/lib/$(SRAM).lef
CELL_LEF_KIT := $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_LEF := $(BUILD_DIR)/lib/sky130_fd_sc_hd.lef
SRAM_LIB := $(BUILD_DIR)/lib/$(SRAM).lib

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_LIB := flow/lib/kit.tcl flow/lib/wire_cap.tcl flow/lib/report.tcl flow/octa/setup.tcl
ECO_LIB := flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_route.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# A stage re-runs when the content of its inputs changes, whatever the dates in the build folder say: each key
# file holds a hash of the stage's inputs and is rewritten only when that hash changes.
key = $(shell cat $(1) | sha256sum | cut -c1-16)-$(2)
define stage_key
$(BUILD_DIR)/$(1).key: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

TOOLS := $(shell (yosys -V; openroad -version) | sha256sum | cut -c1-12)
$(eval $(call stage_key,lib,$(call key,$(SRAM_LEF_KIT) $(SRAM_LIB_KIT),slew-antenna)))
$(eval $(call stage_key,cell_lef,$(call key,$(CELL_LEF_KIT) $(CELL_LIB) flow/lib/antenna_lef.py,antenna)))
$(eval $(call stage_key,synth,$(call key,$(DESIGN_JSON) $(RTL) flow/synth.tcl $(CELL_LIB),$(ABC_DELAY_PS)-$(TOOLS))))
$(eval $(call stage_key,floorplan,$(call key,flow/octa/floorplan.tcl $(FLOW_LIB) constraints/octa_func.sdc,$(TOOLS))))
$(eval $(call stage_key,pdn,$(call key,flow/octa/pdn.tcl $(FLOW_LIB),$(TOOLS))))
$(eval $(call stage_key,place,$(call key,flow/octa/place.tcl flow/octa/anchor_flops.tcl flow/octa/picture.py $(FLOW_LIB) constraints/octa_func.sdc,$(PLACE_THREADS)-$(TOOLS))))
$(eval $(call stage_key,scan,$(call key,flow/octa/scan.tcl $(FLOW_LIB),$(TOOLS))))
$(eval $(call stage_key,cts,$(call key,flow/octa/cts.tcl $(FLOW_LIB) constraints/octa_func.sdc,$(TOOLS))))
$(eval $(call stage_key,grt,$(call key,flow/octa/route.tcl flow/lib/eco.tcl $(FLOW_LIB) constraints/octa_func.sdc,global-$(TOOLS))))
$(eval $(call stage_key,route,$(call key,flow/octa/route.tcl flow/lib/eco.tcl $(FLOW_LIB),detailed-$(DROUTE_END_ITER)-$(TOOLS))))
$(eval $(call stage_key,repair,$(call key,flow/octa/extract.tcl flow/octa/repair.tcl flow/octa/repair.sh $(ECO_LIB) $(FLOW_LIB) constraints/octa_func.sdc,$(REPAIR_ROUNDS)-$(DROUTE_END_ITER)-$(TOOLS))))
$(eval $(call stage_key,fix,$(call key,flow/octa/extract.tcl flow/octa/fix.tcl flow/octa/fix.sh flow/lib/split.tcl $(ECO_LIB) $(FLOW_LIB) constraints/octa_func.sdc,$(DROUTE_END_ITER)-$(TOOLS))))
$(eval $(call stage_key,final,$(call key,flow/octa/finish.tcl $(FLOW_LIB),$(TOOLS))))
$(eval $(call stage_key,gds,$(call key,flow/lib/stream_gds.py,$(TOOLS))))
$(eval $(call stage_key,eco_b,$(call key,flow/octa_b/eco.tcl flow/octa_b/finish.tcl flow/lib/split.tcl flow/octa/extract.tcl flow/octa/fix.tcl flow/octa/fix.sh $(ECO_LIB) $(FLOW_LIB) constraints/octa_func.sdc constraints/octa_shift.sdc,$(DROUTE_END_ITER)-$(TOOLS))))
VIEW_INPUTS := flow/octa/views.tcl $(FLOW_LIB) constraints/octa_func.sdc constraints/octa_shift.sdc /opt/signoff/sdc.tcl
$(eval $(call stage_key,views,$(call key,$(VIEW_INPUTS),A-$(TOOLS))))
$(eval $(call stage_key,views_b,$(call key,$(VIEW_INPUTS),B-$(TOOLS))))

.PHONY: breakdown all synth floorplan pdn place scan cts grt route repair fix final gds gds_b views views_a views_b views_check signoff signoff_a signoff_b congestion check_floorplan check_floorplan_self_test check_place reset_xcheck reset_xcheck_final mutant_proofs scan_shift eco_b check_eco_b ci model clean FORCE
all: gds views gds_b

# Run-time copies of the macro views. The Liberty loses the 0.04 ns slew limit on address and mask pins, which no
# cell meets, so the view's default of 0.5 ns binds them. The LEF gains a gate area on each input pin, so that
# antenna repair protects the nets into the macro.
$(SRAM_LIB) $(SRAM_LEF) &: $(BUILD_DIR)/lib.key
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_KIT) > $(SRAM_LIB)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_LEF_KIT) > $(SRAM_LEF)

# Run-time copy of the cell LEF: the antenna diode loses the gate area that the kit gives it, which made
# check_antennas take each added diode for gate area (flow/lib/antenna_lef.py says more).
$(CELL_LEF): $(BUILD_DIR)/cell_lef.key
	@mkdir -p $(@D)
	python3 flow/lib/antenna_lef.py $(CELL_LEF_KIT) $(CELL_LIB) $@

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key $(SRAM_LIB)
	@date +%s > $(BUILD_DIR)/synth.start
	DESIGN_JSON=$(DESIGN_JSON) OUT_DIR=$(BUILD_DIR) STD_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	DONT_USE_FILE=$(DONT_USE_FILE) ABC_DELAY_PS=$(ABC_DELAY_PS) \
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl
	@echo "synth: $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/synth.start) )) s"

floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key $(BUILD_DIR)/synth.v $(SRAM_LEF) $(CELL_LEF)
	@date +%s > $(BUILD_DIR)/floorplan.start
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/octa/floorplan.tcl
	@echo "floorplan: $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/floorplan.start) )) s"

pdn: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.key $(BUILD_DIR)/floorplan.odb
	@date +%s > $(BUILD_DIR)/pdn.start
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/octa/pdn.tcl
	@echo "pdn: $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/pdn.start) )) s"

place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key $(BUILD_DIR)/pdn.odb
	@date +%s > $(BUILD_DIR)/place.start
	openroad -exit -no_init -threads $(PLACE_THREADS) -log $(BUILD_DIR)/place.log flow/octa/place.tcl
	klayout -zz -r flow/octa/picture.py
	@echo "place: $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/place.start) )) s"

congestion: $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/congestion.log flow/octa/congestion.tcl

check_floorplan: $(BUILD_DIR)/place.odb
	ODB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The bad copy swaps CUR0L and CUR0H, rotates REF2H, moves a result pin to the east edge and gives its net a met5 wire;
# the check must refuse it.
check_floorplan_self_test: $(BUILD_DIR)/pdn.odb
	$(OPENROAD) -log $(BUILD_DIR)/floorplan_bad.log scripts/make_bad_floorplan.tcl
	! ODB=$(BUILD_DIR)/floorplan_bad.odb SYNTH_AREA=$(BUILD_DIR)/synth_area.rpt $(OPENROAD) scripts/check_floorplan.tcl

check_place: $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_place.log flow/octa/check_place.tcl

reset_xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --self-test

# Proofs of the mutant survivors that sign-off's analysis leaves undecided, outside CI (up to 900 s each)
mutant_proofs:
	tests/mutants/prove.sh --self-test $(BUILD_DIR)/mutant_proofs_self_test
	tests/mutants/prove.sh $(BUILD_DIR)/mutant_proofs

ci:
	scripts/ci.sh

# power and cell area of A by group, unit, class and stage, from the stage databases and sign-off's power report
breakdown:
	python3 scripts/breakdown.py --build $(BUILD_DIR) --signoff build/signoff/octa --out $(BUILD_DIR)/breakdown

# A stage's command, its log in the build folder and its run time
define run_stage
	@date +%s > $(BUILD_DIR)/$(1).start
	$(2)
	@echo "$(1): $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/$(1).start) )) s"
endef

scan: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/scan.odb $(BUILD_DIR)/scan_chains.txt &: $(BUILD_DIR)/scan.key $(BUILD_DIR)/place.odb
	$(call run_stage,scan,$(OPENROAD) -log $(BUILD_DIR)/scan.log flow/octa/scan.tcl)

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.key $(BUILD_DIR)/scan.odb
	$(call run_stage,cts,$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/octa/cts.tcl)

# Clock figures at one corner, of the tree stage on placement estimates by default, or of a routed database
# with its SPEF (CLOCK_DB=... CLOCK_SPEF=...).
CLOCK_CORNER ?= ss_100C_1v60
CLOCK_DB ?= $(BUILD_DIR)/cts.odb
CLOCK_SPEF ?=
clock_report: FORCE
	DATABASE=$(CLOCK_DB) CORNER=$(CLOCK_CORNER) SPEF=$(CLOCK_SPEF) \
		$(OPENROAD) -log $(BUILD_DIR)/clock_report_$(CLOCK_CORNER).log flow/octa/clock_report.tcl

grt: $(BUILD_DIR)/grt.odb
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.key $(BUILD_DIR)/cts.odb
	$(call run_stage,grt,ROUTE_STEP=global $(OPENROAD) -log $(BUILD_DIR)/grt.log flow/octa/route.tcl)

route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.key $(BUILD_DIR)/grt.odb
	$(call run_stage,route,ROUTE_STEP=detailed $(OPENROAD) -log $(BUILD_DIR)/route.log flow/octa/route.tcl)

# Repair with the routed block's extracted parasitics, then a detailed route of the changed nets, in rounds
repair: $(BUILD_DIR)/repair.odb
$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/repair.key $(BUILD_DIR)/route.odb
	$(call run_stage,repair,flow/octa/repair.sh $(REPAIR_ROUNDS) $(THREADS))

# A buffer halfway along each data net that the repair rounds leave over the transition limit, and a detailed route
# of the changed nets
fix: $(BUILD_DIR)/fix.odb
$(BUILD_DIR)/fix.odb: $(BUILD_DIR)/fix.key $(BUILD_DIR)/repair.odb
	$(call run_stage,fix,flow/octa/fix.sh $(THREADS) repair 1.2)

final: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/final.key $(BUILD_DIR)/fix.odb
	$(call run_stage,final,$(OPENROAD) -log $(BUILD_DIR)/final.log flow/octa/finish.tcl)
	klayout -zz -r flow/octa/picture.py -rd stage=final

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.key $(BUILD_DIR)/final.def $(SRAM_LEF)
	$(call run_stage,gds,klayout -zz -r flow/lib/stream_gds.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@ -rd top=octa \
		-rd lefs="$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAM_LEF)")

# Hand-off views of both levels: abstract LEF, netlist, the SDC of each mode and, one session a corner, Liberty and
# SPEF. With several corners loaded, the fast view would get the slow corner's clock-to-output. The shift session
# reads the slow corner's SPEF, so it runs last.
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SESSIONS := $(foreach corner,$(CORNERS),func:$(corner)) shift:ss_100C_1v60
view_files = $(addprefix $(1)/views/,octa.lef octa.v octa_func.sdc octa_shift.sdc \
	$(foreach corner,$(CORNERS),octa_$(corner).lib octa_$(corner).spef))
define make_views
	@mkdir -p $(1)/views
	for session in $(VIEW_SESSIONS); do \
		VIEW_MODE=$${session%%:*} VIEW_CORNER=$${session#*:} VIEW_DATABASE=$(1)/final.odb VIEW_DIR=$(1)/views $(2) \
			$(OPENROAD) -log $(1)/views_$${session/:/_}.log flow/octa/views.tcl || exit 1; \
	done
endef

views: views_a views_b
views_a: $(call view_files,$(BUILD_DIR))
$(call view_files,$(BUILD_DIR)) &: $(BUILD_DIR)/views.key $(BUILD_DIR)/final.odb
	$(call make_views,$(BUILD_DIR),OCTA_REVISION=A)

# Revision B: the hold and transition ECO on A's final database, timed with A's extracted parasitics from the views
# (or from SPEF_DIR, a folder of CORNER.spef files).
# Its routed result gets the fix step of A's flow at B's 0.8 ns limit, on B's own extraction: the ECO times the nets
# that it changes on placement estimates, and routed nets came out up to 10% slower (run full-9, 4 pins).
ECO_DIR := $(BUILD_DIR)_b
eco_b: $(ECO_DIR)/final.odb
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(BUILD_DIR)/eco_b.key $(BUILD_DIR)/final.odb $(BUILD_DIR)/views/octa.lef
	@mkdir -p $(ECO_DIR)
	$(call run_stage,eco_b,OUT_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/eco.log flow/octa_b/eco.tcl && \
		flow/lib/eco_route.sh $(ECO_DIR)/eco_placed.odb $(ECO_DIR)/eco_routed.odb $(ECO_DIR)/eco_route \
			$(ECO_DIR)/eco_route.log $(THREADS) && \
		OCTA_REVISION=B STAGE_DIR=$(ECO_DIR) flow/octa/fix.sh $(THREADS) eco_routed 0.8 && \
		OUT_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/finish.log flow/octa_b/finish.tcl)

check_eco_b: $(ECO_DIR)/final.def $(BUILD_DIR)/final.def
	scripts/check_eco_b.py --start $(BUILD_DIR)/final.def --final $(ECO_DIR)/final.def
	scripts/check_eco_b.py --self-test --start $(BUILD_DIR)/final.def

# own checks of the layout
scan_shift: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt
	scripts/scan_shift.sh --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt
	scripts/scan_shift.sh --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt --self-test

reset_xcheck_final: $(BUILD_DIR)/final.v
	scripts/reset_xcheck.sh --netlist $(BUILD_DIR)/final.v

# B's layout, streamed like A's
gds_b: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(BUILD_DIR)/gds.key $(ECO_DIR)/final.def $(SRAM_LEF)
	klayout -zz -r flow/lib/stream_gds.py -rd in_def=$(ECO_DIR)/final.def -rd out_gds=$@ -rd top=octa \
		-rd lefs="$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(SRAM_LEF)"

views_b: $(call view_files,$(ECO_DIR))
$(call view_files,$(ECO_DIR)) &: $(BUILD_DIR)/views_b.key $(ECO_DIR)/final.odb
	$(call make_views,$(ECO_DIR),OCTA_REVISION=B)

# Each view read back by the tool that uses it: LEF and Liberty in a chip top (OpenROAD), netlist, SPEF and SDC at
# each corner and in each mode (OpenSTA), GDS against the LEF's size (KLayout)
views_check: views gds gds_b
	status=0; \
	scripts/check_views.sh $(BUILD_DIR) A || status=1; \
	scripts/check_views.sh $(ECO_DIR) B || status=1; \
	exit $$status

# Sign-off of both levels, then the project's own checks of both layouts. With make -j, A's sign-off starts as soon as
# A's GDS exists, while B's ECO runs.
signoff_a: gds
	mkdir -p build/signoff
	signoff run signoff/octa.toml --record --out build/signoff/octa > build/signoff_octa.log 2>&1; \
	echo $$? > build/signoff_octa.status; tail -n 3 build/signoff_octa.log

signoff_b: gds_b
	mkdir -p build/signoff
	signoff run signoff/octa_b.toml --record --out build/signoff/octa_b > build/signoff_octa_b.log 2>&1; \
	echo $$? > build/signoff_octa_b.status; tail -n 3 build/signoff_octa_b.log

signoff: signoff_a signoff_b views $(BUILD_DIR)/scan_chains.txt
	own=0; \
	scripts/check_views.sh $(BUILD_DIR) A || own=1; \
	scripts/check_views.sh $(ECO_DIR) B || own=1; \
	for netlist in $(BUILD_DIR)/final.v $(ECO_DIR)/final.v; do \
		scripts/scan_shift.sh --netlist $$netlist --chains $(BUILD_DIR)/scan_chains.txt || own=1; \
		scripts/reset_xcheck.sh --netlist $$netlist || own=1; \
	done; \
	scripts/check_eco_b.py --start $(BUILD_DIR)/final.def --final $(ECO_DIR)/final.def || own=1; \
	ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || own=1; \
	ODB=$(ECO_DIR)/final.odb SYNTH_AREA=$(BUILD_DIR)/synth_area.rpt $(OPENROAD) scripts/check_floorplan.tcl || own=1; \
	test "$$(cat build/signoff_octa.status)" -eq 0 -a "$$(cat build/signoff_octa_b.status)" -eq 0 -a $$own -eq 0

clean:
	rm -rf $(BUILD_DIR)
