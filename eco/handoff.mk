# Hand-off views and checks of the ECO'd block

# The block that is read, the folder that its views, reports and workspace go to, and its sign-off run. An output
# folder other than the block's own gets links to the block's files, so that a build can be read without writing
# into it.
ECO_BLOCK ?= $(ECO_BUILD)
ECO_OUTPUT ?= $(ECO_BLOCK)
ECO_SIGNOFF ?= build/signoff/$(TOP)_$(ECO)
HANDOFF_WORKSPACE := $(ECO_OUTPUT)/work
HANDOFF_VIEWS := $(ECO_OUTPUT)/views
HANDOFF_REPORTS := $(ECO_OUTPUT)/reports
HANDOFF_STAMPS := $(ECO_OUTPUT)/stamps
HANDOFF_LOGS := $(abspath $(ECO_OUTPUT))/logs
HANDOFF_FLOW := $(CURDIR)/eco/flow
HANDOFF_INPUTS := 6_final.odb 6_final.def 6_final.v 6_final.gds scan_chains.txt pin_order.txt

# Refuse to write into the released block's folder
ifneq ($(filter $(abspath $(BUILD)) $(realpath $(BUILD)),$(abspath $(ECO_OUTPUT)) $(realpath $(ECO_OUTPUT))),)
$(error ECO_OUTPUT $(ECO_OUTPUT) is the released block's folder; give the ECO's output a folder of its own)
endif

# Link the block's files into another output folder. A file that the block lacks is left out, and fails the step
# that reads it. The sensor's placeholder layout is named by its full path, which no rule makes, so that reading a
# build leaves the released build's stamps alone.
ifneq ($(abspath $(ECO_OUTPUT)),$(abspath $(ECO_BLOCK)))
HANDOFF_SENSOR_GDS := $(abspath $(SENSOR_GDS))

$(HANDOFF_INPUTS:%=$(ECO_OUTPUT)/%) &:
	@mkdir -p $(ECO_OUTPUT)
	@for name in $(HANDOFF_INPUTS); do \
	  if [ -e $(ECO_BLOCK)/$$name ]; then ln -sfn $(abspath $(ECO_BLOCK))/$$name $(ECO_OUTPUT)/$$name; \
	  else echo "eco: no $(ECO_BLOCK)/$$name to link"; fi; \
	done
	@echo "eco: $(ECO_OUTPUT) reads the block of $(ECO_BLOCK)"
else
HANDOFF_SENSOR_GDS := $(SENSOR_GDS)
endif

.PHONY: eco-workspace eco-views eco-views-check eco-clock-insertion eco-sensor-timing eco-worst-paths eco-scan-shift \
  eco-floorplan-check eco-sensor-ir eco-power-sources

# Workspace where the released layout scripts run unchanged: flow/settings.tcl sets build to build/$(TOP), which
# there leads to $(ECO_OUTPUT). The links are relative to where the folders really lie, since build is a link.
WORKSPACE_LINKS := flow constraints tools views scripts

eco-workspace: $(ECO_OUTPUT)/6_final.odb
	@mkdir -p $(HANDOFF_WORKSPACE)/build
	@for name in $(WORKSPACE_LINKS); do \
	  ln -sfn $$(realpath --relative-to=$(HANDOFF_WORKSPACE) $$name) $(HANDOFF_WORKSPACE)/$$name; \
	done
	@ln -sfn ../.. $(HANDOFF_WORKSPACE)/build/$(TOP)
	cd $(HANDOFF_WORKSPACE) && WORKSPACE_BLOCK=$$(realpath ..) $(TOOL_LAYOUT) $(HANDOFF_FLOW)/workspace_check.tcl

# Hand-off views, as the release's, and a shift-mode Liberty of each corner. Each corner is written in a session of
# its own, and its shift model times the SPEF that is handed off for it.
HANDOFF_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(HANDOFF_VIEWS)/$(TOP)_$(corner),.lib .spef))
HANDOFF_SHIFT_VIEWS := $(VIEW_CORNERS:%=$(HANDOFF_VIEWS)/$(TOP)_shift_%.lib)
HANDOFF_BLOCK_VIEWS := $(addprefix $(HANDOFF_VIEWS)/$(TOP),.lef .v _func.sdc _shift.sdc)
HANDOFF_SENSOR_VIEWS := $(addprefix $(HANDOFF_VIEWS)/,droop_sensor.lef droop_sensor.v droop_sensor_env.sv \
  $(notdir $(SENSOR_LIBS)) droop_sensor.gds)
