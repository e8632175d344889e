# BACK END SETTINGS
# A round of repair and detailed routing on the routed block, on its own
# extraction, stands between routing and the finish, and the clock skew repair
# after it. ECO=0 leaves both out, and ECO_SPEF_DIR names sign-off's parasitics
# for the repair round in a trial.
ECO ?= 1
ECO_SPEF_DIR ?=
KLAYOUT_PYTHON ?= python3
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/sky130hd/lef
GDS_LEFS := $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(STORE_LEF)
GDS_CELLS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/$(STORE_MACRO).gds
ROUTED_STAGE := $(if $(filter 1,$(ECO)),5_skew,5_route)
TIMED_INPUTS := $(FLOW_COMMON) $(SDC_SHIFT) $(SDC_COMMON) flow/scenes.tcl flow/keepouts.tcl flow/eco_procs.tcl
SHIFT_SDC := SHIFT_SDC_FILE=$(SDC_SHIFT)

.PHONY: cts spare route_global route eco skew finish gds route_picture congestion_picture

# SPARE CELLS
# The spares are placed right after detailed placement, into the room that it
# left at each cluster's place, before the tree and its repair can fill it.
SPARE_CELLS ?= flow/spare_cells.txt
SPARE_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/2_3_place_detail.odb $(SPARE_CELLS) flow/spare_place.tcl \
	flow/spare_procs.tcl flow/eco_procs.tcl

spare: $(LAYOUT_DIR)/2_4_spare.odb

$(STAMP_DIR)/spare: $(SPARE_INPUTS) FORCE
	$(call stamp,$(SPARE_INPUTS))

$(LAYOUT_DIR)/2_4_spare.odb $(LAYOUT_DIR)/2_4_spare.def &: $(STAMP_DIR)/spare
	$(call run_stage,spare_place,$(LAYOUT_DIR)/2_3_place_detail.odb,SPARE_CELLS=$(SPARE_CELLS))
	@grep -E '^(spare|keep-outs|clusters|tie nets)' $(LOG_DIR)/spare_place.log

# CLOCK TREE AND REPAIR
CTS_INPUTS := $(TIMED_INPUTS) $(LAYOUT_DIR)/2_4_spare.odb flow/cts.tcl flow/clock_tree.tcl

cts: $(LAYOUT_DIR)/3_cts.odb

$(STAMP_DIR)/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/3_cts.def &: $(STAMP_DIR)/cts
	$(call run_stage,cts,$(LAYOUT_DIR)/2_4_spare.odb,$(SHIFT_SDC))

# GLOBAL ROUTE
ROUTE_GLOBAL_INPUTS := $(TIMED_INPUTS) $(LAYOUT_DIR)/3_cts.odb flow/route_global.tcl

route_global: $(LAYOUT_DIR)/4_global_route.odb

$(STAMP_DIR)/route_global: $(ROUTE_GLOBAL_INPUTS) FORCE
	$(call stamp,$(ROUTE_GLOBAL_INPUTS))

$(LAYOUT_DIR)/4_global_route.odb $(LAYOUT_DIR)/4_global_route.def &: $(STAMP_DIR)/route_global
	$(call run_stage,route_global,$(LAYOUT_DIR)/3_cts.odb,$(SHIFT_SDC))

# DETAILED ROUTE
ROUTE_DETAIL_INPUTS := $(TIMED_INPUTS) $(LAYOUT_DIR)/4_global_route.odb flow/route_detail.tcl

route: $(LAYOUT_DIR)/5_route.odb

$(STAMP_DIR)/route_detail: $(ROUTE_DETAIL_INPUTS) FORCE
	$(call stamp,$(ROUTE_DETAIL_INPUTS))

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: $(STAMP_DIR)/route_detail
	$(call run_stage,route_detail,$(LAYOUT_DIR)/4_global_route.odb,$(SHIFT_SDC))

# ECO
ECO_INPUTS := $(TIMED_INPUTS) $(LAYOUT_DIR)/5_route.odb flow/eco.tcl \
	$(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))

eco: $(LAYOUT_DIR)/5_eco.odb

$(STAMP_DIR)/eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/5_eco.odb $(LAYOUT_DIR)/5_eco.def &: $(STAMP_DIR)/eco
	$(call run_stage,eco,$(LAYOUT_DIR)/5_route.odb,$(SHIFT_SDC) ECO_SPEF_DIR=$(ECO_SPEF_DIR))

# CLOCK SKEW REPAIR
SKEW_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/5_eco.odb flow/skew.tcl flow/eco_procs.tcl

skew: $(LAYOUT_DIR)/5_skew.odb

$(STAMP_DIR)/skew: $(SKEW_INPUTS) FORCE
	$(call stamp,$(SKEW_INPUTS))

$(LAYOUT_DIR)/5_skew.odb $(LAYOUT_DIR)/5_skew.def &: $(STAMP_DIR)/skew
	$(call run_stage,skew,$(LAYOUT_DIR)/5_eco.odb)
	@grep -E '^(before|after the repair|skew repair)' $(LOG_DIR)/skew.log

# FILL AND FINAL DATABASE
FINISH_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/$(ROUTED_STAGE).odb flow/finish.tcl flow/check_supplies.tcl

finish: $(LAYOUT_DIR)/final.odb

$(STAMP_DIR)/finish: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(STAMP_DIR)/finish
	$(call run_stage,finish,$(LAYOUT_DIR)/$(ROUTED_STAGE).odb)

# GDS
GDS_INPUTS := $(LAYOUT_DIR)/final.def scripts/gds_merge.py $(GDS_LEFS) $(GDS_CELLS)

gds: $(LAYOUT_DIR)/final.gds

$(STAMP_DIR)/gds: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS))

$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/gds
	@mkdir -p $(LOG_DIR)
	@echo "layout: gds"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(LAYOUT_DIR)/final.def --top $(TOP) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@ \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

# PICTURE OF THE ROUTED LAYOUT
ROUTE_PICTURE_INPUTS := flow/settings.tcl $(MACRO_VIEWS) $(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	scripts/layout_picture.tcl

route_picture: $(LAYOUT_DIR)/route.png

$(STAMP_DIR)/route_picture: $(ROUTE_PICTURE_INPUTS) FORCE
	$(call stamp,$(ROUTE_PICTURE_INPUTS))

$(LAYOUT_DIR)/route.png: $(STAMP_DIR)/route_picture
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen MACRO_TCL=$(MACRO_TCL) DEF_FILE=$(LAYOUT_DIR)/$(ROUTED_STAGE).def \
	IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOG_DIR)/route_picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/route_picture.log; exit 1; }
	test -s $@

# PICTURE OF THE CONGESTION
# The global route's use of each gcell in grey and its tracks over the layer
# margins in red, with the zones of the congestion report outlined.
congestion_picture: $(LAYOUT_DIR)/congestion.png

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/4_global_route.odb scripts/congestion_png.py
	python3 scripts/congestion_png.py $(REPORT_DIR)/congestion_map.txt $@ --width $(IMAGE_WIDTH)
