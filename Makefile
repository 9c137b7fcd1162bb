# hanko-scrx

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
MUTANT_CORES ?= 8
# A whole run of the band peaks near the machine's memory with more than three;
# the top's ran on eight in run r3, most of it in DRC, whose windows run side by side
WHOLE_CORES ?= 3
TOP_WHOLE_CORES ?= 8
# The own checks that read sign-off's whole runs read them here
WHOLE_OUT ?= build/signoff
# Sign-off's whole runs under the release bars, one folder a level
RELEASE_OUT = build/signoff/release
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include tools/tools.mk
include tools/flow.mk
include tools/handoff.mk

.PHONY: all ci release vectors unit bench signoff-function signoff-mutants early-synth early-synth-band early-synth-top early-placed \
        early-placed-band early-placed-top signoff-layout-band signoff-layout-band-drawn signoff-layout-band-constraints \
        signoff-layout-band-slack signoff-layout-top \
        check-withdrawn check-withdrawn-layout check-floorplan signoff-layout check-targets check-reset \
        check-scan check-scan-top check-bumps check-ir-spread check-flat-timing check-handoff flow pictures signoff signoff-release clean

all: flow

ci:
	$(PYTHON) scripts/ci.py

# SRAM release without the withdrawn shape
release: build/release/withdrawn.txt

build/release/withdrawn.txt: scripts/derive_release.py scripts/check_withdrawn.py
	$(PYTHON) scripts/derive_release.py --out build/release/asap7 --record $@

# Bench vectors from the reference model
vectors:
	$(PYTHON) tests/bench/run_bench.py --vectors-only

# Unit tests of the filter bank, lane, band and top against the model
unit:
	$(PYTHON) tests/unit/pfb/run.py
	$(PYTHON) tests/unit/lane/run_lane_test.py
	$(PYTHON) tests/unit/band/run.py --self-test
	$(PYTHON) tests/unit/top/run_top_unit.py

# Both benches in the simulator, as sign-off builds them
bench:
	$(PYTHON) tests/bench/run_bench.py

# Sign-off's function checks and coverage at both levels
signoff-function: vectors
	$(SIGNOFF) run signoff/scrx_band.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/function/scrx_band
	$(SIGNOFF) run signoff/scrx_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/function/scrx_top

# Sign-off's mutants at both levels
signoff-mutants: vectors
	$(SIGNOFF) run signoff/scrx_band.toml --only mutants -j $(MUTANT_CORES) --out build/signoff/mutants/scrx_band
	$(SIGNOFF) run signoff/scrx_top.toml --only mutants -j $(MUTANT_CORES) --out build/signoff/mutants/scrx_top

# Early sign-off: constraints on the synthesized and the placed levels
early-synth: early-synth-band early-synth-top
early-synth-band: synth
	$(SIGNOFF) run signoff/scrx_band.toml --early build/synth/scrx_band/synth.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/early_synth/scrx_band
early-synth-top: synth
	$(SIGNOFF) run signoff/scrx_top.toml --early build/synth/scrx_top/synth.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/early_synth/scrx_top

