# Physical-design flow of the three levels, one build folder per level and variant

# Threads of each flow run. The router's result depends on it, so it stays
# pinned: the partitions are built at 6, side by side, and the top at 10,
# which leaves room for a partition's sign-off run (make signoff) beside it
# on 15 cores. The sixth round routed the top at 8 in 1 h 44 min and 31 GB.
NUM_CORES ?= 6
NUM_CORES_csvp ?= 10
level_cores = $(or $(NUM_CORES_$(1)),$(NUM_CORES))
FLOW_VARIANT ?= base
PYTHON ?= python3
OPENROAD ?= openroad

PARTITIONS = csvp_bank csvp_tokenizer
LEVELS = $(PARTITIONS) csvp
BUILD_DIR := $(CURDIR)/build
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and the clock gates come from the RTL.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The platform sets its own tracks the same way. The top's leave every third
# M7 track to the chip.
orfs_args_csvp = MAKE_TRACKS=$(CURDIR)/flow/scripts/make_tracks_top.tcl

run_dir = $(BUILD_DIR)/$(1)/$(FLOW_VARIANT)
revision_suffix = $(if $(filter eco,$(FLOW_VARIANT)),_eco)
signoff_config = $(or $(wildcard signoff/$(1)$(revision_suffix).toml),signoff/$(1).toml)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(call level_cores,$(1)) \
	WORK_HOME=$(call run_dir,$(1)) \
	RESULTS_DIR=$(call run_dir,$(1))/results \
	LOG_DIR=$(call run_dir,$(1))/logs \
	REPORTS_DIR=$(call run_dir,$(1))/reports \
	OBJECTS_DIR=$(call run_dir,$(1))/objects \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(orfs_args_$(1))

.PHONY: help ci ci-flow floorplan-files abstracts check-floorplan-bad
help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL   LEVEL in $(LEVELS)"
	@echo "make check-floorplan-LEVEL [STAGE=3_place]         floorplan and scan targets"
	@echo "make check-floorplan-bad                            the check on a broken bank"
	@echo "make check-floorplan-bad-csvp [STAGE=3_place]      the top's check on a strap over a chip track"
	@echo "make image-LEVEL [STAGE=3_place]                   placement picture in reports/"
	@echo "make timing-modes-LEVEL [STAGE=3_place]            setup in each mode at the slow corner"
	@echo "make cts-LEVEL | grt-LEVEL | route-LEVEL | finish-LEVEL | eco-LEVEL | gds-LEVEL | views-LEVEL"
	@echo "make grt-views-LEVEL                               early views from global routing"
	@echo "make signoff-LEVEL                                  the whole sign-off run of a level"
	@echo "make signoff                                        every level to GDS, signed off and checked"
	@echo "make handoff                                        hand-off views of every level in build/handoff"
	@echo "make ci-flow                                        csvp_bank through global placement"

ci: ci-flow

# Floorplan numbers
FLOORPLAN_FILES = $(FLOORPLAN_DIR)/floorplan.json \
  $(foreach level,$(LEVELS),$(FLOORPLAN_DIR)/$(level).tcl $(FLOORPLAN_DIR)/$(level).mk)

floorplan-files: $(FLOORPLAN_FILES)

$(FLOORPLAN_FILES) &: flow/scripts/floorplan.py rtl/csvp_pkg.sv
	$(PYTHON) flow/scripts/floorplan.py --out $(FLOORPLAN_DIR)

# Clock-only constraints for a level whose own file is not written yet
$(BUILD_DIR)/%/clocks.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name core_clk -period 889 [get_ports core_clk]' \
	  'if {[llength [get_ports -quiet in_clk]]} {' \
	  '  create_clock -name in_clk -period 1000 [get_ports in_clk]' \
	  '  set_clock_groups -asynchronous -group core_clk -group in_clk' \
	  '}' > $@

level_inputs = floorplan-files $(if $(wildcard constraints/$(1).sdc),,$(BUILD_DIR)/$(1)/clocks.sdc)

