# Pictures of both levels with their cells coloured by unit

# Folders of the layouts and of the pictures, which a trial may take from another build
UNIT_LAYOUTS ?= build
UNIT_PICTURES ?= build

.PHONY: unit-pictures
unit-pictures: $(UNIT_PICTURES)/rlc_chan/pictures/rlc_chan_units.png $(UNIT_PICTURES)/rlc_top/pictures/rlc_top_units.png

# Draw each unit of a level alone, then join the drawings into one picture with a colour for each unit
# The layout tool draws overlapping cells in many shades of their colour. Its own picture of all units
# is several times larger, and its darker colours are hard to tell from the others.
define unit_picture
$(UNIT_PICTURES)/$(1)/pictures/$(1)_units.png: $(UNIT_LAYOUTS)/$(1)/final/$(1).def flow/pictures/units.tcl flow/pictures/compose.py
	@mkdir -p $$(@D)
	$$(call picture,flow/pictures/units.tcl,$$<,$$(abspath $$($(1)_LEFS)),$$(basename $$@))
	python3 flow/pictures/compose.py $$(basename $$@) $$@ $$(basename $$@).txt
endef

$(eval $(call unit_picture,rlc_chan))
$(eval $(call unit_picture,rlc_top))

# The routed pictures come with the pictures by unit
pictures: unit-pictures
