# RELEASE 1.3 LAYOUT PICTURES
# The ECO layout as the release pictures draw it, with the rerouted nets of masks.json on top and the spare
# groups that the change uses outlined: the whole block, and the parser region around the changed nets.
ECO_PICTURE_DIR := build/eco/picture
ECO_PICTURE_GROUPS := spare_g8_ spare_g11_ spare_g22_ spare_g23_ spare_g35_
ECO_PICTURE_ZOOM_MARGIN := 10
ECO_PICTURE_INPUTS := $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/masks.json scripts/layout_picture.py
ECO_PICTURE = $(PICTURE) --highlight-nets $(ECO_LAYOUT)/masks.json $(addprefix --outline-group ,$(ECO_PICTURE_GROUPS))

$(ECO_PICTURE_DIR)/eco_layout.png: $(ECO_PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(ECO_PICTURE) $(ECO_LAYOUT)/final.def $@

$(ECO_PICTURE_DIR)/eco_parser_zoom.png: $(ECO_PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(ECO_PICTURE) --zoom-margin $(ECO_PICTURE_ZOOM_MARGIN) $(ECO_LAYOUT)/final.def $@

eco-picture: $(ECO_PICTURE_DIR)/eco_layout.png $(ECO_PICTURE_DIR)/eco_parser_zoom.png

.PHONY: eco-picture