HANDOFF_VIEW_STAMPS := $(VIEW_CORNERS:%=$(HANDOFF_STAMPS)/views_%)
HANDOFF_SHIFT_STAMPS := $(VIEW_CORNERS:%=$(HANDOFF_STAMPS)/views_shift_%)

eco-views: $(HANDOFF_VIEWS)/$(TOP).gds $(HANDOFF_BLOCK_VIEWS) $(HANDOFF_TIMING_VIEWS) $(HANDOFF_SHIFT_VIEWS) \
  $(HANDOFF_SENSOR_VIEWS) $(HANDOFF_VIEWS)/pin_order.txt

$(HANDOFF_VIEWS)/$(TOP).gds: $(ECO_OUTPUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_STAMPS)/views: $(ECO_OUTPUT)/6_final.odb $(SDC) $(FLOW_SETTINGS) flow/scenes.tcl flow/views_abstract.tcl \
  $(MACRO_LEFS) $(SENSOR_LIBS) FORCE
	$(call stamp)

$(HANDOFF_BLOCK_VIEWS) &: $(HANDOFF_STAMPS)/views | eco-workspace
	@mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_WORKSPACE) && $(TOOL_LAYOUT) flow/views_abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_abstract.log

$(HANDOFF_VIEW_STAMPS): $(HANDOFF_STAMPS)/views_%: $(ECO_OUTPUT)/6_final.odb $(SDC) $(FLOW_SETTINGS) \
  flow/views_timing.tcl $(MACRO_LEFS) $(SENSOR_LIBS) FORCE
	$(call stamp,$* $(VIEW_LIBS_$*))

$(HANDOFF_VIEWS)/$(TOP)_%.lib $(HANDOFF_VIEWS)/$(TOP)_%.spef: $(HANDOFF_STAMPS)/views_% | eco-workspace
	@mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_WORKSPACE) && VIEWS_CORNER=$* VIEWS_LIBS="$(VIEW_LIBS_$*)" $(TOOL_LAYOUT) flow/views_timing.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/views_$*.log

$(HANDOFF_SHIFT_STAMPS): $(HANDOFF_STAMPS)/views_shift_%: $(ECO_OUTPUT)/6_final.odb $(HANDOFF_VIEWS)/$(TOP)_%.spef \
  $(SDC) $(FLOW_SETTINGS) eco/flow/views_timing_shift.tcl $(MACRO_LEFS) $(SENSOR_LIBS) FORCE
	$(call stamp,shift $* $(VIEW_LIBS_$*))

$(HANDOFF_SHIFT_VIEWS): $(HANDOFF_VIEWS)/$(TOP)_shift_%.lib: $(HANDOFF_STAMPS)/views_shift_% | eco-workspace
	@mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_WORKSPACE) && VIEWS_CORNER=$* VIEWS_LIBS="$(VIEW_LIBS_$*)" \
	  $(TOOL_LAYOUT) $(HANDOFF_FLOW)/views_timing_shift.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_shift_$*.log

