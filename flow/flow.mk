# ----------------------------------------------------------------------------
# flow.mk : implementation stages of festoon_rse
# ----------------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
FLOW_RTL_DIR ?= rtl
# Detailed routing at another thread count gives another layout; the sign-off
# runs use eight
FLOW_CORES   ?= 8

FLOW_OUT    = $(abspath $(FLOW_BUILD))
FLOW_CONFIG = $(abspath flow/config.mk)
FLOW_RTL    = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_SDC    = $(wildcard constraints/festoon_rse_*.sdc)
FLOW_COMMON = flow/common.tcl flow/rc.tcl flow/net_trees.tcl flow/config.mk
FLOW_ORFS   = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_OUT)/orfs \
              RTL_DIR=$(abspath $(FLOW_RTL_DIR)) FLOW_OUT=$(FLOW_OUT) \
              NUM_CORES=$(FLOW_CORES) SKIP_REPORT_METRICS=1
FLOW_TIMED  = start=$$(date +%s); $(2) && \
              echo "$(1) $$(($$(date +%s) - start)) s" >> $(FLOW_BUILD)/reports/runtimes.txt
FLOW_STAGE  = $(call FLOW_TIMED,$(1),$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/$(2).tcl) \
              RUN_LOG_NAME_STEM=$(1) $(3))
FLOW_SYNTH  = $(FLOW_OUT)/orfs/results/ihp-sg13g2/festoon_rse/base

PLACED_ODB  = $(FLOW_BUILD)/6_place.odb
FINAL_ODB   = $(FLOW_BUILD)/final.odb
FINAL_GDS   = $(FLOW_BUILD)/final.gds
FLOW_LAYOUT = flow/layout.mk constraints/festoon_rse_w.sdc $(FLOW_COMMON)

.PHONY: synth scan floorplan pins pdn placed cts repair grt route eco final gds timing check-floorplan \
        picture routed-picture pin-order power-sources rc-fit area-classes decap-report flow-clean

# ============================================================================
# Content stamps
# ============================================================================

# Every stage depends on a stamp that flow/stamp.py rewrites, while make reads
# this file, only when the digest of the stage's inputs changes. File dates of
# a fresh checkout therefore start nothing, and a stage reruns when one of its
# inputs or an earlier stage's stamp differs in content.
FLOW_STAMPS = $(FLOW_BUILD)/stamps
flow_stamp  = $(shell python3 flow/stamp.py $(FLOW_STAMPS)/$(1) $(2) 1>&2)$(if \
              $(filter 0,$(.SHELLSTATUS)),,$(error flow/stamp.py failed on stage $(1)))

# A finished stage keeps a copy of its stamp, with the stamp's date
FLOW_BUILT  = cp -p $< $<.built

$(call flow_stamp,1_synth,$(FLOW_RTL) flow/config.mk flow/cell_count.py)
$(call flow_stamp,2_scan,$(FLOW_STAMPS)/1_synth flow/2_scan.tcl $(FLOW_COMMON))
$(call flow_stamp,3_floorplan,$(FLOW_STAMPS)/2_scan flow/3_floorplan.tcl $(FLOW_COMMON))
$(call flow_stamp,4_pins,$(FLOW_STAMPS)/3_floorplan flow/4_pins.tcl flow/festoon_rse.pins \
  $(FLOW_COMMON))
$(call flow_stamp,5_pdn,$(FLOW_STAMPS)/4_pins flow/5_pdn.tcl $(FLOW_COMMON))
$(call flow_stamp,6_place,$(FLOW_STAMPS)/5_pdn flow/6_place.tcl flow/spares.tcl \
  constraints/festoon_rse_w.sdc $(FLOW_COMMON))
$(call flow_stamp,timing,$(FLOW_STAMPS)/6_place flow/timing.tcl $(FLOW_SDC) $(FLOW_COMMON))
$(call flow_stamp,7_cts,$(FLOW_STAMPS)/6_place flow/7_cts.tcl scripts/clock_trace.tcl $(FLOW_LAYOUT))
$(call flow_stamp,8_repair,$(FLOW_STAMPS)/7_cts flow/8_repair.tcl $(FLOW_LAYOUT))
$(call flow_stamp,9_grt,$(FLOW_STAMPS)/8_repair flow/9_grt.tcl $(FLOW_LAYOUT))
$(call flow_stamp,10_route,$(FLOW_STAMPS)/9_grt flow/10_route.tcl $(FLOW_LAYOUT))
$(call flow_stamp,11_eco,$(FLOW_STAMPS)/10_route flow/11_eco.tcl flow/touchup.tcl flow/extract.tcl \
  flow/extract_session.tcl flow/8_repair.tcl $(FLOW_LAYOUT))
