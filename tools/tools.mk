# Synthesis and equivalence: gatesyn and eqcheck

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_RELEASE ?= $(TOOLS_ROOT)/build/release/asap7
TOOLS_SYNTH = $(TOOLS_ROOT)/build/synth
SYNTH_THREADS ?= 4

# Sources of a level, as its design file lists them
tools_sources = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(TOOLS_ROOT)/designs/$(1).json)

# The netlist goes to synth.v, and a copy under the level's name serves the layout flow. The release is
# named as the including makefile names it, relative to the project's root.
define tools_synth_rule
$(TOOLS_SYNTH)/$(1)/synth.v: $(TOOLS_ROOT)/tools/synth.tcl $(TOOLS_ROOT)/constraints/$(1).sdc \
    $(TOOLS_ROOT)/designs/$(1).json build/release/withdrawn.txt \
    $(addprefix $(TOOLS_ROOT)/,$(call tools_sources,$(1)))
	rm -rf $$(@D)/stages
	mkdir -p $$(@D)
	cd $(TOOLS_ROOT) && SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $$(@D) $(TOOLS_RELEASE) constraints/$(1).sdc \
	  $(call tools_sources,$(1)) >$$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	grep -E "^(synth:|Note: \[FLOW-04[0-6]\])" $$(@D)/synth.log

$(TOOLS_SYNTH)/$(1)/$(1).v: $(TOOLS_SYNTH)/$(1)/synth.v
	cp $$< $$@
endef
$(foreach level,scrx_band scrx_top,$(eval $(call tools_synth_rule,$(level))))

.PHONY: synth synth-band synth-top equivalence equivalence-band equivalence-top
.PHONY: equivalence-final equivalence-final-band equivalence-final-top

synth: synth-band synth-top
synth-band: $(TOOLS_SYNTH)/scrx_band/synth.v $(TOOLS_SYNTH)/scrx_band/scrx_band.v
synth-top: $(TOOLS_SYNTH)/scrx_top/synth.v $(TOOLS_SYNTH)/scrx_top/scrx_top.v

equivalence: equivalence-band equivalence-top
equivalence-band: $(TOOLS_SYNTH)/scrx_band/synth.v
	EQUIVALENCE_THREADS=$(SYNTH_THREADS) sh $(TOOLS_ROOT)/tools/equivalence.sh scrx_band $(TOOLS_SYNTH)/scrx_band $(TOOLS_RELEASE)
equivalence-top: $(TOOLS_SYNTH)/scrx_top/synth.v
	EQUIVALENCE_THREADS=$(SYNTH_THREADS) sh $(TOOLS_ROOT)/tools/equivalence.sh scrx_top $(TOOLS_SYNTH)/scrx_top $(TOOLS_RELEASE)

# Routed netlists in functional mode
TOOLS_FINAL ?= $(TOOLS_ROOT)/build/equivalence
TOOLS_FINAL_SECONDS ?= 600
BAND_FINAL_NETLIST ?= $(TOOLS_ROOT)/build/flow/scrx_band/results/asap7/scrx_band/base/6_final.v
TOP_FINAL_NETLIST ?= $(TOOLS_ROOT)/build/flow/scrx_top/results/asap7/scrx_top/base/6_final.v
tools_final = EQUIVALENCE_THREADS=$(SYNTH_THREADS) EQUIVALENCE_SECONDS=$(TOOLS_FINAL_SECONDS) \
  sh $(TOOLS_ROOT)/tools/equivalence.sh $(1) $(TOOLS_SYNTH)/$(1) $(TOOLS_RELEASE) $(2) $(TOOLS_FINAL)/$(1)

equivalence-final: equivalence-final-band equivalence-final-top
equivalence-final-band: $(BAND_FINAL_NETLIST)
	$(call tools_final,scrx_band,$(BAND_FINAL_NETLIST))
equivalence-final-top: $(TOP_FINAL_NETLIST)
	$(call tools_final,scrx_top,$(TOP_FINAL_NETLIST))

