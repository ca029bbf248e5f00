# ECO 1 on release 1.0: droop statistics registers

ECO := eco1
ECO_BUILD := build/$(TOP)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
# Patches of release 1.1, and with them the mends
ECO_RELEASED_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_PATCHES := $(ECO_RELEASED_PATCHES) $(FIX_RTL_PATCH) $(sort $(wildcard fixes/three_engine_eco1/*.patch))
ECO_RELEASED := $(shell find rtl tb tests/cases sim views model -type f -not -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-src eco-synth

# Patched copy of the released design, with its cases written by its own generator
eco-src: $(ECO_SRC)/design.json

$(ECO_BUILD)/stamps/src: $(ECO_RELEASED) $(ECO_PATCHES) scripts/eco_copy.py FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src
	python3 scripts/eco_copy.py --out $(ECO_SRC) $(ECO_PATCHES)

# Synthesis of the patched copy, with the block's settings
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
eco-synth: $(ECO_NETLIST)

# The stamp hashes the copy's RTL, so that a change of the bench alone doesn't start the layout again
$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/design.json $(SDC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_RTL) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE)'; \
	  cat $(ECO_RTL) $(filter-out FORCE $(ECO_SRC)/design.json,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_BUILD)/reports \
	SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_LIBS="$(call kit_libs,SS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) views/droop_sensor_ss.lib" \
	SYNTH_TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIZE) 2>&1 | tee $(ECO_BUILD)/logs/synth.log
	@cat $(ECO_BUILD)/reports/synth_cells.txt


# Cones of the new and changed registers. The patch changes the data of the ring node's forwarded word, since its
# read select gains two addresses, and adds every other register.
ECO_CHANGED := u_cfg_ring.forward_word*
ECO_LAYOUT = ECO_BUILD=$(ECO_BUILD) $(LAYOUT)
.PHONY: eco-import eco-place eco-grt eco-route eco-final eco-gds eco
eco-import: $(ECO_BUILD)/e1_import.odb

$(ECO_BUILD)/eco/cones.tcl: $(ECO_NETLIST) $(NETLIST) scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --changed '$(ECO_CHANGED)' \
	  --libs $(SLOW_LIBS) --out $@

$(ECO_BUILD)/stamps/import: $(BUILD)/6_final.odb $(ECO_BUILD)/eco/cones.tcl $(FLOW_SETTINGS) eco/flow/settings.tcl \
  eco/flow/import.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/e1_import.odb: $(ECO_BUILD)/stamps/import
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_LAYOUT) eco/flow/import.tcl 2>&1 | tee $(ECO_BUILD)/logs/e1_import.log

# Placement of the new cells with the released ones held, their clock and scan enable nets, and the chains
eco-place: $(ECO_BUILD)/e2_place.odb

$(ECO_BUILD)/stamps/place: $(ECO_BUILD)/e1_import.odb $(BUILD)/scan_chains.txt eco/flow/settings.tcl eco/flow/place.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/e2_place.odb: $(ECO_BUILD)/stamps/place
	$(ECO_LAYOUT) eco/flow/place.tcl 2>&1 | tee $(ECO_BUILD)/logs/e2_place.log

# Repair of the new logic and global routing, where the edit is judged
eco-grt: $(ECO_BUILD)/e3_grt.odb

$(ECO_BUILD)/stamps/grt: $(ECO_BUILD)/e2_place.odb $(TIMED_STAGE) eco/flow/settings.tcl eco/flow/global_route.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/e3_grt.odb: $(ECO_BUILD)/stamps/grt
	$(ECO_LAYOUT) eco/flow/global_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/e3_grt.log

# Detailed routing of the changed nets
eco-route: $(ECO_BUILD)/e4_route.odb

$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/e3_grt.odb $(TIMED_STAGE) eco/flow/settings.tcl eco/flow/detail_route.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/e4_route.odb: $(ECO_BUILD)/stamps/route
	$(ECO_LAYOUT) eco/flow/detail_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/e4_route.log

# Repair on extracted wires, fill, checks and the final database
eco-final: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/e4_route.odb $(TIMED_STAGE) eco/flow/settings.tcl eco/flow/final.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/final
	$(ECO_LAYOUT) eco/flow/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log
	cp $(BUILD)/pin_order.txt $(ECO_BUILD)/pin_order.txt

# Layout of the block, merged with the cells' layouts
ECO_GDS := $(ECO_BUILD)/6_final.gds
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_BUILD)/6_final.odb $(SENSOR_GDS) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_BUILD)/6_final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(SENSOR_GDS) --top $(TOP) --out $@ \
	  2>&1 | tee $(ECO_BUILD)/logs/gds.log

# The whole stage
eco: $(ECO_GDS) $(ECO_BUILD)/route.png

# Frozen table of the sign-off configuration, from the stage's lists. The committed copy must equal a fresh one.
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/6_final.odb
	python3 scripts/eco_frozen.py --start $(BUILD)/6_final.def --added $(ECO_BUILD)/eco/added.txt \
	  --removed $(ECO_BUILD)/eco/removed.txt --out signoff/$(TOP)_$(ECO)_frozen.toml

eco-frozen-check: $(ECO_BUILD)/6_final.odb
	python3 scripts/eco_frozen.py --start $(BUILD)/6_final.def --added $(ECO_BUILD)/eco/added.txt \
	  --removed $(ECO_BUILD)/eco/removed.txt --out $(ECO_BUILD)/eco/frozen.toml
	cmp $(ECO_BUILD)/eco/frozen.toml signoff/$(TOP)_$(ECO)_frozen.toml

# Pictures of the routed block and of the ECO's area, with the ECO's cells marked
$(ECO_BUILD)/route.png: $(ECO_BUILD)/6_final.odb eco/flow/picture.tcl eco/flow/settings.tcl
	ECO_BUILD=$(ECO_BUILD) PICTURE_FILE=$@ PICTURE_ZOOM_FILE=$(ECO_BUILD)/route_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -gui -exit eco/flow/picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/picture.log
	@test -s $@ && test -s $(ECO_BUILD)/route_eco.png || { echo "no picture written"; exit 1; }

# Alarm latency and four-state reset simulations of the patched copy
.PHONY: eco-sims eco-equiv
eco-sims: $(ECO_SRC)/design.json
	DESIGN=$(ECO_SRC)/design.json BENCH=$(ECO_SRC)/tb WORK=$(ECO_BUILD)/sims tests/run_sims.sh

# Held words of the ring node's handshakes, loaded on their own domain's state alone
.PHONY: eco-launch-check
eco-launch-check: $(ECO_SRC)/design.json
	python3 scripts/check_launch.py $<

# Equivalence of the ECO's routed netlist with the patched RTL, in functional mode, through its synthesized netlist
eco-equiv: $(ECO_BUILD)/equiv/6_final.pass

$(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb ;

$(ECO_BUILD)/stamps/equiv: $(ECO_BUILD)/6_final.v $(ECO_NETLIST) $(ECO_BUILD)/stamps/synth $(ECO_SRC)/design.json \
  $(SLOW_LIBS) $(EQUIVALENCE_SCRIPT) FORCE
	$(call stamp,$(EQUIVALENCE_ARGS))

$(ECO_BUILD)/equiv/6_final.pass: $(ECO_BUILD)/stamps/equiv
	@mkdir -p $(ECO_BUILD)/logs
	$(CHECK_EQUIVALENCE) --design $(ECO_SRC)/design.json --netlist $(ECO_BUILD)/6_final.v --through $(ECO_NETLIST) \
	  --work $(ECO_BUILD)/equiv/6_final $(EQUIVALENCE_ARGS) --record $@ 2>&1 | tee $(ECO_BUILD)/logs/equiv.log

# The block's routed DEF keeps the hash recorded at release 1.6
.PHONY: released-check
RELEASED_DEF_HASH ?= eco/released_def.sha256
released-check: $(BUILD)/6_final.odb
	@expected=$$(cat $(RELEASED_DEF_HASH)); actual=$$(sha256sum < $(BUILD)/6_final.def | cut -d' ' -f1); \
	if [ "$$expected" = "$$actual" ]; then echo "released DEF: PASS: sha256 $$actual as at release 1.6"; \
	else echo "released DEF: FAIL: sha256 $$actual, release 1.6 has $$expected"; exit 1; fi