$(call flow_stamp,12_final,$(FLOW_STAMPS)/11_eco flow/12_final.tcl flow/spares.tcl flow/extract.tcl \
  flow/spef_opens.py $(FLOW_LAYOUT))

# ============================================================================
# Synthesis
# ============================================================================

# ORFS's own rules would resynthesise on every SDC edit; the stages here
# read the SDC themselves, so only RTL and settings trigger synthesis.
synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/1_synth
	@mkdir -p $(FLOW_BUILD)/reports
	$(call FLOW_TIMED,1_synth,$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	cp $(FLOW_SYNTH)/1_synth.odb $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_BUILD)/
	python3 flow/cell_count.py $(FLOW_BUILD)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  > $(FLOW_BUILD)/reports/cells_per_unit.txt
	$(FLOW_BUILT)

# ============================================================================
# Physical stages
# ============================================================================

scan: $(FLOW_BUILD)/2_scan.odb
floorplan: $(FLOW_BUILD)/3_floorplan.odb
pins: $(FLOW_BUILD)/4_pins.odb
pdn: $(FLOW_BUILD)/5_pdn.odb

# Placement is done once every mode's constraints check clean on it
placed: $(PLACED_ODB) $(FLOW_BUILD)/reports/timing_place.txt

# The earlier database is an order-only prerequisite: a rebuild of it has
# already changed this stage's stamp
$(FLOW_BUILD)/2_scan.odb: $(FLOW_STAMPS)/2_scan | $(FLOW_BUILD)/1_synth.odb
	$(call FLOW_STAGE,2_scan,2_scan)
	$(FLOW_BUILT)

$(FLOW_BUILD)/3_floorplan.odb: $(FLOW_STAMPS)/3_floorplan | $(FLOW_BUILD)/2_scan.odb
	$(call FLOW_STAGE,3_floorplan,3_floorplan)
	$(FLOW_BUILT)

$(FLOW_BUILD)/4_pins.odb: $(FLOW_STAMPS)/4_pins | $(FLOW_BUILD)/3_floorplan.odb
	$(call FLOW_STAGE,4_pins,4_pins)
	$(FLOW_BUILT)

$(FLOW_BUILD)/5_pdn.odb: $(FLOW_STAMPS)/5_pdn | $(FLOW_BUILD)/4_pins.odb
	$(call FLOW_STAGE,5_pdn,5_pdn)
	$(FLOW_BUILT)

$(FLOW_BUILD)/6_place.odb: $(FLOW_STAMPS)/6_place | $(FLOW_BUILD)/5_pdn.odb
	$(call FLOW_STAGE,6_place,6_place)
	$(FLOW_BUILT)

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================

cts: $(FLOW_BUILD)/7_cts.odb
repair: $(FLOW_BUILD)/8_repair.odb
grt: $(FLOW_BUILD)/9_grt.odb
route: $(FLOW_BUILD)/10_route.odb
eco: $(FLOW_BUILD)/11_eco.odb
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(FLOW_BUILD)/7_cts.odb: $(FLOW_STAMPS)/7_cts | $(FLOW_BUILD)/6_place.odb
	$(call FLOW_STAGE,7_cts,7_cts)
	$(FLOW_BUILT)

$(FLOW_BUILD)/8_repair.odb: $(FLOW_STAMPS)/8_repair | $(FLOW_BUILD)/7_cts.odb
	$(call FLOW_STAGE,8_repair,8_repair)
	$(FLOW_BUILT)

$(FLOW_BUILD)/9_grt.odb: $(FLOW_STAMPS)/9_grt | $(FLOW_BUILD)/8_repair.odb
	$(call FLOW_STAGE,9_grt,9_grt)
	$(FLOW_BUILT)

$(FLOW_BUILD)/10_route.odb: $(FLOW_STAMPS)/10_route | $(FLOW_BUILD)/9_grt.odb
	$(call FLOW_STAGE,10_route,10_route)
	$(FLOW_BUILT)

