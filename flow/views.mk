# Hand-off views of every level

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view_files = build/$(1)/views/$(1).lef build/$(1)/views/$(1).v build/$(1)/views/$(1).sdc \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).$(if $(filter copp_top,$(1)),arrival,insertion)) \
  $(foreach mode,$(VIEW_MODES),build/$(1)/views/$(1)_$(mode).sdc)

# GDS and views of the partitions and the top
.PHONY: views
views: $(addprefix gds-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS)) views-copp_top

# Partitions, one OpenROAD run a corner on the database after the hold ECO
$(addprefix views-,$(PARTITIONS)): views-%: eco-%
	$(STAGE) --inputs build/$*/7_eco.odb flow/views.tcl flow/final_steps.tcl flow/insertion.tcl flow/settings.tcl flow/corners.tcl flow/cell_views.tcl \
	  $(foreach mode,$(VIEW_MODES),constraints/$*_$(mode).sdc) \
	  --outputs $(call view_files,$*) -- \
	  bash -c 'for corner in $(VIEW_CORNERS); do LEVEL=$* CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done && \
	  cp $(foreach mode,$(VIEW_MODES),constraints/$*_$(mode).sdc) build/$*/views/'

# The top's database for its views, after its routed ECO
# The GDS stage streams the top's last database, so the views wait for it whichever one they read.
TOP_VIEWS_STAGE := 7_eco

views-copp_top: gds-copp_top
	$(STAGE) --inputs build/copp_top/$(TOP_VIEWS_STAGE).odb flow/handoff_top.tcl flow/final_steps.tcl flow/corner_top.tcl flow/cell_views.tcl flow/partition_views_top.tcl \
	  flow/settings.tcl $(foreach mode,$(VIEW_MODES),constraints/copp_top_$(mode).sdc) \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach level,$(PARTITIONS),$(call partition_view,$(level),$(corner)))) \
	  --outputs $(call view_files,copp_top) -- \
	  bash -c 'for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner DB=build/copp_top/$(TOP_VIEWS_STAGE).odb $(OPENROAD) flow/handoff_top.tcl || exit 1; done && \
	  cp $(foreach mode,$(VIEW_MODES),constraints/copp_top_$(mode).sdc) build/copp_top/views/'

# Tables of doc/integration.rst from the routed top, its tap report and its views: make doc-tables RUN=18
.PHONY: doc-tables
doc-tables: views-copp_top
	@test -n "$(RUN)" || { echo 'doc-tables: name the run by its number, for example RUN=18'; exit 1; }
	python3 flow/tap_table.py "$(RUN)"
	python3 flow/pin_table.py "$(RUN)"
	$(OPENROAD_PYTHON) flow/outline_table.py "$(RUN)"

# Layout picture of the routed top for the README
picture-copp_top: gds-copp_top
	$(STAGE) --inputs build/copp_top/7_eco.odb $(foreach level,$(PARTITIONS),build/$(level)/7_eco.odb) flow/picture_top.py \
	  --outputs build/copp_top/7_eco_overview.png -- \
	  $(OPENROAD_PYTHON) flow/picture_top.py
