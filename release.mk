# Release: every level from a clean checkout to GDS, the sign-off command on
# each level, the project's own checks on the routed design, and the
# hand-off views. Included by the Makefile.
#
#   make signoff   build, sign off and check everything
#   make handoff   write the hand-off of both revisions into build/handoff/
#
# Order: each partition is placed, routed, repaired on its routed database
# where RELEASE_ECO names it, and its views written; the top is then
# floorplanned on the partitions' routed abstracts (a placed abstract's
# obstructions stop short of the block's edges, which let a top route into
# a bank in the third round) and built to GDS with its tree aimed at their
# routed insertion.

HANDOFF_DIR = $(BUILD_DIR)/handoff
RELEASE_CHECKS = $(BUILD_DIR)/release

.PHONY: signoff release-build release-checks handoff $(foreach level,$(LEVELS),release-$(level) handoff-$(level))

# make signoff runs its steps as make jobs, each step as soon as what it
# reads exists: the two partitions side by side (NUM_CORES threads each);
# each partition's sign-off run as soon as it is built, beside the rest
# (RELEASE_BESIDE_CORES jobs); the top once both partitions' views exist;
# the top's sign-off run with the checks that need only its layout beside
# it (RELEASE_TOP_SIGNOFF_CORES jobs); and the top's drop check last, since it reads the power figures of
# all three sign-off runs. Each step's log and elapsed time go to
# build/release/, the times into times.txt.
RELEASE_BESIDE_CORES ?= 3
# The release's sign-off runs give the figures of record, so each writes its
# row of runs/signoff.csv, which is committed from the release's checkout
# only where the run's verdict stands. The ECO top's levels check needs
# the ECO partitions' runs to pass, which a run without a row would not.
RELEASE_SIGNOFF_ARGS ?= --record
RELEASE_TOP_SIGNOFF_CORES ?= 8
RELEASE_STEPS = $(foreach level,$(LEVELS),release-step-build-$(level) release-step-signoff-$(level)) \
  release-step-layout-checks release-step-top-ir \
  $(foreach level,$(LEVELS),release-step-build-eco-$(level) release-step-signoff-eco-$(level)) \
  release-step-eco-checks release-step-top-ir-eco
# A step's log is appended to, so that a release taken up again keeps the
# log of its earlier start (the release run's restart overwrote the log of
# the bank's first two repair passes).
release_run = mkdir -p $(RELEASE_CHECKS); start=`date +%s`; \
  echo "$(1) started `date -u +%FT%TZ`" >> $(RELEASE_CHECKS)/times.txt; \
  echo "== $(1) started `date -u +%FT%TZ`" >> $(RELEASE_CHECKS)/$(1).log; \
  $(2) >> $(RELEASE_CHECKS)/$(1).log 2>&1; status=$$$$?; \
  echo "$(1) $$$$(( `date +%s` - start )) s exit $$$$status" >> $(RELEASE_CHECKS)/times.txt; \
  echo $$$$status > $(RELEASE_CHECKS)/$(1).status; \
  tail -n 3 $(RELEASE_CHECKS)/$(1).log
release_step = $(call release_run,$(1),$(2)); exit $$$$status
# A sign-off run's verdict does not hold up the steps after it (the top's
# drop check reads its power figures either way): its step ends cleanly and
# leaves its exit status for the verdict at the end, which fails the
# release if any step failed. make -k keeps the builds that do not depend
# on a failed step going. The seventh round's first make signoff stopped at
# the tokenizer's sign-off run, which failed only on its record.
release_verdict_step = $(call release_run,$(1),$(2)); exit 0

