# Flat timing, clock report and power windows of the chip with the partition in place
# (uses FORCE, input_hash and logged from flow/synth.mk, CORR_DIR and CHIP_DIR)

.PHONY: antenna-strict route-layers flat-timing clock-report power-windows power-report exception-table exception-table-selftest analysis

ANALYSIS_DIR = build/analysis
ANALYSIS_CHIP_NETLIST ?= $(CHIP_DIR)/final.v
ANALYSIS_CHIP_SPEF ?= $(CHIP_DIR)/final.spef
ANALYSIS_CORR_NETLIST ?= $(CORR_DIR)/final.v
ANALYSIS_CORR_SPEF ?= $(CORR_DIR)/final.spef
ANALYSIS_CHIP_DB ?= $(CHIP_DIR)/final.odb
ANALYSIS_CORR_DB ?= $(CORR_DIR)/final.odb
ANALYSIS_CORR_VIEWS ?= $(CORR_DIR)/views
ANALYSIS_THREADS ?= 4

# ANALYSIS_DEV=1 runs on the placed chip, written out from its database, with no chip
# parasitics. ANALYSIS_DEV=cts runs on the clock tree stage's database with the wires that
# the stage estimated from placement. Every report then says so, and no verdict is a pass.
ANALYSIS_CHIP_SPEF_ESTIMATED = 0
ifeq ($(ANALYSIS_DEV),1)
ANALYSIS_DEV_STAGE = place
ANALYSIS_CHIP_SPEF = none
endif
ifeq ($(ANALYSIS_DEV),cts)
ANALYSIS_DEV_STAGE = cts
ANALYSIS_CHIP_SPEF = $(CHIP_DIR)/cts_estimated_slow.spef
ANALYSIS_CHIP_SPEF_ESTIMATED = 1
endif
ifneq ($(ANALYSIS_DEV_STAGE),)
ANALYSIS_CHIP_NETLIST = $(ANALYSIS_DIR)/dev/chip_$(ANALYSIS_DEV_STAGE).v
ANALYSIS_DEV_NETLIST = $(ANALYSIS_CHIP_NETLIST)
endif

# ANALYSIS_SYNTH=1 runs on the synthesized chip, flattened by OpenROAD so that instance
# names match the constraints, with ideal clocks and no chip parasitics. Reports say so as
# for ANALYSIS_DEV.
ifeq ($(ANALYSIS_SYNTH),1)
ANALYSIS_CHIP_NETLIST = $(ANALYSIS_DIR)/synth/chip_synth.v
ANALYSIS_CHIP_SPEF = none
ANALYSIS_CHIP_DB = $(CHIP_DIR)/place.odb
ANALYSIS_DEV_NETLIST = $(ANALYSIS_CHIP_NETLIST)
endif

# The partition's LEF is read where it stands, so that make does not lay out the partition
$(ANALYSIS_DIR)/synth/chip_synth.v: $(CHIP_SYNTH_DIR)/synth.v flow/chip/views.tcl
	@test -f $(CHIP_CORR_LEF) || { echo "no $(CHIP_CORR_LEF)"; exit 1; }
	@mkdir -p $(@D)
	@printf 'source flow/chip/views.tcl\nread_chip_lefs\nread_verilog %s\nlink_design mahlab_chip\nwrite_verilog %s\n' \
	  $(CHIP_SYNTH_DIR)/synth.v $@.tmp > $(@D)/write_netlist.tcl
	$(call logged,$(@D)/write_netlist.log,$(CHIP_ENV) openroad -no_init -exit $(@D)/write_netlist.tcl)
	@mv $@.tmp $@

# The stage's database is read where it stands: naming it as a prerequisite would let make
# run the chip's flow again
.PRECIOUS: $(ANALYSIS_DIR)/dev/%.hash
$(ANALYSIS_DIR)/dev/%.hash: FORCE
	$(call input_hash,$(CHIP_DIR)/$*.odb,dev netlist)

