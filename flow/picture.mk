PICTURE_STAGE ?= final

.PHONY: layout-picture

# the README's layout picture
layout-picture: $(FLOW_OUT)/$(PICTURE_STAGE)/$(DESIGN).odb
	$(call run,layout_picture,STAGE=$(PICTURE_STAGE) PICTURE=$(ROOT)/doc/layout.png VT_TAGS="$(LATE_VT)" $(OPENROAD) scripts/layout_picture.tcl)
