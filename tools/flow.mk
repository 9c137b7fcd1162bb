# Layout flow: OpenROAD-flow-scripts run by laypnr

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_PLATFORM ?= $(FLOW_ROOT)/build/release/asap7
FLOW_THREADS ?= 8
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM) 'DETAILED_ROUTE_ARGS=$(FLOW_ROUTE_ARGS)'

# Let the router's wires leave the tracks where pins need it, which left fewer
# violations at the corner-turn banks' pins (6 against 10 in the band) before
# flow/pin_access.tcl cleared them.
FLOW_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -spread_off_track

BAND_CONFIG = $(FLOW_ROOT)/flow/scrx_band/config.mk
BAND_RESULTS = $(FLOW_BUILD)/scrx_band/results/asap7/scrx_band/base
BAND_NETLIST ?= $(FLOW_ROOT)/build/synth/scrx_band/synth.v
BAND_SDC ?= $(FLOW_ROOT)/constraints/scrx_band.sdc
TOP_CONFIG = $(FLOW_ROOT)/flow/scrx_top/config.mk
TOP_RESULTS = $(FLOW_BUILD)/scrx_top/results/asap7/scrx_top/base
TOP_NETLIST ?= $(FLOW_ROOT)/build/synth/scrx_top/synth.v
TOP_SDC ?= $(FLOW_ROOT)/constraints/scrx_top.sdc

SLOW_LIBS = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)
MACRO_LEFS = $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
VIEW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# The flow would redo synthesis on every call. The netlist is copied in
# instead, with the first stage's database removed when it or the level's
# settings change, so that each call goes on from the first stage whose
# inputs changed.
FLOW_KEEP = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

.PHONY: flow-band flow-band-abstract flow-band-final flow-band-views flow-top flow-top-final flow-check flow-pictures \
        flat-timing

$(FLOW_BUILD)/pin_order/top_south.txt: $(FLOW_ROOT)/scripts/pin_order.py $(FLOW_ROOT)/doc/interface/top.rst
	python3 $< --interface $(FLOW_ROOT)/doc/interface/top.rst --out $(dir $@)

$(FLOW_BUILD)/scrx_band/floorplan.mk: $(FLOW_ROOT)/flow/floorplan.py $(BAND_NETLIST)
	python3 $< band --netlist $(BAND_NETLIST) --lib $(SLOW_LIBS) --lef $(MACRO_LEFS) --out $(dir $@)

