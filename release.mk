# Release: every level from a clean checkout to GDS, the sign-off command on
# each level, the project's own checks on the routed design, and the
# hand-off views. Included by the Makefile.
#
#   make signoff   build, sign off and check everything
#   make handoff   copy each level's hand-off views into build/handoff/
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

signoff: release-build
	$(MAKE) $(foreach level,$(LEVELS),signoff-$(level))
	$(MAKE) release-checks

# The two partitions are built side by side (two runs of NUM_CORES threads),
# each in a make of its own so that one's failure stops the release.
release-build:
	$(MAKE) floorplan-files
	pids=""; for level in $(PARTITIONS); do \
	  $(MAKE) release-$$level > $(BUILD_DIR)/release-$$level.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 5 $(foreach level,$(PARTITIONS),$(BUILD_DIR)/release-$(level).log); exit $$status
	$(MAKE) release-csvp

# Routed, views written. The repair on the routed database (eco-LEVEL) runs
# only for the levels in RELEASE_ECO, RELEASE_ECO_PASSES times, each pass on
# the previous pass's final SPEF. A pass times the clock nets that it adds
# (port registers moved, leaves split) without wires: on the sixth round's
# bank the first pass routed clean and its final report then missed the
# stall output by 16.3 ps; a second pass ended at -8.7 ps but left 590
# router violations after two stops on pins without access (DRT-1231), so
# the release keeps one pass (run record "Sixth back-end round").
RELEASE_ECO ?= csvp_bank
RELEASE_ECO_PASSES ?= 1
define release_rules
release-$(1):
	$(MAKE) place-$(1)
	$(MAKE) finish-$(1)
	$(if $(filter $(1),$(RELEASE_ECO)),for pass in $$$$(seq $(RELEASE_ECO_PASSES)); do $(MAKE) eco-$(1) || exit 1; done)
	$(MAKE) views-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call release_rules,$(level))))

# The project's own checks on the final databases. top-ir reads the power
# figures of the sign-off runs, so it comes after them.
release-checks:
	$(MAKE) top-ir
	$(MAKE) scan-shift
	$(MAKE) flat-timing
	$(MAKE) latency
	$(MAKE) reset-x
	$(MAKE) $(foreach level,$(LEVELS),check-floorplan-$(level)) STAGE=6_final

# Hand-off views of each level: GDS, abstract LEF, Liberty at SS, TT and FF,
# netlist, SPEF at each corner and SDC, from views-LEVEL
define handoff_rules
handoff-$(1):
	test -f $(call run_dir,$(1))/views/$(1).gds -a -f $(call run_dir,$(1))/views/$(1)_FF.spef
	test "`cat $(call run_dir,$(1))/views/SOURCE`" = 6_final
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(foreach file,$(1).gds $(1).lef $(1).v $(1).sdc \
	  $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef),$(call run_dir,$(1))/views/$(file)) \
	  $(HANDOFF_DIR)/$(1)/
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Static drop of the top's grid with each partition's current spread over
# its vias (scripts/top_ir, doc/top_ir.rst), after the sign-off runs of all
# three levels. top-ir-bad passes only if the check fails on the same
# design with the partitions' power taken twenty times.
TOP_IR = $(PYTHON) scripts/top_ir/top_ir.py --variant $(FLOW_VARIANT) --build $(BUILD_DIR)
.PHONY: top-ir top-ir-bad
top-ir:
	$(TOP_IR) --out $(BUILD_DIR)/top_ir
top-ir-bad:
	rm -rf $(BUILD_DIR)/top_ir_bad
	! $(TOP_IR) --scale 20 --out $(BUILD_DIR)/top_ir_bad
	$(PYTHON) -c "import json, sys; r = json.load(open('$(BUILD_DIR)/top_ir_bad/report.json')); \
	  sys.exit(0 if r['verdict'] == 'FAIL' and r['scale'] == 20 else 1)"