# A checkout dates its files at the checkout, so make signoff first dates
# each file by its last commit (flow/scripts/commit_dates.py): a stage kept
# in the build folder from an earlier run then restarts only when a file
# that it reads has changed since.
signoff:
	$(PYTHON) flow/scripts/commit_dates.py
	mkdir -p $(RELEASE_CHECKS)
	echo "signoff started `date -u +%FT%TZ` at commit `git rev-parse --short HEAD`" >> $(RELEASE_CHECKS)/times.txt
	$(MAKE) floorplan-files
	rm -f $(RELEASE_CHECKS)/*.status
	start=`date +%s`; $(MAKE) -k -j 8 $(RELEASE_STEPS); status=$$?; \
	  for file in $(RELEASE_CHECKS)/*.status; do \
	    test "`cat $$file`" = 0 || { echo "release: `basename $$file .status` failed"; status=1; }; done; \
	  echo "signoff $$(( `date +%s` - start )) s exit $$status" >> $(RELEASE_CHECKS)/times.txt; exit $$status

define release_step_rules
.PHONY: release-step-build-$(1) release-step-signoff-$(1)
release-step-build-$(1): $(if $(filter csvp,$(1)),$(foreach level,$(PARTITIONS),release-step-build-$(level)))
	$(call release_step,build-$(1),$(MAKE) -j1 release-$(1))
release-step-signoff-$(1): release-step-build-$(1)
	$(call release_verdict_step,signoff-$(1),$(MAKE) -j1 signoff-$(1) SIGNOFF_CORES=$(if $(filter csvp,$(1)),$(RELEASE_TOP_SIGNOFF_CORES),$(RELEASE_BESIDE_CORES)) \
	  SIGNOFF_ARGS=$(RELEASE_SIGNOFF_ARGS))
endef
$(foreach level,$(LEVELS),$(eval $(call release_step_rules,$(level))))

define release_check_rules
.PHONY: release-step-layout-checks release-step-top-ir
release-step-layout-checks: release-step-build-csvp
	$(call release_verdict_step,layout-checks,$(MAKE) -k -j1 release-layout-checks)
release-step-top-ir: $(foreach level,$(LEVELS),release-step-signoff-$(level))
	$(call release_step,top-ir,$(MAKE) -j1 top-ir)
endef
$(eval $(release_check_rules))

# ECO revision. Its bank starts once the base bank is signed off, beside the
# base top's back end: the ECO stage peaks near 15 GB at three threads and
# the top's detailed route and repair passes near 31 GB, which fit in the
# machine's 47 GB and 16 GB of swap. Its top waits for the ECO partitions'
# sign-off runs, which its levels check reads.
# Written through $(eval), as the steps above, because release_run's
# escapes are for a second expansion
define release_eco_step_rules
.PHONY: release-step-eco-checks release-step-top-ir-eco \
  $(foreach level,$(LEVELS),release-step-build-eco-$(level) release-step-signoff-eco-$(level))
release-step-build-eco-csvp_bank: release-step-signoff-csvp_bank
	$(call release_step,build-eco-csvp_bank,$(MAKE) -j1 release-eco-csvp_bank)
release-step-build-eco-csvp_tokenizer: release-step-build-csvp_tokenizer
	$(call release_step,build-eco-csvp_tokenizer,$(MAKE) -j1 release-eco-csvp_tokenizer)
release-step-build-eco-csvp: release-step-build-csvp release-step-build-eco-csvp_bank release-step-build-eco-csvp_tokenizer
	$(call release_step,build-eco-csvp,$(MAKE) -j1 release-eco-csvp)
release-step-signoff-eco-csvp_bank: release-step-build-eco-csvp_bank
	$(call release_verdict_step,signoff-eco-csvp_bank,$(MAKE) -j1 signoff-csvp_bank FLOW_VARIANT=eco \
	  SIGNOFF_CORES=$(RELEASE_BESIDE_CORES) SIGNOFF_ARGS=$(RELEASE_SIGNOFF_ARGS))
release-step-signoff-eco-csvp_tokenizer: release-step-build-eco-csvp_tokenizer
	$(call release_verdict_step,signoff-eco-csvp_tokenizer,$(MAKE) -j1 signoff-csvp_tokenizer FLOW_VARIANT=eco \
	  SIGNOFF_CORES=$(RELEASE_BESIDE_CORES) SIGNOFF_ARGS=$(RELEASE_SIGNOFF_ARGS))
release-step-signoff-eco-csvp: release-step-build-eco-csvp release-step-signoff-eco-csvp_bank \
  release-step-signoff-eco-csvp_tokenizer release-step-signoff-csvp
	$(call release_verdict_step,signoff-eco-csvp,$(MAKE) -j1 signoff-csvp FLOW_VARIANT=eco \
	  PARTITION_VARIANT=eco SIGNOFF_CORES=$(RELEASE_TOP_SIGNOFF_CORES) SIGNOFF_ARGS=$(RELEASE_SIGNOFF_ARGS))
release-step-eco-checks: release-step-build-eco-csvp release-step-layout-checks
	$(call release_verdict_step,eco-checks,$(MAKE) -k -j1 release-layout-checks eco-size-csvp_bank \
	  FLOW_VARIANT=eco PARTITION_VARIANT=eco)
release-step-top-ir-eco: $(foreach level,$(LEVELS),release-step-signoff-eco-$(level)) release-step-top-ir
	$(call release_step,top-ir-eco,$(MAKE) -j1 top-ir FLOW_VARIANT=eco PARTITION_VARIANT=eco)
endef
$(eval $(release_eco_step_rules))

# The ECO bank: the patched RTL synthesized (the ECO stage's reference and
# the equivalence check's netlist), the stage on the base bank's final
# database, then the views. The stage stands while its marker holds the
# digest of its scripts, the patch and the base bank's final database.
eco_stage_inputs = $(ECO_PATCH) eco_layout.mk $(sort $(wildcard flow/scripts/eco_logic*)) \
  $(BUILD_DIR)/csvp_bank/base/results/6_final.odb
eco_stage_digest = `cat $(eco_stage_inputs) | sha1sum | cut -d' ' -f1`
eco_stage_marker = $(BUILD_DIR)/csvp_bank/eco/results/6_eco_logic.done
.PHONY: release-eco-csvp_bank release-eco-csvp_tokenizer release-eco-csvp
release-eco-csvp_bank:
	$(MAKE) eco-rtl
	$(MAKE) synth-csvp_bank $(ECO_FLOW_ARGS)
	if test -f $(eco_stage_marker) && test "`cat $(eco_stage_marker)`" = "$(eco_stage_digest)"; then \
	  echo "release: ECO stage of csvp_bank stands"; \
	else rm -f $(eco_stage_marker); \
	  $(MAKE) eco-layout-csvp_bank NUM_CORES=$(RELEASE_ECO_STAGE_CORES) && \
	  echo "$(eco_stage_digest)" > $(eco_stage_marker) || exit 1; fi
	if test -f $(BUILD_DIR)/csvp_bank/eco/views/csvp_bank_FF.lib -a \
	     $(BUILD_DIR)/csvp_bank/eco/views/csvp_bank_FF.lib -nt $(eco_stage_marker); then \
	  echo "release: views of the ECO csvp_bank stand"; \
	else $(MAKE) views-csvp_bank FLOW_VARIANT=eco; fi
RELEASE_ECO_STAGE_CORES ?= 3

# The tokenizer is the base's
release-eco-csvp_tokenizer:
	test -d $(BUILD_DIR)/csvp_tokenizer/base/views
	rm -rf $(BUILD_DIR)/csvp_tokenizer/eco
	ln -s base $(BUILD_DIR)/csvp_tokenizer/eco

# The top keeps the base top's layout: its final files are copied with their
# dates, its GDS is merged again with the ECO bank's, and its views are
# written with the ECO bank's.
eco_top = $(BUILD_DIR)/csvp/eco
release-eco-csvp:
	test -f $(BUILD_DIR)/csvp/base/results/6_final.odb
	mkdir -p $(eco_top)/results $(eco_top)/reports $(eco_top)/logs $(eco_top)/objects
	cp -p $(foreach suffix,odb def v sdc spef,$(BUILD_DIR)/csvp/base/results/6_final.$(suffix)) \
	  $(BUILD_DIR)/csvp/base/results/1_2_yosys.v $(BUILD_DIR)/csvp/base/results/synchronizers.txt \
	  $(eco_top)/results/
	cp -p $(BUILD_DIR)/csvp/base/logs/3_3_place_gp.log $(eco_top)/logs/
	cp -p $(wildcard $(BUILD_DIR)/csvp/base/reports/*_drc.rpt) $(eco_top)/reports/
	$(MAKE) gds-csvp FLOW_VARIANT=eco PARTITION_VARIANT=eco
	$(MAKE) views-csvp FLOW_VARIANT=eco PARTITION_VARIANT=eco

# The partitions side by side, then the top, without sign-off runs
release-build:
	$(MAKE) floorplan-files
	$(MAKE) -j 2 release-step-build-csvp

# Routed, views written. The repair on the routed database (eco-LEVEL) runs
# only for the levels in RELEASE_ECO, RELEASE_ECO_PASSES times, each pass on
# the previous pass's final SPEF. A pass times the clock nets that it adds
# (port registers moved, leaves split) without wires: on the sixth round's
# bank the first pass routed clean and its final report then missed the
# stall output by 16.3 ps; a second pass ended at -8.7 ps but left 590
# router violations after two stops on pins without access (DRT-1231), so
# the release kept one pass (run record "Sixth back-end round"). Since the
# seventh round a stop on a pin without access takes up that pin's nets and
# routes again, and the eighth round's second pass on the seventh round's
# bank routed clean and took it from -34.5 ps to -1.7 ps at sign-off, with
# its clock-pin slews met; the eighth round's single pass left -27.4 ps
# behind a 44-load net that the repair had added and timed without its
# wire's resistance. In the ninth round the bank's second pass (15 ps
# setup margin) left -6.1 ps on the pass gate's enable, which its own
# session had read as met, and a third pass met setup at sign-off (run
# record "Ninth back-end round"). The release makes three passes. The
# top's seventh-round build missed hold by 12.4 ps on scan inputs that
# global routing had met by 11.8 ps, and port skew by 33.8 ps, misses that
# only the routed database shows (run record "Seventh back-end round"), so
# the top is to join the list. Its repair ran to its end twice in the ninth
# round, and its port-register aim, which counted no wire from the tap to
# the new buffer, moved the same registers late in both passes and left
# hold misses behind them. With the chain aim (port_registers.tcl), a third
# pass on that top met port skew (17.9 ps), setup (+1.5 ps) and hold
# (+8.4 ps) at sign-off and routed with no violation (run record "Tenth
# back-end round"), so the top joins the list, with two passes: one to
# aim and repair, one for what the first pass's route leaves. A level's
# own count, RELEASE_ECO_PASSES_LEVEL, stands in for the common one.
RELEASE_ECO ?= csvp_bank csvp
RELEASE_ECO_PASSES ?= 3
RELEASE_ECO_PASSES_csvp ?= 2
# A pass whose detailed route ends with markers in the router's report is
# followed by another, up to RELEASE_ECO_EXTRA_PASSES more: a pass routes
# the markers that the last one left along with its own changes (closure
# run: the bank's first pass left 1,924 and then 1,500, and its second
# routed them to 0 both times), where the router within one pass can stall
# (the release run's third bank pass held 401 markers from its fourth
# iteration to its limit).
RELEASE_ECO_EXTRA_PASSES ?= 2
release_eco_passes = $(or $(RELEASE_ECO_PASSES_$(1)),$(RELEASE_ECO_PASSES))
# Each pass's log and router report are kept as logs/6_eco_pass_N.log and
# reports/6_eco_pass_N_drc.rpt, since the next pass writes over them.
#
# A release that stopped is taken up again by make signoff: the flow's stages
# are files, a repair pass leaves results/6_eco_pass_N.done newer than the
# routed database, and views newer than the final database stand, so that
# neither the repair runs twice nor new views restart the top's tree. The
# flow merges the GDS again at every finish (its rule hangs on a phony
# target), so the views take the new GDS by a copy: judged by the GDS's date,
# the closure run's first restart wrote the tokenizer's views again.
release_fresh = test -f $(call run_dir,$(1))/$(2) -a $(call run_dir,$(1))/$(2) -nt $(call run_dir,$(1))/$(3)
# A pass stands only if the repair's scripts and settings are those it ran
# with: each marker holds their digest. Where the first pass's marker is
# older or holds another digest, every pass runs again from the routed
# database (finish writes 6_1_fill afresh from 5_route). In the closure
# run a change of the port-register aim after the bank's three passes
# would otherwise have left them standing.
release_eco_inputs = flow/scripts/eco.tcl flow/scripts/port_registers.tcl flow/scripts/clock_leaves.tcl \
  flow/common.mk flow/$(1)/config.mk
release_eco_digest = `cat $(call release_eco_inputs,$(1)) | sha1sum | cut -d' ' -f1`
release_pass_stands = $(call release_fresh,$(1),results/6_eco_pass_$(2).done,results/5_route.odb) && \
  test "`cat $(call run_dir,$(1))/results/6_eco_pass_$(2).done`" = "$(call release_eco_digest,$(1))"
define release_rules
release-$(1):
	$(MAKE) place-$(1)
	$(if $(filter $(1),$(RELEASE_ECO)),if test -f $(call run_dir,$(1))/results/6_eco_pass_1.done && \
	  ! { $(call release_pass_stands,$(1),1); }; then \
	  echo "release: repair passes of $(1) run again from the routed database"; \
	  rm -f $(call run_dir,$(1))/results/6_eco_pass_*.done $(call run_dir,$(1))/results/6_1_fill.odb \
	    $(call run_dir,$(1))/results/6_1_fill.sdc; fi)
	$(MAKE) finish-$(1)
	$(if $(filter $(1),$(RELEASE_ECO)),pass=0; \
	  while test $$$$pass -lt $(call release_eco_passes,$(1)) || \
	    { test $$$$pass -lt $$$$(( $(call release_eco_passes,$(1)) + $(RELEASE_ECO_EXTRA_PASSES) )) && \
	      grep -q violation $(call run_dir,$(1))/reports/6_eco_drc.rpt 2>/dev/null; }; do \
	  pass=$$$$(( pass + 1 )); \
	  if $(call release_pass_stands,$(1),$$$$pass); then \
	    echo "release: repair pass $$$$pass of $(1) stands"; continue; fi; \
	  $(MAKE) eco-$(1) && echo "$(call release_eco_digest,$(1))" > $(call run_dir,$(1))/results/6_eco_pass_$$$$pass.done && \
	  cp $(call run_dir,$(1))/logs/6_eco.log $(call run_dir,$(1))/logs/6_eco_pass_$$$${pass}.log && \
	  { test ! -f $(call run_dir,$(1))/reports/6_eco_drc.rpt || \
	    cp $(call run_dir,$(1))/reports/6_eco_drc.rpt $(call run_dir,$(1))/reports/6_eco_pass_$$$${pass}_drc.rpt; } || exit 1; done)
	if $(call release_fresh,$(1),views/$(1)_FF.lib,results/6_final.odb) && \
	   test "`cat $(call run_dir,$(1))/views/SOURCE`" = 6_final; then \
	  echo "release: views of $(1) stand"; \
	  cp $(call run_dir,$(1))/results/6_final.gds $(call run_dir,$(1))/views/$(1).gds; \
	else $(MAKE) views-$(1); fi
endef
$(foreach level,$(LEVELS),$(eval $(call release_rules,$(level))))

# The project's own checks on the final databases (release-checks runs them
# one after another; make signoff runs those that need only the layout
# beside the top's sign-off run). top-ir reads the power figures of the
# sign-off runs, so it comes after them.
release-checks: release-layout-checks
	$(MAKE) top-ir

# Each check is a prerequisite of its own, so that with make -k a failing
# one leaves the others to run (in the seventh round a failing flat-timing
# stopped the checks after it).
.PHONY: release-layout-checks release-floorplan-checks
release-layout-checks: scan-shift flat-timing latency reset-x release-floorplan-checks
release-floorplan-checks:
	$(MAKE) -k $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-bad-csvp STAGE=6_final

# Hand-off: a folder for each revision and level (HANDOFF_DIR/REVISION/LEVEL)
# and a copy of the run records (HANDOFF_DIR/runs). make handoff-LEVEL
# writes one level of FLOW_VARIANT: its views, an SDC of each sign-off mode
# (mode_sdc.tcl), the flow's pin placement and the floorplan numbers that
# pin_place.tcl reads. The folder is filled as LEVEL.new and moved into
# place whole, and the mode SDC sessions log into HANDOFF_DIR/logs.
HANDOFF_REVISIONS = base eco
HANDOFF_MODES = func shift
handoff_dir = $(HANDOFF_DIR)/$(FLOW_VARIANT)/$(1)
handoff_logs = $(HANDOFF_DIR)/logs/$(FLOW_VARIANT)/$(1)
handoff_views = $(foreach file,$(1).gds $(1).lef $(1).v $(1).sdc \
  $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef),$(call run_dir,$(1))/views/$(file))

# A level whose revision keeps another run's layout has no pin placement of
# its own, so it takes that run's: the ECO bank the ECO stage's start, the
# ECO top the base top.
handoff_placed_csvp_bank_eco = $(eco_layout_start)
handoff_placed_csvp_eco = $(BUILD_DIR)/csvp/base/results
handoff_pins = $(or $(handoff_placed_$(1)_$(FLOW_VARIANT)),$(call run_dir,$(1))/results)/3_2_place_iop.tcl
handoff_inputs = $(call handoff_views,$(1)) $(call run_dir,$(1))/views/SOURCE \
  $(call run_dir,$(1))/results/6_final.odb $(call handoff_pins,$(1)) $(FLOORPLAN_DIR)/$(1).tcl

# Views must be newer than the final database: a finish run after the views
# leaves a GDS and database that the views no longer describe.
define handoff_rules
handoff-$(1):
	@missing=; for file in $$(call handoff_inputs,$(1)); do \
	  test -f $$$$file || missing="$$$$missing $$$$file"; done; \
	  test -z "$$$$missing" || { echo "handoff: $(1) $$(FLOW_VARIANT) misses$$$$missing"; exit 1; }
	@test "`cat $(call run_dir,$(1))/views/SOURCE`" = 6_final || \
	  { echo "handoff: views of $(1) $$(FLOW_VARIANT) are not from 6_final"; exit 1; }
	@for file in $(call handoff_views,$(1)); do \
	  test $$$$file -nt $(call run_dir,$(1))/results/6_final.odb || \
	    { echo "handoff: $$$$file is older than results/6_final.odb"; exit 1; }; done
	rm -rf $(call handoff_dir,$(1)).new $(call handoff_logs,$(1))
	mkdir -p $(call handoff_dir,$(1)).new
	cp $(call handoff_views,$(1)) $(call handoff_dir,$(1)).new/
	cp $$(call handoff_pins,$(1)) $(call handoff_dir,$(1)).new/$(1)_pins.tcl
	cp $(FLOORPLAN_DIR)/$(1).tcl $(call handoff_dir,$(1)).new/$(1)_floorplan.tcl
	for mode in $(HANDOFF_MODES); do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=mode_sdc_$$$$mode \
	    SIGNOFF_MODE=$$$$mode CSVP_MODE_SDC_DIR=$(call handoff_dir,$(1)).new \
	    CSVP_MODE_SDC_SPEF=$(call run_dir,$(1))/views/$(1)_SS.spef LOG_DIR=$(call handoff_logs,$(1)) \
	    REPORTS_DIR=$(call handoff_logs,$(1)) OBJECTS_DIR=$(call handoff_logs,$(1)) && \
	  test -f $(call handoff_dir,$(1)).new/$(1)_$$$$mode.sdc || exit 1; \
	done
	rm -rf $(call handoff_dir,$(1))
	mv $(call handoff_dir,$(1)).new $(call handoff_dir,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff-runs
handoff-runs:
	test -d runs
	rm -rf $(HANDOFF_DIR)/runs
	mkdir -p $(HANDOFF_DIR)
	cp -r runs $(HANDOFF_DIR)/runs

handoff: handoff-runs
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) $(foreach level,$(LEVELS),handoff-$(level)) FLOW_VARIANT=$$revision || exit 1; done

# Static drop of the top's grid with each partition's current spread over
# its vias (scripts/top_ir), after the sign-off runs of all
# three levels. top-ir-bad passes only if the check fails on the same
# design with the partitions' power taken twenty times.
TOP_IR = $(PYTHON) scripts/top_ir/top_ir.py --variant $(FLOW_VARIANT) --build $(BUILD_DIR)
.PHONY: top-ir top-ir-bad
top-ir:
	$(TOP_IR) --out $(BUILD_DIR)/top_ir$(revision_suffix)
top-ir-bad:
	rm -rf $(BUILD_DIR)/top_ir_bad
	! $(TOP_IR) --scale 20 --out $(BUILD_DIR)/top_ir_bad
	$(PYTHON) -c "import json, sys; r = json.load(open('$(BUILD_DIR)/top_ir_bad/report.json')); \
	  sys.exit(0 if r['verdict'] == 'FAIL' and r['scale'] == 20 else 1)"
