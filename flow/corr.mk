# Correlator partition through placement, and its views for the top (uses flow/synth.mk)

.PHONY: corr-floorplan corr-pdn corr-place corr-abstract corr-abstract-early corr-early

CORR_ENV = env CORR_BUILD=$(CORR_DIR)
CORR_SDC = constraints/mahlab_corr.sdc

$(CORR_DIR)/floorplan.hash: $(CORR_DIR)/synth.v FORCE
	$(call input_hash,$< flow/common.tcl flow/corr/floorplan.tcl $(CORR_SDC),floorplan)

$(CORR_DIR)/floorplan.odb: $(CORR_DIR)/floorplan.hash
	$(call logged,$(CORR_DIR)/logs/floorplan.log,$(CORR_ENV) openroad -no_init -exit flow/corr/floorplan.tcl)

$(CORR_DIR)/pdn.hash: $(CORR_DIR)/floorplan.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/corr/pdn.tcl,pdn)

$(CORR_DIR)/pdn.odb: $(CORR_DIR)/pdn.hash
	$(call logged,$(CORR_DIR)/logs/pdn.log,$(CORR_ENV) openroad -no_init -exit flow/corr/pdn.tcl)

$(CORR_DIR)/place.hash: $(CORR_DIR)/pdn.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/scan.tcl flow/corr/place.tcl $(CORR_SDC),place)

$(CORR_DIR)/placed.odb: $(CORR_DIR)/place.hash
	$(call logged,$(CORR_DIR)/logs/place.log,$(CORR_ENV) openroad -no_init -exit flow/corr/place.tcl)
	$(call logged,$(CORR_DIR)/logs/place_image.log,$(CORR_ENV) $(or $(PYTHON_EXE),python3) flow/corr/picture.py \
	  $(CORR_DIR)/placed.def $(CORR_DIR)/reports/placed.png)

corr-floorplan: $(CORR_DIR)/floorplan.odb
corr-pdn: $(CORR_DIR)/pdn.odb
corr-place: $(CORR_DIR)/placed.odb

# Views: three corners, each in its own session so that no corner's figures leak into
# another's. The early set comes from the grid stage, once the outline, pins and supply
# pins are fixed, and the later set from placement replaces it.
CORR_VIEW_CORNERS = slow typ fast

# $(call corr_views,SOURCE_DB,LOG_PREFIX)
define corr_views
	$(foreach corner,$(CORR_VIEW_CORNERS),
	$(call logged,$(CORR_DIR)/logs/$(2)_$(corner).log,$(CORR_ENV) ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=$(corner) \
	  ABSTRACT_LEF=$(if $(filter slow,$(corner)),1,0) openroad -no_init -exit flow/corr/abstract.tcl))
endef

$(CORR_DIR)/abstract_early.hash: $(CORR_DIR)/pdn.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/corr/abstract.tcl $(CORR_SDC),abstract early)

$(CORR_DIR)/abstract/early.done: $(CORR_DIR)/abstract_early.hash
	$(call corr_views,$(CORR_DIR)/pdn.odb,abstract_early)
	@touch $@

$(CORR_DIR)/abstract.hash: $(CORR_DIR)/placed.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/corr/abstract.tcl $(CORR_SDC),abstract)

$(CORR_DIR)/abstract/placed.done: $(CORR_DIR)/abstract.hash
	$(call corr_views,$(CORR_DIR)/placed.odb,abstract)
	@touch $@

corr-abstract-early: $(CORR_DIR)/abstract/early.done
corr-abstract: $(CORR_DIR)/abstract/placed.done

# The sign-off command's early checks on the placed partition
corr-early: $(CORR_DIR)/placed.odb
	signoff run signoff/mahlab_corr.toml --early $(CORR_DIR)/placed.odb --out build/signoff/early_corr

# Clock tree, routing and the final layout
.PHONY: corr-cts corr-route corr-finish corr-views

CORR_STREAM = $(or $(PYTHON_EXE),python3) flow/corr/stream.py

$(CORR_DIR)/cts.hash: $(CORR_DIR)/placed.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/corr/cts.tcl $(CORR_SDC),cts)

$(CORR_DIR)/cts.odb: $(CORR_DIR)/cts.hash
	$(call logged,$(CORR_DIR)/logs/cts.log,$(CORR_ENV) openroad -no_init -exit flow/corr/cts.tcl)

$(CORR_DIR)/route.hash: $(CORR_DIR)/cts.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/corr/route.tcl $(CORR_SDC),route)

$(CORR_DIR)/routed.odb: $(CORR_DIR)/route.hash
	$(call logged,$(CORR_DIR)/logs/route.log,$(CORR_ENV) openroad -no_init -exit flow/corr/route.tcl)

$(CORR_DIR)/finish.hash: $(CORR_DIR)/routed.odb FORCE
	$(call input_hash,$< flow/common.tcl flow/procs.tcl flow/corr/finish.tcl flow/corr/stream.py $(CORR_SDC),finish)

# The GDS is streamed from the DEF that the same session wrote beside the database
$(CORR_DIR)/final.odb: $(CORR_DIR)/finish.hash
	$(call logged,$(CORR_DIR)/logs/finish.log,$(CORR_ENV) openroad -no_init -exit flow/corr/finish.tcl)
	$(call logged,$(CORR_DIR)/logs/stream.log,$(CORR_STREAM) $(CORR_DIR)/final.def mahlab_corr $(CORR_DIR)/final.gds)
	$(call logged,$(CORR_DIR)/logs/routed_image.log,$(or $(PYTHON_EXE),python3) flow/corr/layout_picture.py \
	  $(CORR_DIR)/final.gds $(CORR_DIR)/reports/routed.png)

# The extraction and its copies at sign-off's slow and fast scaling come from the same session
CORR_FINAL_SPEFS = $(addprefix $(CORR_DIR)/final,.spef _slow.spef _fast.spef)
$(CORR_FINAL_SPEFS): $(CORR_DIR)/final.odb

corr-cts: $(CORR_DIR)/cts.odb
corr-route: $(CORR_DIR)/routed.odb
corr-finish: $(CORR_DIR)/final.odb $(CORR_FINAL_SPEFS)

# Views for the top from the routed partition and its extracted wires at sign-off's
# scaling, one corner a session
$(CORR_DIR)/views.hash: $(CORR_DIR)/final.odb $(CORR_FINAL_SPEFS) FORCE
	$(call input_hash,$< $(CORR_FINAL_SPEFS) flow/common.tcl flow/procs.tcl flow/corr/views.tcl \
	  scripts/check_views.py $(CORR_SDC),views)

define corr_routed_views
	$(foreach corner,$(CORR_VIEW_CORNERS),
	$(call logged,$(CORR_DIR)/logs/views_$(corner).log,$(CORR_ENV) VIEW_CORNER=$(corner) \
	  VIEW_LEF=$(if $(filter slow,$(corner)),1,0) openroad -no_init -exit flow/corr/views.tcl))
endef

# Each view must hold its own corner's timing alone
$(CORR_DIR)/views/routed.done: $(CORR_DIR)/views.hash
	$(call corr_routed_views)
	$(call logged,$(CORR_DIR)/logs/views_check.log,python3 scripts/check_views.py $(CORR_DIR)/views)
	@touch $@

corr-views: $(CORR_DIR)/views/routed.done
