# SPARE INVENTORY
# The free and taken spares of the 1.3 database against its plan, and the
# 1.2 database, on which no spare is taken.
.PHONY: metal-inventory metal-inventory-faults spare-inventory metal-region

metal-inventory: CHECKS_DIR = $(METAL_CHECKS)
metal-inventory:
	$(call layout_check,spare_inventory,scripts/spare_inventory.tcl,LAYOUT=$(METAL_RESULTS)/6_final.def \
	  PLAN=$(METAL_RESULTS)/metal_plan.txt)
	@grep '^WARN ' $(METAL_CHECKS)/spare_inventory.log || true

metal-inventory-faults:
	FAULT_WORK=$(METAL_CHECKS)/faults/spare_inventory tests/faults/spare_inventory.sh \
	  $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/metal_plan.txt

spare-inventory: CHECKS_DIR = $(METAL_CHECKS)
spare-inventory:
	$(call layout_check,spare_inventory_1.2,scripts/spare_inventory.tcl,LAYOUT=$(SPARE_RESULTS)/6_final.def \
	  PLAN=/dev/null)
	@grep '^WARN ' $(METAL_CHECKS)/spare_inventory_1.2.log || true

# ECO REGION PICTURE
# The GUI session always ends with status 0, so its log and image are judged.
REGION_INPUTS := $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/metal_plan.txt \
  $(METAL_RESULTS)/eco_touched_nets.txt scripts/eco_region.tcl

metal-region: runs/r14_metal_region.png

runs/r14_metal_region.png: $(REGION_INPUTS)
	@mkdir -p $(METAL_CHECKS)
	@rm -f $(METAL_CHECKS)/eco_region.png
	@QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=build/flow/platform/asap7 REGION_RESULTS=$(METAL_RESULTS) \
	  REGION_IMAGE=$(METAL_CHECKS)/eco_region.png timeout 600 openroad -gui -no_init -no_splash \
	  scripts/eco_region.tcl > $(METAL_CHECKS)/eco_region.log 2>&1; \
	  if [ $$? -ne 0 ] || grep -q '^ERROR' $(METAL_CHECKS)/eco_region.log || [ ! -s $(METAL_CHECKS)/eco_region.png ]; then \
	    grep '^ERROR' $(METAL_CHECKS)/eco_region.log; echo "FAIL metal-region: no picture, see $(METAL_CHECKS)/eco_region.log"; \
	    exit 1; fi
	mv $(METAL_CHECKS)/eco_region.png $@