$(HANDOFF_VIEWS)/droop_sensor.gds: $(HANDOFF_SENSOR_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/droop_sensor%: views/droop_sensor%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/droop_sensor_env.sv: tb/droop_sensor_env.sv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/pin_order.txt: $(ECO_OUTPUT)/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# Read-back of the views in the workspace: the release's eight steps, then each corner's shift Liberty in a top of
# its own under the shift SDC. Every step runs, and any failure fails the target. ECO_VIEWS_CHECKED names another
# folder to read, such as a damaged copy.
ECO_VIEWS_CHECKED ?= $(HANDOFF_VIEWS)
HANDOFF_CHECK_DIR := $(abspath $(ECO_VIEWS_CHECKED))_check
HANDOFF_CHECK_STEPS := 11

eco-views-check: eco-views | eco-workspace
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	@cd $(HANDOFF_WORKSPACE); \
	export VIEWS_DIR=$(abspath $(ECO_VIEWS_CHECKED)) VIEWS_CHECK_DIR=$(HANDOFF_CHECK_DIR); failed=0; \
	$(TOOL_LAYOUT) flow/views_check_abstract.tcl > $$VIEWS_CHECK_DIR/abstract.log 2>&1 || failed=$$((failed + 1)); \
	grep '^views check\|^Error' $$VIEWS_CHECK_DIR/abstract.log || true; \
	for view in $(TOP) droop_sensor; do \
	  $(PYTHON_EXE) scripts/check_views_gds.py --gds $$VIEWS_DIR/$$view.gds --pins $$VIEWS_CHECK_DIR/$$view.pins \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt || failed=$$((failed + 1)); \
	done; \
	{ $(VERILOG_PORTS) --top droop_sensor -o $$VIEWS_CHECK_DIR/droop_sensor.ports.json \
	    $$VIEWS_DIR/droop_sensor_env.sv $$VIEWS_DIR/droop_sensor.v > $$VIEWS_CHECK_DIR/model.log 2>&1 && \
	  python3 scripts/check_views_ports.py --ports $$VIEWS_CHECK_DIR/droop_sensor.ports.json \
	    --pins $$VIEWS_CHECK_DIR/droop_sensor.pins --module droop_sensor; } \
	  || { cat $$VIEWS_CHECK_DIR/model.log; failed=$$((failed + 1)); }; \
	$(TOOL_LAYOUT) flow/views_check_netlist.tcl > $$VIEWS_CHECK_DIR/netlist.log 2>&1 || failed=$$((failed + 1)); \
	grep '^views check\|^Found\|^Error' $$VIEWS_CHECK_DIR/netlist.log || true; \
	$(foreach corner,$(VIEW_CORNERS),VIEWS_CORNER=$(corner) VIEWS_LIBS="$(VIEW_LIBS_$(corner))" \
	  $(TOOL_LAYOUT) flow/views_check_timing.tcl > $$VIEWS_CHECK_DIR/timing_$(corner).log 2>&1 || failed=$$((failed + 1)); \
	  grep '^views check\|^Error' $$VIEWS_CHECK_DIR/timing_$(corner).log || true;) \
	$(foreach corner,$(VIEW_CORNERS),VIEWS_CORNER=$(corner) VIEWS_LIBS="$(VIEW_LIBS_$(corner))" \
	  $(TOOL_LAYOUT) $(HANDOFF_FLOW)/views_check_shift.tcl > $$VIEWS_CHECK_DIR/shift_$(corner).log 2>&1 || failed=$$((failed + 1)); \
	  grep '^views check\|^Error' $$VIEWS_CHECK_DIR/shift_$(corner).log || true;) \
	echo "views check: $$failed of $(HANDOFF_CHECK_STEPS) steps failed"; \
	test $$failed -eq 0

# Stop unless the sign-off run read this very DEF, because its parasitics and reports would otherwise describe
# another layout. $(1) names the check.
eco_signoff_guard = recorded=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(ECO_SIGNOFF)/report.json $(ECO_BLOCK)/6_final.def) || true; \
	[ "$$recorded" = "$$(sha256sum < $(ECO_OUTPUT)/6_final.def | cut -d' ' -f1)" ] \
	  || { echo "$(1): $(ECO_SIGNOFF) did not read this $(ECO_BLOCK)/6_final.def"; exit 1; }

# Insertion of the routed block on the parasitics of its sign-off run, one session a corner in the workspace. The
# report is named by its full path, which the sessions write from there.
HANDOFF_CLOCK_REPORT := $(abspath $(HANDOFF_REPORTS))/6_final_clock_signoff.txt
eco-clock-insertion: $(HANDOFF_CLOCK_REPORT)