# The netlist against the RTL of the freeze commit, for a change of the RTL that keeps its function
FREEZE_COMMIT ?= a9d6240
TOOLS_FREEZE = $(TOOLS_ROOT)/build/freeze
TOOLS_FREEZE_SOURCES = $(TOOLS_FREEZE)/$(FREEZE_COMMIT)
tools_freeze = EQUIVALENCE_THREADS=$(SYNTH_THREADS) EQUIVALENCE_SOURCES=$(TOOLS_FREEZE_SOURCES) \
  EQUIVALENCE_WORK=$(TOOLS_FREEZE)/equivalence/$(3) sh $(TOOLS_ROOT)/tools/equivalence.sh $(1) $(2) $(TOOLS_RELEASE)

.PHONY: equivalence-freeze equivalence-freeze-band equivalence-freeze-top equivalence-freeze-bad

$(TOOLS_FREEZE_SOURCES)/designs/scrx_band.json:
	rm -rf $(TOOLS_FREEZE_SOURCES)
	mkdir -p $(TOOLS_FREEZE_SOURCES)
	git -C $(TOOLS_ROOT) archive $(FREEZE_COMMIT) rtl designs | tar -x -C $(TOOLS_FREEZE_SOURCES)

equivalence-freeze: equivalence-freeze-band equivalence-freeze-top equivalence-freeze-bad
equivalence-freeze-band: $(TOOLS_SYNTH)/scrx_band/synth.v $(TOOLS_FREEZE_SOURCES)/designs/scrx_band.json
	$(call tools_freeze,scrx_band,$(TOOLS_SYNTH)/scrx_band,scrx_band)
equivalence-freeze-top: $(TOOLS_SYNTH)/scrx_top/synth.v $(TOOLS_FREEZE_SOURCES)/designs/scrx_band.json
	$(call tools_freeze,scrx_top,$(TOOLS_SYNTH)/scrx_top,scrx_top)

# Synthesize the band with its captured branches in reverse order, so that the transform reads them mirrored, and
# see the proof fail. A copy whose filter products lost their sign gave no answer in the hour's budget (the lane's
# unit test fails on it at once).
TOOLS_FREEZE_BAD = $(TOOLS_FREEZE)/reversed_capture
equivalence-freeze-bad: $(TOOLS_FREEZE_SOURCES)/designs/scrx_band.json
	rm -rf $(TOOLS_FREEZE_BAD)
	mkdir -p $(TOOLS_FREEZE_BAD)/synth/scrx_band
	cp -r $(TOOLS_ROOT)/rtl $(TOOLS_ROOT)/designs $(TOOLS_FREEZE_BAD)/
	sed -i 's/logic \[BRANCHES-1:0\]\[CAPTURE_BITS-1:0\] capture/logic [0:BRANCHES-1][CAPTURE_BITS-1:0] capture/' \
	  $(TOOLS_FREEZE_BAD)/rtl/band/band_pfb.sv
	grep -q 'logic \[0:BRANCHES-1\]\[CAPTURE_BITS-1:0\] capture' $(TOOLS_FREEZE_BAD)/rtl/band/band_pfb.sv
	cd $(TOOLS_FREEZE_BAD) && SYNTH_THREADS=$(SYNTH_THREADS) gatesyn $(TOOLS_ROOT)/tools/synth.tcl scrx_band \
	  $(TOOLS_FREEZE_BAD)/synth/scrx_band $(TOOLS_RELEASE) $(TOOLS_ROOT)/constraints/scrx_band.sdc \
	  $(call tools_sources,scrx_band) >$(TOOLS_FREEZE_BAD)/synth/scrx_band/synth.log 2>&1
	@echo "equivalence-freeze-bad: the proof must fail on the band with its captured branches reversed"
	$(call tools_freeze,scrx_band,$(TOOLS_FREEZE_BAD)/synth/scrx_band,reversed_capture) >$(TOOLS_FREEZE_BAD)/equivalence.log 2>&1; \
	  status=$$?; tail -2 $(TOOLS_FREEZE_BAD)/equivalence.log; test $$status -eq 1
