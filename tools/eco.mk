# Hand-off views of the later steppings, included by the Makefile after tools.mk

# Hand-off views of A2 and B2, from the databases of their own work folder
A2_WORK_RESULTS := $(CURDIR)/build/flow-a2/results/$(PLATFORM)/$(TOP)
VIEW_A2_DB ?= $(A2_WORK_RESULTS)/repair/6_final.odb
VIEW_A2_GDS ?= build/a2/$(TOP).gds
VIEW_B2_DB ?= $(A2_WORK_RESULTS)/b_eco/6_final.odb
VIEW_B2_GDS ?= build/b2/$(TOP).gds

$(eval $(call VIEW_STEPPING,a2,$(VIEW_A2_DB),$(VIEW_A2_GDS),$(VIEW_A_FUNC_SDC),$(VIEW_A_SHIFT_SDC)))
$(eval $(call VIEW_STEPPING,b2,$(VIEW_B2_DB),$(VIEW_B2_GDS),$(VIEW_B_FUNC_SDC),$(VIEW_B_SHIFT_SDC)))

views: views-a2 views-b2

.PHONY: views-a2 views-b2

# Hand-off views of A3 and B3, from the databases of their own work folder
A3_WORK_RESULTS := $(CURDIR)/build/flow-a3/results/$(PLATFORM)/$(TOP)
VIEW_A3_DB ?= $(A3_WORK_RESULTS)/repair/6_final.odb
VIEW_A3_GDS ?= build/a3/$(TOP).gds
VIEW_B3_DB ?= $(A3_WORK_RESULTS)/b_eco/6_final.odb
VIEW_B3_GDS ?= build/b3/$(TOP).gds

$(eval $(call VIEW_STEPPING,a3,$(VIEW_A3_DB),$(VIEW_A3_GDS),$(VIEW_A_FUNC_SDC),$(VIEW_A_SHIFT_SDC)))
$(eval $(call VIEW_STEPPING,b3,$(VIEW_B3_DB),$(VIEW_B3_GDS),$(VIEW_B_FUNC_SDC),$(VIEW_B_SHIFT_SDC)))

views: views-a3 views-b3

.PHONY: views-a3 views-b3
