# Chip clock tree, routing, ECO and final database (uses FORCE, input_hash and logged from
# flow/synth.mk, and the CHIP_ variables of flow/chip.mk)

.PHONY: chip-cts chip-route chip-eco chip-eco-sizing chip-finish

CHIP_STAGE_INPUTS = $(CHIP_CORR_LIBS) $(CHIP_SDC) flow/chip/views.tcl

$(CHIP_DIR)/cts.hash: $(CHIP_DIR)/place.odb FORCE
	$(call input_hash,$< $(CHIP_STAGE_INPUTS) flow/chip/cts.tcl,cts)

$(CHIP_DIR)/cts.odb: $(CHIP_DIR)/cts.hash
	$(call logged,$(CHIP_DIR)/logs/cts.log,$(CHIP_ENV) openroad -no_init -exit flow/chip/cts.tcl)

$(CHIP_DIR)/route.hash: $(CHIP_DIR)/cts.odb FORCE
	$(call input_hash,$< $(CHIP_STAGE_INPUTS) flow/chip/route.tcl,route)

$(CHIP_DIR)/routed.odb: $(CHIP_DIR)/route.hash
	$(call logged,$(CHIP_DIR)/logs/route.log,$(CHIP_ENV) openroad -no_init -exit flow/chip/route.tcl)

# ECO: one session a sign-off mode. A session that extracts only times its mode, since
# extraction rewrites the wires, and a repair session reads the parasitics of the session
# before it. func repairs slew, capacitance, setup and hold twice, the second time on the
# extracted wires of the first, and shift then repairs its own hold. Shift's hold buffers
# cost func setup, so three final func sessions repair setup again. The first also mends
# the SRAM pins and clock nets that the extraction shows over their limits, and the other
# two size cells on the extraction of the session before. bist has the constraints of func.
# Every mode is timed before and after.
# $(call eco_session,NAME,MODE,INPUT,SPEF,EXTRACT,OUTPUT,SUMMARY,SETTINGS)
define eco_session
	$(call logged,$(CHIP_DIR)/logs/eco_$(1).log,$(CHIP_ENV) SIGNOFF_MODE=$(2) ECO_SESSION=$(1) \
	  ECO_INPUT=$(3) ECO_SPEF=$(4) ECO_EXTRACT=$(5) ECO_OUTPUT=$(6) ECO_SUMMARY="$(7)" $(8) \
	  openroad -no_init -exit flow/chip/eco.tcl)
endef

# Repair reads a touched net on an estimate (a Steiner tree in repair_design, its global
# route in repair_timing), about 0.1 ns kinder than the routed extraction, so the final
# sessions repair setup with that margin, and the last one, which starts from the
# extraction of the one before, with twice that
ECO_FINAL_SETTINGS = ECO_SETUP_MARGIN=0.1
ECO_SIZING_SETTINGS = $(ECO_FINAL_SETTINGS) ECO_SETUP_BUFFERING=0
ECO_LAST_SETTINGS = ECO_SETUP_MARGIN=0.2 ECO_SETUP_BUFFERING=0

$(CHIP_DIR)/eco.hash: $(CHIP_DIR)/routed.odb FORCE
	$(call input_hash,$< $(CHIP_STAGE_INPUTS) flow/chip/eco.tcl flow/chip/sram_antennas.tcl flow/procs.tcl,eco $(ECO_FINAL_SETTINGS) $(ECO_SIZING_SETTINGS) $(ECO_LAST_SETTINGS))

$(CHIP_DIR)/eco.odb: $(CHIP_DIR)/eco.hash
	@rm -f $(CHIP_DIR)/reports/eco*
	$(call eco_session,func_before,func,$(CHIP_DIR)/routed.odb,$(CHIP_DIR)/eco_routed.spef,1)
	$(call eco_session,shift_before,shift,$(CHIP_DIR)/routed.odb,$(CHIP_DIR)/eco_routed.spef,0)
	$(call eco_session,bist_before,bist,$(CHIP_DIR)/routed.odb,$(CHIP_DIR)/eco_routed.spef,0)
	$(call eco_session,func,func,$(CHIP_DIR)/routed.odb,$(CHIP_DIR)/eco_routed.spef,0,$(CHIP_DIR)/eco_func.odb)
	$(call eco_session,func_between,func,$(CHIP_DIR)/eco_func.odb,$(CHIP_DIR)/eco_func.spef,1)
	$(call eco_session,func_again,func,$(CHIP_DIR)/eco_func.odb,$(CHIP_DIR)/eco_func.spef,0,$(CHIP_DIR)/eco_func_again.odb)
	$(call eco_session,shift_after_func,shift,$(CHIP_DIR)/eco_func_again.odb,$(CHIP_DIR)/eco_func_again.spef,1)
	$(call eco_session,shift,shift,$(CHIP_DIR)/eco_func_again.odb,$(CHIP_DIR)/eco_func_again.spef,0,$(CHIP_DIR)/eco_shift.odb)
	$(call eco_session,func_after_shift,func,$(CHIP_DIR)/eco_shift.odb,$(CHIP_DIR)/eco_shift.spef,1)
	$(call eco_session,final,func,$(CHIP_DIR)/eco_shift.odb,$(CHIP_DIR)/eco_shift.spef,0,$(CHIP_DIR)/eco_final.odb,,$(ECO_FINAL_SETTINGS) ECO_ELECTRICAL=1)
	$(call eco_session,func_after_final,func,$(CHIP_DIR)/eco_final.odb,$(CHIP_DIR)/eco_final.spef,1)
	$(call eco_session,final_again,func,$(CHIP_DIR)/eco_final.odb,$(CHIP_DIR)/eco_final.spef,0,$(CHIP_DIR)/eco_final_again.odb,,$(ECO_SIZING_SETTINGS))
	$(call eco_session,func_after_final_again,func,$(CHIP_DIR)/eco_final_again.odb,$(CHIP_DIR)/eco_final_again.spef,1)
	$(call eco_session,final_last,func,$(CHIP_DIR)/eco_final_again.odb,$(CHIP_DIR)/eco_final_again.spef,0,$@,,$(ECO_LAST_SETTINGS))
	$(call eco_session,func_after,func,$@,$(CHIP_DIR)/eco.spef,1)
	$(call eco_session,shift_after,shift,$@,$(CHIP_DIR)/eco.spef,0)
	$(call eco_session,bist_after,bist,$@,$(CHIP_DIR)/eco.spef,0,,func func_again shift final final_again final_last)
	@rm -f $(addprefix $(CHIP_DIR)/eco_,func.odb func_again.odb shift.odb final.odb final_again.odb) $(CHIP_DIR)/eco*.spef
	@cat $(CHIP_DIR)/reports/eco.rpt

