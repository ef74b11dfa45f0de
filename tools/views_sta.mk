# Revision B's levels in the layout tool, beside the open timer's sessions of mk/views_sta.mk

# The routed levels on the flow's extraction, against the views that the
# layout tool wrote from them, for the table error that the read-back's
# tolerance allows
define views_sta_layout_rule
$(VIEWS_STA)/$(1)/layout_$(2).txt: $(VIEWS_STA)/inputs scripts/views_sta.tcl
	mkdir -p $$(@D)
	$$(call views_sta_routed,$(1),$(2),$(VIEWS_STA_$(1)_FLOW_SPEF),$$@,$(PNR) -exit)
endef

$(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),$(eval $(call views_sta_layout_rule,$(level),$(corner)))))

.PHONY: views-revb-sta-layout
views-revb-sta-layout: $(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),\
	$(VIEWS_STA)/$(level)/layout_$(corner).txt $(VIEWS_STA)/$(level)/views_$(corner).txt)) scripts/views_sta.py
	status=0; \
	$(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),\
	  $(call views_sta_compare,$(level),$(corner),layout) --list $(VIEWS_STA)/$(level)/layout_$(corner).tsv || status=1;)) \
	exit $$status

# The level slacks of timers-revb in the layout tool, once as it runs in
# the flow and once with inputs that carry one net timed one at a time
$(eval $(call level_slack_rules,layout,$(PNR) -exit))
$(eval $(call level_slack_rules,layoutsingle,$(PNR) -exit,tools/joint_inputs_off.tcl))

.PHONY: timers-revb-layout
timers-revb-layout: $(LEVEL_SLACK_layout) $(LEVEL_SLACK_layoutsingle)
	$(call level_slack_table,$^)
