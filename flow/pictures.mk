# Pictures for the documents

# The sign-off run that a picture names, and the routed DEF it read
PICTURE_RUN ?= full3
PICTURE_DEF ?= $(LAYOUT_RESULTS)/6_final.def
PICTURE_IR  ?= $(BUILD)/signoff/$(PICTURE_RUN)

.PHONY: routed-picture ir-maps

# Draw the routed layout for the README
routed-picture:
	python3 flow/routed_picture.py --def $(PICTURE_DEF) --out doc/layout.png \
	  --title "Routed layout, sign-off run $(PICTURE_RUN)"

# Draw the static drop of each rail and print the worst nodes and strap currents
ir-maps:
	python3 flow/ir_map.py $(PICTURE_IR) --def $(PICTURE_DEF) --config $(SIGNOFF_CONFIG) \
	  --flow-config flow/config.mk --pdn flow/pdn.tcl --out-dir doc