# Stages
# ORFS declares no rule for the floorplan step's SDC, so a clean build makes
# the step's database first, which writes the SDC beside it.
first_floorplan = $(call orfs,$(1)) $(call run_dir,$(1))/results/2_1_floorplan.odb

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) global-place-$(1) check-floorplan-$(1)
synth-$(1): $(call level_inputs,$(1))
	$(call orfs,$(1)) synth
floorplan-$(1): $(call level_inputs,$(1))
	$(call first_floorplan,$(1))
	$(call orfs,$(1)) floorplan
global-place-$(1): $(call level_inputs,$(1))
	$(call first_floorplan,$(1))
	$(call orfs,$(1)) 3_3_place_gp
place-$(1): $(call level_inputs,$(1))
	$(call first_floorplan,$(1))
	$(call orfs,$(1)) place
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Back end. The placed database stands as it is (make -o), because the top
# reads views of it: a newer RTL or SDC must not rerun synthesis or placement
# from here. Within the back end a target restarts from the first stage whose
# own files or settings changed. grt-LEVEL stops after global routing, where
# a run is judged.
# KEEP names further stages to stand as they are, for example KEEP='4_1_cts
# 4_cts 5_1_grt' to route the top on a tree aimed at its partitions' early
# views after their routed views have replaced them.
placed = $(call run_dir,$(1))/results/3_place
orfs_backend = test -f $(call placed,$(1)).odb && $(call orfs,$(1)) \
	-o $(call placed,$(1)).odb -o $(call placed,$(1)).sdc \
	$(foreach stage,$(KEEP),-o $(call run_dir,$(1))/results/$(stage).odb -o $(call run_dir,$(1))/results/$(stage).sdc)

define backend_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) finish-$(1) eco-$(1) gds-$(1) views-$(1) grt-views-$(1) signoff-$(1)
cts-$(1):
	$(call orfs_backend,$(1)) cts
grt-$(1):
	$(call orfs_backend,$(1)) grt
route-$(1):
	$(call orfs_backend,$(1)) route
finish-$(1):
	$(call orfs_backend,$(1)) finish

# Repair of the last misses on the routed database (flow/scripts/eco.tcl),
# then the final report and the GDS again from its result
eco-$(1):
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(call orfs,$(1)) do-6_report do-gds

# The level's GDS merged again, with the partitions' current layouts at the
# top (views replaced after the top's final stage)
gds-$(1):
	test -f $(call run_dir,$(1))/results/6_final.odb
	$(call orfs,$(1)) do-gds

# Views of the routed level for the top and sign-off, in views/ beside
# results/, one session a corner. The set is written into views.new/ and
# moved into place whole, because the top picks the views up as soon as they
# appear. The router's last report must hold no violation.
views-$(1):
	test -f $(call run_dir,$(1))/results/6_final.odb -a -f $(call run_dir,$(1))/results/6_final.gds
	drc=`ls -t $(call run_dir,$(1))/reports/6_eco_drc.rpt $(call run_dir,$(1))/reports/5_route_drc.rpt 2>/dev/null | head -1`; \
	  test -n "$$$$drc" && ! grep -q violation "$$$$drc" || { echo "views: router violations in $$$$drc"; exit 1; }
	rm -rf $(call run_dir,$(1))/views.new
	for corner in SS TT FF; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$$$corner \
	    CSVP_VIEW=1 CSVP_VIEW_CORNER=$$$$corner CSVP_VIEW_DIR=$(call run_dir,$(1))/views.new || exit 1; \
	done
	cp $(call run_dir,$(1))/results/6_final.gds $(call run_dir,$(1))/views.new/$(1).gds
	rm -rf $(call run_dir,$(1))/views
	mv $(call run_dir,$(1))/views.new $(call run_dir,$(1))/views

