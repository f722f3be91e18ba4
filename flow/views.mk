# Hand-off views, from the final database

VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_MODES = func shift capture
VIEW_CORNERS = ss ff
VIEW_SDC_func = $(FLOW_SDC) $(FLOW_SCAN_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)
VIEW_SDC_capture = constraints/capture.sdc
VIEW_LIBS_ss = $(SLOW_LIBS) $(SLVT_SLOW_LIBS) $(MACRO_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS) $(SLVT_FAST_LIBS) $(MACRO_LIBS)

# Digest of the layout, read when a view is written
VIEW_DIGEST = VIEW_LAYOUT_DIGEST=$$(sha256sum $(BUILD)/6_final.def | cut -c1-16)

VIEW_LAYOUT = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v
VIEW_COPIES = $(VIEWS)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_FILES = $(VIEW_COPIES) $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SDC)

# Report each view, or fail when one is missing or empty
define report_views
	@for file in $(1) ; do \
	  test -s $$file || { echo "views: $$file is missing or empty" ; exit 1 ; } ; \
	  echo "views: wrote $$file, $$(stat -c %s $$file) bytes" ; done
endef

.PHONY: views

views: $(VIEW_FILES)
	@failed=0 ; for file in $(VIEW_FILES) ; do \
	  if [ -s $$file ] ; then printf '%12d  %s\n' $$(stat -c %s $$file) $$file ; \
	  else echo "views: $$file is missing or empty" ; failed=1 ; fi ; done ; \
	exit $$failed

# Copy the layout
$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
	$(call report_views,$@)

# Copy the parasitics
# The kit ships one extraction rule set, so both corners take the one
# extraction of the final stage.
$(VIEWS)/$(TOP)_%.spef: $(BUILD)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@
	$(call report_views,$@)

# Write the abstract and the netlists
$(VIEW_LAYOUT) &: $(BUILD)/6_final.odb $(BUILD)/6_final.def flow/views.tcl $(COMMON_TCL)
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run_stage,views_layout,VIEWS=$(VIEWS) VIEW=layout $(VIEW_DIGEST) $(OPENROAD) flow/views.tcl)
	$(call report_views,$(VIEW_LAYOUT))

# Write a timing model for each mode and corner
# The slow session of a mode also writes the mode's SDC.
define view_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib $(if $(filter ss,$(2)),$(VIEWS)/$(TOP)_$(1).sdc) &: \
    $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef flow/views.tcl $(COMMON_TCL) $(VIEW_SDC_$(1))
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(LOGS)
	$$(call run_stage,views_$(1)_$(2),VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEW=model $$(VIEW_DIGEST) VIEW_MODE=$(1) \
	  VIEW_CORNER=$(2) VIEW_SDC='$(VIEW_SDC_$(1))' VIEW_LIBS='$(VIEW_LIBS_$(2))' $(OPENROAD) flow/views.tcl)
	$$(call report_views,$(VIEWS)/$(TOP)_$(1)_$(2).lib $(if $(filter ss,$(2)),$(VIEWS)/$(TOP)_$(1).sdc))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))