$(ANALYSIS_DIR)/dev/chip_%.v: $(ANALYSIS_DIR)/dev/%.hash
	@test -f $(CHIP_DIR)/$*.odb || { echo "no $(CHIP_DIR)/$*.odb"; exit 1; }
	@printf 'read_db %s\nwrite_verilog %s\n' $(CHIP_DIR)/$*.odb $@.tmp > $(@D)/write_netlist_$*.tcl
	$(call logged,$(@D)/write_netlist_$*.log,openroad -no_init -exit $(@D)/write_netlist_$*.tcl)
	@mv $@.tmp $@

# Inputs are read by the scripts, which fail on a missing one, rather than made here
ANALYSIS_INPUTS = $(ANALYSIS_CHIP_NETLIST) $(filter-out none,$(ANALYSIS_CHIP_SPEF)) \
  $(ANALYSIS_CORR_NETLIST) $(ANALYSIS_CORR_SPEF) flow/common.tcl constraints/mahlab_chip.sdc \
  scripts/flat_timing.tcl scripts/sta_inputs.tcl scripts/analysis_inputs.py
ANALYSIS_ARGS = --chip-netlist $(ANALYSIS_CHIP_NETLIST) --chip-spef $(ANALYSIS_CHIP_SPEF) \
  $(if $(filter 1,$(ANALYSIS_CHIP_SPEF_ESTIMATED)),--chip-spef-estimated) \
  --corr-netlist $(ANALYSIS_CORR_NETLIST) --corr-spef $(ANALYSIS_CORR_SPEF) --threads $(ANALYSIS_THREADS)
ANALYSIS_ENV = env FLAT_CHIP_NETLIST=$(ANALYSIS_CHIP_NETLIST) FLAT_CHIP_SPEF=$(ANALYSIS_CHIP_SPEF) \
  FLAT_CHIP_SPEF_ESTIMATED=$(ANALYSIS_CHIP_SPEF_ESTIMATED) \
  FLAT_CORR_NETLIST=$(ANALYSIS_CORR_NETLIST) FLAT_CORR_SPEF=$(ANALYSIS_CORR_SPEF) FLAT_THREADS=$(ANALYSIS_THREADS)

# Each report is kept whatever its verdict; the .done file marks a pass. Flat timing reads
# each level's extraction at sign-off's scaling from the copies that the finish stages keep
# beside it (NAME_slow.spef, NAME_fast.spef), and the partition's views for the comparison.
FLAT_TIMING_INPUTS = $(ANALYSIS_INPUTS) flow/procs.tcl scripts/flat_timing.py \
  $(foreach corner,slow fast,$(ANALYSIS_CORR_SPEF:.spef=_$(corner).spef) \
    $(if $(ANALYSIS_DEV_STAGE)$(ANALYSIS_SYNTH),,$(ANALYSIS_CHIP_SPEF:.spef=_$(corner).spef)) \
    $(ANALYSIS_CORR_VIEWS)/mahlab_corr_$(corner).lib)

$(ANALYSIS_DIR)/flat_timing.hash: $(ANALYSIS_DEV_NETLIST) FORCE
	$(call input_hash,$(FLAT_TIMING_INPUTS),$(ANALYSIS_ARGS) $(ANALYSIS_CORR_VIEWS))

$(ANALYSIS_DIR)/flat_timing.done: $(ANALYSIS_DIR)/flat_timing.hash
	$(call logged,$(ANALYSIS_DIR)/logs/flat_timing.log,python3 scripts/flat_timing.py $(ANALYSIS_ARGS) \
	  --corr-views $(ANALYSIS_CORR_VIEWS) --out-dir $(ANALYSIS_DIR)/flat_timing --report $(ANALYSIS_DIR)/flat_timing.rpt)
	@tail -1 $(ANALYSIS_DIR)/flat_timing.rpt
	@touch $@

$(ANALYSIS_DIR)/clock_report.hash: $(ANALYSIS_DEV_NETLIST) FORCE
	$(call input_hash,$(ANALYSIS_INPUTS) scripts/clock_report.tcl,$(ANALYSIS_ARGS))