# settings and hooks of each level
FLOW_HOOKS = $(FLOW_ROOT)/flow/common.mk $(filter-out %/views.tcl,$(wildcard $(FLOW_ROOT)/flow/*.tcl))
BAND_SETTINGS = $(BAND_CONFIG) $(FLOW_HOOKS) $(wildcard $(FLOW_ROOT)/flow/scrx_band/*.tcl)
TOP_SETTINGS = $(TOP_CONFIG) $(FLOW_HOOKS) $(wildcard $(FLOW_ROOT)/flow/scrx_top/*.tcl)

$(BAND_RESULTS)/1_2_yosys.v: $(BAND_NETLIST) $(BAND_SDC) $(FLOW_BUILD)/scrx_band/floorplan.mk $(BAND_SETTINGS)
	mkdir -p $(dir $@)
	cp $(BAND_NETLIST) $@
	cp $(BAND_SDC) $(BAND_RESULTS)/1_2_yosys.sdc
	rm -f $(BAND_RESULTS)/1_synth.odb

flow-band: $(FLOW_BUILD)/pin_order/top_south.txt $(FLOW_BUILD)/scrx_band/floorplan.mk $(BAND_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) DESIGN_CONFIG=$(BAND_CONFIG) $(call FLOW_KEEP,$(BAND_RESULTS)) $(or $(FLOW_TARGET),place)

# One timing view of the band: stage, folder, corner and the platform's library set.
# Each corner is written in a session of its own, so that each view keeps its own
# clock-to-output.
band_view = $(FLOW_ORFS) DESIGN_CONFIG=$(BAND_CONFIG) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl \
  VIEW_STAGE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$(3) 'VIEW_LIBS=$$($(4)_NLDM_LIB_FILES) $$(MACRO_LIBS)'

# Early abstract from the band's clock tree, for trials of the top before the band is routed
BAND_EARLY = $(FLOW_BUILD)/scrx_band/abstract
flow-band-abstract: $(FLOW_BUILD)/pin_order/top_south.txt $(FLOW_BUILD)/scrx_band/floorplan.mk $(BAND_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) DESIGN_CONFIG=$(BAND_CONFIG) $(call FLOW_KEEP,$(BAND_RESULTS)) cts
	mkdir -p $(BAND_EARLY)
	$(call band_view,4_cts,$(BAND_EARLY),SS,WC) VIEW_SHAPES=$(BAND_EARLY)/scrx_band_shapes.lef \
	  VIEW_PIN_VIAS=$(BAND_EARLY)/scrx_band_pin_vias.txt VIEW_PIN_LAYER=M6
	$(call band_view,4_cts,$(BAND_EARLY),FF,BC)
	python3 $(FLOW_ROOT)/flow/abstract_lef.py $(BAND_EARLY)/scrx_band_shapes.lef $(BAND_EARLY)/scrx_band.lef \
	  --pin-vias $(BAND_EARLY)/scrx_band_pin_vias.txt

# The flow writes the date into each GDS. Clearing it makes a layout streamed
# again from the same database the same file, whose digest sign-off matches
# between the levels; a view is copied only when it changed, so that the top's
# merge is not redone for a new file time alone.
GDS_STAMP = python3 $(FLOW_ROOT)/scripts/gds_stamp.py
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# Band through detailed routing, fill and GDS, under the names that sign-off reads.
# The flow merges the GDS again on every call, so it is called only when the
# band's netlist, constraints or settings changed (the first stage's inputs).
BAND_FINAL = $(BAND_RESULTS)/6_final.gds
flow-band-final: $(BAND_FINAL)
$(BAND_FINAL): $(FLOW_BUILD)/pin_order/top_south.txt $(FLOW_BUILD)/scrx_band/floorplan.mk $(BAND_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) DESIGN_CONFIG=$(BAND_CONFIG) $(call FLOW_KEEP,$(BAND_RESULTS)) finish
	$(GDS_STAMP) $(BAND_RESULTS)/6_final.gds
	ln -sf $(BAND_RESULTS)/6_final.def $(FLOW_BUILD)/scrx_band/final.def
	ln -sf $(BAND_RESULTS)/6_final.gds $(FLOW_BUILD)/scrx_band/final.gds

# Band hand-off views from the routed band
VIEWS = $(FLOW_ROOT)/build/views/scrx_band
flow-band-views: $(VIEWS)/scrx_band.lef
$(VIEWS)/scrx_band.lef: $(BAND_FINAL) $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/abstract_lef.py $(BAND_SDC)
	mkdir -p $(VIEWS)
	$(call band_view,6_final,$(VIEWS),SS,WC) VIEW_SHAPES=$(VIEWS)/scrx_band_shapes.lef \
	  VIEW_PIN_VIAS=$(VIEWS)/scrx_band_pin_vias.txt VIEW_PIN_LAYER=M6
	$(call band_view,6_final,$(VIEWS),TT,TC)
	$(call band_view,6_final,$(VIEWS),FF,BC)
	$(call copy_changed,$(BAND_RESULTS)/6_final.gds,$(VIEWS)/scrx_band.gds)
	$(call copy_changed,$(BAND_RESULTS)/6_final.v,$(VIEWS)/scrx_band.v)
	$(call copy_changed,$(BAND_RESULTS)/6_final.spef,$(VIEWS)/scrx_band.spef)
	$(call copy_changed,$(BAND_SDC),$(VIEWS)/scrx_band.sdc)
	python3 $(FLOW_ROOT)/flow/abstract_lef.py $(VIEWS)/scrx_band_shapes.lef $(VIEWS)/scrx_band.lef \
	  --pin-vias $(VIEWS)/scrx_band_pin_vias.txt
	touch $(VIEWS)/scrx_band.lef

$(FLOW_BUILD)/scrx_top/floorplan.mk: $(FLOW_ROOT)/flow/floorplan.py $(FLOW_BUILD)/scrx_band/floorplan.mk
	python3 $< top --band $(FLOW_BUILD)/scrx_band/floorplan.json --out $(dir $@)

# The top is placed again when the band's abstract changes.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(FLOW_BUILD)/scrx_top/floorplan.mk $(TOP_SETTINGS) \
                            $(wildcard $(VIEWS)/scrx_band.lef)
	mkdir -p $(dir $@)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb

# Top on the band's early abstract, as far as FLOW_TARGET
flow-top: flow-band-abstract $(FLOW_BUILD)/scrx_top/floorplan.mk $(TOP_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(call FLOW_KEEP,$(TOP_RESULTS)) BAND_ABSTRACT=$(BAND_EARLY) \
	  $(or $(FLOW_TARGET),place)

# Top from the band's views through detailed routing, with the bands merged into its GDS
TOP_FINAL = $(TOP_RESULTS)/6_final.gds
flow-top-final: $(TOP_FINAL)
$(TOP_FINAL): $(VIEWS)/scrx_band.lef $(FLOW_BUILD)/scrx_top/floorplan.mk $(TOP_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(call FLOW_KEEP,$(TOP_RESULTS)) BAND_ABSTRACT=$(VIEWS) finish
	$(GDS_STAMP) $(TOP_RESULTS)/6_final.gds
	ln -sf $(TOP_RESULTS)/6_final.def $(FLOW_BUILD)/scrx_top/final.def
	ln -sf $(TOP_RESULTS)/6_final.gds $(FLOW_BUILD)/scrx_top/final.gds

flow-check:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level band --def $(BAND_RESULTS)/3_place.def \
	  --lef $(VIEW_LEFS) --config $(BAND_CONFIG) --floorplan $(FLOW_BUILD)/scrx_band/floorplan.mk
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --lef $(VIEW_LEFS) $(TOP_BAND_LEF) --config $(TOP_CONFIG) \
	  --floorplan $(FLOW_BUILD)/scrx_top/floorplan.mk --pin-order $(FLOW_BUILD)/pin_order/top_south.txt
	$(if $(wildcard $(BAND_RESULTS)/6_final.def),python3 $(FLOW_ROOT)/scripts/check_floorplan.py --level band --routed \
	  --def $(BAND_RESULTS)/6_final.def --lef $(VIEW_LEFS) --config $(BAND_CONFIG) \
	  --floorplan $(FLOW_BUILD)/scrx_band/floorplan.mk)

# Pictures of each level, placed and, where it exists, routed. The top is drawn
# 2400 pixels wide, because cells under a pixel are left out.
PICTURE = python3 $(FLOW_ROOT)/scripts/picture.py --width 1200
TOP_BAND_LEF = $(firstword $(wildcard $(VIEWS)/scrx_band.lef) $(BAND_EARLY)/scrx_band.lef)
flow-pictures:
	$(PICTURE) --def $(BAND_RESULTS)/3_place.def --lef $(VIEW_LEFS) --out $(FLOW_BUILD)/pictures/scrx_band_placed.png
	$(if $(wildcard $(BAND_RESULTS)/6_final.def),$(PICTURE) --def $(BAND_RESULTS)/6_final.def --lef $(VIEW_LEFS) \
	  --out $(FLOW_BUILD)/pictures/scrx_band_routed.png)
	$(PICTURE) --def $(TOP_RESULTS)/3_place.def --lef $(VIEW_LEFS) $(TOP_BAND_LEF) --width 2400 \
	  --out $(FLOW_BUILD)/pictures/scrx_top_placed.png
	$(if $(wildcard $(TOP_RESULTS)/6_final.def),$(PICTURE) --def $(TOP_RESULTS)/6_final.def --lef $(VIEW_LEFS) \
	  $(TOP_BAND_LEF) --width 2400 --out $(FLOW_BUILD)/pictures/scrx_top_routed.png)
	$(if $(wildcard $(TOP_RESULTS)/6_final.def),$(PICTURE) --def $(TOP_RESULTS)/6_final.def --lef $(VIEW_LEFS) \
	  $(TOP_BAND_LEF) --width 800 --out $(FLOW_BUILD)/pictures/scrx_top_small.png)

# Flat timing of the die from each level's sign-off outputs, in the layout tool. Its
# warning LPN-0068, that the design is linked from Liberty alone, is expected.
FLAT_TIMING = python3 $(FLOW_ROOT)/scripts/flat_timing.py --openroad $(shell command -v laypnr) \
  --platform $(FLOW_PLATFORM) --allow-warning LPN-0068
flat-timing:
	$(FLAT_TIMING) $(FLAT_TIMING_ARGS)