# The last violations are mended on the routed database, with parasitics
# extracted from it
$(FLOW_BUILD)/11_eco.odb: $(FLOW_STAMPS)/11_eco | $(FLOW_BUILD)/10_route.odb
	$(call FLOW_STAGE,11_eco,11_eco)
	$(FLOW_BUILT)

$(FINAL_ODB): $(FLOW_STAMPS)/12_final | $(FLOW_BUILD)/11_eco.odb
	$(call FLOW_STAGE,12_final,12_final)
	$(FLOW_BUILT)

# The GDS is streamed by the flow's own KLayout script from the final DEF,
# with the cells' and the SRAMs' layouts merged in
$(FINAL_GDS): $(FINAL_ODB)
	$(call FLOW_TIMED,gds,$(FLOW_ORFS) do-gds)
	cp $(FLOW_OUT)/orfs/results/ihp-sg13g2/festoon_rse/base/6_final.gds $@

# ============================================================================
# Checks and reports
# ============================================================================

timing: $(FLOW_BUILD)/reports/timing_place.txt

$(FLOW_BUILD)/reports/timing_place.txt: $(FLOW_STAMPS)/timing | $(FLOW_BUILD)/6_place.odb
	$(call FLOW_STAGE,timing_w,timing,TIMING_MODE=w)
	$(call FLOW_STAGE,timing_n,timing,TIMING_MODE=n)
	$(call FLOW_STAGE,timing_shift,timing,TIMING_MODE=shift)
	cat $(FLOW_BUILD)/reports/timing_place_w.txt $(FLOW_BUILD)/reports/timing_place_n.txt \
	  $(FLOW_BUILD)/reports/timing_place_shift.txt > $@
	$(FLOW_BUILT)

check-floorplan: $(PLACED_ODB)
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
	  $(PLACED_ODB) $(FLOW_BUILD)/3_floorplan.odb flow/config.mk flow/festoon_rse.pins

picture: $(PLACED_ODB)
	openroad -no_splash -no_init -exit -python scripts/layout_picture.py dump \
	  $(PLACED_ODB) $(FLOW_BUILD)/reports/placed.json
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE names no Python with the klayout module))$(PYTHON_EXE) scripts/layout_picture.py render $(FLOW_BUILD)/reports/placed.json runs/placed.png
	$(PYTHON_EXE) scripts/layout_picture.py render $(FLOW_BUILD)/reports/placed.json runs/placed_stack.png stack

# The final GDS in the kit's layer colours
routed-picture: $(FLOW_BUILD)/final.gds
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE names no Python with the klayout module))$(PYTHON_EXE) scripts/layout_picture.py routed \
	  $< $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp runs/routed.png

# The IR drop feed points follow the TopMetal1 straps of the power grid
power-sources: $(FLOW_BUILD)/5_pdn.odb
	openroad -no_splash -no_init -exit -python scripts/power_sources.py $< signoff/power_sources.toml

# Cell count and area of the final block by class
area-classes: $(FINAL_ODB)
	openroad -no_splash -no_init -exit -python scripts/area_classes.py $(FINAL_ODB) \
	  > $(FLOW_BUILD)/reports/area_classes.txt
	cat $(FLOW_BUILD)/reports/area_classes.txt

# Decap cells of the final block by count, capacitance and region
decap-report: $(FINAL_ODB)
	openroad -no_splash -no_init -exit -python scripts/decap_report.py $(FINAL_ODB) \
	  $(FLOW_BUILD)/reports/decap_cells.txt
	cat $(FLOW_BUILD)/reports/decap_cells.txt

pin-order:
	python3 flow/pin_order.py rtl/festoon_rse.sv > flow/festoon_rse.pins

# Layer capacitance of the routed block fitted to the sign-off's parasitics,
# the source of the values in flow/rc.tcl
RC_FIT_SPEF ?= build/signoff/festoon_rse/parasitics/slow_1p08V_125C.spef
rc-fit:
	test -f $(FINAL_ODB) && test -f $(RC_FIT_SPEF)
	RC_ODB=$(abspath $(FINAL_ODB)) RC_OUT=$(abspath $(FLOW_BUILD))/reports/layer_lengths.txt \
	  openroad -no_splash -no_init -exit -python scripts/rc_fit/layer_lengths.py
	$(PYTHON) scripts/rc_fit/fit.py $(FLOW_BUILD)/reports/layer_lengths.txt $(RC_FIT_SPEF)

flow-clean:
	rm -rf $(FLOW_BUILD)
