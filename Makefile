FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/demod.toml

# layouts
# The base outline is built from the RTL. The reduced outline places and routes the base outline's netlist again,
# with the base outline's scan chains, in a die that is DIE_STRIP um narrower (Floorplan, East strip).
VARIANT ?= base
BUILD = build/flow
RESULTS_HOME = $(BUILD)/results/ihp-sg13g2/demod
RESULTS = $(RESULTS_HOME)/$(VARIANT)
BASE_RESULTS = $(RESULTS_HOME)/base
STAMPS = $(BUILD)/stamps/$(VARIANT)
BASE_STAMPS = $(BUILD)/stamps/base
PLACED = $(RESULTS)/3_place.odb
# Global placement keeps the column between the notch and the south stack at 40 % density (flow/column_density.tcl)
# in both outlines. Without it the base outline of release-11 overflowed global routing there, as the reduced
# outline had in reduced-3.
PLACE_SETTINGS = DEMOD_COLUMN_DENSITY=40 PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/column_density.tcl
ifeq ($(VARIANT),reduced)
DIE_STRIP = 102.72
VARIANT_SETTINGS = DIE_STRIP=$(DIE_STRIP) DEMOD_SCAN_ORDER=$(abspath $(BASE_RESULTS)/scan_chains.txt) $(PLACE_SETTINGS)
else ifeq ($(VARIANT),base)
VARIANT_SETTINGS = $(PLACE_SETTINGS)
else
$(error VARIANT is base or reduced)
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(abspath $(DESIGN_JSON)) $(if $(DIE_HEIGHT),DIE_HEIGHT=$(DIE_HEIGHT)) $(VARIANT_SETTINGS)

