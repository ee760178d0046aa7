# Chukar-RAKE build. Tool commands come from tools/tools.mk.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR ?= build/flow
# The layout's results depend on the thread count, and the stamps below count it as an input,
# so it is pinned here: a command line or environment that names another count is overruled.
override THREADS := 8
export THREADS
export LANES ?=
export SYNTH_EFFORT ?= 2
export SYNTH_DIR = $(FLOW_DIR)
export SDC_FUNC ?= constraints/func.sdc
export SDC_SHIFT ?= constraints/shift.sdc
export RTL_FILES ?= $(sort $(wildcard rtl/*.v))
# The database that the views, the picture and the checks read: the flow's own or the ECO's.
export FINAL_STAGE ?= 6_final
# The bench that drives the power runs: the working tree's, or the patched copy of an ECO.
SOURCE_ROOT ?=
BENCH_SOURCES = $(SOURCE_ROOT)model/rake_model_pkg.sv $(SOURCE_ROOT)tb/rake_tb.sv $(wildcard $(SOURCE_ROOT)tb/*.svh)

STAMPS := $(FLOW_DIR)/stamps

# ONE RUN PER BUILD FOLDER
# A make run holds the build folder until it ends, so that a second one cannot rewrite a stage
# that the first is reading. A lock left by a run that died is taken over.
RUN_LOCK = build/run.lock
ifeq ($(MAKELEVEL),0)
RUN_LOCK_HOLDER := $(shell mkdir -p build; \
    if mkdir $(RUN_LOCK) 2> /dev/null || ! kill -0 $$(cat $(RUN_LOCK)/pid 2> /dev/null) 2> /dev/null; then \
        mkdir -p $(RUN_LOCK); echo $$PPID > $(RUN_LOCK)/pid; echo "$(or $(MAKECMDGOALS),all)" > $(RUN_LOCK)/goals; \
    else echo "$$(cat $(RUN_LOCK)/pid) ($$(cat $(RUN_LOCK)/goals))"; fi)
ifneq ($(RUN_LOCK_HOLDER),)
$(error the build folder is held by make run $(RUN_LOCK_HOLDER); start again when it has ended)
endif
endif
SETTINGS = LANES=$(LANES) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) LEAK_PRICE=$(LEAK_PRICE) DONT_USE=$(DONT_USE) $(SYNTHESIS_VERSION) $(LAYOUT_VERSION)

.PHONY: all synth floorplan place cts global-route route eco finish equivalence ir gds views picture signoff signoff-release ci-flow check-targets early clean-flow FORCE
all: gds views

# CONTENT STAMPS
# A stage reruns when the checksum of its inputs changes, not their dates. Each stamp is
# rewritten only when the sums differ.
define stamp
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "$$(SETTINGS)" | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# A layout stage: script, checkpoint written, checkpoint read.
define stage
$(call stamp,$(2),flow/setup.tcl flow/$(1).tcl $(3) $(4))
$(FLOW_DIR)/$(2).odb: $(STAMPS)/$(2).sum
	$$(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -40 $(FLOW_DIR)/$(2).log; exit 1; }
endef

# SYNTHESIS
$(eval $(call stamp,1_synth,tools/synth.tcl $(SDC_FUNC) $(RTL_FILES)))
# Synthesis and the equivalence reference read one copy of the RTL, which later edits of the
# working tree leave alone.
SOURCE_COPY = $(addprefix $(FLOW_DIR)/source/,$(notdir $(RTL_FILES)))
$(FLOW_DIR)/1_synth.v: $(STAMPS)/1_synth.sum
	rm -rf $(FLOW_DIR)/source && mkdir -p $(FLOW_DIR)/source && cp $(RTL_FILES) $(FLOW_DIR)/source/
	RTL_FILES="$(SOURCE_COPY)" $(SYNTHESIS_RUN) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -40 $(FLOW_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(FLOW_DIR)/1_synth.log || true

# FLOORPLAN
$(eval $(call stage,floorplan,2_1_floorplan,$(FLOW_DIR)/1_synth.v,$(SDC_FUNC)))
$(eval $(call stage,macros,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,$(SDC_FUNC)))
$(eval $(call stage,pins,2_3_pins,$(FLOW_DIR)/2_2_macros.odb,$(SDC_FUNC)))
$(eval $(call stage,pdn,2_4_pdn,$(FLOW_DIR)/2_3_pins.odb,$(SDC_FUNC)))
$(eval $(call stage,scan_swap,2_5_scan,$(FLOW_DIR)/2_4_pdn.odb,$(SDC_FUNC)))
$(eval $(call stage,spares,2_6_spares,$(FLOW_DIR)/2_5_scan.odb,$(SDC_FUNC)))

# PLACEMENT
$(eval $(call stage,global_place,3_1_global,$(FLOW_DIR)/2_6_spares.odb,$(SDC_FUNC)))
$(eval $(call stage,scan_stitch,3_2_stitch,$(FLOW_DIR)/3_1_global.odb,$(SDC_FUNC)))
$(eval $(call stage,detail_place,3_3_place,$(FLOW_DIR)/3_2_stitch.odb flow/threshold_mix.tcl,$(SDC_FUNC) $(SDC_SHIFT)))

$(eval $(call stamp,3_place_report,flow/setup.tcl flow/report_place.tcl $(FLOW_DIR)/3_3_place.odb $(SDC_FUNC)))
$(FLOW_DIR)/3_place.def: $(STAMPS)/3_place_report.sum
	$(LAYOUT_RUN) flow/report_place.tcl > $(FLOW_DIR)/3_place_report.log 2>&1 || { tail -40 $(FLOW_DIR)/3_place_report.log; exit 1; }
	@grep -E "^place:|threshold:" $(FLOW_DIR)/3_place_report.log $(FLOW_DIR)/3_3_place.log

# CLOCK TREE AND ROUTING
# From the tree on, setup is repaired at SS and hold at FF, in both modes.
LATE_STAGES = 4_1_tree 4_cts 5_1_global_route 5_route 5_2_eco 6_final
$(foreach name,$(LATE_STAGES),$(FLOW_DIR)/$(name).odb): export CORNERS = slow fast
$(eval $(call stage,cts,4_1_tree,$(FLOW_DIR)/3_3_place.odb,$(SDC_FUNC)))
$(eval $(call stage,cts_repair,4_cts,$(FLOW_DIR)/4_1_tree.odb flow/threshold_mix.tcl,$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call stage,global_route,5_1_global_route,$(FLOW_DIR)/4_cts.odb flow/threshold_mix.tcl,$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call stage,route,5_route,$(FLOW_DIR)/5_1_global_route.odb,$(SDC_FUNC) $(SDC_SHIFT)))

# ECO
# Hold is repaired again on the routed database with its extracted wires, which the timing
# report of 5_route writes, and the changed nets are routed again.
$(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/reports/5_route_summary.txt ;
$(eval $(call stage,eco,5_2_eco,$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef flow/threshold_recover.tcl,$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call stage,finish,6_final,$(FLOW_DIR)/5_2_eco.odb,$(SDC_FUNC) $(SDC_SHIFT)))

# TIMING REPORTS
# Both modes at SS and FF: estimated wires after the tree, extracted ones after routing.
$(FLOW_DIR)/reports/%_summary.txt: export CORNERS = slow fast
$(FLOW_DIR)/reports/4_cts_summary.txt: export REPORT_WIRES = placement
$(FLOW_DIR)/reports/5_route_summary.txt: export REPORT_WIRES = extracted
$(FLOW_DIR)/reports/6_final_summary.txt: export REPORT_WIRES = extracted
$(FLOW_DIR)/reports/%_summary.txt: $(FLOW_DIR)/%.odb flow/report_timing.tcl $(SDC_FUNC) $(SDC_SHIFT)
	REPORT_STAGE=$* $(LAYOUT_RUN) flow/report_timing.tcl > $(FLOW_DIR)/$*_report.log 2>&1 || { tail -20 $(FLOW_DIR)/$*_report.log; exit 1; }
	@cat $@

# HOLD CELLS BY CLASS
# Each hold cell of the final database, by the paths that its chain serves, at FF.
$(FLOW_DIR)/reports/hold_cells.txt: $(FLOW_DIR)/reports/$(FINAL_STAGE)_summary.txt flow/report_hold_cells.tcl
	HOLD_DB=$(FLOW_DIR)/$(FINAL_STAGE).odb HOLD_SPEF=$(FLOW_DIR)/$(FINAL_STAGE).spef CORNERS=fast \
	    $(LAYOUT_RUN) flow/report_hold_cells.tcl > $(FLOW_DIR)/hold_cells.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_cells.log; exit 1; }
	grep "^hold:" $(FLOW_DIR)/hold_cells.log | tee $@

# STATIC IR DROP
# Full-load power of the cells with the specification's SRAM figures, on the latest routed or
# placed database.
IR_STAGE ?= 4_cts
$(FLOW_DIR)/reports/ir_$(IR_STAGE).txt: export CORNERS = slow fast
$(FLOW_DIR)/reports/ir_$(IR_STAGE).txt: $(FLOW_DIR)/$(IR_STAGE).odb flow/ir_drop.tcl flow/pdn.tcl
	IR_STAGE=$(IR_STAGE) $(LAYOUT_RUN) flow/ir_drop.tcl > $(FLOW_DIR)/ir_$(IR_STAGE).log 2>&1 || { tail -20 $(FLOW_DIR)/ir_$(IR_STAGE).log; exit 1; }
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW_DIR)/ir_$(IR_STAGE).log | tee $@

ir: $(FLOW_DIR)/reports/ir_$(IR_STAGE).txt

# CONGESTION MAP AND PICTURES
$(FLOW_DIR)/reports/5_1_congestion.png: $(FLOW_DIR)/5_1_global_route.odb flow/congestion_map.py
	python3 flow/congestion_map.py $(FLOW_DIR)/5_1_global_route.def $(FLOW_DIR)/reports/5_1_congestion.rpt $@
$(FLOW_DIR)/reports/5_1_layout.png: $(FLOW_DIR)/5_1_global_route.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/5_1_global_route.def IMAGE=$@ openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(FLOW_DIR)/5_1_image.log 2>&1 || { tail -20 $(FLOW_DIR)/5_1_image.log; exit 1; }

# GDS
$(FLOW_DIR)/$(FINAL_STAGE).def: $(FLOW_DIR)/$(FINAL_STAGE).odb
# The DEF is written with the database and has no rule of its own, so the GDS depends on both.
$(FLOW_DIR)/$(FINAL_STAGE).gds: $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/$(FINAL_STAGE).odb flow/def_to_gds.py
	klayout -zz -rd def=$(FLOW_DIR)/$(FINAL_STAGE).def -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -r flow/def_to_gds.py > $(FLOW_DIR)/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract LEF, the netlist without fill, the SDC of each mode, Liberty and SPEF at SS,
# TT and FF, the pin order, the scan chains, the clock insertion delay, the power at three
# loads and the spare cells' places. Each corner is written in a session of its own, from the
# functional constraints without set_driving_cell, which names a cell of the slow library.
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_SUFFIXES = SS TT FF
VIEW_CORNER_SS = slow
VIEW_CORNER_TT = typical
VIEW_CORNER_FF = fast

$(VIEWS_DIR)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEWS_DIR)/rake_%.lib: $(FLOW_DIR)/$(FINAL_STAGE).odb $(VIEWS_DIR)/model.sdc flow/setup.tcl flow/timing_view.tcl
	CORNERS=$(VIEW_CORNER_$*) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/model.sdc \
	    $(LAYOUT_RUN) flow/timing_view.tcl > $(VIEWS_DIR)/rake_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/rake_$*.log; exit 1; }
$(VIEWS_DIR)/rake_%.spef: $(VIEWS_DIR)/rake_%.lib ;

$(VIEWS_DIR)/rake.lef: $(FLOW_DIR)/$(FINAL_STAGE).odb $(SDC_FUNC) $(SDC_SHIFT) flow/setup.tcl flow/views.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
$(VIEWS_DIR)/rake.v $(VIEWS_DIR)/rake_func.sdc $(VIEWS_DIR)/rake_shift.sdc: $(VIEWS_DIR)/rake.lef ;

$(VIEWS_DIR)/rake.gds: $(FLOW_DIR)/$(FINAL_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

# Pins by edge with layer and position, and the scan chains with their clocks.
$(VIEWS_DIR)/rake_pins.csv: $(FLOW_DIR)/$(FINAL_STAGE).odb flow/setup.tcl flow/pins.tcl flow/pin_order.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_RUN) flow/pin_order.tcl > $(VIEWS_DIR)/pins.log 2>&1 || { tail -20 $(VIEWS_DIR)/pins.log; exit 1; }

$(VIEWS_DIR)/rake_scan.txt: $(FLOW_DIR)/$(FINAL_STAGE).odb $(SDC_FUNC) flow/setup.tcl flow/scan_view.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_RUN) flow/scan_view.tcl > $(VIEWS_DIR)/scan.log 2>&1 || { tail -20 $(VIEWS_DIR)/scan.log; exit 1; }

# Spare cells with their places, from the floorplan stage, held against the final database.
$(VIEWS_DIR)/rake_spares.csv: $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/2_6_spares.odb
	@mkdir -p $(@D)
	@listed=$$(($$(wc -l < $(FLOW_DIR)/spare_cells.csv) - 1)); \
	placed=$$(awk '/^COMPONENTS/,/^END COMPONENTS/' $(FLOW_DIR)/$(FINAL_STAGE).def | grep -c "^ *- spare_"); \
	test "$$listed" -eq "$$placed" || { echo "views: $$listed spare cells listed, $$placed in $(FINAL_STAGE).def"; exit 1; }
	cp $(FLOW_DIR)/spare_cells.csv $@

# Clock insertion delay at each corner, one session a corner, on that corner's SPEF.
$(VIEWS_DIR)/rake_clock_%.txt: $(VIEWS_DIR)/rake_%.lib flow/clock_latency.tcl
	CORNERS=$(VIEW_CORNER_$*) VIEW_SDC=$(VIEWS_DIR)/model.sdc LATENCY_SPEF=$(VIEWS_DIR)/rake_$*.spef LATENCY_REPORT=$@ \
	    $(LAYOUT_RUN) flow/clock_latency.tcl > $(VIEWS_DIR)/rake_clock_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/rake_clock_$*.log; exit 1; }
CLOCK_REPORTS = $(foreach suffix,$(VIEW_SUFFIXES),$(VIEWS_DIR)/rake_clock_$(suffix).txt)
.SECONDARY: $(CLOCK_REPORTS)
$(VIEWS_DIR)/rake_clock.txt: $(CLOCK_REPORTS)
	cat $^ > $@

# Power at the three loads comes from the power check on the final database, which must pass.
# The file is removed first, so that a failed check leaves no figures behind. The flow's SPEF is
# named here, because in a make run that builds the flow it did not exist when make started.
$(VIEWS_DIR)/rake_power.txt: $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/reports/$(FINAL_STAGE)_summary.txt checks/power.tcl checks/power_run.tcl checks/power_bench.sv \
        checks/power_cells.v $(BENCH_SOURCES)
	@mkdir -p $(@D)
	rm -f $@ $(POWER_DIR)/rake_power.txt
	$(MAKE) --no-print-directory check-power CHECK_DB=$(FLOW_DIR)/$(FINAL_STAGE).odb POWER_SPEF=$(FLOW_DIR)/$(FINAL_STAGE)_kit.spef
	cp $(POWER_DIR)/rake_power.txt $@

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,rake.gds rake.lef rake.v rake_func.sdc rake_shift.sdc) \
    $(foreach suffix,$(VIEW_SUFFIXES),$(VIEWS_DIR)/rake_$(suffix).lib $(VIEWS_DIR)/rake_$(suffix).spef) \
    $(addprefix $(VIEWS_DIR)/,rake_pins.csv rake_scan.txt rake_clock.txt rake_power.txt rake_spares.csv)
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# READ-BACK
# The views read as an integrator would: LEF against GDS, the netlist with each corner's SPEF,
# and each corner's Liberty, under the port budgets, against the flat block's port slacks.
READBACK_DIR = $(FLOW_DIR)/readback
.PHONY: views-readback
views-readback: $(addprefix $(VIEWS_DIR)/,rake.gds rake.lef rake.v) $(foreach suffix,$(VIEW_SUFFIXES),$(VIEWS_DIR)/rake_$(suffix).lib)
	@mkdir -p $(READBACK_DIR)
	klayout -zz -rd lef=$(VIEWS_DIR)/rake.lef -rd gds=$(VIEWS_DIR)/rake.gds -r flow/views_readback.py > $(READBACK_DIR)/layout.log 2>&1 || { tail -20 $(READBACK_DIR)/layout.log; exit 1; }
	@for pair in $(foreach suffix,$(VIEW_SUFFIXES),$(suffix):$(VIEW_CORNER_$(suffix))); do \
	    suffix=$${pair%:*}; \
	    CORNERS=$${pair#*:} VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/model.sdc READBACK_DIR=$(READBACK_DIR) \
	        $(LAYOUT_RUN) flow/readback_flat.tcl > $(READBACK_DIR)/flat_$$suffix.log 2>&1 || { tail -20 $(READBACK_DIR)/flat_$$suffix.log; exit 1; }; \
	    for part in model netlist; do \
	        VIEWS_DIR=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_CORNER=$$suffix READBACK_PART=$$part \
	            sta -exit -no_init -threads $(THREADS) flow/views_readback.tcl > $(READBACK_DIR)/$${part}_$$suffix.log 2>&1 || { tail -20 $(READBACK_DIR)/$${part}_$$suffix.log; exit 1; }; \
	    done; \
	done
	@grep -h "^readback:" $(READBACK_DIR)/layout.log $(foreach suffix,$(VIEW_SUFFIXES),$(READBACK_DIR)/flat_$(suffix).log $(READBACK_DIR)/model_$(suffix).log $(READBACK_DIR)/netlist_$(suffix).log) | tee $(READBACK_DIR)/readback.txt

# LAYOUT PICTURE
# Placed cells by unit, without wires or supply straps. runs/layout.png is a copy of it.
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/$(FINAL_STAGE).def flow/layout_image.py
	python3 flow/layout_image.py $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_HOME)/platforms/asap7 $@
picture: $(FLOW_DIR)/layout.png

# CI CHECKS
# Unconstrained endpoints, constraints that match nothing, macros and supplies, each mode.
$(FLOW_DIR)/ci_%.ok: $(FLOW_DIR)/3_3_place.odb flow/check_ci.tcl constraints/%.sdc
	CHECK_SDC=constraints/$*.sdc $(LAYOUT_RUN) flow/check_ci.tcl > $(FLOW_DIR)/ci_$*.log 2>&1 || { grep -E "check:|rror" $(FLOW_DIR)/ci_$*.log; exit 1; }
	@if grep -E "STA-0(3|4)[0-9][0-9].*not found" $(FLOW_DIR)/ci_$*.log; then echo "constraints in $*.sdc match nothing"; exit 1; fi
	@grep "check:" $(FLOW_DIR)/ci_$*.log
	touch $@

# Floorplan and scan targets, on the floorplan and on the placed design.
$(FLOW_DIR)/targets.ok: $(FLOW_DIR)/2_6_spares.odb $(FLOW_DIR)/3_3_place.odb flow/check_targets.tcl flow/pins.tcl
	CHECK_DB=$(FLOW_DIR)/2_6_spares.odb CHECK_FLOORPLAN=1 $(LAYOUT_RUN) flow/check_targets.tcl > $(FLOW_DIR)/targets_floorplan.log 2>&1 || { grep "targets:" $(FLOW_DIR)/targets_floorplan.log; tail -3 $(FLOW_DIR)/targets_floorplan.log; exit 1; }
	CHECK_DB=$(FLOW_DIR)/3_3_place.odb $(LAYOUT_RUN) flow/check_targets.tcl > $(FLOW_DIR)/targets_place.log 2>&1 || { grep "targets:" $(FLOW_DIR)/targets_place.log; tail -3 $(FLOW_DIR)/targets_place.log; exit 1; }
	@grep -h "targets:" $(FLOW_DIR)/targets_floorplan.log $(FLOW_DIR)/targets_place.log
	touch $@

check-targets: $(FLOW_DIR)/targets.ok

# Equivalence of the placed, scan-inserted netlist with the RTL (tools/tools.mk).
$(FLOW_DIR)/equivalence.ok: $(FLOW_DIR)/3_3_place.odb flow/equivalence_netlist.tcl tools/equivalence.yaml tools/tools.mk $(RTL_FILES)
	$(EQUIVALENCE_RUN)
	touch $@

equivalence: $(FLOW_DIR)/equivalence.ok

# Constraints and taps of both modes on the placed DEF.
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/rake.toml --early $(FLOW_DIR)/3_place.def

ci-flow: $(FLOW_DIR)/ci_func.ok $(FLOW_DIR)/ci_shift.ok $(FLOW_DIR)/3_place.def

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_6_spares.odb
place: $(FLOW_DIR)/3_place.def
cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_summary.txt
global-route: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/reports/5_1_congestion.png $(FLOW_DIR)/reports/5_1_layout.png
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb $(FLOW_DIR)/reports/5_route_summary.txt
finish: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final_summary.txt $(FLOW_DIR)/reports/hold_cells.txt
gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/layout.png

clean-flow:
	rm -rf $(FLOW_DIR) build/eco

# ECO
# A functional change after release is a patch in eco/ that make applies to a copy of the RTL,
# model and bench, made on the routed 2.0 database by the stages below. ECO_PATCHES names the
# patches in order (none at this release).
BASE_FLOW ?= build/flow
ECO_DIR ?= build/eco
ECO_PATCHES ?=
ECO_BASE_FLOW ?= $(BASE_FLOW)
ECO_BASE_STAGE ?= 6_final
ECO_BASE = $(ECO_BASE_FLOW)/$(ECO_BASE_STAGE)
ECO_SOURCE = $(ECO_DIR)/source
ECO_FLOW = $(ECO_DIR)/flow
ECO_RTL = $(addprefix $(ECO_SOURCE)/rtl/,$(notdir $(RTL_FILES)))
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_ROUNDS ?= 10
ECO_LATE = 7_2_place 7_3_route 7_4_repair 7_final
# Names of the copied cells and nets, which must differ from those of an earlier ECO.
export ECO_PREFIX ?= eco
# Reuse of proved-equal nets of the start layout, and whole register vectors for a bit that a
# proof names.
export ECO_REUSE ?=
export ECO_WIDEN ?=
export ECO_WHOLE_CONES ?=
# Padding in sites and target density of the new cells' placement.
export ECO_PADDING ?=
export ECO_DENSITY ?=
# Setup margins (ps) of a repair on the patch's global routes and of the repair on its detailed
# wires (without them, one repair on the detailed wires, to 20 ps).
export ECO_ROUTE_MARGIN ?=
export ECO_REPAIR_MARGIN ?=
ECO_STAMP_SETTINGS = $(if $(filter-out eco,$(ECO_PREFIX)),ECO_PREFIX=$(ECO_PREFIX)) $(if $(ECO_REUSE),ECO_REUSE=$(ECO_REUSE)) \
    $(if $(ECO_REGROUP),ECO_REGROUP=$(ECO_REGROUP)) $(if $(ECO_WIDEN),ECO_WIDEN=$(ECO_WIDEN)) \
    $(if $(ECO_WHOLE_CONES),ECO_WHOLE_CONES=$(ECO_WHOLE_CONES))

define eco_stamp
$(ECO_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "$$(SETTINGS)$$(strip $$(ECO_STAMP_SETTINGS) $(3))" | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

.PHONY: eco-layout eco-source eco-synth eco-logic eco-views eco-checks eco-readback
eco-layout: $(ECO_FLOW)/7_final.gds $(ECO_FLOW)/reports/7_final_summary.txt

$(eval $(call eco_stamp,source,$(ECO_PATCHES) $(RTL_FILES) model/rake_model_pkg.sv tb/rake_tb.sv $(wildcard tb/*.svh) $(wildcard tb/models/*.v)))
$(ECO_SOURCE)/patched: $(ECO_STAMPS)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
eco-source: $(ECO_SOURCE)/patched

# The patched copy goes through the same synthesis script as the release. On an ECO layout, whose
# clock gates synthesis numbered and grouped for an earlier RTL, the gates then take the
# routed names, and registers of one enable the routed grouping (eco_gate_names.py).
ECO_REGROUP ?=
$(eval $(call eco_stamp,1_synth,tools/synth.tcl $(SDC_FUNC) $(ECO_PATCHES) $(RTL_FILES)))
ifeq ($(ECO_REGROUP),)
$(ECO_FLOW)/1_synth.v: $(ECO_STAMPS)/1_synth.sum $(ECO_SOURCE)/patched
	RTL_FILES="$(ECO_RTL)" FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_FLOW) $(SYNTHESIS_RUN) > $(ECO_FLOW)/1_synth.log 2>&1 || { tail -40 $(ECO_FLOW)/1_synth.log; exit 1; }
else
$(ECO_FLOW)/1_synth_raw.v: $(ECO_STAMPS)/1_synth.sum $(ECO_SOURCE)/patched
	RTL_FILES="$(ECO_RTL)" FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_FLOW) $(SYNTHESIS_RUN) > $(ECO_FLOW)/1_synth.log 2>&1 || { tail -40 $(ECO_FLOW)/1_synth.log; exit 1; }
	mv $(ECO_FLOW)/1_synth.v $@

$(eval $(call eco_stamp,regroup,flow/eco_gate_names.py flow/eco_cones.py $(ECO_BASE).v $(ECO_FLOW)/1_synth_raw.v))
$(ECO_FLOW)/1_synth.v: $(ECO_STAMPS)/regroup.sum
	cp $(ECO_FLOW)/1_synth_raw.v $@.new
	printf '%s\n' $(EQUIVALENCE_LIBRARIES) > $(ECO_FLOW)/liberty.txt
	python3 flow/eco_gate_names.py $(ECO_BASE).v $@.new $(ECO_FLOW)/liberty.txt $(ECO_FLOW)/gate_names.txt
	mv $@.new $@
endif
eco-synth: $(ECO_FLOW)/1_synth.v

# CONES
# Each round copies the fan-in cones of the registers, clock gates and macro inputs whose next
# state differs into the start database, sweeps what drives nothing, and proves the result equal
# to the patched synthesis, register by register. A round that is not equal names the
# endpoints that differ, and its trace gives the next round's first test values.
$(ECO_FLOW)/proof/in/golden.v: $(ECO_FLOW)/1_synth.v flow/eco_golden.tcl
	@mkdir -p $(@D)
	ECO_SYNTH=$< ECO_GOLDEN=$@ FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) flow/eco_golden.tcl > $(ECO_FLOW)/proof/golden.log 2>&1 || { tail -20 $(ECO_FLOW)/proof/golden.log; exit 1; }

# REUSE
# With ECO_REUSE = 1 the cones of a round stop at nets proved equal to nets of the start
# database's netlist, which the copy then reads. Pairs of nets with equal values on the random patterns
# are proved equal as logic over the registers, macros and inputs, matched by name, which
# holds in any state, reachable or not. The pairs that the proof finds different are dropped
# and the rest proved again. The proof of each round against the patched synthesis follows
# as before.
ECO_REUSE_PASSES ?= 10
ECO_CONES_INPUTS = $(ECO_BASE).v $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/rounds/liberty.txt $(ECO_FLOW)/rounds/edits_$$round.tcl
define ECO_REUSE_CONES
python3 flow/eco_cones.py $(ECO_CONES_INPUTS) $(ECO_FLOW)/rounds/cones_$$round.txt $$named --reuse $(ECO_FLOW)/reuse \
    > $(ECO_FLOW)/rounds/cones_$$round.log 2>&1 || { tail -5 $(ECO_FLOW)/rounds/cones_$$round.log; exit 1; }; \
grep "candidate pairs" $(ECO_FLOW)/rounds/cones_$$round.log; \
python3 flow/eco_reuse.py $(ECO_FLOW)/reuse > $(ECO_FLOW)/rounds/reuse_$$round.log || exit 1; \
pass=1; \
while [ -s $(ECO_FLOW)/reuse/pairs.txt ]; do \
    $(ECO_REUSE_PROOF_RUN); status=$$?; \
    cp $(ECO_FLOW)/reuse/run.log $(ECO_FLOW)/rounds/reuse_proof_$${round}_$$pass.log; \
    [ $$status -eq 0 ] && break; \
    [ $$status -eq 1 ] || { echo "eco: FAIL, the proof of the pairs of round $$round ended without an answer"; tail -5 $(ECO_FLOW)/reuse/run.log; exit 1; }; \
    [ $$pass -lt $(ECO_REUSE_PASSES) ] || { echo "eco: FAIL, pairs still differ after $(ECO_REUSE_PASSES) proofs"; exit 1; }; \
    $(ECO_REUSE_POINTS) $(ECO_FLOW)/rounds/differ_$${round}_$$pass.txt > /dev/null || exit 1; \
    python3 flow/eco_reuse.py $(ECO_FLOW)/reuse $(ECO_FLOW)/rounds/differ_$${round}_*.txt >> $(ECO_FLOW)/rounds/reuse_$$round.log || exit 1; \
    pass=$$((pass + 1)); \
done; \
tail -1 $(ECO_FLOW)/rounds/reuse_$$round.log; \
python3 flow/eco_cones.py $(ECO_CONES_INPUTS) $(ECO_FLOW)/rounds/cut_$$round.txt --cut $(ECO_FLOW)/reuse \
    > $(ECO_FLOW)/rounds/cut_$$round.log 2>&1 || { tail -5 $(ECO_FLOW)/rounds/cut_$$round.log; exit 1; }; \
grep -E "cells copied|in place of" $(ECO_FLOW)/rounds/cut_$$round.log;
endef

$(eval $(call eco_stamp,edits,$(ECO_BASE).odb $(ECO_BASE).v $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/proof/in/golden.v \
    flow/eco_cones.py flow/eco_edits.tcl flow/eco_logic.tcl flow/equivalence_netlist.tcl tools/eco_points.py tools/eco_proof.yaml \
    $(if $(filter 1,$(ECO_REUSE)),flow/eco_reuse.py tools/eco_reuse.yaml)))
$(ECO_FLOW)/eco_edits.tcl: $(ECO_STAMPS)/edits.sum
	rm -rf $(ECO_FLOW)/rounds $(ECO_FLOW)/reuse $@ && mkdir -p $(ECO_FLOW)/rounds
	printf '%s\n' $(EQUIVALENCE_LIBRARIES) > $(ECO_FLOW)/rounds/liberty.txt
	@named=""; round=1; \
	while true; do \
	    echo "eco: round $$round"; \
	    $(if $(filter 1,$(ECO_REUSE)),$(ECO_REUSE_CONES),python3 flow/eco_cones.py $(ECO_CONES_INPUTS) $(ECO_FLOW)/rounds/cones_$$round.txt $$named \
	        > $(ECO_FLOW)/rounds/cones_$$round.log 2>&1 || { tail -5 $(ECO_FLOW)/rounds/cones_$$round.log; exit 1; }; \
	    grep "cells copied" $(ECO_FLOW)/rounds/cones_$$round.log;) \
	    ECO_START_DB=$(ECO_BASE).odb ECO_EDITS=$(ECO_FLOW)/rounds/edits_$$round.tcl FLOW_DIR=$(ECO_FLOW) \
	        $(LAYOUT_RUN) flow/eco_logic.tcl > $(ECO_FLOW)/rounds/logic_$$round.log 2>&1 || { tail -20 $(ECO_FLOW)/rounds/logic_$$round.log; exit 1; }; \
	    NETLIST_DB=$(ECO_FLOW)/7_1_logic.odb NETLIST_OUT=$(ECO_FLOW)/proof/in/candidate.v FLOW_DIR=$(ECO_FLOW) \
	        $(LAYOUT_RUN) flow/equivalence_netlist.tcl > $(ECO_FLOW)/rounds/netlist_$$round.log 2>&1 || { tail -20 $(ECO_FLOW)/rounds/netlist_$$round.log; exit 1; }; \
	    $(ECO_PROOF_RUN); status=$$?; \
	    cp $(ECO_FLOW)/proof/run.log $(ECO_FLOW)/rounds/proof_$$round.log; \
	    if [ $$status -eq 0 ]; then echo "eco: round $$round is equal to the patched synthesis"; break; fi; \
	    if [ $$status -ne 1 ]; then echo "eco: FAIL, the proof of round $$round ended without an answer"; tail -5 $(ECO_FLOW)/proof/run.log; exit 1; fi; \
	    [ $$round -lt $(ECO_ROUNDS) ] || { echo "eco: FAIL, no equal netlist after $(ECO_ROUNDS) rounds"; exit 1; }; \
	    $(ECO_POINTS) $(ECO_FLOW)/rounds/points_$$round.txt || exit 1; \
	    named="$$named $(ECO_FLOW)/rounds/points_$$round.txt"; \
	    if [ -s $(ECO_FLOW)/proof/diff.vcd ]; then cp $(ECO_FLOW)/proof/diff.vcd $(ECO_FLOW)/rounds/trace_$$round.vcd; named="$$named $(ECO_FLOW)/rounds/trace_$$round.vcd"; fi; \
	    round=$$((round + 1)); \
	done; \
	cp $(ECO_FLOW)/rounds/edits_$$round.tcl $@; cp $(ECO_FLOW)/rounds/cones_$$round.txt $(ECO_FLOW)/reports_cones.txt \
	    $(if $(filter 1,$(ECO_REUSE)),&& cp $(ECO_FLOW)/rounds/cut_$$round.txt $(ECO_FLOW)/reports_cut.txt)
eco-logic: $(ECO_FLOW)/eco_edits.tcl

# PLACEMENT AND ROUTING
# The edits are made again on the start database inside an incremental global route. New cells
# are placed with every start cell locked, and only the nets whose pins change are routed.
$(foreach name,$(ECO_LATE),$(ECO_FLOW)/$(name).odb): export CORNERS = slow fast
$(eval $(call eco_stamp,7_2_place,flow/setup.tcl flow/eco_edits.tcl flow/eco_place.tcl $(ECO_BASE).odb $(ECO_FLOW)/eco_edits.tcl $(SDC_FUNC) $(SDC_SHIFT),$(if $(ECO_PADDING),ECO_PADDING=$(ECO_PADDING) ECO_DENSITY=$(ECO_DENSITY)) $(if $(ECO_ROUTE_MARGIN),ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN))))
$(ECO_FLOW)/7_2_place.odb: $(ECO_STAMPS)/7_2_place.sum
	ECO_START_DB=$(ECO_BASE).odb ECO_EDITS=$(ECO_FLOW)/eco_edits.tcl FLOW_DIR=$(ECO_FLOW) \
	    $(LAYOUT_RUN) flow/eco_place.tcl > $(ECO_FLOW)/7_2_place.log 2>&1 || { tail -40 $(ECO_FLOW)/7_2_place.log; exit 1; }
	@grep "^eco:" $(ECO_FLOW)/7_2_place.log

$(eval $(call eco_stamp,7_3_route,flow/setup.tcl flow/eco_route.tcl $(ECO_FLOW)/7_2_place.odb $(SDC_FUNC) $(SDC_SHIFT)))
$(ECO_FLOW)/7_3_route.odb: $(ECO_STAMPS)/7_3_route.sum
	FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) flow/eco_route.tcl > $(ECO_FLOW)/7_3_route.log 2>&1 || { tail -40 $(ECO_FLOW)/7_3_route.log; exit 1; }

# Timing is repaired on the extracted wires of the routed patch, on new cells alone.
$(ECO_FLOW)/7_3_route.spef: $(ECO_FLOW)/reports/7_3_route_summary.txt ;
$(eval $(call eco_stamp,7_4_repair,flow/setup.tcl flow/eco_edits.tcl flow/eco_repair.tcl $(ECO_BASE).odb $(ECO_FLOW)/7_3_route.odb $(ECO_FLOW)/7_3_route.spef $(SDC_FUNC) $(SDC_SHIFT),$(if $(ECO_REPAIR_MARGIN),ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN))))
$(ECO_FLOW)/7_4_repair.odb: $(ECO_STAMPS)/7_4_repair.sum
	ECO_START_DB=$(ECO_BASE).odb FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) flow/eco_repair.tcl > $(ECO_FLOW)/7_4_repair.log 2>&1 || { tail -40 $(ECO_FLOW)/7_4_repair.log; exit 1; }
	@grep "^eco:" $(ECO_FLOW)/7_4_repair.log

# The scan chains keep their flops and order, so the ECO database takes the start list.
$(eval $(call eco_stamp,7_final,flow/setup.tcl flow/eco_finish.tcl $(ECO_FLOW)/7_4_repair.odb $(SDC_FUNC) $(SDC_SHIFT)))
$(ECO_FLOW)/7_final.odb: $(ECO_STAMPS)/7_final.sum
	FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) flow/eco_finish.tcl > $(ECO_FLOW)/7_final.log 2>&1 || { tail -40 $(ECO_FLOW)/7_final.log; exit 1; }
	cp $(ECO_BASE_FLOW)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
$(ECO_FLOW)/7_final.def $(ECO_FLOW)/7_final.v: $(ECO_FLOW)/7_final.odb ;

$(ECO_FLOW)/reports/%_summary.txt: export CORNERS = slow fast
$(ECO_FLOW)/reports/%_summary.txt: export REPORT_WIRES = extracted
$(ECO_FLOW)/reports/%_summary.txt: $(ECO_FLOW)/%.odb flow/report_timing.tcl $(SDC_FUNC) $(SDC_SHIFT)
	REPORT_STAGE=$* FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) flow/report_timing.tcl > $(ECO_FLOW)/$*_report.log 2>&1 || { tail -20 $(ECO_FLOW)/$*_report.log; exit 1; }
	@cat $@

$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.def $(ECO_FLOW)/7_final.odb flow/def_to_gds.py
	klayout -zz -rd def=$(ECO_FLOW)/7_final.def -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -r flow/def_to_gds.py > $(ECO_FLOW)/7_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/7_gds.log; exit 1; }

# Views, picture, read-back and own checks of the ECO database, by the rules of the flow.
ECO_SETTINGS = FLOW_DIR=$(ECO_FLOW) FINAL_STAGE=7_final CHECK_DIR=$(ECO_DIR)/checks SOURCE_ROOT=$(ECO_SOURCE)/ \
    XPROP_RTL="$(ECO_RTL)"
eco-views: eco-layout
	$(MAKE) --no-print-directory $(ECO_SETTINGS) views picture $(ECO_FLOW)/reports/hold_cells.txt
eco-readback: eco-views
	$(MAKE) --no-print-directory $(ECO_SETTINGS) views-readback
eco-checks: eco-layout
	$(MAKE) --no-print-directory $(ECO_SETTINGS) checks

# SIGN-OFF
# Every result is built again from the committed sources, then the sign-off run and the own
# checks. Anything failing fails the target.
SIGNOFF_OUT ?= build/signoff/rake
SIGNOFF_JOBS ?= 4
# The run writes its figures to runs/signoff.csv. The release bars compare a later run's figures
# with that record, so they run on their own, once the record is committed (signoff-release).
SIGNOFF_FLAGS ?= --record
SIGNOFF_SOURCES = Makefile design.json rtl constraints flow tools signoff tb model checks
signoff:
	@changed=$$(git status --porcelain -- $(SIGNOFF_SOURCES)); \
	if [ -n "$$changed" ]; then echo "signoff: sources differ from the last commit:"; echo "$$changed"; exit 1; fi
	@here=$$(pwd -P); for pid in $$(pgrep -f "[s]ignoff run"); do \
	    if [ "$$(readlink /proc/$$pid/cwd)" = "$$here" ]; then echo "signoff: sign-off run $$pid is using this build folder"; exit 1; fi; \
	done
	$(MAKE) clean-flow
	$(MAKE) gds views finish
	@status=0; \
	signoff run signoff/rake.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > build/signoff_rake.log 2>&1 || status=1; \
	tail -3 build/signoff_rake.log; \
	$(MAKE) checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; fi; exit $$status

# The release bars on the layout that make signoff built: nothing may stand open.
signoff-release:
	@changed=$$(git status --porcelain -- $(SIGNOFF_SOURCES) runs/signoff.csv); \
	if [ -n "$$changed" ]; then echo "signoff: sources or record differ from the last commit:"; echo "$$changed"; exit 1; fi
	signoff run signoff/rake.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release > build/release_rake.log 2>&1; \
	status=$$?; tail -3 build/release_rake.log; exit $$status

# OWN CHECKS
# Targets that the sign-off command does not measure. They read the flow's latest database,
# or the one that CHECK_DB names.

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/3_3_place.odb))
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_NETLIST ?= $(CHECK_DIR)/netlist.v
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: checks check-cells check-power check-scan check-xprop

checks:
	@failed=""; \
	for check in cells power scan xprop; do $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# The database's checksum, rewritten only when it changes.
$(CHECK_DIR)/database.sum: FORCE
	@mkdir -p $(@D)
	@test -f "$(CHECK_DB)" || { echo "checks: no database '$(CHECK_DB)'"; exit 1; }
	@md5sum $(CHECK_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A netlist that comes out the same keeps its date, so the power model is not rebuilt.
$(CHECK_DIR)/netlist.v: $(CHECK_DIR)/database.sum checks/netlist.tcl
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@.new $(CHECK_LAYOUT_RUN) checks/netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_DIR)/cells/models.f: checks/cell_models.tcl
	tclsh checks/cell_models.tcl $(CELL_MODELS) $(@D)

# SLVT SHARE AND GATED FLOPS
check-cells: $(CHECK_DIR)/database.sum
	@CHECK_DB=$(CHECK_DB) $(CHECK_LAYOUT_RUN) checks/cells.tcl > $(CHECK_DIR)/cells.log 2>&1; status=$$?; \
	grep "^cells:" $(CHECK_DIR)/cells.log; \
	test $$status -eq 0 && grep -q "^cells: PASS" $(CHECK_DIR)/cells.log || { echo "cells: FAIL (see $(CHECK_DIR)/cells.log)"; exit 1; }

# POWER AT THREE LOADS
POWER_DIR ?= $(CHECK_DIR)/power
POWER_MODEL = $(CHECK_DIR)/power_model/power_bench
# Power is measured on the kit rules' extraction, which the figures of earlier releases used.
POWER_SPEF ?= $(wildcard $(basename $(CHECK_DB))_kit.spef)

# The sequential cells of checks/power_cells.v come ahead of the kit's, and Verilator keeps the
# first module of a name. A register or clock gate of the netlist that has no model there stops
# the build. The model takes the time at which the build began, so that a source edited during
# the build's ten minutes builds it again.
$(POWER_MODEL): $(CHECK_NETLIST) $(CHECK_DIR)/cells/models.f checks/power_cells.v $(SRAM_MODELS) $(BENCH_SOURCES) checks/power_bench.sv
	@mkdir -p $(@D)
	@missing=$$(grep -ohE "^ *(ASYNC_DFF|DFF|DHL|DLL|ICG|SDF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " $(CHECK_NETLIST) | sort -u | \
	    while read cell; do grep -q "($$cell)" checks/power_cells.v || echo $$cell; done); \
	test -z "$$missing" || { echo "power: FAIL no model in checks/power_cells.v for" $$missing; exit 1; }
	@touch $(@D)/build.start
	verilator --binary --timing --trace-saif --trace-underscore -j $(CHECK_THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP --x-assign unique --x-initial unique \
	    --top-module power_bench -I$(SOURCE_ROOT)tb checks/power_cells.v -f $(CHECK_DIR)/cells/models.f $(SRAM_MODELS) $(CHECK_NETLIST) \
	    $(SOURCE_ROOT)model/rake_model_pkg.sv $(SOURCE_ROOT)tb/rake_tb.sv checks/power_bench.sv --Mdir $(@D) -o power_bench \
	    > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; tail -5 $(@D)/build.log; exit 1; }
	@touch -r $(@D)/build.start $@

$(POWER_DIR)/%.saif: $(POWER_MODEL) checks/power_run.tcl
	@mkdir -p $(@D)
	tclsh checks/power_run.tcl $(POWER_MODEL) $* $(POWER_DIR)

# The loads that did run are reported even when another one failed.
check-power: $(CHECK_DIR)/database.sum $(POWER_MODEL)
	@$(MAKE) --no-print-directory -k -j 3 $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif $(POWER_DIR)/quarter.saif; runs=$$?; \
	CHECK_DB=$(CHECK_DB) POWER_DIR=$(POWER_DIR) POWER_SPEF=$(POWER_SPEF) $(CHECK_LAYOUT_RUN) checks/power.tcl \
	    > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	grep "^power:" $(POWER_DIR)/power.log; \
	test $$runs -eq 0 && test $$status -eq 0 && grep -q "^power: PASS" $(POWER_DIR)/power.log || { echo "power: FAIL (see $(POWER_DIR)/power.log)"; exit 1; }

# SCAN SHIFT
# The shift mode's conditions: scan_en and test_mode high, both clocks at 100 MHz.
check-scan: $(CHECK_NETLIST) $(CHECK_DIR)/cells/models.f checks/scan_bench.sv checks/scan_lengths.tcl
	@mkdir -p $(CHECK_DIR)/scan
	@lengths=$$(tclsh checks/scan_lengths.tcl $(CHECK_CHAINS)) || { echo "scan: FAIL no chain lengths from $(CHECK_CHAINS)"; exit 1; }; \
	timeout 1800 $(CHECK_SIM_RUN) -f $(CHECK_DIR)/cells/models.f $(SRAM_MODELS) $(CHECK_NETLIST) checks/scan_bench.sv \
	    -nospecify --top scan_bench --seed 1 $$lengths > $(CHECK_DIR)/scan/scan.log 2>&1; status=$$?; \
	grep "^SCAN" $(CHECK_DIR)/scan/scan.log; \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(CHECK_DIR)/scan/scan.log || { echo "scan: FAIL (see $(CHECK_DIR)/scan/scan.log)"; exit 1; }

# UNKNOWN CONTROL OUTPUTS
XPROP_RTL ?= $(RTL_FILES)

check-xprop: checks/xprop_bench.sv
	@mkdir -p $(CHECK_DIR)/xprop
	@timeout 600 $(CHECK_SIM_RUN) $(XPROP_RTL) $(SRAM_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	    checks/xprop_bench.sv --top xprop_bench --seed 1 > $(CHECK_DIR)/xprop/xprop.log 2>&1; status=$$?; \
	grep "^XPROP" $(CHECK_DIR)/xprop/xprop.log; \
	test $$status -eq 0 && grep -q "^XPROP PASS" $(CHECK_DIR)/xprop/xprop.log || { echo "xprop: FAIL (see $(CHECK_DIR)/xprop/xprop.log)"; exit 1; }
