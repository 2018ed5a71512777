# Hand-off views, included by the Makefile

VIEWS_DIR ?= build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# Inputs of each stepping
VIEW_A_DB ?= $(REPAIR_RESULTS)/6_final.odb
VIEW_A_GDS ?= build/repaired/$(TOP).gds
VIEW_A_FUNC_SDC ?= $(FUNC_SDC)
VIEW_A_SHIFT_SDC ?= $(SHIFT_SDC)

VIEW_B_DB ?= $(B_RESULTS)/6_final.odb
VIEW_B_GDS ?= build/b/$(TOP).gds
VIEW_B_FUNC_SDC ?= constraints/func_b.sdc
VIEW_B_SHIFT_SDC ?= constraints/shift_b.sdc

# laypnr writes the views from its own database, and openroad reads them back
OPENROAD ?= openroad
VIEW_ENV = PDK_ROOT=$(PDK_ROOT) BLOCK_ROOT=$(CURDIR) VIEW_TOP=$(TOP) VIEW_MACROS="$(MACROS)"
VIEW_LAYPNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)
VIEW_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
VIEW_RCX_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules
VIEW_SCRIPTS := flow/view_common.tcl flow/view_session.tcl

# Views of one stepping: name, database, GDS, functional and shift constraints
define VIEW_STEPPING
VIEW_$(1)_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)
VIEW_$(1)_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/reports/$(mode)_$(corner).setup.rpt))
VIEW_$(1)_FILES := $(addprefix $(VIEWS_DIR)/$(1)/$(TOP),.gds .lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef) \
	$(foreach report,setup hold limits,$$(VIEW_$(1)_REPORTS:.setup.rpt=.$(report).rpt)) \
	$(VIEWS_DIR)/$(1)/reports/hold_summary.rpt
VIEW_$(1)_CHECKS := $(VIEWS_DIR)/$(1)/check/netlist.log \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/check/model_$(corner).log) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/check/sdc_$(mode).log)

$(VIEWS_DIR)/$(1)/$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(TOP).lef $(VIEWS_DIR)/$(1)/$(TOP).v $$(VIEW_$(1)_SPEF) &: $(2) flow/views.tcl flow/view_common.tcl flow/corner_parasitics.tcl
	@echo "views: $(1), abstract, netlist and parasitics of $(2)"
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	$(VIEW_ENV) VIEW_DB=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) RCX_RULES=$(VIEW_RCX_RULES) \
	  $(VIEW_LAYPNR) flow/views.tcl > $(VIEWS_DIR)/$(1)/logs/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/layout.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(TOP)_func.sdc: $(4)
$(VIEWS_DIR)/$(1)/$(TOP)_shift.sdc: $(5)
$(VIEWS_DIR)/$(1)/$(TOP)_%.sdc: $(2) $$(VIEW_$(1)_SPEF) flow/view_sdc.tcl $(VIEW_SCRIPTS)
	@echo "views: $(1), $$* constraints from $$(filter %.sdc,$$^)"
	$(VIEW_ENV) VIEW_DB=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_SDC=$$(filter %.sdc,$$^) VIEW_OUTPUT=$$@ \
	  $(VIEW_LAYPNR) flow/view_sdc.tcl > $(VIEWS_DIR)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/sdc_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(TOP)_%.lib: $(VIEWS_DIR)/$(1)/$(TOP)_%.spef $(2) $(4) flow/view_liberty.tcl $(VIEW_SCRIPTS)
	@echo "views: $(1), Liberty at the $$* corner"
	$(VIEW_ENV) VIEW_DB=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_CORNERS=$$* VIEW_SDC=$(4) VIEW_OUTPUT=$$@ \
	  $(VIEW_LAYPNR) flow/view_liberty.tcl > $(VIEWS_DIR)/$(1)/logs/liberty_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/liberty_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/reports/%.setup.rpt $(VIEWS_DIR)/$(1)/reports/%.hold.rpt \
