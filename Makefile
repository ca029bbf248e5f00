# Batura-CSI build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := csi_engine
# A sign-off level's name, which names its build folder and sign-off run. A speed grade keeps its design's top.
LEVEL := $(TOP)
BUILD := build/$(LEVEL)
SIGNOFF_RUN := build/signoff/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM)/lib/NLDM

include tools/tools.mk

export FLOW_HOME THREADS

# Sources, in the order of the design description. A derivative names its own description and top on make's
# command line, with the file of layout settings that are read after the block's (FLOW_VARIANT) and the folder that
# it lays out from (LAYOUT_ROOT), whose flow/ holds its settings and macro placement beside the block's scripts.
# TOOL_LAYOUT runs the layout tool where it is called, with the thread count of the target that calls it, for
# the ECO's hand-off workspace and the stages that choose their own folder.
$(eval TOOL_LAYOUT = $(value LAYOUT))

# Mends of the scheduler, the engines and the ring node's handshakes, which every level carries, each with the
# bench cases of its engine count
FIX_PATCHES := $(sort $(wildcard fixes/patches/*.patch))
FIX_RTL_PATCH := fixes/patches/10-rtl.patch

# The block is built from a mended copy of the released sources, made as the ECO's copies are, and laid out from a
# folder of its own as a derivative is: its flow/ links the released scripts, with release 1.0's signal pins placed
# from a table, and settings that read the released ones and then the block's closure settings. The copy and the
# folder are made before any goal of the block is read, and only then, since the derivatives' goals can run side by
# side.
BASE_SRC := build/csi_engine/src
BASE_ROOT := build/csi_engine/root
BASE_PATCHES := $(FIX_RTL_PATCH) $(sort $(wildcard fixes/three_engine/*.patch))
BASE_SCRIPTS := block/flow/pins.tcl
BASE_CLOSURE := block/flow/closure.tcl
BASE_PINS := block/pins.txt
ifeq ($(origin DESIGN_JSON),undefined)
DESIGN_JSON := $(BASE_SRC)/design.json
LAYOUT_ROOT := $(BASE_ROOT)
FLOW_VARIANT := $(BASE_CLOSURE)
FLOW_VARIANT_SCRIPTS := $(BASE_SCRIPTS)
FLOW_VARIANT_DATA := $(BASE_PINS)
ifneq ($(filter-out x4-% x4_1300-% x4_lp-% x4_lp_spare-% eco2-% clean,$(or $(MAKECMDGOALS),all)),)
include $(BASE_SRC)/sources.mk
endif
else
LAYOUT_ROOT :=
FLOW_VARIANT :=
FLOW_VARIANT_DATA :=
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
endif
export FLOW_VARIANT
ifneq ($(LAYOUT_ROOT),)
LAYOUT := env --chdir=$(LAYOUT_ROOT) $(LAYOUT)
endif
IN_LAYOUT_ROOT := $(if $(LAYOUT_ROOT),cd $(LAYOUT_ROOT) &&)

# Kit cells of every threshold flavour at one corner
kit_libs = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Macros
SRAMS := fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28 fakeram_32x46
SRAM_LIBS := $(SRAMS:%=$(KIT_LIBS)/%.lib)
export MACRO_LEFS := $(SRAMS:%=$(PLATFORM)/lef/%.lef) views/droop_sensor.lef
export SLOW_LIBS := $(call kit_libs,SS) $(SRAM_LIBS) views/droop_sensor_ss.lib
export FAST_LIBS := $(call kit_libs,FF) $(SRAM_LIBS) views/droop_sensor_ff.lib

# Layouts of the kit's cells and of the sensor placeholder
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SENSOR_GDS := build/views/droop_sensor.gds
PYTHON_EXE ?= /opt/eda/bin/python3

SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
# FLOW_VARIANT_DATA names data files that a level's scripts read, such as a pin table
FLOW_SETTINGS := flow/settings.tcl $(FLOW_VARIANT) $(FLOW_VARIANT_SCRIPTS) $(FLOW_VARIANT_DATA)
TIMED_STAGE := $(SDC) $(FLOW_SETTINGS) $(LAYOUT_HOOKS) flow/scenes.tcl flow/wire_rc.tcl

.PHONY: all synth floorplan scan place cts grt droute final gds route picture clock-check views views-check equiv scan-shift sensor-timing power-sources worst-paths test early check \
  signoff clean FORCE
all: route

# Hash a stage's inputs and settings into its stamp, which is rewritten only when they change
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
NETLIST := $(BUILD)/synth/$(TOP).v
synth: $(NETLIST)

$(BUILD)/stamps/synth: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) FORCE
	$(call stamp,$(RTL) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE))

$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports \
	SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(firstword $(SDC)) \
	SYNTH_LIBS="$(call kit_libs,SS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) views/droop_sensor_ss.lib" \
	SYNTH_TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) 2>&1 | tee $(BUILD)/logs/synth.log
	@cat $(BUILD)/reports/synth_cells.txt

# Floorplan: outline, macros, taps, pins and power grid
floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/stamps/floorplan: $(NETLIST) $(SDC) $(FLOW_SETTINGS) flow/wire_rc.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl $(MACRO_LEFS) FORCE
	$(call stamp,$(DIE_SIZE))

$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/1_floorplan.log

# Scan flop swap
scan: $(BUILD)/2_scan.odb

$(BUILD)/stamps/scan: $(BUILD)/1_floorplan.odb $(FLOW_SETTINGS) flow/scan.tcl scripts/scan_swap.tcl FORCE
	$(call stamp)

$(BUILD)/2_scan.odb: $(BUILD)/stamps/scan
	$(LAYOUT) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/2_scan.log

# Global placement, repair and detailed placement
place: $(BUILD)/3_place.odb

$(BUILD)/stamps/place: $(BUILD)/2_scan.odb $(SDC) $(FLOW_SETTINGS) $(LAYOUT_HOOKS) flow/wire_rc.tcl flow/place.tcl scripts/scan_stitch.tcl FORCE
	$(call stamp)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# Clock tree, with repair in both modes at both corners
cts: $(BUILD)/4_cts.odb

$(BUILD)/stamps/cts: $(BUILD)/3_place.odb $(TIMED_STAGE) flow/cts.tcl FORCE
	$(call stamp)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

# Global routing, with timing on its wires
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/stamps/grt: $(BUILD)/4_cts.odb $(TIMED_STAGE) flow/global_route.tcl FORCE
	$(call stamp)

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/grt
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log

# Detailed routing
droute: $(BUILD)/5_2_route.odb

$(BUILD)/stamps/droute: $(BUILD)/5_1_grt.odb $(TIMED_STAGE) flow/detail_route.tcl FORCE
	$(call stamp)

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/droute
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log

# Repair on extracted wires, fill, checks and the final database
final: $(BUILD)/6_final.odb

$(BUILD)/stamps/final: $(BUILD)/5_2_route.odb $(TIMED_STAGE) flow/final.tcl FORCE
	$(call stamp)

$(BUILD)/6_final.odb: $(BUILD)/stamps/final
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

# Layout of the block, merged with the cells' layouts
GDS := $(BUILD)/6_final.gds
gds: $(GDS)

$(GDS): $(BUILD)/6_final.odb $(SENSOR_GDS) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/6_final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(SENSOR_GDS) --top $(TOP) --out $@ \
	  2>&1 | tee $(BUILD)/logs/gds.log

# Routed block with its picture and clock check
route: $(GDS) $(BUILD)/route.png $(BUILD)/reports/6_final_clock.txt

# Insertion and skew of the tree at the slow and the fast corner, estimated after the tree and extracted after
# routing. Each corner is timed in a session of its own, on the folder's SS.spef and FF.spef when one is given.
CLOCK_CORNERS := SS FF
clock_sessions = rm -f $@.new; \
	for corner in $(CLOCK_CORNERS); do \
	  libs=$$SLOW_LIBS; [ $$corner = FF ] && libs=$$FAST_LIBS; \
	  CLOCK_CHECK_STAGE=$(1) CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_LIBS="$$libs" \
	    CLOCK_CHECK_SPEF=$(if $(2),$(2)/$$corner.spef) $(or $(3),$(LAYOUT)) flow/clock_check.tcl > $@.$$corner.log 2>&1 \
	    || { grep -E '^clock report|Error' $@.$$corner.log; exit 1; }; \
	  grep '^clock report' $@.$$corner.log >> $@.new; \
	done; \
	mv $@.new $@; \
	cat $@

clock-check: $(BUILD)/reports/4_cts_clock.txt

$(BUILD)/reports/%_clock.txt: $(BUILD)/%.odb flow/clock_check.tcl scripts/clock_report.tcl
	$(call clock_sessions,$*)

# Insertion of the routed block on the parasitics of the last whole sign-off run, for the chip's clock tree.
# That run must have read this very layout, because its SPEF files would otherwise annotate another one.
CLOCK_SIGNOFF := $(SIGNOFF_RUN)
.PHONY: clock-insertion
clock-insertion: $(BUILD)/reports/6_final_clock_signoff.txt

$(BUILD)/reports/6_final_clock_signoff.txt: $(BUILD)/6_final.odb $(CLOCK_SIGNOFF)/report.json flow/clock_check.tcl \
  scripts/clock_report.tcl
	recorded=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(CLOCK_SIGNOFF)/report.json $(BUILD)/6_final.def) || true; \
	[ "$$recorded" = "$$(sha256sum < $(BUILD)/6_final.def | cut -d' ' -f1)" ] \
	  || { echo "clock check: $(CLOCK_SIGNOFF) did not read this $(BUILD)/6_final.def"; exit 1; }
	$(call clock_sessions,6_final,$(CLOCK_SIGNOFF)/parasitics)

# Pictures of the placed and the routed block
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	$(IN_LAYOUT_ROOT) PICTURE_STAGE=3_place PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_place.log
	@test -s $@ || { echo "no picture written"; exit 1; }

$(BUILD)/route.png: $(BUILD)/6_final.odb flow/picture.tcl
	$(IN_LAYOUT_ROOT) PICTURE_STAGE=6_final PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_route.log
	@test -s $@ || { echo "no picture written"; exit 1; }

# Placeholder layout of the droop sensor
# Its stamp lies beside it, because the block and the derivative share it
build/views/stamps/sensor_gds: views/droop_sensor.lef scripts/droop_sensor_gds.py FORCE
	$(call stamp)

$(SENSOR_GDS): build/views/stamps/sensor_gds
	$(PYTHON_EXE) scripts/droop_sensor_gds.py

# Hand-off views of the routed block. Each corner's timing model is written in a session of its own.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_typical := $(call kit_libs,TT) $(SRAM_LIBS) views/droop_sensor_tt.lib
VIEW_LIBS_fast := $(FAST_LIBS)
VIEW_STAMPS := $(VIEW_CORNERS:%=$(BUILD)/stamps/views_%)
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)
BLOCK_VIEWS := $(addprefix $(VIEWS)/$(TOP),.lef .v _func.sdc _shift.sdc)
SENSOR_LIBS := views/droop_sensor_ss.lib views/droop_sensor_tt.lib views/droop_sensor_ff.lib
SENSOR_VIEWS := $(addprefix $(VIEWS)/,droop_sensor.lef droop_sensor.v droop_sensor_env.sv $(notdir $(SENSOR_LIBS)) droop_sensor.gds)

# VIEWS_SHIFT = 1 adds a shift-mode Liberty of each corner, timed on the SPEF that is handed off for it, as the
# ECO's views have; the derivative's views have them too.
VIEWS_SHIFT :=
SHIFT_VIEWS := $(if $(VIEWS_SHIFT),$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_shift_%.lib))
SHIFT_VIEW_SCRIPT := $(CURDIR)/eco/flow/views_timing_shift.tcl
SHIFT_CHECK_SCRIPT := $(CURDIR)/eco/flow/views_check_shift.tcl

views: $(VIEWS)/$(TOP).gds $(BLOCK_VIEWS) $(TIMING_VIEWS) $(SHIFT_VIEWS) $(SENSOR_VIEWS) $(VIEWS)/pin_order.txt

$(VIEWS)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/stamps/views: $(BUILD)/6_final.odb $(SDC) $(FLOW_SETTINGS) flow/scenes.tcl flow/views_abstract.tcl \
  $(MACRO_LEFS) $(SENSOR_LIBS) FORCE
	$(call stamp)

$(BLOCK_VIEWS) &: $(BUILD)/stamps/views
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) flow/views_abstract.tcl 2>&1 | tee $(BUILD)/logs/views_abstract.log

$(VIEW_STAMPS): $(BUILD)/stamps/views_%: $(BUILD)/6_final.odb $(SDC) $(FLOW_SETTINGS) flow/views_timing.tcl \
  $(MACRO_LEFS) $(SENSOR_LIBS) FORCE
	$(call stamp,$* $(VIEW_LIBS_$*))

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(BUILD)/stamps/views_%
	@mkdir -p $(BUILD)/logs
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEW_LIBS_$*)" $(LAYOUT) flow/views_timing.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

SHIFT_VIEW_STAMPS := $(VIEW_CORNERS:%=$(BUILD)/stamps/views_shift_%)
$(SHIFT_VIEW_STAMPS): $(BUILD)/stamps/views_shift_%: $(BUILD)/6_final.odb $(VIEWS)/$(TOP)_%.spef $(SDC) $(FLOW_SETTINGS) \
  $(SHIFT_VIEW_SCRIPT) $(MACRO_LEFS) $(SENSOR_LIBS) FORCE
	$(call stamp,shift $* $(VIEW_LIBS_$*))

$(VIEWS)/$(TOP)_shift_%.lib: $(BUILD)/stamps/views_shift_%
	@mkdir -p $(BUILD)/logs
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEW_LIBS_$*)" $(LAYOUT) $(SHIFT_VIEW_SCRIPT) 2>&1 | tee $(BUILD)/logs/views_shift_$*.log

$(VIEWS)/droop_sensor.gds: $(SENSOR_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/droop_sensor%: views/droop_sensor%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pin_order.txt: $(BUILD)/1_floorplan.odb
	@mkdir -p $(@D)
	cp $(BUILD)/pin_order.txt $@

# The sensor model reads its droop level from the bench's package, which goes with it
$(VIEWS)/droop_sensor_env.sv: tb/droop_sensor_env.sv
	@mkdir -p $(@D)
	cp $< $@

# Read-back of the hand-off views, each in the tool that a chip team reads it with: the abstracts and the sensor's
# Liberty in the router, the layouts in KLayout, the sensor model in synthesis, the netlist and parasitics in the
# router's timer, and each corner's Liberty in a top of its own under the func SDC. Every step runs, and any failure
# fails the target. VIEWS_CHECKED names another folder to read, such as a damaged copy. With VIEWS_SHIFT, each
# corner's shift Liberty is also read in a top of its own under the shift SDC.
VIEWS_CHECKED ?= $(VIEWS)
VIEWS_CHECK_DIR := $(abspath $(VIEWS_CHECKED))_check
VIEWS_CHECK_STEPS := $(if $(VIEWS_SHIFT),11,8)
views-check: views
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	@export VIEWS_DIR=$(VIEWS_CHECKED) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR); failed=0; \
	$(LAYOUT) flow/views_check_abstract.tcl > $(VIEWS_CHECK_DIR)/abstract.log 2>&1 || failed=$$((failed + 1)); \
	grep '^views check\|^Error' $(VIEWS_CHECK_DIR)/abstract.log || true; \
	for view in $(TOP) droop_sensor; do \
	  $(PYTHON_EXE) scripts/check_views_gds.py --gds $(VIEWS_CHECKED)/$$view.gds --pins $(VIEWS_CHECK_DIR)/$$view.pins \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt || failed=$$((failed + 1)); \
	done; \
	{ $(VERILOG_PORTS) --top droop_sensor -o $(VIEWS_CHECK_DIR)/droop_sensor.ports.json \
	    $(VIEWS_CHECKED)/droop_sensor_env.sv $(VIEWS_CHECKED)/droop_sensor.v > $(VIEWS_CHECK_DIR)/model.log 2>&1 && \
	  python3 scripts/check_views_ports.py --ports $(VIEWS_CHECK_DIR)/droop_sensor.ports.json \
	    --pins $(VIEWS_CHECK_DIR)/droop_sensor.pins --module droop_sensor; } || { cat $(VIEWS_CHECK_DIR)/model.log; failed=$$((failed + 1)); }; \
	$(LAYOUT) flow/views_check_netlist.tcl > $(VIEWS_CHECK_DIR)/netlist.log 2>&1 || failed=$$((failed + 1)); \
	grep '^views check\|^Found\|^Error' $(VIEWS_CHECK_DIR)/netlist.log || true; \
	$(foreach corner,$(VIEW_CORNERS),VIEWS_CORNER=$(corner) VIEWS_LIBS="$(VIEW_LIBS_$(corner))" \
	  $(LAYOUT) flow/views_check_timing.tcl > $(VIEWS_CHECK_DIR)/timing_$(corner).log 2>&1 || failed=$$((failed + 1)); \
	  grep '^views check\|^Error' $(VIEWS_CHECK_DIR)/timing_$(corner).log || true;) \
	$(if $(VIEWS_SHIFT),$(foreach corner,$(VIEW_CORNERS),VIEWS_CORNER=$(corner) VIEWS_LIBS="$(VIEW_LIBS_$(corner))" \
	  $(LAYOUT) $(SHIFT_CHECK_SCRIPT) > $(VIEWS_CHECK_DIR)/shift_$(corner).log 2>&1 || failed=$$((failed + 1)); \
	  grep '^views check\|^Error' $(VIEWS_CHECK_DIR)/shift_$(corner).log || true;)) \
	echo "views check: $$failed of $(VIEWS_CHECK_STEPS) steps failed"; \
	test $$failed -eq 0

# Equivalence of the routed netlist with the RTL, in functional mode. It is proved through the synthesized netlist,
# because the scan chains' lockup latches leave the direct search without an answer.
EQUIVALENCE_ARGS := --libs $(SLOW_LIBS) --remove-port scan_out --hold scan_en=0
equiv: $(BUILD)/equiv/6_final.pass

$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

$(BUILD)/stamps/equiv: $(BUILD)/6_final.v $(NETLIST) $(RTL) $(DESIGN_JSON) $(SLOW_LIBS) $(EQUIVALENCE_SCRIPT) FORCE
	$(call stamp,$(EQUIVALENCE_ARGS))

$(BUILD)/equiv/6_final.pass: $(BUILD)/stamps/equiv
	@mkdir -p $(BUILD)/logs
	$(CHECK_EQUIVALENCE) --design $(DESIGN_JSON) --netlist $(BUILD)/6_final.v --through $(NETLIST) --work $(BUILD)/equiv/6_final \
	  $(EQUIVALENCE_ARGS) --record $@ 2>&1 | tee $(BUILD)/logs/equiv.log

# Scan shift through every chain of the routed netlist
scan-shift: $(BUILD)/6_final.odb
	python3 scripts/scan_balance.py $(BUILD)/scan_chains.txt
	SIMULATOR="$(NETLIST_SIMULATOR)" python3 tests/scan/run_shift.py $(BUILD)/6_final.v $(BUILD)/scan_chains.txt \
	  --build $(BUILD)/scan_shift --top $(TOP)

# Droop sensor interface timing in both modes at the slow and fast corners, on the parasitics of
# the last whole sign-off run
SENSOR_SPEF_DIR := $(SIGNOFF_RUN)/parasitics
sensor-timing: $(BUILD)/6_final.odb
	@for mode in func shift; do for corner in SS FF; do \
	  libs=$$SLOW_LIBS; [ $$corner = FF ] && libs=$$FAST_LIBS; \
	  SENSOR_MODE=$$mode SENSOR_CORNER=$$corner SENSOR_LIBS="$$libs" SENSOR_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	  SENSOR_SPEF=$(SENSOR_SPEF_DIR)/$$corner.spef SENSOR_DEF=$(BUILD)/6_final.def \
	  SENSOR_REPORT=$(BUILD)/reports/sensor_timing_$${mode}_$$corner.txt \
	  $(LAYOUT) scripts/sensor_timing.tcl || exit 1; \
	done; done

# Snapshot read crossbar timing at the slow corner, on the parasitics of the last whole sign-off run
.PHONY: crossbar-timing
crossbar-timing: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	CROSSBAR_LIBS="$(SLOW_LIBS)" CROSSBAR_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CROSSBAR_SPEF=$(SENSOR_SPEF_DIR)/SS.spef \
	  CROSSBAR_DEF=$(BUILD)/6_final.def CROSSBAR_REPORT=$(BUILD)/reports/crossbar_timing.txt \
	  $(LAYOUT) scripts/crossbar_timing.tcl

# Feed points of the IR check under the package bumps, which follow the routed M9 straps
power-sources: $(BUILD)/6_final.odb
	python3 scripts/power_sources.py $(BUILD)/6_final.def signoff/$(LEVEL)_power.toml

# Worst setup, hold and crossing paths of the last whole sign-off run
worst-paths: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	PATHS_MODE=func PATHS_CORNER=SS PATHS_LIBS="$(SLOW_LIBS)" PATHS_RUN=$(SIGNOFF_RUN) \
	  PATHS_ODB=$(BUILD)/6_final.odb PATHS_REPORT=$(BUILD)/reports/crossing_paths.txt \
	  $(LAYOUT) scripts/worst_paths.tcl
	python3 scripts/worst_paths.py $(SIGNOFF_RUN) $(BUILD)/reports/crossing_paths.txt \
	  $(BUILD)/reports/worst_paths.txt --label "of commit $$(git rev-parse --short HEAD)"

# Bounded and scan-port paths within a margin of failing, in the last whole sign-off run
NEAR_MARGIN_NS := 0.064
.PHONY: near-paths
near-paths: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	PATHS_MODE=func PATHS_CORNER=SS PATHS_LIBS="$(SLOW_LIBS)" PATHS_RUN=$(SIGNOFF_RUN) PATHS_MARGIN_NS=$(NEAR_MARGIN_NS) \
	  PATHS_ODB=$(BUILD)/6_final.odb PATHS_REPORT=$(BUILD)/reports/near_paths.txt \
	  PATHS_LABEL="$(LEVEL), DEF sha256 $$(sha256sum < $(BUILD)/6_final.def | cut -c1-8)" $(LAYOUT) scripts/near_paths.tcl

# Clock gates' enable slack and clock arrivals in the sign-off run, at the slow and the fast corner
.PHONY: gate-timing
gate-timing: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	for corner in SS FF; do \
	  libs="$(SLOW_LIBS)"; test $$corner = SS || libs="$(FAST_LIBS)"; \
	  PATHS_MODE=func PATHS_CORNER=$$corner PATHS_LIBS="$$libs" PATHS_RUN=$(SIGNOFF_RUN) \
	    PATHS_ODB=$(BUILD)/6_final.odb PATHS_REPORT=$(BUILD)/reports/gate_timing_$$corner.txt \
	    PATHS_LABEL="$(LEVEL), DEF sha256 $$(sha256sum < $(BUILD)/6_final.def | cut -c1-8)" \
	    $(LAYOUT) scripts/gate_timing.tcl || exit 1; \
	  tail -n 1 $(BUILD)/reports/gate_timing_$$corner.txt; \
	done

# Alarm latency and four-state reset simulations of the block's mended copy
.PHONY: sims launch-check
sims: $(BASE_SRC)/design.json
	DESIGN=$(BASE_SRC)/design.json BENCH=$(BASE_SRC)/tb WORK=$(BUILD)/sims tests/run_sims.sh

# Held words of the ring node's handshakes, loaded on their own domain's state alone
launch-check: $(BASE_SRC)/design.json
	python3 scripts/check_launch.py $<

# Every test of the project, as CI runs it
test:
	bash scripts/run_tests.sh

# Constraint and tap checks on the placed block
early: $(BUILD)/3_place.odb
	signoff run -j $(THREADS) signoff/$(LEVEL).toml --early $(BUILD)/3_place.def

check: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def

routed-check: $(BUILD)/6_final.odb
	python3 scripts/check_floorplan.py $(BUILD)/6_final.def

# Whole sign-off of a fresh build of every level in turn: the block, the ECO'd block, the four-engine derivative, its
# 1.3 GHz speed grade, its low-power revision, the revision's spare-cell base and ECO 2. Every level runs, and any
# failure fails the target. SIGNOFF_ARGS = --record renews runs/signoff.csv.
SIGNOFF_JOBS ?= $(THREADS)
signoff:
	$(MAKE) clean
	failed=0; \
	for level in block x4 x4_1300 x4_lp x4_lp_spare eco2; do \
	  $(MAKE) $$level-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || failed=$$((failed + 1)); \
	done; \
	echo "signoff target: $$failed level(s) failed"; \
	test $$failed -eq 0

# Whole sign-off of the block from a fresh build and of its ECO on that build, then the project's own checks on
# each. Every check runs, and any failure fails the target.
.PHONY: block-signoff
block-signoff:
	rm -rf $(BUILD) $(ECO_BUILD)
	$(MAKE) route
	$(MAKE) power-sources
	failed=0; \
	$(MAKE) views || failed=$$((failed + 1)); \
	$(MAKE) views-check || failed=$$((failed + 1)); \
	$(MAKE) equiv || failed=$$((failed + 1)); \
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/logs/signoff.log || failed=$$((failed + 1)); \
	$(MAKE) sensor-timing || failed=$$((failed + 1)); \
	$(MAKE) worst-paths || failed=$$((failed + 1)); \
	$(MAKE) clock-insertion || failed=$$((failed + 1)); \
	python3 scripts/sensor_ir.py build/signoff/$(TOP)/ir || failed=$$((failed + 1)); \
	python3 scripts/scan_balance.py $(BUILD)/scan_chains.txt || failed=$$((failed + 1)); \
	SIMULATOR="$(NETLIST_SIMULATOR)" python3 tests/scan/run_shift.py $(BUILD)/6_final.v $(BUILD)/scan_chains.txt \
	  --build $(BUILD)/scan_shift || failed=$$((failed + 1)); \
	cat $(BUILD)/reports/6_final_clock.txt; \
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def || failed=$$((failed + 1)); \
	python3 scripts/check_floorplan.py $(BUILD)/6_final.def || failed=$$((failed + 1)); \
	$(MAKE) sims || failed=$$((failed + 1)); \
	$(MAKE) launch-check || failed=$$((failed + 1)); \
	$(MAKE) released-check || failed=$$((failed + 1)); \
	$(MAKE) eco || failed=$$((failed + 1)); \
	$(MAKE) eco-frozen-check || failed=$$((failed + 1)); \
	$(MAKE) eco-views-check || failed=$$((failed + 1)); \
	$(MAKE) eco-equiv || failed=$$((failed + 1)); \
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP)_$(ECO).toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_BUILD)/logs/signoff.log \
	  || failed=$$((failed + 1)); \
	for check in eco-sensor-timing eco-worst-paths eco-clock-insertion eco-sensor-ir eco-scan-shift eco-floorplan-check \
	  eco-power-sources eco-sims eco-launch-check; do \
	  $(MAKE) $$check || { echo "block sign-off: $$check failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "block sign-off: $$failed check(s) failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(X4_BUILD) $(X13_BUILD) $(XLP_BUILD) $(XLS_BUILD) $(XE2_BUILD) build/$(XE2_SYNTH)

# ECO stages on the released database
include eco/eco.mk
include eco/handoff.mk

# The four-engine derivative
include x4/x4.mk

# The four-engine derivative's 1.3 GHz speed grade
include x4_1300/x4_1300.mk

# The four-engine derivative's low-power revision
include x4_lp/x4_lp.mk

# Spare-cell base of the revision, and ECO 2 on it
include x4_lp_spare/x4_lp_spare.mk
include eco/eco2/eco2.mk

# Mended copy of the released block, the folder that it lays out from, and the list of its sources for the block's
# goals
.PHONY: src
src: $(BASE_SRC)/design.json $(BASE_ROOT)/flow/settings.tcl

build/csi_engine/stamps/src: $(ECO_RELEASED) $(BASE_PATCHES) scripts/eco_copy.py FORCE
	$(call stamp,$(BASE_PATCHES))

$(BASE_SRC)/design.json: build/csi_engine/stamps/src
	python3 scripts/eco_copy.py --out $(BASE_SRC) $(BASE_PATCHES)

$(BASE_ROOT)/flow/settings.tcl: Makefile $(wildcard flow/*.tcl) $(BASE_SCRIPTS) $(BASE_CLOSURE)
	rm -rf $(BASE_ROOT)
	mkdir -p $(BASE_ROOT)/flow
	for name in build constraints scripts tools views eco block; do ln -s $(CURDIR)/$$name $(BASE_ROOT)/$$name; done
	for script in flow/*.tcl; do ln -s $(CURDIR)/$$script $(BASE_ROOT)/$$script; done
	rm $(BASE_ROOT)/flow/settings.tcl
	for script in $(BASE_SCRIPTS); do ln -sfn $(CURDIR)/$$script $(BASE_ROOT)/flow/$$(basename $$script); done
	printf '%s\n' '# Generated by the Makefile: the released layout settings, then the block'"'"'s closure settings' \
	  'source $(CURDIR)/flow/settings.tcl' 'source $(CURDIR)/$(BASE_CLOSURE)' > $@.new
	mv $@.new $@

$(BASE_SRC)/sources.mk: $(BASE_SRC)/design.json $(BASE_ROOT)/flow/settings.tcl
	python3 -c 'import json, sys; print("RTL :=", " ".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	mv $@.new $@
