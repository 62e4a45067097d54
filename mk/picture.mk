# LAYOUT PICTURE
# Macros, cells shaded by unit, placement blockages and pins, drawn from the DEF with the platform LEFs.
PICTURE_DIR := build/picture
PICTURE_WIDTH ?= 680
PICTURE = python3 scripts/layout_picture.py $(addprefix --lef ,$(PNR_LEFS)) --width $(PICTURE_WIDTH)

$(PICTURE_DIR)/routed_layout.png: $(ROUTE_DIR)/final.odb scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PICTURE) $(ROUTE_DIR)/final.def $@

$(PICTURE_DIR)/placed_layout.png: $(PNR_DIR)/detail_place.odb scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PICTURE) $(PNR_DIR)/detail_place.def $@

# The reorder SRAM clock branch drawn over the routed layout: the buffer beside the root, the nodes over the
# macro row and the drop to each reorder macro's clock pin.
SRAM_BRANCH_NETS := core_clock_sram core_clock_sram_node core_clock_sram_node0 core_clock_sram_node1 \
    $(foreach index,0 1 2 3 4 5 6 7,sram_clock$(index))

$(PICTURE_DIR)/sram_clock_branch.png: $(ROUTE_DIR)/final.odb scripts/layout_picture.py
	@mkdir -p $(@D)
	python3 -c 'import json, sys; json.dump({"nets_rerouted": sys.argv[1:]}, open("$(@D)/sram_clock_branch.json", "w"))' \
	    $(SRAM_BRANCH_NETS)
	$(PICTURE) --highlight-nets $(@D)/sram_clock_branch.json --highlight-label "SRAM clock nets" \
	    $(ROUTE_DIR)/final.def $@

picture: $(PICTURE_DIR)/routed_layout.png $(PICTURE_DIR)/sram_clock_branch.png
picture-placed: $(PICTURE_DIR)/placed_layout.png

.PHONY: picture picture-placed