$(VIEWS_DIR)/$(1)/reports/%.limits.rpt $(VIEWS_DIR)/$(1)/reports/%.hold_summary.txt: \
		$$(VIEW_$(1)_SPEF) $(2) $(4) $(5) flow/view_reports.tcl $(VIEW_SCRIPTS)
	@echo "views: $(1), reports of $$*"
	$(VIEW_ENV) VIEW_DB=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  VIEW_CORNERS=$$(word 2,$$(subst _, ,$$*)) \
	  VIEW_SDC=$$(if $$(filter func_%,$$*),$(4),$(5)) \
	  $(VIEW_LAYPNR) flow/view_reports.tcl > $(VIEWS_DIR)/$(1)/logs/reports_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/logs/reports_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/reports/hold_summary.rpt: $$(VIEW_$(1)_REPORTS:.setup.rpt=.hold_summary.txt)
	awk 'FNR > 1 || NR == 1' $$^ > $$@
	cat $$@

# Checks, each log kept only when its check passes
$(VIEWS_DIR)/$(1)/check/netlist.log: $(VIEWS_DIR)/$(1)/$(TOP).v $(VIEWS_DIR)/$(1)/$(TOP).lef $$(VIEW_$(1)_SPEF) \
		flow/view_check.tcl flow/view_common.tcl
	@echo "views: $(1), check of the netlist and parasitics"
	@mkdir -p $$(@D)
	$(VIEW_ENV) VIEW_DIR=$(VIEWS_DIR)/$(1) $(VIEW_OPENROAD) flow/view_check.tcl > $$@.part 2>&1 \
	  || { grep -E "^check:|Error" $$@.part; exit 1; }
	@grep "^check:" $$@.part
	@mv $$@.part $$@

$(VIEWS_DIR)/$(1)/check/model_%.log: $(VIEWS_DIR)/$(1)/$(TOP)_%.lib $(VIEWS_DIR)/$(1)/$(TOP).lef \
		flow/view_check_model.tcl flow/view_common.tcl
	@echo "views: $(1), check of the $$* Liberty against the abstract"
	@mkdir -p $$(@D)
	$(VIEW_ENV) VIEW_CORNER=$$* VIEW_LIBERTY=$$< VIEW_LEF=$(VIEWS_DIR)/$(1)/$(TOP).lef VIEW_WORK=$$(@D) \
	  $(VIEW_OPENROAD) flow/view_check_model.tcl > $$@.part 2>&1 \
	  || { grep -E "^check:|Error" $$@.part; exit 1; }
	@grep "^check:" $$@.part
	@mv $$@.part $$@

$(VIEWS_DIR)/$(1)/check/sdc_%.log: $(VIEWS_DIR)/$(1)/$(TOP)_%.sdc $(VIEWS_DIR)/$(1)/$(TOP).v \
		flow/view_check_sdc.tcl flow/view_common.tcl
	@echo "views: $(1), check of the $$* constraints"
	@mkdir -p $$(@D)
	$(VIEW_ENV) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SDC=$$< VIEW_WORK=$$(@D) \
	  $(VIEW_OPENROAD) flow/view_check_sdc.tcl > $$@.part 2>&1 \
	  || { grep -E "^check:|Error" $$@.part; exit 1; }
	@grep "^check:" $$@.part
	@mv $$@.part $$@

views-$(1): $$(VIEW_$(1)_FILES) $$(VIEW_$(1)_CHECKS)
	@echo "views: $(1) complete in $(VIEWS_DIR)/$(1)"
endef

$(eval $(call VIEW_STEPPING,a,$(VIEW_A_DB),$(VIEW_A_GDS),$(VIEW_A_FUNC_SDC),$(VIEW_A_SHIFT_SDC)))
$(eval $(call VIEW_STEPPING,b,$(VIEW_B_DB),$(VIEW_B_GDS),$(VIEW_B_FUNC_SDC),$(VIEW_B_SHIFT_SDC)))

views: views-a views-b

.PHONY: views views-a views-b
