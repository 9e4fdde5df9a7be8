# MASK LAYERS
# A metal-only release must leave every base layer of the previous release's top as it was.
# scripts/mask_layers.py compares the two GDS files layer by layer over the whole hierarchy
# and fails where a layer other than metal, via or metal fill differs. By default it judges
# release 1.4's top against release 1.3's.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OLD_GDS ?= $(SPARE_DIR)/pnr-top/6_final.gds
NEW_GDS ?= $(R14_DIR)/pnr-top/6_final.gds
MASKS_OUT ?= build/masks
MASKS_TOP ?= trex
mask_layers = $(KLAYOUT_PYTHON) scripts/mask_layers.py $(1) $(2) --top $(MASKS_TOP) \
  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(3)

# Both files are prerequisites, so that a build of release 1.4 alone streams release 1.3's top
# too; release 1.4's stage reads release 1.3's database and never needed its GDS.
masks: $(OLD_GDS) $(NEW_GDS)
	mkdir -p $(MASKS_OUT)
	$(call mask_layers,$(OLD_GDS),$(NEW_GDS),$(MASKS_OUT)/layers.txt)

# PLANTED FAULTS
# Copies of release 1.3's top with one square added at the middle of the die: on the gate
# (poly) layer, which the check must name and fail on, and on M2, which it must pass and list.
MASKS_CHECK := build/masks-check
MASKS_CHECK_GDS = $(SPARE_DIR)/pnr-top/6_final.gds
MASKS_BASE_PLANT := 7/0
MASKS_METAL_PLANT := 20/0

# The copies are made afresh on every run. Their source is a prerequisite, as for masks, so
# that a build of release 1.4 alone streams it first.
masks-fault: $(MASKS_CHECK_GDS)
	$(KLAYOUT_PYTHON) scripts/plant_shape.py $(MASKS_CHECK_GDS) $(MASKS_CHECK)/planted.gds --top $(MASKS_TOP) --layer $(MASKS_BASE_PLANT)
	$(KLAYOUT_PYTHON) scripts/plant_shape.py $(MASKS_CHECK_GDS) $(MASKS_CHECK)/planted_metal.gds --top $(MASKS_TOP) --layer $(MASKS_METAL_PLANT)
	if $(call mask_layers,$(MASKS_CHECK_GDS),$(MASKS_CHECK)/planted.gds,$(MASKS_CHECK)/base.txt); then \
	  echo "masks-fault: FAIL the check passed a copy with a square on $(MASKS_BASE_PLANT)"; exit 1; fi
	grep -q '^MASKS FAIL: base layer(s) differ: [^ ]* drawing $(MASKS_BASE_PLANT)$$' $(MASKS_CHECK)/base.txt \
	  || { echo "masks-fault: FAIL the check did not name $(MASKS_BASE_PLANT) alone"; exit 1; }
	$(call mask_layers,$(MASKS_CHECK_GDS),$(MASKS_CHECK)/planted_metal.gds,$(MASKS_CHECK)/metal.txt)
	grep -q '^MASKS PASS: 1 layers differ' $(MASKS_CHECK)/metal.txt \
	  && grep -q '^[^ ]*  $(MASKS_METAL_PLANT)  metal ' $(MASKS_CHECK)/metal.txt \
	  || { echo "masks-fault: FAIL the check did not list $(MASKS_METAL_PLANT) alone"; exit 1; }
	echo "masks-fault: PASS a square on $(MASKS_BASE_PLANT) fails the check, one on $(MASKS_METAL_PLANT) passes it"

.PHONY: masks masks-fault
