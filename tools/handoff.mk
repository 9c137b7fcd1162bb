# Hand-off views from the routed build, written by laypnr

HANDOFF = $(FLOW_ROOT)/build/handoff
HANDOFF_WORK = $(FLOW_ROOT)/build/handoff_work
HANDOFF_BAND ?= $(BAND_RESULTS)
HANDOFF_TOP ?= $(TOP_RESULTS)
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Libraries of one corner (SS, TT or FF), as the platform lists them for the flow
handoff_cells = $(foreach vt,L R SL,$(addprefix $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
handoff_band_libs = $(call handoff_cells,$(1)) $(FLOW_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
  $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
handoff_top_libs = $(call handoff_band_libs,$(1)) $(HANDOFF_VIEWS)/scrx_band_$(1).lib
handoff_top_shift_libs = $(call handoff_band_libs,$(1)) $(HANDOFF)/scrx_band/scrx_band_shift_$(1).lib

# One session of a script in scripts/, its log kept in the work folder
handoff_tcl = sh $(FLOW_ROOT)/tools/layout_tcl.sh $(FLOW_ROOT)/scripts/$(1).tcl >$(HANDOFF_WORK)/$(2).log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/$(2).log; exit 1); grep '^$(1):' $(HANDOFF_WORK)/$(2).log

# Constraints of one mode: level, database folder, constraints, mode
handoff_sdc = HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$(3) HANDOFF_MODE=$(4) \
  HANDOFF_LIBS_SS='$(call handoff_$(5)_libs,SS)' HANDOFF_LIBS_TT='$(call handoff_$(5)_libs,TT)' \
  HANDOFF_LIBS_FF='$(call handoff_$(5)_libs,FF)' HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(4).sdc \
  $(call handoff_tcl,handoff_sdc,$(1)_$(4))

# One timing model from the constraints of one mode that the hand-off wrote: level, database folder,
# mode, libraries of one corner, and the library's name, which is also the file's. The shift model
# leaves out the case analysis on scan_en, which holds it at 1 in shift, so that scan_en keeps its
# arcs to the registers and clock gates.
handoff_liberty = HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(3).sdc \
  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)_$(3)_views.sdc HANDOFF_FREE_PORTS='$(if $(filter shift,$(3)),scan_en)' \
  HANDOFF_LIBS='$(4)' HANDOFF_LIBRARY=$(5) HANDOFF_OUT=$(HANDOFF)/$(1)/$(5).lib \
  $(call handoff_tcl,handoff_liberty,$(5))

# What the hand-off reads: both routed levels and the band's views that the top was built on
HANDOFF_INPUTS = $(foreach kind,odb v spef gds,$(HANDOFF_BAND)/6_final.$(kind) $(HANDOFF_TOP)/6_final.$(kind)) \
  $(foreach kind,.lef .gds .v .spef _SS.lib _TT.lib _FF.lib,$(HANDOFF_VIEWS)/scrx_band$(kind))

.PHONY: handoff

handoff: build/release/withdrawn.txt
	@status=0; for file in $(HANDOFF_INPUTS); do test -f $$file || { \
	  echo "handoff: $$file is missing: route both levels and write the band's views first (make flow)"; status=1; }; \
	  done; exit $$status
	@for kind in gds v spef; do cmp -s $(HANDOFF_BAND)/6_final.$$kind $(HANDOFF_VIEWS)/scrx_band.$$kind || { \
	  echo "handoff: $(HANDOFF_VIEWS)/scrx_band.$$kind is not the routed band's: write the band's views again (make flow-band-views)"; \
	  exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/scrx_top $(HANDOFF)/scrx_band $(HANDOFF)/release $(HANDOFF_WORK)
	@echo "handoff: copying the layouts, netlists and parasitics"
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/scrx_top/scrx_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/scrx_top/scrx_top.v
	for corner in SS TT FF; do cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/scrx_top/scrx_top_$$corner.spef; done
	for kind in .gds .lef .v _SS.lib _TT.lib _FF.lib; do \
	  cp $(HANDOFF_VIEWS)/scrx_band$$kind $(HANDOFF)/scrx_band/scrx_band$$kind; done
	for corner in SS TT FF; do cp $(HANDOFF_VIEWS)/scrx_band.spef $(HANDOFF)/scrx_band/scrx_band_$$corner.spef; done
	@echo "handoff: abstract of the top"
	HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SUPPLY_LAYERS=M8 HANDOFF_SHAPES=$(HANDOFF_WORK)/scrx_top_shapes.lef \
	  HANDOFF_SPACING=$(HANDOFF_WORK)/spacing.txt $(call handoff_tcl,handoff_abstract,scrx_top_abstract)
	python3 $(FLOW_ROOT)/scripts/handoff_abstract.py $(HANDOFF_WORK)/scrx_top_shapes.lef $(HANDOFF)/scrx_top/scrx_top.lef \
	  --blocked M1 M2 M3 M4 M5 M6 M7 --supply-layers M8 M9 --spacing $(HANDOFF_WORK)/spacing.txt
	@echo "handoff: constraints of each mode"
	$(call handoff_sdc,scrx_top,$(HANDOFF_TOP),$(TOP_SDC),func,top)
	$(call handoff_sdc,scrx_top,$(HANDOFF_TOP),$(TOP_SDC),shift,top)
	$(call handoff_sdc,scrx_band,$(HANDOFF_BAND),$(BAND_SDC),func,band)
	$(call handoff_sdc,scrx_band,$(HANDOFF_BAND),$(BAND_SDC),shift,band)
	@echo "handoff: timing models of the top, one session a corner"
	$(call handoff_liberty,scrx_top,$(HANDOFF_TOP),func,$(call handoff_top_libs,SS),scrx_top_SS)
	$(call handoff_liberty,scrx_top,$(HANDOFF_TOP),func,$(call handoff_top_libs,TT),scrx_top_TT)
	$(call handoff_liberty,scrx_top,$(HANDOFF_TOP),func,$(call handoff_top_libs,FF),scrx_top_FF)
	@echo "handoff: shift timing models of the band, then of the top on them, one session a corner"
	$(call handoff_liberty,scrx_band,$(HANDOFF_BAND),shift,$(call handoff_band_libs,SS),scrx_band_shift_SS)
	$(call handoff_liberty,scrx_band,$(HANDOFF_BAND),shift,$(call handoff_band_libs,TT),scrx_band_shift_TT)
	$(call handoff_liberty,scrx_band,$(HANDOFF_BAND),shift,$(call handoff_band_libs,FF),scrx_band_shift_FF)
	$(call handoff_liberty,scrx_top,$(HANDOFF_TOP),shift,$(call handoff_top_shift_libs,SS),scrx_top_shift_SS)
	$(call handoff_liberty,scrx_top,$(HANDOFF_TOP),shift,$(call handoff_top_shift_libs,TT),scrx_top_shift_TT)
	$(call handoff_liberty,scrx_top,$(HANDOFF_TOP),shift,$(call handoff_top_shift_libs,FF),scrx_top_shift_FF)
	@echo "handoff: pin order and SRAM release"
	python3 $(FLOW_ROOT)/scripts/pin_order.py --interface $(FLOW_ROOT)/doc/interface/top.rst --out $(HANDOFF)/pin_order
	cp $(FLOW_ROOT)/scripts/derive_release.py $(FLOW_ROOT)/scripts/check_withdrawn.py build/release/withdrawn.txt \
	  $(HANDOFF)/release/
	python3 $(FLOW_ROOT)/scripts/release_shapes.py $(FLOW_PLATFORM) --out $(HANDOFF)/release/sram_shapes.tsv \
	  --netlist scrx_band=$(HANDOFF)/scrx_band/scrx_band.v scrx_top=$(HANDOFF)/scrx_top/scrx_top.v
	python3 $(FLOW_ROOT)/scripts/handoff_manifest.py $(HANDOFF) | tail -1
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/scripts/check_handoff.py $(HANDOFF)