RTL = $(addprefix $(dir $(DESIGN_JSON)),$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL) $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(addprefix flow/,outline.tcl floorplan.tcl macros.tcl scan.tcl held_cells.tcl io.tcl tracks.tcl fastroute.tcl pdn.tcl check_grid.tcl)
PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/check_place.tcl flow/check_grid.tcl
CTS_INPUTS = flow/cts_sram.tcl flow/cts.tcl scripts/clock_report.tcl $(wildcard constraints/*.sdc)
ROUTE_INPUTS = flow/global_route.tcl flow/antenna.tcl
ECO_INPUTS = flow/eco.tcl flow/wire_rc.tcl
RESIZE_INPUTS = flow/eco_resize.tcl
CLOSE_INPUTS = flow/eco_close.tcl
PLACE_INPUTS += flow/column_density.tcl
FINISH_INPUTS = flow/final_report.tcl
FINAL = $(RESULTS)/6_final.odb

.PHONY: synth floorplan place cts route eco resize close gds ci-flow check-floorplan test-check-floorplan early image clock-report hold-census route-image clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
resize: $(STAMPS)/resize.done
close: $(STAMPS)/close.done
gds: $(STAMPS)/gds.done

# content stamps
# A stamp holds a hash of its stage's inputs and of the stage before it, and is rewritten only when that hash
# changes, so a stage reruns when the content of its inputs changes and never for a date alone. Each stage
# takes its own section of the flow settings, from its heading to the next one. Paths in a stamp are relative to the
# checkout, so that a checkout at another path builds to the same stamps.
$(STAMPS)/synth.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); sed '/^# floorplan$$/,$$d' flow/config.mk; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	@{ cat $<; echo "DIE_HEIGHT=$(DIE_HEIGHT) DIE_STRIP=$(DIE_STRIP)"; sed -n '/^# floorplan$$/,/^# placement$$/p' flow/config.mk; sha256sum $(FLOORPLAN_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	@{ cat $<; $(if $(PLACE_SETTINGS),echo "$(subst $(CURDIR)/,,$(PLACE_SETTINGS))";) sed -n '/^# placement$$/,/^# clock tree$$/p' flow/config.mk; sha256sum $(PLACE_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	@{ cat $<; sed -n '/^# clock tree$$/,/^# routing$$/p' flow/config.mk; sha256sum $(CTS_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	@{ cat $<; sed -n '/^# routing$$/,/^# finishing$$/p' flow/config.mk; sha256sum $(ROUTE_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	@{ cat $<; sha256sum $(ECO_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/resize.sum: $(STAMPS)/eco.sum FORCE
	@{ cat $<; echo "RESIZE_ROUNDS=$(RESIZE_ROUNDS)"; sha256sum $(RESIZE_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/close.sum: $(STAMPS)/resize.sum FORCE
	@{ cat $<; sha256sum $(CLOSE_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/gds.sum: $(STAMPS)/close.sum FORCE
	@{ cat $<; sed -n '/^# finishing$$/,$$p' flow/config.mk; sha256sum $(FINISH_INPUTS); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
ifeq ($(VARIANT),base)
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	rm -f $(STAMPS)/floorplan.done $(STAMPS)/place.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
else
# the base outline's netlist
$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(BASE_STAMPS)/synth.done
	rm -f $(STAMPS)/floorplan.done $(STAMPS)/place.done
	mkdir -p $(RESULTS)
	cp $(addprefix $(BASE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 1_synth.odb) $(RESULTS)/
	touch $@

# The chains follow the base outline's order, so its placement comes first.
$(STAMPS)/place.done: $(BASE_STAMPS)/place.done

$(BASE_STAMPS)/synth.done $(BASE_STAMPS)/place.done: FORCE
	$(MAKE) --no-print-directory VARIANT=base $(basename $(notdir $@))
endif

# The floorplan hook places every macro, so the stock macro placer is left out.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	rm -f $(STAMPS)/place.done
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	rm -f $(STAMPS)/cts.done $(STAMPS)/route.done $(STAMPS)/gds.done
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	rm -f $(STAMPS)/route.done $(STAMPS)/gds.done
	$(ORFS) do-cts
	touch $@

# Global routing stops on overflow, so a congested placement ends the stage there.
$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	rm -f $(STAMPS)/eco.done $(STAMPS)/gds.done
	$(ORFS) do-route
	touch $@

# timing and electrical repair on the routed database
$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/route.done
	rm -f $(STAMPS)/resize.done $(STAMPS)/gds.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	mv $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_eco.odb
	mv $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_eco.sdc
	touch $@

# repeater removal and upsizing on the paths that the ECO left failing, written as the filled database of the
# finishing stage; each round starts from the last one kept, and a round that is discarded or finds setup met ends
# the stage
RESIZE_ROUNDS = 3
LOGS = $(BUILD)/logs/ihp-sg13g2/demod/$(VARIANT)
$(STAMPS)/resize.done: $(STAMPS)/resize.sum $(STAMPS)/eco.done
	rm -f $(STAMPS)/close.done $(STAMPS)/gds.done
	from=6_1_eco; spef=6_eco_after; \
	for round in $$(seq $(RESIZE_ROUNDS)); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_resize.tcl RUN_LOG_NAME_STEM=6_eco_resize_$$round \
	    DEMOD_RESIZE_FROM=$$from DEMOD_RESIZE_SPEF=$$spef DEMOD_RESIZE_ROUND=$$round || exit 1; \
	  grep -q 'ECO resize: the round is kept' $(LOGS)/6_eco_resize_$$round.log || break; \
	  cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_resize_$$round.odb; \
	  from=6_1_resize_$$round; spef=6_eco_resize_$$round; \
	done
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_resized.odb
	touch $@

# the last hold, clock edge and slew misses of the final extraction, mended on the resized database, the extraction
# in a session of its own
$(STAMPS)/close.done: $(STAMPS)/close.sum $(STAMPS)/resize.done
	rm -f $(STAMPS)/gds.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=6_eco_close_extract DEMOD_CLOSE_STEP=extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=6_eco_close DEMOD_CLOSE_STEP=repair
	touch $@

# final report on the repaired database, then the GDS with the SRAM layouts merged
$(STAMPS)/gds.done: $(STAMPS)/gds.sum $(STAMPS)/close.done
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# checks
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
BAD_LOG = $(BUILD)/floorplan_bad.log

check-floorplan: place
	DEMOD_ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# The spoiled case must fail, and for each of its four faults.
test-check-floorplan: place
	if DEMOD_ODB=$(PLACED) DEMOD_CASE=tests/cases/floorplan_bad/spoil.tcl $(OPENROAD) scripts/check_floorplan.tcl >$(BAD_LOG) 2>&1; then \
	  echo "floorplan check passed a spoiled database"; exit 1; fi
	grep -q 'FAIL .*u_snap_1.* is R0, planned MX' $(BAD_LOG)
	grep -q 'FAIL port soft_valid .* on edge north, planned east' $(BAD_LOG)
	grep -q 'FAIL 1 instances lie in the notch' $(BAD_LOG)
	grep -q 'FAIL channel under .*u_align_cp_main.* covered' $(BAD_LOG)
	@echo "floorplan check failed the spoiled database as expected"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

ci-flow: place check-floorplan test-check-floorplan early

image: place
	DEMOD_ODB=$(PLACED) DEMOD_DEF=$(BUILD)/3_place.def $(OPENROAD) scripts/floorplan_image.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/floorplan_image.py $(BUILD)/3_place.def $(BUILD)/floorplan.png

clock-report: cts
	DEMOD_ODB=$(RESULTS)/4_cts.odb $(OPENROAD) scripts/clock_report.tcl | tee $(BUILD)/clock_report.txt

# delay cells of the hold repair by path, with the hold slack of their loads without them
HOLD_ODB ?= $(FINAL)
hold-census:
	DEMOD_ODB=$(HOLD_ODB) openroad -no_init -threads 1 -exit scripts/hold_census.tcl >$(BUILD)/hold_census_$(VARIANT).txt; \
	  status=$$?; cat $(BUILD)/hold_census_$(VARIANT).txt; exit $$status

route-image: gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/floorplan_image.py $(RESULTS)/6_final.def $(BUILD)/route.png

clean-flow:
	rm -rf $(BUILD)

# verification
CASES_CHECK = build/cases_check

.PHONY: cases check-cases bench function ci slack

cases:
	python3 model/generate.py

# the committed cases must be what the model writes now
check-cases:
	rm -rf $(CASES_CHECK)
	python3 model/generate.py --out $(CASES_CHECK)
	diff -r -x '*_bad' tests/cases $(CASES_CHECK)
	@echo "committed cases equal the model's output"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# The function checks run beside the flow, and their log is shown when both have ended.
FUNCTION_LOG = build/function.log
ci: check-cases check-taps test-check-sram-model
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory function >$(FUNCTION_LOG) 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$function_pid || status=1; \
	cat $(FUNCTION_LOG); \
	exit $$status

# worst slack by register group of the placed design
slack: place
	DEMOD_ODB=$(PLACED) $(OPENROAD) scripts/slack_by_group.tcl | tee $(BUILD)/slack_by_group.txt

# own checks
XPROP_BUILD = build/xprop/$(VARIANT)
SCAN_BUILD = build/scan/$(VARIANT)
SCAN_ODB ?= $(PLACED)
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

.PHONY: check-xprop test-check-xprop check-scan test-check-scan

check-xprop:
	scripts/check_xprop.sh $(XPROP_BUILD)/rtl

# a copy of the RTL whose output queue count has no reset must fail on cfg_out_valid
test-check-xprop:
	mkdir -p $(XPROP_BUILD)
	if scripts/check_xprop.sh $(XPROP_BUILD)/bad tests/cases/xprop_bad/reset_removed.patch >$(XPROP_BUILD)/bad.log 2>&1; then \
	  echo "xprop check passed a register without reset"; exit 1; fi
	grep 'XPROP FAIL .* after reset:.* cfg_out_valid' $(XPROP_BUILD)/bad.log
	@echo "xprop check failed the register without reset as expected"

check-scan:
	scripts/check_scan.sh $(SCAN_ODB) $(SCAN_CHAINS) $(SCAN_BUILD)/stitched

# chains 1 and 2 with two scan inputs swapped cross over, so neither reaches its own output
test-check-scan:
	mkdir -p $(SCAN_BUILD)
	if scripts/check_scan.sh $(SCAN_ODB) $(SCAN_CHAINS) $(SCAN_BUILD)/bad tests/cases/scan_bad/swap.tcl >$(SCAN_BUILD)/bad.log 2>&1; then \
	  echo "scan check passed a swapped chain"; exit 1; fi
	grep 'SCAN FAIL 2 of 8 chains, chain 1 delivers no pattern' $(SCAN_BUILD)/bad.log
	@echo "scan check failed the swapped chains as expected"

# The taps and fade cases are generated, built and run again at TAPS 4, 8 and 12.
TAPS_BUILD = build/taps
TAPS_SPOIL = s/SNAP_ENTRIES = .*;/SNAP_ENTRIES = 8;/

.PHONY: check-taps test-check-taps

check-taps:
	scripts/check_taps.sh $(TAPS_BUILD)

# a copy whose snapshot ring holds 8 entries at 4 taps must fail on the fade case's SNAPSHOT reads
test-check-taps:
	mkdir -p $(TAPS_BUILD)
	if TAPS_VALUES=4 scripts/check_taps.sh $(TAPS_BUILD)/bad '$(TAPS_SPOIL)' >$(TAPS_BUILD)/bad.log 2>&1; then \
	  echo "taps check passed a snapshot ring of 8 entries"; exit 1; fi
	grep 'TAPS FAIL 4 fade: MISMATCH .* response word' $(TAPS_BUILD)/bad.log
	@echo "taps check failed the short snapshot ring as expected"

# The bench cases run on a copy of the RTL with the two-port SRAM model, which stops at a read and a write of one
# word less than 1.0 ns apart.
SRAM_BUILD = build/sram_model

.PHONY: check-sram-model test-check-sram-model

check-sram-model:
	scripts/check_sram_model.sh $(SRAM_BUILD)/rtl

# a copy whose co-polar write side ignores the free-word test must stop on a collision in the pause case, where a
# sample waits one cycle after a join at 259
test-check-sram-model:
	mkdir -p $(SRAM_BUILD)
	if SRAM_CASES=pause scripts/check_sram_model.sh $(SRAM_BUILD)/bad tests/cases/sram_model_bad/word_free.patch \
	  >$(SRAM_BUILD)/bad.log 2>&1; then \
	  echo "SRAM model passed a write to a word that is read at the same edge"; exit 1; fi
	grep 'SRAM FAIL pause: BENCH FAIL .*u_align_cp_.*u_macro: word [0-9]* written at .* and read at' $(SRAM_BUILD)/bad.log
	@echo "SRAM model stopped the collision as expected"

# Every signal net's pins must be joined by its own wire shapes on the final database, a geometric open check that
# does not depend on the extraction.
JOINS_BAD = $(BUILD)/joins_bad.log
.PHONY: check-joins test-check-joins
check-joins:
	DEMOD_ODB=$(FINAL) DEMOD_NETS='*' openroad -no_init -threads 1 -python -exit scripts/check_net_joins.py

# the SRAM tie nets with the first shape of each wire removed must fail
test-check-joins:
	if DEMOD_ODB=$(FINAL) DEMOD_NETS='sram_tie_net_*' DEMOD_DROP_SEGMENT=0 \
	  openroad -no_init -threads 1 -python -exit scripts/check_net_joins.py >$(JOINS_BAD) 2>&1; then \
	  echo "net join check passed wires with a shape removed"; exit 1; fi
	grep -m 3 'JOINS FAIL sram_tie_net_.* pieces' $(JOINS_BAD)
	@echo "net join check failed the cut wires as expected"

# pin placement
PIN_STAGE ?= 6_final
PIN_BAD = $(BUILD)/pins_bad

.PHONY: pins compare-pins test-compare-pins

pins:
	DEMOD_ODB=$(RESULTS)/$(PIN_STAGE).odb DEMOD_PINS=$(RESULTS)/$(PIN_STAGE)_pins.csv $(OPENROAD) scripts/pin_table.tcl

# Every pin off the east edge keeps its place in the reduced outline, and the east pins keep their y and order.
compare-pins:
	$(MAKE) --no-print-directory pins VARIANT=base
	$(MAKE) --no-print-directory pins VARIANT=reduced
	$(PYTHON_EXE) scripts/compare_pins.py $(BASE_RESULTS)/$(PIN_STAGE)_pins.csv $(RESULTS_HOME)/reduced/$(PIN_STAGE)_pins.csv

# one north pin moved by a track must fail
test-compare-pins:
	mkdir -p $(PIN_BAD)
	awk -F, 'BEGIN {OFS = ","} $$2 == "north" && !moved {$$4 = sprintf("%.3f", $$4 + 0.48); moved = 1} {print}' \
	  $(RESULTS_HOME)/reduced/$(PIN_STAGE)_pins.csv >$(PIN_BAD)/reduced.csv
	if $(PYTHON_EXE) scripts/compare_pins.py $(BASE_RESULTS)/$(PIN_STAGE)_pins.csv $(PIN_BAD)/reduced.csv >$(PIN_BAD)/bad.log; then \
	  echo "pin comparison passed a moved pin"; exit 1; fi
	grep 'PIN FAIL .* moved from' $(PIN_BAD)/bad.log
	@echo "pin comparison failed the moved pin as expected"

# supply feed points of the static drop analysis, generated for the sign-off configuration
.PHONY: power-sources
power-sources: floorplan
	{ echo "# generated by scripts/power_sources.tcl (make power-sources VARIANT=$(VARIANT)) from the $(VARIANT) floorplan"; \
	  DEMOD_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl | sed -n '/^\[power\]/,$$p'; } >signoff/power_$(VARIANT).toml

# full sign-off
# A level is rebuilt to GDS where its inputs changed, then every check of the sign-off command and the project's
# own checks run on its final database. Every step runs even when an earlier one fails, and the target fails if any
# of them did. SIGNOFF_FLAGS=--record renews the layout's row of runs/signoff.csv. Without VARIANT on the command
# line, both layouts are signed off, the reduced one against the base layout's final database, and then their pin
# tables are compared.
.PHONY: signoff signoff-level
ifeq ($(origin VARIANT),file)
# The reduced outline follows the base outline's netlist and scan order, so it starts once the base outline is placed,
# and the two are then built side by side, NUM_CORES threads each. The reduced outline's sign-off compares it with
# the base outline's final database, so both sign-offs start once both layouts are finished. The reduced outline's
# log is shown when both have ended.
SIGNOFF_REDUCED_LOG = build/signoff_reduced.log
signoff:
	$(MAKE) --no-print-directory place VARIANT=base
	status=0; \
	$(MAKE) --no-print-directory gds VARIANT=reduced >$(SIGNOFF_REDUCED_LOG) 2>&1 & reduced_pid=$$!; \
	$(MAKE) --no-print-directory gds VARIANT=base || status=1; \
	wait $$reduced_pid || status=1; \
	$(MAKE) --no-print-directory signoff-level VARIANT=reduced >>$(SIGNOFF_REDUCED_LOG) 2>&1 & reduced_pid=$$!; \
	$(MAKE) --no-print-directory signoff-level VARIANT=base || status=1; \
	wait $$reduced_pid || status=1; \
	cat $(SIGNOFF_REDUCED_LOG); \
	$(MAKE) --no-print-directory compare-pins || status=1; \
	$(MAKE) --no-print-directory test-compare-pins || status=1; \
	exit $$status
else
signoff: signoff-level
endif

# release
# The sign-off command compares a release with runs/signoff.csv and refuses to record in the same run, so the
# record comes first, from the checks that give its figures, and then the release bars run in full on each layout.
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions
.PHONY: release release-level
ifeq ($(origin VARIANT),file)
release:
	status=0; \
	$(MAKE) --no-print-directory release-level VARIANT=base || status=1; \
	$(MAKE) --no-print-directory release-level VARIANT=reduced || status=1; \
	exit $$status
else
release: release-level
endif

release-level: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --only $(RECORD_CHECKS) --record --out build/signoff_$(VARIANT)_record || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --release --out build/signoff_$(VARIANT) || status=1; \
	exit $$status

signoff-level: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --out build/signoff_$(VARIANT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(FINAL) || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-joins || status=1; \
	DEMOD_ODB=$(FINAL) $(OPENROAD) scripts/clock_report.tcl >$(RESULTS)/clock_report_final.txt 2>&1 || status=1; \
	exit $$status

# hand-off views
# Every view is written from the layout's final database and read back by OpenROAD and KLayout. The timing models
# are written one corner to a session, because with both corners loaded the fast model takes the slow corner's
# clock-to-output delays. A bare make views builds both layouts.
VIEWS = build/views/$(VARIANT)
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_OPENROAD = DEMOD_ODB=$(FINAL) DEMOD_VIEWS=$(VIEWS) openroad -no_init -threads 1 -exit
VIEW_WORK = $(VIEWS)/work

.PHONY: views views-readback views-test-readback
ifeq ($(origin VARIANT),file)
views:
	$(MAKE) --no-print-directory views VARIANT=base
	$(MAKE) --no-print-directory views VARIANT=reduced
else
views: gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_WORK)
	cp $(RESULTS)/6_final.gds $(VIEWS)/demod.gds
	$(VIEW_OPENROAD) -log $(VIEW_WORK)/abstract.log scripts/views_abstract.tcl
	DEMOD_PINS=$(VIEWS)/demod_pins.csv $(VIEW_OPENROAD) -log $(VIEW_WORK)/pins.log scripts/pin_table.tcl
	$(VIEW_OPENROAD) -log $(VIEW_WORK)/extract.log scripts/views_extract.tcl
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  DEMOD_MODE=$$mode DEMOD_CORNER=$$corner $(VIEW_OPENROAD) -log $(VIEW_WORK)/budgets_$${mode}_$$corner.log \
	    scripts/views_budgets.tcl || exit 1; \
	done; tclsh scripts/views_sdc.tcl $(VIEWS) $$mode $(VARIANT) || exit 1; done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  DEMOD_MODE=$$mode DEMOD_CORNER=$$corner $(VIEW_OPENROAD) -log $(VIEW_WORK)/model_$${mode}_$$corner.log \
	    scripts/views_model.tcl || exit 1; \
	done; done
	$(MAKE) --no-print-directory views-readback
endif

# The flat side reads the netlist without supply pins at slow and the one with them at fast.
views-readback:
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  netlist=$$([ $$corner = slow ] && echo demod.v || echo demod_pg.v); \
	  DEMOD_SIDE=flat DEMOD_NETLIST=$$netlist DEMOD_MODE=$$mode DEMOD_CORNER=$$corner $(VIEW_OPENROAD) \
	    -log $(VIEW_WORK)/readback_flat_$${mode}_$$corner.log scripts/views_readback.tcl || exit 1; \
	  DEMOD_SIDE=model DEMOD_PINS=$(VIEWS)/demod_pins.csv DEMOD_MODE=$$mode DEMOD_CORNER=$$corner $(VIEW_OPENROAD) \
	    -log $(VIEW_WORK)/readback_model_$${mode}_$$corner.log scripts/views_readback.tcl || exit 1; \
	done; done
	$(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/demod.gds $(VIEWS)/demod.lef

# a pin table with one north pin moved by a track must fail against the abstract
VIEW_BAD = $(VIEWS)_bad
views-test-readback:
	mkdir -p $(VIEW_BAD)
	awk -F, 'BEGIN {OFS = ","} $$2 == "north" && !moved {$$4 = sprintf("%.3f", $$4 + 0.48); moved = 1} {print}' \
	  $(VIEWS)/demod_pins.csv >$(VIEW_BAD)/pins.csv
	if DEMOD_SIDE=model DEMOD_PINS=$(VIEW_BAD)/pins.csv DEMOD_MODE=func DEMOD_CORNER=slow $(VIEW_OPENROAD) \
	  scripts/views_readback.tcl >$(VIEW_BAD)/readback.log 2>&1; then \
	  echo "view read-back passed a moved pin"; exit 1; fi
	grep 'PINS FAIL .* in the pin table' $(VIEW_BAD)/readback.log
	@echo "view read-back failed the moved pin as expected"
