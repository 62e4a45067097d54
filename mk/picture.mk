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

picture: $(PICTURE_DIR)/routed_layout.png
picture-placed: $(PICTURE_DIR)/placed_layout.png

.PHONY: picture picture-placed