$(HANDOFF_CLOCK_REPORT): $(ECO_OUTPUT)/6_final.odb $(ECO_SIGNOFF)/report.json flow/clock_check.tcl \
  scripts/clock_report.tcl | eco-workspace
	$(call eco_signoff_guard,clock check)
	@mkdir -p $(@D)
	cd $(HANDOFF_WORKSPACE); $(call clock_sessions,6_final,$(abspath $(ECO_SIGNOFF))/parasitics,$(TOOL_LAYOUT))

# Droop sensor interface timing in both modes at the slow and fast corners, on the sign-off parasitics
eco-sensor-timing: $(ECO_OUTPUT)/6_final.odb $(ECO_SIGNOFF)/report.json
	@$(call eco_signoff_guard,sensor timing)
	@mkdir -p $(HANDOFF_REPORTS)
	@for mode in func shift; do for corner in SS FF; do \
	  libs=$$SLOW_LIBS; [ $$corner = FF ] && libs=$$FAST_LIBS; \
	  SENSOR_MODE=$$mode SENSOR_CORNER=$$corner SENSOR_LIBS="$$libs" SENSOR_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	  SENSOR_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef SENSOR_DEF=$(ECO_OUTPUT)/6_final.def \
	  SENSOR_REPORT=$(HANDOFF_REPORTS)/sensor_timing_$${mode}_$$corner.txt \
	  $(TOOL_LAYOUT) scripts/sensor_timing.tcl || exit 1; \
	done; done

# Worst setup, hold and crossing paths of the sign-off run
eco-worst-paths: $(ECO_OUTPUT)/6_final.odb $(ECO_SIGNOFF)/report.json
	@$(call eco_signoff_guard,worst paths)
	@mkdir -p $(HANDOFF_REPORTS)
	PATHS_MODE=func PATHS_CORNER=SS PATHS_LIBS="$(SLOW_LIBS)" PATHS_RUN=$(ECO_SIGNOFF) \
	  PATHS_ODB=$(ECO_OUTPUT)/6_final.odb PATHS_REPORT=$(HANDOFF_REPORTS)/crossing_paths.txt \
	  $(TOOL_LAYOUT) scripts/worst_paths.tcl
	python3 scripts/worst_paths.py $(ECO_SIGNOFF) $(HANDOFF_REPORTS)/crossing_paths.txt \
	  $(HANDOFF_REPORTS)/worst_paths.txt --label "of $(notdir $(ECO_SIGNOFF)) at commit $$(git rev-parse --short HEAD)"

# Scan chain balance and shift through every chain of the routed netlist
eco-scan-shift: $(ECO_OUTPUT)/6_final.odb
	python3 scripts/scan_balance.py $(ECO_OUTPUT)/scan_chains.txt
	SIMULATOR="$(NETLIST_SIMULATOR)" python3 tests/scan/run_shift.py $(ECO_OUTPUT)/6_final.v \
	  $(ECO_OUTPUT)/scan_chains.txt --build $(ECO_OUTPUT)/scan_shift

# Floorplan targets on the routed block
eco-floorplan-check: $(ECO_OUTPUT)/6_final.odb
	python3 scripts/check_floorplan.py $(ECO_OUTPUT)/6_final.def

# Static IR drop at the sensor's supply pins in the sign-off run
eco-sensor-ir: $(ECO_OUTPUT)/6_final.odb $(ECO_SIGNOFF)/report.json
	@$(call eco_signoff_guard,sensor IR)
	python3 scripts/sensor_ir.py $(ECO_SIGNOFF)/ir

# Feed points under the bumps. The ECO keeps the power grid, so they must equal the release's table, which the
# sign-off configuration includes.
eco-power-sources: $(ECO_OUTPUT)/6_final.odb
	@mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/power_sources.py $(ECO_OUTPUT)/6_final.def $(HANDOFF_REPORTS)/power_sources.toml
	@cmp -s signoff/$(TOP)_power.toml $(HANDOFF_REPORTS)/power_sources.toml \
	  || { diff signoff/$(TOP)_power.toml $(HANDOFF_REPORTS)/power_sources.toml | cut -c1-160 | head -n 20 || true; \
	       echo "power sources: FAIL: the feed points differ from signoff/$(TOP)_power.toml"; exit 1; }
	@echo "power sources: PASS: the feed points equal signoff/$(TOP)_power.toml"
