# ECO revision of the bank's write arbiter: the base RTL patched in the build folder

ECO_PATCH = eco/csvp_bank_eco.patch
ECO_DIR = $(BUILD_DIR)/eco
ECO_RTL_DIR = $(ECO_DIR)/rtl

# A flow run on the patched RTL, for example make synth-csvp_bank
# $(ECO_FLOW_ARGS). The ECO's design files for sign-off name build/eco/rtl,
# so a sign-off run needs the copy made with the default BUILD_DIR.
ECO_FLOW_ARGS = FLOW_VARIANT=eco CSVP_RTL=$(ECO_RTL_DIR)

# A fresh copy each time. The patch must apply without fuzz, and a hunk that
# fails leaves no reject file behind, only the failure.
.PHONY: eco-rtl
eco-rtl:
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_DIR)
	cp -a rtl $(ECO_RTL_DIR)
	cd $(ECO_DIR) && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	  --reject-file=- < $(CURDIR)/$(ECO_PATCH)