# Cells left over their capacitance limit on the extraction get a larger drive
$(CHIP_DIR)/eco_sizing.hash: $(CHIP_DIR)/eco.odb FORCE
	$(call input_hash,$< $(CHIP_STAGE_INPUTS) flow/chip/eco_sizing.tcl flow/procs.tcl,eco sizing)

$(CHIP_DIR)/eco_sized.odb: $(CHIP_DIR)/eco_sizing.hash
	$(call logged,$(CHIP_DIR)/logs/eco_sizing_find.log,$(CHIP_ENV) SIZING_STEP=find \
	  openroad -no_init -exit flow/chip/eco_sizing.tcl)
	$(call logged,$(CHIP_DIR)/logs/eco_sizing_apply.log,$(CHIP_ENV) SIZING_STEP=apply \
	  openroad -no_init -exit flow/chip/eco_sizing.tcl)

$(CHIP_DIR)/finish.hash: $(CHIP_DIR)/eco_sized.odb FORCE
	$(call input_hash,$< $(CHIP_STAGE_INPUTS) flow/chip/finish.tcl flow/procs.tcl,finish)

# DEF, netlists and SPEF come from the same session as the database. The nominal SPEF's
# corner copies at sign-off's scaling are kept for the steps that time the final layout.
CHIP_CORNER_SPEFS = $(CHIP_DIR)/final_slow.spef $(CHIP_DIR)/final_fast.spef

$(CHIP_DIR)/final.odb $(CHIP_DIR)/final.spef $(CHIP_CORNER_SPEFS) &: $(CHIP_DIR)/finish.hash
	$(call logged,$(CHIP_DIR)/logs/finish.log,$(CHIP_ENV) openroad -no_init -exit flow/chip/finish.tcl)

# The final layout's timing in each sign-off mode, read with the kit's Liberty and with
# sign-off's (flow/chip/final_timing.tcl)
# $(call final_timing_session,LIBERTY,MODE)
define final_timing_session
	$(call logged,$(CHIP_DIR)/logs/final_timing_$(1)_$(2).log,$(CHIP_ENV) FINAL_LIBERTY=$(1) \
	  SIGNOFF_MODE=$(2) openroad -no_init -exit flow/chip/final_timing.tcl)
endef

$(CHIP_DIR)/final_timing.hash: $(CHIP_DIR)/final.odb FORCE
	$(call input_hash,$< $(CHIP_CORNER_SPEFS) $(CHIP_STAGE_INPUTS) flow/chip/final_timing.tcl flow/procs.tcl,final timing)

$(CHIP_DIR)/reports/final_timing.rpt: $(CHIP_DIR)/final_timing.hash
	$(call final_timing_session,kit,func)
	$(call final_timing_session,kit,shift)
	$(call final_timing_session,kit,bist)
	$(call final_timing_session,platform,func)
	$(call final_timing_session,platform,shift)
	$(call final_timing_session,platform,bist)
	$(call logged,$(CHIP_DIR)/logs/final_timing_table.log,$(CHIP_ENV) FINAL_TIMING_TABLE=1 \
	  openroad -no_init -exit flow/chip/final_timing.tcl)
	@cat $@

chip-cts: $(CHIP_DIR)/cts.odb
chip-route: $(CHIP_DIR)/routed.odb
chip-eco: $(CHIP_DIR)/eco.odb
chip-eco-sizing: $(CHIP_DIR)/eco_sized.odb
chip-finish: $(CHIP_DIR)/final.odb $(CHIP_DIR)/reports/final_timing.rpt