# Early views of the globally routed level, in the same place and under the
# same names (views/SOURCE says 5_1_grt), so that the top's tree can be
# aimed at the level's insertion while the level is routed in detail. The
# views-LEVEL target replaces them.
grt-views-$(1):
	test -f $(call run_dir,$(1))/results/5_1_grt.odb
	rm -rf $(call run_dir,$(1))/views.new
	for corner in SS TT FF; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=5_views_$$$$corner \
	    CSVP_VIEW=1 CSVP_VIEW_SOURCE=5_1_grt CSVP_VIEW_CORNER=$$$$corner CSVP_VIEW_DIR=$(call run_dir,$(1))/views.new || exit 1; \
	done
	rm -rf $(call run_dir,$(1))/views
	mv $(call run_dir,$(1))/views.new $(call run_dir,$(1))/views

# The whole sign-off run on the level's final files (SIGNOFF_ARGS=--record
# renews runs/signoff.csv once a level's run is clean). The ECO revision has
# its own configuration where a level differs from the base.
signoff-$(1):
	$$(SIGNOFF) run $$(call signoff_config,$(1)) -D variant=$(FLOW_VARIANT) -j $$(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/$(1)-$(FLOW_VARIANT) $$(SIGNOFF_ARGS)
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# The top reads each partition as a hardened block, from views of its
# placed database. Each view is written in a session with its corner alone,
# because with both loaded the fast view gets the slow clock-to-output. A
# placed block has no clock tree yet, so its views get an ideal clock.
# Once a partition has views of its own (views/), the top reads those, and
# the partition's placement is left alone.
define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1):
	@if [ -f $(call run_dir,$(1))/views/$(1)_SS.lib ]; then \
	  echo "abstract: $(1) has views of its own"; exit 0; fi; \
	$(MAKE) place-$(1) || exit 1; \
	if [ ! -f $(call run_dir,$(1))/results/$(1)_fast.lib ] || \
	    [ $(call run_dir,$(1))/results/3_place.odb -nt $(call run_dir,$(1))/results/$(1)_fast.lib ]; then \
	  for corner in slow fast; do \
	    $(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$$$corner CSVP_VIEW=1 && \
	    $(PYTHON) flow/scripts/ideal_clock_view.py $(call run_dir,$(1))/results/$(1)_$$$$corner.lib || exit 1; \
	  done; \
	fi
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

abstracts: $(foreach level,$(PARTITIONS),abstract-$(level))
synth-csvp floorplan-csvp global-place-csvp place-csvp: abstracts

# Floorplan and scan check
STAGE ?= 3_place
check_odb = $(call run_dir,$(1))/results/$(STAGE).odb
SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CORNERS ASAP7_USE_VT DONT_USE_CELLS

define check_rules
.PHONY: image-$(1) timing-modes-$(1)
image-$(1):
	$(OPENROAD) -exit -no_init -python flow/scripts/layout_boxes.py $(call check_odb,$(1)) \
	  $(call run_dir,$(1))/objects/$(STAGE)_boxes.json
	klayout -b -r flow/scripts/save_layout.py -rd boxes_file=$(call run_dir,$(1))/objects/$(STAGE)_boxes.json \
	  -rd png_file=$(call run_dir,$(1))/reports/$(STAGE).png

# Setup in each sign-off mode on a placed or routed database
timing-modes-$(1):
	for mode in func shift; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_timing.tcl CSVP_TIMING_STAGE=$(STAGE) \
	    CSVP_TIMING_MODE=$$$$mode RUN_LOG_NAME_STEM=$(STAGE)_$$$$mode || exit 1; \
	done

check-floorplan-$(1): floorplan-files
	$(call orfs,$(1)) $(foreach name,$(SETTINGS),print-$(name)) > $(call run_dir,$(1))/settings.txt
	$(OPENROAD) -exit -python scripts/check_floorplan.py --level $(1) \
	  --odb $(call check_odb,$(1)) --settings $(call run_dir,$(1))/settings.txt \
	  --floorplan $(FLOORPLAN_DIR) --revision $(if $(revision_suffix),eco,base)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# The check must fail on a bank whose floorplan and chains were broken on
# purpose, and the ECO revision's check on a base bank, whose keep-outs stand
BAD_DIR = $(BUILD_DIR)/csvp_bank/bad
check-floorplan-bad: floorplan-files
	mkdir -p $(BAD_DIR)
	rm -f $(BAD_DIR)/broken.odb $(BAD_DIR)/check.json
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  -python tests/cases/floorplan_bad/break.py \
	  $(call run_dir,csvp_bank)/results/3_3_place_gp.odb $(BAD_DIR)/broken.odb
	$(call orfs,csvp_bank) $(foreach name,$(SETTINGS),print-$(name)) > $(BAD_DIR)/settings.txt
	sed -i 's/^MAX_ROUTING_LAYER: .*/MAX_ROUTING_LAYER: M7/' $(BAD_DIR)/settings.txt
	! $(OPENROAD) -exit -python scripts/check_floorplan.py --level csvp_bank \
	  --odb $(BAD_DIR)/broken.odb --settings $(BAD_DIR)/settings.txt \
	  --synchronizers $(call run_dir,csvp_bank)/results/synchronizers.txt \
	  --floorplan $(FLOORPLAN_DIR) --json $(BAD_DIR)/check.json
	$(PYTHON) tests/cases/floorplan_bad/expect.py $(BAD_DIR)/check.json
	! $(OPENROAD) -exit -python scripts/check_floorplan.py --level csvp_bank --revision eco \
	  --odb $(call run_dir,csvp_bank)/results/3_3_place_gp.odb --settings $(BAD_DIR)/settings.txt \
	  --synchronizers $(call run_dir,csvp_bank)/results/synchronizers.txt \
	  --floorplan $(FLOORPLAN_DIR) --json $(BAD_DIR)/check_eco.json
	$(PYTHON) tests/cases/floorplan_bad/expect_eco.py $(BAD_DIR)/check_eco.json

# The top's check must fail on a VDD strap drawn on one of the chip's M7
# tracks, and on nothing else, on the same database that passes it
TOP_BAD_DIR = $(BUILD_DIR)/csvp/bad
.PHONY: check-floorplan-bad-csvp
check-floorplan-bad-csvp: floorplan-files
	mkdir -p $(TOP_BAD_DIR)
	rm -f $(TOP_BAD_DIR)/broken.odb $(TOP_BAD_DIR)/check.json
	$(OPENROAD) -exit -no_init -python tests/cases/floorplan_bad/break_top.py \
	  $(call check_odb,csvp) $(TOP_BAD_DIR)/broken.odb
	$(call orfs,csvp) $(foreach name,$(SETTINGS),print-$(name)) > $(TOP_BAD_DIR)/settings.txt
	! $(OPENROAD) -exit -python scripts/check_floorplan.py --level csvp \
	  --odb $(TOP_BAD_DIR)/broken.odb --settings $(TOP_BAD_DIR)/settings.txt \
	  --synchronizers $(call run_dir,csvp)/results/synchronizers.txt \
	  --floorplan $(FLOORPLAN_DIR) --revision $(if $(revision_suffix),eco,base) --json $(TOP_BAD_DIR)/check.json
	$(PYTHON) tests/cases/floorplan_bad/expect_top.py $(TOP_BAD_DIR)/check.json

# Continuous integration: the bank through global placement, then its check
ci-flow:
	$(MAKE) global-place-csvp_bank
	$(MAKE) check-floorplan-csvp_bank STAGE=3_3_place_gp
	$(MAKE) check-floorplan-bad

# Own scripts without layout, on the RTL of the revision that FLOW_VARIANT
# names. The ECO's design file reads the patched copy (make eco-rtl).
.PHONY: latency reset-x
latency:
	$(PYTHON) scripts/latency/run_latency.py --design design$(revision_suffix).json \
	  --build $(BUILD_DIR)/latency$(revision_suffix)

reset-x:
	$(PYTHON) scripts/reset_x/run_reset_x.py --design design$(revision_suffix).json \
	  --build $(BUILD_DIR)/reset_x$(revision_suffix)

include ci.mk
include scan.mk
include flat.mk
include release.mk
include eco.mk
include eco_layout.mk