early-placed: early-placed-band early-placed-top
early-placed-band:
	$(SIGNOFF) run signoff/scrx_band.toml --early $(BAND_RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/early_placed/scrx_band
early-placed-top:
	$(SIGNOFF) run signoff/scrx_top.toml --early $(TOP_RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/early_placed/scrx_top

# No withdrawn SRAM shape in the release, a netlist or a layout
check-withdrawn: release synth
	$(PYTHON) scripts/check_withdrawn.py build/release/asap7 build/synth/scrx_band/synth.v build/synth/scrx_top/synth.v
	@echo "check-withdrawn: the check must fail on a netlist that uses the shape"
	$(PYTHON) scripts/check_withdrawn.py tests/checks/withdrawn_instance.v; test $$? -eq 1

check-withdrawn-layout:
	$(PYTHON) scripts/check_withdrawn.py $(BAND_RESULTS)/6_final.def $(BAND_RESULTS)/6_final.gds \
	  $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(BAND_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

# Sign-off's layout and timing checks on each routed level; misses stand in signoff/pending
SIGNOFF_LAYOUT = placement,macros,grid,routing,constrained,sdc,exceptions,slack
signoff-layout: signoff-layout-band signoff-layout-top
# The band's subset in three runs that CI starts side by side, each in its own folder:
# the layout's own checks, the constraint checks, which take longest, and the slack
signoff-layout-band: signoff-layout-band-drawn signoff-layout-band-constraints signoff-layout-band-slack
signoff-layout-band-drawn:
	$(SIGNOFF) run signoff/scrx_band.toml --only placement,macros,grid,routing -j 2 --out build/signoff/layout/scrx_band_drawn
signoff-layout-band-constraints:
	$(SIGNOFF) run signoff/scrx_band.toml --only constrained,sdc,exceptions -j $(SIGNOFF_CORES) \
	  --out build/signoff/layout/scrx_band_constraints
signoff-layout-band-slack:
	$(SIGNOFF) run signoff/scrx_band.toml --only slack -j $(SIGNOFF_CORES) --out build/signoff/layout/scrx_band_slack
signoff-layout-top:
	$(SIGNOFF) run signoff/scrx_top.toml --only $(SIGNOFF_LAYOUT) -j $(SIGNOFF_CORES) --out build/signoff/layout/scrx_top

# The project's own checks
check-targets:
	$(PYTHON) scripts/check_targets.py --stage 6_final

# Supply bumps in the top's configuration against its routed mesh
check-bumps:
	$(PYTHON) scripts/bump_sources.py --def $(TOP_RESULTS)/6_final.def
	@echo "check-bumps: the check must fail on a mesh that misses the bumps"
	$(PYTHON) scripts/bump_sources.py --def tests/checks/sparse_mesh_top.def; test $$? -eq 1

# The top's drop split by load: sign-off's drop of the same top with its own load
# alone, plus the bands' load from the band's whole run spread over their pins, as
# a cross-check of sign-off's drop check of the top, which loads both
IR_OWN = build/signoff/ir_own/scrx_top
IR_SPREAD = $(PYTHON) scripts/ir_spread.py --def $(TOP_RESULTS)/6_final.def --band-lef build/views/scrx_band/scrx_band.lef \
  --band-report $(WHOLE_OUT)/scrx_band/report.json --own-report $(IR_OWN)/report.json
check-ir-spread:
	$(SIGNOFF) run signoff/scrx_top_own_load.toml --only ir -j $(SIGNOFF_CORES) --out $(IR_OWN)
	$(IR_SPREAD) --config signoff/scrx_top.toml
	@echo "check-ir-spread: the check must fail when one bump feeds each supply"
	$(IR_SPREAD) --config tests/checks/corner_bumps_top.toml; test $$? -eq 1
	@echo "check-ir-spread: the check must fail on a band report whose power check failed"
	$(IR_SPREAD) --config signoff/scrx_top.toml --band-report tests/checks/band_report_power_fail.json; test $$? -eq 1

# Flat timing of the die from both levels' whole sign-off runs
FLAT_WHOLE = --band $(WHOLE_OUT)/scrx_band --top $(WHOLE_OUT)/scrx_top
check-flat-timing:
	$(FLAT_TIMING) $(FLAT_WHOLE)
	@echo "check-flat-timing: the check must fail on constraints that the die can't meet"
	$(FLAT_TIMING) $(FLAT_WHOLE) --sdc tests/checks/flat_timing_bad.sdc --modes func --corners SS --out build/flat/bad; \
	  test $$? -ne 0 && grep -q '^FAIL  func SS: setup_wns_ps -' build/flat/bad/summary.txt
	@echo "check-flat-timing: the check must fail on port registers far from their mean clock arrival"
	$(FLAT_TIMING) $(FLAT_WHOLE) --sdc tests/checks/port_skew_bad.sdc --modes func --corners SS --out build/flat/bad_skew; \
	  test $$? -ne 0 && grep -q '^FAIL  func SS: port registers within' build/flat/bad_skew/summary.txt

check-reset:
	$(PYTHON) scripts/reset_fourstate.py --level scrx_band
	$(PYTHON) scripts/reset_fourstate.py --level scrx_top

check-scan:
	$(PYTHON) scripts/scan_flush.py --level scrx_band --stage 6_final
	$(PYTHON) scripts/scan_flush.py --level scrx_top --stage 6_final

check-scan-top:
	$(PYTHON) scripts/scan_flush.py --level scrx_top --stage 6_final --band-stub

# Hand-off views against each other and the layout, from make handoff
check-handoff:
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF)
	@echo "check-handoff: the check must fail on a hand-off that lacks a pin, a listed view, a shift view and the scan arcs of another"
	rm -rf $(HANDOFF)_bad
	cp -al $(HANDOFF) $(HANDOFF)_bad
	sed -i '/^  PIN rst_n$$/,/^  END rst_n$$/d' $(HANDOFF)_bad/scrx_top/scrx_top.lef
	sed -i '/scrx_band_TT.lib/d' $(HANDOFF)_bad/manifest.tsv
	sed -i '/^    pin("scan_/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' $(HANDOFF)_bad/scrx_top/scrx_top_shift_SS.lib
	rm $(HANDOFF)_bad/scrx_band/scrx_band_shift_FF.lib
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF)_bad >$(HANDOFF)_bad.log; test $$? -eq 1
	grep '^FAIL' $(HANDOFF)_bad.log
	grep -q '^FAIL  scrx_top lef pins match' $(HANDOFF)_bad.log && grep -q '^FAIL  manifest lists every view' $(HANDOFF)_bad.log
	grep -q '^FAIL  scrx_top shift SS liberty scan arcs' $(HANDOFF)_bad.log && \
	  grep -q '^FAIL  scrx_band shift FF liberty present' $(HANDOFF)_bad.log
	rm -rf $(HANDOFF)_bad

# Layout of both levels through detailed routing, with the band's views between them
flow: release synth
	$(MAKE) --no-print-directory flow-top-final

check-floorplan: flow-check
	@echo "check-floorplan: the check must fail on a band that breaks the rules"
	$(PYTHON) scripts/check_floorplan.py --level band --def tests/checks/bad_band.def --lef $(VIEW_LEFS) \
	  --config tests/checks/bad_band.mk --floorplan tests/checks/bad_band.mk; test $$? -eq 1

pictures: flow-pictures

# Whole sign-off of both levels from a clean build, band first, then the project's own
# checks. The recursive call stands on a line of its own, so that a dry run stays dry.
OWN_CHECKS = check-withdrawn check-withdrawn-layout check-targets check-bumps check-reset check-scan \
  check-ir-spread check-flat-timing
signoff: release vectors flow
	mkdir -p build/signoff
	rm -f build/signoff/whole.failed
	$(SIGNOFF) run signoff/scrx_band.toml -j $(WHOLE_CORES) --record || touch build/signoff/whole.failed
	$(SIGNOFF) run signoff/scrx_top.toml -j $(TOP_WHOLE_CORES) --record || touch build/signoff/whole.failed
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	test ! -e build/signoff/whole.failed

# Release: sign-off's whole runs under the release bars, band first, each in a folder of
# its own beside those of make signoff, then the own checks on these runs. An open item
# fails here.
signoff-release: release vectors flow
	mkdir -p $(RELEASE_OUT)
	rm -f $(RELEASE_OUT)/whole.failed
	$(SIGNOFF) run signoff/scrx_band.toml --release -j $(WHOLE_CORES) --out $(RELEASE_OUT)/scrx_band \
	  || touch $(RELEASE_OUT)/whole.failed
	$(SIGNOFF) run signoff/scrx_top.toml --release -j $(TOP_WHOLE_CORES) --out $(RELEASE_OUT)/scrx_top \
	  || touch $(RELEASE_OUT)/whole.failed
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) WHOLE_OUT=$(RELEASE_OUT)
	test ! -e $(RELEASE_OUT)/whole.failed

clean:
	rm -rf build/ci build/signoff build/synth build/flow build/release tb/vectors