$(ANALYSIS_DIR)/clock_report.done: $(ANALYSIS_DIR)/clock_report.hash
	$(call logged,$(ANALYSIS_DIR)/logs/clock_report.log,$(ANALYSIS_ENV) SIGNOFF_MODE=func \
	  CLOCK_REPORT=$(ANALYSIS_DIR)/clock_report.rpt sta -no_init -exit scripts/clock_report.tcl)
	@tail -1 $(ANALYSIS_DIR)/clock_report.rpt
	@touch $@

POWER_SOURCES = scripts/power_windows.py $(wildcard tb/power/*) $(wildcard tb/models/*) tb/mahlab_tb_pkg.sv \
  tb/mahlab_chip_tb.sv rtl/mahlab_pkg.sv designs/mahlab_chip.json $(wildcard tests/cases/workload/*)

$(ANALYSIS_DIR)/power_windows.hash: $(ANALYSIS_DEV_NETLIST) FORCE
	$(call input_hash,$(ANALYSIS_INPUTS) $(POWER_SOURCES),$(ANALYSIS_ARGS))

$(ANALYSIS_DIR)/power_windows.done: $(ANALYSIS_DIR)/power_windows.hash
	$(call logged,$(ANALYSIS_DIR)/logs/power_windows.log,python3 scripts/power_windows.py $(ANALYSIS_ARGS) \
	  --out-dir $(ANALYSIS_DIR)/power --report $(ANALYSIS_DIR)/power_windows.rpt)
	@tail -1 $(ANALYSIS_DIR)/power_windows.rpt
	@touch $@

# Timing exceptions of both levels in every mode, with the endpoints each covers. The chip
# is read with the partition's slow Liberty view, as the chip flow and sign-off read it.
EXCEPTION_CORR_LIB ?= $(CORR_DIR)/views/mahlab_corr_slow.lib
EXCEPTION_SOURCES = $(ANALYSIS_CHIP_NETLIST) $(ANALYSIS_CORR_NETLIST) $(EXCEPTION_CORR_LIB) flow/common.tcl \
  constraints/mahlab_chip.sdc constraints/mahlab_corr.sdc scripts/exception_table.tcl scripts/sta_inputs.tcl scripts/exception_table.py

$(ANALYSIS_DIR)/exception_table.hash: $(ANALYSIS_DEV_NETLIST) FORCE
	$(call input_hash,$(EXCEPTION_SOURCES),exceptions)

$(ANALYSIS_DIR)/exception_table.done: $(ANALYSIS_DIR)/exception_table.hash
	$(call logged,$(ANALYSIS_DIR)/logs/exception_table.log,python3 scripts/exception_table.py \
	  --chip-netlist $(ANALYSIS_CHIP_NETLIST) --corr-netlist $(ANALYSIS_CORR_NETLIST) --corr-lib $(EXCEPTION_CORR_LIB) \
	  --threads 2 --out-dir $(ANALYSIS_DIR)/exceptions --report $(ANALYSIS_DIR)/exception_table.rpt)
	@tail -1 $(ANALYSIS_DIR)/exception_table.rpt
	@touch $@

# The table's own test: each case holds an exception that the table must refuse, and
# gives the refusal on its first line
EXCEPTION_CASES = $(wildcard tests/cases/exceptions/*.sdc)

exception-table-selftest:
	@for case in $(EXCEPTION_CASES); do \
	  name=$$(basename $$case .sdc); \
	  report=$(ANALYSIS_DIR)/exception_selftest/$$name.rpt; \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expected" || { echo "exception table selftest: $$case gives no expected refusal"; exit 1; }; \
	  if python3 scripts/exception_table.py --chip-netlist none --corr-lib none \
	      --corr-netlist $(ANALYSIS_CORR_NETLIST) --levels corr --modes func --sdc corr=$$case \
	      --out-dir $(ANALYSIS_DIR)/exception_selftest/$$name --report $$report > /dev/null; then \
	    echo "exception table selftest: FAIL, $$name was accepted"; exit 1; \
	  fi; \
	  grep -q -F "$$expected" $$report || { echo "exception table selftest: FAIL, $$name: no '$$expected' in $$report"; exit 1; }; \
	  echo "exception table selftest: $$name refused ($$expected)"; \
	done

# Power by unit of the same windows, and static IR drop of both levels at full load and
# 1.25 times full load. It runs the workload again in the power windows' bench.
POWER_REPORT_ARGS = $(ANALYSIS_ARGS) --chip-db $(ANALYSIS_CHIP_DB) --corr-db $(ANALYSIS_CORR_DB) \
  --bench-dir $(ANALYSIS_DIR)/power

$(ANALYSIS_DIR)/power_report.hash: $(ANALYSIS_DEV_NETLIST) FORCE
	$(call input_hash,$(ANALYSIS_INPUTS) $(POWER_SOURCES) $(ANALYSIS_CHIP_DB) $(ANALYSIS_CORR_DB) \
	  scripts/power_report.py flow/ir_drop.tcl,$(POWER_REPORT_ARGS))

$(ANALYSIS_DIR)/power_report.done: $(ANALYSIS_DIR)/power_report.hash
	$(call logged,$(ANALYSIS_DIR)/logs/power_report.log,python3 scripts/power_report.py $(POWER_REPORT_ARGS) \
	  --out-dir $(ANALYSIS_DIR)/power_report --report $(ANALYSIS_DIR)/power_report.rpt \
	  --picture $(ANALYSIS_DIR)/power_report/ir_chip.png)
	@tail -1 $(ANALYSIS_DIR)/power_report.rpt
	@touch $@

# Signal routing layers of both levels' routed DEFs. The chip's ports sit on the bond
# pads' TopMetal2, so the bond pad's LEF is read as well.
ROUTE_LAYER_LEFS = --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

$(ANALYSIS_DIR)/route_layers.hash: FORCE
	$(call input_hash,$(CORR_DIR)/final.def $(CHIP_DIR)/final.def scripts/route_layers.py,$(ROUTE_LAYER_LEFS))

$(ANALYSIS_DIR)/route_layers.done: $(ANALYSIS_DIR)/route_layers.hash
	$(call logged,$(ANALYSIS_DIR)/logs/route_layers_corr.log,python3 scripts/route_layers.py \
	  --def $(CORR_DIR)/final.def $(ROUTE_LAYER_LEFS) --report $(ANALYSIS_DIR)/route_layers_corr.rpt)
	$(call logged,$(ANALYSIS_DIR)/logs/route_layers_chip.log,python3 scripts/route_layers.py \
	  --def $(CHIP_DIR)/final.def $(ROUTE_LAYER_LEFS) --report $(ANALYSIS_DIR)/route_layers_chip.rpt)
	@touch $@

# The kit's antenna deck made stricter, on the chip's GDS with the partition in it (about
# 35 minutes). Any gate at a ratio of 200 or more fails it.
$(ANALYSIS_DIR)/antenna_strict.hash: FORCE
	$(call input_hash,$(CHIP_DIR)/final.gds scripts/antenna_strict.py,antenna strict)

$(ANALYSIS_DIR)/antenna_strict.done: $(ANALYSIS_DIR)/antenna_strict.hash
	$(call logged,$(ANALYSIS_DIR)/logs/antenna_strict.log,python3 scripts/antenna_strict.py \
	  --gds $(CHIP_DIR)/final.gds --top mahlab_chip --out-dir $(ANALYSIS_DIR)/antenna \
	  --report $(ANALYSIS_DIR)/antenna_strict.rpt)
	@touch $@

antenna-strict: $(ANALYSIS_DIR)/antenna_strict.done
route-layers: $(ANALYSIS_DIR)/route_layers.done
flat-timing: $(ANALYSIS_DIR)/flat_timing.done
clock-report: $(ANALYSIS_DIR)/clock_report.done
power-windows: $(ANALYSIS_DIR)/power_windows.done
exception-table: $(ANALYSIS_DIR)/exception_table.done
power-report: $(ANALYSIS_DIR)/power_report.done
analysis: route-layers flat-timing clock-report power-windows power-report
