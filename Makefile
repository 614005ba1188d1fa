DESIGN := fpr_engine
BUILD_DIR ?= build/$(DESIGN)
# release 1.5 is built at 8 threads, and a stage repeats exactly
# only at the count that it ran with
THREADS ?= 8
RELEASE_SETTINGS ?=
SYNTH_SCRIPT ?= flow/synth/synth.tcl
SDC ?= flow/constraints/fpr_engine_func.sdc
MODE_SDCS := flow/constraints/fpr_engine_func.sdc flow/constraints/fpr_engine_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export BUILD_DIR THREADS SDC FLOW_HOME PDK_ROOT RELEASE_SETTINGS
export TMPDIR := /tmp

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
SCRIPTS := flow/scripts
SETTINGS := $(SCRIPTS)/settings.tcl $(RELEASE_SETTINGS)
OPENROAD := openroad -no_init -exit

SRAM_LEFS := $(foreach size,256x48 1024x64 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Inputs of each stage. A stage reruns when the content of its inputs
# changes, never for a date alone.
INPUTS_synth := $(sort $(wildcard rtl/*.sv)) $(SYNTH_SCRIPT)
INPUTS_floorplan := $(BUILD_DIR)/1_synth.v $(SDC) $(SETTINGS) $(SCRIPTS)/floorplan.tcl $(FLOORPLAN_EXTRA)
INPUTS_scan := $(BUILD_DIR)/2_floorplan.odb $(SDC) $(SETTINGS) $(SCRIPTS)/scan.tcl
INPUTS_pdn := $(BUILD_DIR)/3_scan.odb $(SDC) $(SETTINGS) $(SCRIPTS)/pdn.tcl
INPUTS_global := $(BUILD_DIR)/3_pdn.odb $(SDC) $(SETTINGS) $(SCRIPTS)/place.tcl
INPUTS_stitch := $(BUILD_DIR)/4_1_global.odb $(SDC) $(SETTINGS) $(SCRIPTS)/stitch.tcl
INPUTS_resize := $(BUILD_DIR)/4_2_stitch.odb $(SDC) $(SETTINGS) $(SCRIPTS)/resize.tcl
INPUTS_report := $(BUILD_DIR)/4_place.odb $(SDC) $(SETTINGS) $(SCRIPTS)/report.tcl $(SCRIPTS)/layout_image.py
INPUTS_ci := $(BUILD_DIR)/4_place.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/ci_checks.tcl

.PHONY: all synth floorplan scan pdn place report ci-flow check-ci-bad check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: report gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
report: $(REPORTS)/4_place_timing.rpt

FORCE:

# the stamp holds the hash of the inputs and is replaced only when it differs
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(INPUTS_$*); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# inputs that a stage makes are built before its stamp is taken
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/1_synth.v
$(STAMPS)/scan.sum: $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/pdn.sum: $(BUILD_DIR)/3_scan.odb
$(STAMPS)/global.sum: $(BUILD_DIR)/3_pdn.odb
$(STAMPS)/stitch.sum: $(BUILD_DIR)/4_1_global.odb
$(STAMPS)/resize.sum: $(BUILD_DIR)/4_2_stitch.odb
$(STAMPS)/report.sum $(STAMPS)/ci.sum: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD_DIR) yosys -q -l $(LOGS)/1_synth.log -c $(SYNTH_SCRIPT)

define stage
$(BUILD_DIR)/$(1): $(STAMPS)/$(2).sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/$(3) > $(LOGS)/$(basename $(1)).log 2>&1 || { tail -20 $(LOGS)/$(basename $(1)).log; exit 1; }
	@grep -h "^floorplan:\|^scan\|^\[ERROR" $(LOGS)/$(basename $(1)).log || true
endef

# a release can name a step of its own after the floorplan (FLOORPLAN_EXTRA)
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@if [ -n "$(FLOORPLAN_EXTRA)" ]; then \
	  $(OPENROAD) $(FLOORPLAN_EXTRA) > $(LOGS)/2_floorplan_extra.log 2>&1 || { tail -20 $(LOGS)/2_floorplan_extra.log; exit 1; }; \
	  grep -h "^floorplan:" $(LOGS)/2_floorplan_extra.log; \
	fi
	@grep -h "^floorplan:\|^scan\|^\[ERROR" $(LOGS)/2_floorplan.log || true

$(eval $(call stage,3_scan.odb,scan,scan.tcl))
$(eval $(call stage,3_pdn.odb,pdn,pdn.tcl))
$(eval $(call stage,4_1_global.odb,global,place.tcl))
$(eval $(call stage,4_2_stitch.odb,stitch,stitch.tcl))
$(eval $(call stage,4_place.odb,resize,resize.tcl))

$(REPORTS)/4_place_timing.rpt: $(STAMPS)/report.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/report.tcl > $(LOGS)/4_report.log 2>&1 || { tail -20 $(LOGS)/4_report.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(SCRIPTS)/layout_image.py \
	  -rd def_file=$(BUILD_DIR)/4_place.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(REPORTS)/4_place.png
	@cat $(REPORTS)/4_place_timing.rpt $(REPORTS)/4_place_channels.rpt

# CI: the flow through placement, held to the constraints of every mode, with
# legal macros and every supply pin on the grid
ci-flow: $(BUILD_DIR)/ci.ok

$(BUILD_DIR)/ci.ok: $(STAMPS)/ci.sum
	@for sdc in $(MODE_SDCS); do \
	  log=$(LOGS)/4_ci_checks_$$(basename $$sdc .sdc).log; \
	  SDC=$$sdc $(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $$log 2>&1; \
	  grep "^PASS\|^FAIL\|^ci checks" $$log; \
	  grep -q "^ci checks passed" $$log || exit 1; \
	done
	@touch $@

# the CI checks must fail on overlapping macros, a floating supply pin and
# a constraint on a missing port
check-ci-bad: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/bad_ci
	ODB=$(BUILD_DIR)/4_place.odb BAD_ODB=$(BUILD_DIR)/bad_ci/4_place.odb $(OPENROAD) tests/cases/bad_ci.tcl > $(LOGS)/bad_ci.log 2>&1
	@if BUILD_DIR=$(BUILD_DIR)/bad_ci SDC=tests/cases/bad_names.sdc $(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $(LOGS)/check_ci_bad.log 2>&1; then \
	  echo "ci_checks passed a bad placement"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_ci_bad.log; echo "ci_checks failed the bad placement, as it must"; \
	fi

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a mirrored band buffer, a pin on the wrong edge, two
# pins swapped (which breaks the order where a release keeps one), a
# cell in a keep-out, a chain ending on a synchronizer and a TopMetal2 shape
check-floorplan-bad: $(BUILD_DIR)/4_place.odb
	ODB=$(BUILD_DIR)/4_place.odb BAD_ODB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	@if ODB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

clean:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/ci.ok $(BUILD_DIR)/bad_ci
	rm -rf $(BUILD_DIR)/6_final.* $(BUILD_DIR)/*.spef $(VIEWS)

# clock tree, routing and the final layout
INPUTS_cts := $(BUILD_DIR)/4_place.odb $(SDC) $(SETTINGS) $(SCRIPTS)/cts.tcl $(SCRIPTS)/back_end.tcl
INPUTS_cts_repair := $(BUILD_DIR)/4_1_cts.odb $(SDC) $(SETTINGS) $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/back_end.tcl
INPUTS_grt := $(BUILD_DIR)/4_cts.odb $(SDC) $(SETTINGS) $(SCRIPTS)/grt.tcl $(SCRIPTS)/back_end.tcl
INPUTS_drt := $(BUILD_DIR)/5_1_grt.odb $(SDC) $(SETTINGS) $(SCRIPTS)/drt.tcl $(SCRIPTS)/back_end.tcl
INPUTS_route_repair := $(BUILD_DIR)/5_2_route.odb $(SDC) $(SETTINGS) $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/incremental_route.tcl $(SCRIPTS)/drv_misses.tcl
INPUTS_eco := $(BUILD_DIR)/5_3_repair.odb $(SDC) $(SETTINGS) $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/back_end.tcl \
  $(SCRIPTS)/incremental_route.tcl \
  $(SCRIPTS)/drv_misses.tcl $(if $(ECO_EXTRA),$(ECO_EXTRA) flow/constraints/fpr_engine_shift.sdc) $(ECO_SLEWS)
INPUTS_final := $(BUILD_DIR)/5_4_eco.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/timing.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/stream.py $(SCRIPTS)/layout_image.py
SPEF_CORNERS := slow typ fast
INPUTS_views := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds \
  $(foreach corner,$(SPEF_CORNERS),$(BUILD_DIR)/6_final_$(corner).spef) $(MODE_SDCS) $(SETTINGS) \
  $(SCRIPTS)/views.tcl $(SCRIPTS)/sdc_views.tcl $(SCRIPTS)/timing_views.tcl

VIEWS := $(BUILD_DIR)/views
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach size,256x48 1024x64 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)

.PHONY: cts grt route eco final gds views

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_3_repair.odb
eco: $(BUILD_DIR)/5_4_eco.odb
final gds: $(BUILD_DIR)/6_final.gds
views: $(VIEWS)/$(DESIGN).lef

$(STAMPS)/cts.sum: $(BUILD_DIR)/4_place.odb
$(STAMPS)/cts_repair.sum: $(BUILD_DIR)/4_1_cts.odb
$(STAMPS)/grt.sum: $(BUILD_DIR)/4_cts.odb
$(STAMPS)/drt.sum: $(BUILD_DIR)/5_1_grt.odb
$(STAMPS)/route_repair.sum: $(BUILD_DIR)/5_2_route.odb
$(STAMPS)/eco.sum: $(BUILD_DIR)/5_3_repair.odb
$(STAMPS)/final.sum: $(BUILD_DIR)/5_4_eco.odb
$(STAMPS)/views.sum: $(BUILD_DIR)/6_final.gds

define back_stage
$(BUILD_DIR)/$(1): $(STAMPS)/$(2).sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/$(2).tcl > $(LOGS)/$(basename $(1)).log 2>&1 || { tail -20 $(LOGS)/$(basename $(1)).log; exit 1; }
	@cat $(addprefix $(REPORTS)/,$(3))
endef

$(eval $(call back_stage,4_1_cts.odb,cts,4_cts_macro_clock.rpt 4_cts_tree.rpt))
$(eval $(call back_stage,4_cts.odb,cts_repair,4_cts_timing.rpt 4_cts_cells.rpt))
$(eval $(call back_stage,5_1_grt.odb,grt,5_grt_timing.rpt 5_grt_cells.rpt))
$(eval $(call back_stage,5_2_route.odb,drt,5_route_summary.rpt))

# repair on the parasitics extracted from the routed layout
$(BUILD_DIR)/5_3_repair.odb: $(STAMPS)/route_repair.sum
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=5_2_route $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_2_extract.log 2>&1 || { tail -20 $(LOGS)/5_2_extract.log; exit 1; }
	$(OPENROAD) $(SCRIPTS)/route_repair.tcl > $(LOGS)/5_3_repair.log 2>&1 || { tail -20 $(LOGS)/5_3_repair.log; exit 1; }
	@cat $(REPORTS)/5_repair_unrepaired.rpt $(REPORTS)/5_repair_summary.rpt

# ECO: the last slew and capacitance misses, in rounds, each on the
# extracted parasitics of the layout before it, until none is left
ECO_ROUNDS := 1 2 3 4

$(BUILD_DIR)/5_4_eco.odb: $(STAMPS)/eco.sum
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=5_3_repair $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_3_extract.log 2>&1 || { tail -20 $(LOGS)/5_3_extract.log; exit 1; }
	@rm -f $(REPORTS)/5_eco_summary.rpt; input=5_3_repair; \
	for round in $(ECO_ROUNDS); do \
	  log=$(LOGS)/5_4_eco_$$round.log; \
	  ECO_INPUT=$$input ECO_ROUND=$$round ECO_SLEWS=$(ECO_SLEWS) $(OPENROAD) $(SCRIPTS)/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^eco:" $$log; \
	  if grep -q "^eco: done" $$log; then break; fi; \
	  EXTRACT_STAGE=5_4_eco $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_4_extract_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/5_4_extract_$$round.log; exit 1; }; \
	  input=5_4_eco; \
	done
	@if [ -n "$(ECO_EXTRA)" ]; then \
	  log=$(LOGS)/5_4_eco_extra.log; \
	  $(OPENROAD) $(ECO_EXTRA) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^eco" $$log; \
	  EXTRACT_STAGE=5_4_eco $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOGS)/5_4_extract_extra.log 2>&1 \
	    || { tail -20 $(LOGS)/5_4_extract_extra.log; exit 1; }; \
	fi
	@cat $(REPORTS)/5_eco_summary.rpt

# The GDS is streamed from the DEF with the kit's cell and macro layouts.
# The final steps take the build folder as $(1), since the ECO ends with
# them too.
define final_layout
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(OPENROAD) $(SCRIPTS)/final.tcl > $(1)/logs/6_final.log 2>&1 || { tail -20 $(1)/logs/6_final.log; exit 1; }
	BUILD_DIR=$(1) EXTRACT_STAGE=6_final $(OPENROAD) $(SCRIPTS)/extract.tcl > $(1)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(1)/logs/6_extract.log; exit 1; }
	@for sdc in $(MODE_SDCS); do \
	  log=$(1)/logs/6_timing_$$(basename $$sdc .sdc).log; \
	  BUILD_DIR=$(1) SDC=$$sdc $(OPENROAD) $(SCRIPTS)/timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	klayout -zz -r $(SCRIPTS)/stream.py -rd design=$(DESIGN) -rd def_file=$(1)/6_final.def \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd gds_file=$(1)/6_final.gds > $(1)/logs/6_stream.log 2>&1 \
	  || { tail -20 $(1)/logs/6_stream.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(SCRIPTS)/layout_image.py \
	  -rd def_file=$(1)/6_final.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(1)/reports/6_final.png
	@cat $(1)/reports/6_final_cells.rpt $(1)/reports/6_final_func_timing.rpt $(1)/reports/6_final_shift_timing.rpt
endef

$(BUILD_DIR)/6_final.gds: $(STAMPS)/final.sum
	$(call final_layout,$(BUILD_DIR))

# The hand-off views: abstract and netlist, the SDC of each mode and a
# timing model at each corner, each in a session of its own (with both
# corners loaded the fast model takes the slow delays). The LEF and the
# models are committed in views/ as copies, so each says where it comes from.
# The models' port timing is tabled in the reports, and an interface without
# arcs fails the views.
define hand_off_views
	@rm -rf $(1)/views; mkdir -p $(1)/logs $(1)/views
	BUILD_DIR=$(1) $(OPENROAD) $(SCRIPTS)/views.tcl > $(1)/logs/7_views.log 2>&1 || { tail -20 $(1)/logs/7_views.log; exit 1; }
	sed -i '1i # generated by make views (flow/scripts/views.tcl); do not edit' $(1)/views/$(DESIGN).lef
	@for sdc in $(MODE_SDCS); do \
	  log=$(1)/logs/7_views_$$(basename $$sdc .sdc).log; \
	  BUILD_DIR=$(1) SDC=$$sdc $(OPENROAD) $(SCRIPTS)/sdc_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  log=$(1)/logs/7_views_$$corner.log; \
	  BUILD_DIR=$(1) VIEW_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/timing_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  sed -i '1i /* generated by make views (flow/scripts/timing_views.tcl); do not edit */' $(1)/views/$(DESIGN)_$$corner.lib; \
	done
	@for corner in $(SPEF_CORNERS); do cp $(1)/6_final_$$corner.spef $(1)/views/$(DESIGN)_$$corner.spef; done
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
	@mkdir -p $(1)/reports
	python3 scripts/liberty_summary.py $(1)/views/$(DESIGN)_slow.lib $(1)/views/$(DESIGN)_fast.lib > $(1)/reports/7_views_liberty.rst
	@ls $(1)/views
endef

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sum
	$(call hand_off_views,$(BUILD_DIR))

# after a run that changes the layout: the committed views become copies of
# the built ones, which the sign-off's rebuilt check compares
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib

# Nothing is built here, since a build at another thread count
# would rerun the whole flow.
.PHONY: update-views
update-views:
	@for view in $(COMMITTED_VIEWS); do \
	  test -f $(VIEWS)/$$view || { echo "no $(VIEWS)/$$view: run make views first"; exit 1; }; \
	done
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# signoff-own: the project's checks of the targets that signoff does not
# measure, on the final layout unless FINAL_ODB names another database
OWN_DIR := $(BUILD_DIR)/own
FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
FINAL_GDS ?= $(BUILD_DIR)/6_final.gds
OWN_CHECKS := check-scan check-reset-x check-link-skew check-clock-tree check-clock-gating check-outline check-top-metal \
  check-power
OWN_RESULTS := "^PASS\|^FAIL\|^INFO\|^[a-z_]*:"

.PHONY: signoff-own signoff-own-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff-own: $$(echo $$failed | wc -w) of $(words $(OWN_CHECKS)) checks failed:$$failed"; exit 1; \
	fi; \
	echo "signoff-own: all $(words $(OWN_CHECKS)) checks passed on $(FINAL_ODB)"

signoff-own-bad:
	@for check in $(OWN_CHECKS); do \
	  echo "== $$check-bad"; \
	  $(MAKE) --no-print-directory $$check-bad || exit 1; \
	done

check-scan:
	@ODB=$(FINAL_ODB) scripts/check_scan.sh

check-reset-x:
	@scripts/check_reset_x.sh

# the host link with hresetn's clear reaching each held request bit at its
# own time around the core's copy edge, on a generic netlist of the RTL
check-link-skew:
	@WORK_DIR=$(OWN_DIR)/link_skew THREADS=3 scripts/check_link_skew.sh rtl

check-clock-tree:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_clock_tree.log; exit $$status

check-clock-gating:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_clock_gating.tcl > $(LOGS)/check_clock_gating.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_clock_gating.log; exit $$status

check-outline:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_outline.tcl > $(LOGS)/check_outline.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_outline.log; exit $$status

check-top-metal:
	@mkdir -p $(LOGS)
	@ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_top_metal.tcl > $(LOGS)/check_top_metal.log 2>&1; status=$$?; \
	  grep $(OWN_RESULTS) $(LOGS)/check_top_metal.log; \
	  $(PYTHON_EXE) scripts/check_top_metal.py $(FINAL_GDS) || status=1; exit $$status

check-power:
	@ODB=$(FINAL_ODB) scripts/check_power.sh

# Each check must fail on its bad input: chains 0 and 1 crossed, a reset
# removed from afe_row_park, hresetn clearing the held host request again,
# two delay cells before one clock pin, 800 flops
# taken off their gates, a core cut to 2:1 with the die a site wider, a
# TopMetal2 obstruction and box, and power figures over both ratios.
define expect_failure
	@if grep -q $(2) $(1); then \
	  echo "$(3) failed the bad input, as it must"; \
	else \
	  cat $(1); echo "$(3) did not fail the bad input"; exit 1; \
	fi
endef

check-scan-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) NETLIST=$(OWN_DIR)/bad/scan_netlist.v $(OPENROAD) tests/cases/bad_scan.tcl > $(LOGS)/bad_scan.log 2>&1
	@NETLIST=$(OWN_DIR)/bad/scan_netlist.v WORK_DIR=$(OWN_DIR)/bad/scan scripts/check_scan.sh > $(LOGS)/check_scan_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_scan_bad.log,"^FAIL scan chain [01] ",check_scan)
	@grep "^FAIL" $(LOGS)/check_scan_bad.log

check-reset-x-bad:
	@rm -rf $(OWN_DIR)/bad/rtl; mkdir -p $(OWN_DIR)/bad/rtl $(LOGS)
	cp rtl/*.sv $(OWN_DIR)/bad/rtl/
	sed -i -f tests/cases/bad_reset_x.sed $(OWN_DIR)/bad/rtl/fpr_row_seq.sv
	@! cmp -s rtl/fpr_row_seq.sv $(OWN_DIR)/bad/rtl/fpr_row_seq.sv || { echo "the sed changed nothing"; exit 1; }
	@RTL_DIR=$(OWN_DIR)/bad/rtl WORK_DIR=$(OWN_DIR)/bad/reset_x scripts/check_reset_x.sh > $(LOGS)/check_reset_x_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_reset_x_bad.log,"^FAIL afe_row_park",check_reset_x)
	@grep "^FAIL" $(LOGS)/check_reset_x_bad.log

check-link-skew-bad:
	@mkdir -p $(LOGS)
	@WORK_DIR=$(OWN_DIR)/bad/link_skew PATCH=tests/cases/bad_link_clear.patch THREADS=3 \
	  scripts/check_link_skew.sh rtl > $(LOGS)/check_link_skew_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_link_skew_bad.log,"^FAIL write 0x00000055 to 0x9abc. directed skew",check_link_skew)
	@grep -c "^FAIL" $(LOGS)/check_link_skew_bad.log

check-clock-tree-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/clock_tree.odb $(OPENROAD) tests/cases/bad_clock_tree.tcl > $(LOGS)/bad_clock_tree.log 2>&1
	@ODB=$(OWN_DIR)/bad/clock_tree.odb $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_clock_tree_bad.log,"^FAIL insertion_delay core_clk slow",check_clock_tree)
	@grep "^FAIL" $(LOGS)/check_clock_tree_bad.log

check-clock-gating-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/clock_gating.odb $(OPENROAD) tests/cases/bad_clock_gating.tcl > $(LOGS)/bad_clock_gating.log 2>&1
	@ODB=$(OWN_DIR)/bad/clock_gating.odb $(OPENROAD) scripts/check_clock_gating.tcl > $(LOGS)/check_clock_gating_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_clock_gating_bad.log,"^FAIL clock_gating",check_clock_gating)
	@grep "^FAIL" $(LOGS)/check_clock_gating_bad.log

check-outline-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/outline.odb $(OPENROAD) tests/cases/bad_outline.tcl > $(LOGS)/bad_outline.log 2>&1
	@ODB=$(OWN_DIR)/bad/outline.odb $(OPENROAD) scripts/check_outline.tcl > $(LOGS)/check_outline_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_outline_bad.log,"^FAIL outline:",check_outline)
	$(call expect_failure,$(LOGS)/check_outline_bad.log,"^FAIL outline_die",check_outline)
	$(call expect_failure,$(LOGS)/check_outline_bad.log,"^FAIL outline_core",check_outline)
	@grep "^FAIL" $(LOGS)/check_outline_bad.log

check-top-metal-bad:
	@mkdir -p $(OWN_DIR)/bad $(LOGS)
	ODB=$(FINAL_ODB) BAD_ODB=$(OWN_DIR)/bad/top_metal.odb $(OPENROAD) tests/cases/bad_top_metal.tcl > $(LOGS)/bad_top_metal.log 2>&1
	$(PYTHON_EXE) tests/cases/bad_top_metal.py $(FINAL_GDS) $(OWN_DIR)/bad/top_metal.gds
	@ODB=$(OWN_DIR)/bad/top_metal.odb $(OPENROAD) scripts/check_top_metal.tcl > $(LOGS)/check_top_metal_bad.log 2>&1 || true
	@$(PYTHON_EXE) scripts/check_top_metal.py $(OWN_DIR)/bad/top_metal.gds >> $(LOGS)/check_top_metal_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_top_metal_bad.log,"^FAIL top_metal_obstructions",check_top_metal)
	$(call expect_failure,$(LOGS)/check_top_metal_bad.log,"^FAIL top_metal_gds",check_top_metal)
	@grep "^FAIL" $(LOGS)/check_top_metal_bad.log

check-power-bad:
	@mkdir -p $(LOGS)
	@tclsh scripts/power_ratios.tcl tests/cases/bad_power_figures.txt > $(LOGS)/check_power_bad.log 2>&1 || true
	$(call expect_failure,$(LOGS)/check_power_bad.log,"^FAIL power_idle",check_power)
	$(call expect_failure,$(LOGS)/check_power_bad.log,"^FAIL power_partial",check_power)
	@grep "^FAIL" $(LOGS)/check_power_bad.log

# Spare cells in the final layout of the stages above, in a folder of
# their own, which holds the layout that is handed off.
SPARES_DIR ?= build/$(DESIGN)_spares
# the layout that takes the spares, its check and the nets that they keep off
SPARES_BASE ?= $(BUILD_DIR)
SPARES_BASE_CHECK ?= echo base: the layout of $(SPARES_BASE), built in this run
SPARES_KEEP_OFF ?= $(SPARES_SCRIPTS)/keep_off.txt
SPARES_STAMPS := $(SPARES_DIR)/stamps
SPARES_LOGS := $(SPARES_DIR)/logs
SPARES_SCRIPTS := flow/spares
SPEC := doc/specification.rst
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_BOUND = $(shell sed -n 's/^Coverage bound  *\([0-9.]*\) um *$$/\1/p' $(SPEC))

INPUTS_spares_base := $(SPARES_BASE)/6_final.odb $(SPARES_BASE)/6_final.def $(SPARES_BASE)/1_synth.v
INPUTS_spares_plan := $(SPARES_DIR)/9_0_base.odb $(SPARES_BASE)/6_final.def $(SPEC) $(SPARES_SCRIPTS)/plan.py \
  $(SPARES_KEEP_OFF)
INPUTS_spares_route := $(SPARES_DIR)/9_0_base.odb $(SPARES_DIR)/9_0_spares.tcl $(SDC) $(SETTINGS) \
  $(SCRIPTS)/back_end.tcl $(SCRIPTS)/incremental_route.tcl $(SPARES_SCRIPTS)/spares.tcl
INPUTS_spares_check := $(SPARES_DIR)/9_1_spares.odb $(SDC) $(SETTINGS) $(SCRIPTS)/back_end.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/drv_misses.tcl $(SPARES_SCRIPTS)/check.tcl
INPUTS_spares_final := $(SPARES_DIR)/5_4_eco.odb $(MODE_SDCS) $(SETTINGS) $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl \
  $(SCRIPTS)/timing.tcl $(SCRIPTS)/back_end.tcl $(SCRIPTS)/stream.py $(SCRIPTS)/layout_image.py flow/eco/eco_image.py
INPUTS_spares_views := $(SPARES_DIR)/6_final.odb $(SPARES_DIR)/6_final.gds \
  $(foreach corner,$(SPEF_CORNERS),$(SPARES_DIR)/6_final_$(corner).spef) $(MODE_SDCS) $(SETTINGS) \
  $(SCRIPTS)/views.tcl $(SCRIPTS)/sdc_views.tcl $(SCRIPTS)/timing_views.tcl
INPUTS_spares_tables := $(SPARES_DIR)/6_final.odb $(SPARES_DIR)/6_final_slow.spef $(SDC) $(SETTINGS) \
  $(SCRIPTS)/back_end.tcl $(SPARES_SCRIPTS)/tables.tcl

.PHONY: spares-base spares-plan spares-route spares-check spares-gds spares-views spares-tables spares-signoff \
  update-spares check-spares check-spares-bad

spares-base: $(SPARES_DIR)/9_0_base.odb
spares-plan: $(SPARES_DIR)/9_0_spares.tcl
spares-route: $(SPARES_DIR)/9_1_spares.odb
spares-check: $(SPARES_DIR)/5_4_eco.odb
spares-gds: $(SPARES_DIR)/6_final.gds
spares-views: $(SPARES_DIR)/views/$(DESIGN).lef
spares-tables: $(SPARES_DIR)/reports/spare_clocks.txt

$(SPARES_STAMPS)/%.sum: FORCE
	@mkdir -p $(SPARES_STAMPS)
	@{ sha256sum $(INPUTS_spares_$*); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_STAMPS)/base.sum: $(SPARES_BASE)/6_final.gds
$(SPARES_STAMPS)/plan.sum: $(SPARES_DIR)/9_0_base.odb
$(SPARES_STAMPS)/route.sum: $(SPARES_DIR)/9_0_spares.tcl
$(SPARES_STAMPS)/check.sum: $(SPARES_DIR)/9_1_spares.odb
$(SPARES_STAMPS)/final.sum: $(SPARES_DIR)/5_4_eco.odb
$(SPARES_STAMPS)/views.sum: $(SPARES_DIR)/6_final.gds
$(SPARES_STAMPS)/tables.sum: $(SPARES_DIR)/6_final.gds

# the start is the final layout without spares
$(SPARES_DIR)/9_0_base.odb: $(SPARES_STAMPS)/base.sum
	@mkdir -p $(SPARES_LOGS)
	@$(SPARES_BASE_CHECK) > $(SPARES_LOGS)/9_0_base.log 2>&1; status=$$?; \
	  cat $(SPARES_LOGS)/9_0_base.log; exit $$status
	cp $(SPARES_BASE)/6_final.odb $@

# clusters on the grid and along the channels, at free sites off clock wiring
$(SPARES_DIR)/9_0_spares.tcl: $(SPARES_STAMPS)/plan.sum
	@mkdir -p $(SPARES_DIR)/reports
	python3 $(SPARES_SCRIPTS)/plan.py $(SPARES_BASE)/6_final.def $@ $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) \
	  --bound $(SPARE_BOUND) --keep-off $(SPARES_KEEP_OFF) --report $(SPARES_DIR)/reports/9_0_plan.rpt
	@head -7 $(SPARES_DIR)/reports/9_0_plan.rpt

$(SPARES_DIR)/9_1_spares.odb: $(SPARES_STAMPS)/route.sum
	@mkdir -p $(SPARES_LOGS)
	BUILD_DIR=$(SPARES_DIR) $(OPENROAD) $(SPARES_SCRIPTS)/spares.tcl > $(SPARES_LOGS)/9_1_spares.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/9_1_spares.log; exit 1; }
	@grep "^spares:" $(SPARES_LOGS)/9_1_spares.log
	@cat $(SPARES_DIR)/reports/9_spares_summary.rpt

# A check round on the extracted parasitics, each corner set in a session
# of its own. It adds nothing: a miss stops the build.
$(SPARES_DIR)/5_4_eco.odb: $(SPARES_STAMPS)/check.sum
	@mkdir -p $(SPARES_LOGS)
	BUILD_DIR=$(SPARES_DIR) EXTRACT_STAGE=9_1_spares $(OPENROAD) $(SCRIPTS)/extract.tcl > $(SPARES_LOGS)/9_1_extract.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/9_1_extract.log; exit 1; }
	@status=0; for corner in timing typ; do \
	  log=$(SPARES_LOGS)/9_2_check_$$corner.log; \
	  BUILD_DIR=$(SPARES_DIR) CHECK_STAGE=9_1_spares CHECK_CORNER=$$corner $(OPENROAD) $(SPARES_SCRIPTS)/check.tcl > $$log 2>&1 \
	    || status=1; \
	  grep "^PASS\|^FAIL\|^check:" $$log || { tail -20 $$log; status=1; }; \
	done; exit $$status
	cp $(SPARES_DIR)/9_1_spares.odb $@

$(SPARES_DIR)/6_final.gds: $(SPARES_STAMPS)/final.sum
	$(call final_layout,$(SPARES_DIR))
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco/eco_image.py -rd def_file=$(SPARES_DIR)/6_final.def \
	  -rd base_def=$(SPARES_BASE)/6_final.def -rd lefs="$(LAYOUT_LEFS)" -rd image=$(SPARES_DIR)/reports/6_final_spares.png

ifneq ($(BUILD_DIR),$(SPARES_DIR))
$(SPARES_DIR)/views/$(DESIGN).lef: $(SPARES_STAMPS)/views.sum
	$(call hand_off_views,$(SPARES_DIR))
endif

# the spare listing and each cluster's candidate clock nets, from the
# layout's own slow-corner parasitics
$(SPARES_DIR)/reports/spare_clocks.txt: $(SPARES_STAMPS)/tables.sum
	@mkdir -p $(SPARES_LOGS)
	BUILD_DIR=$(SPARES_DIR) $(OPENROAD) $(SPARES_SCRIPTS)/tables.tcl > $(SPARES_LOGS)/9_3_tables.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/9_3_tables.log; exit 1; }
	@grep "^tables:" $(SPARES_LOGS)/9_3_tables.log

# after a run that changes the spares: the committed views and tables
# become copies of the built ones, which the rebuilt check compares
SPARES_VIEWS := $(SPARES_DIR)/views/$(DESIGN)_slow.lib $(SPARES_DIR)/views/$(DESIGN)_fast.lib \
  $(SPARES_DIR)/reports/spare_cells.txt $(SPARES_DIR)/reports/spare_clocks.txt

update-spares:
	@for view in $(SPARES_VIEWS); do \
	  test -f $$view || { echo "no $$view: run make spares-views spares-tables first"; exit 1; }; \
	done
	@mkdir -p views/spares
	cp $(SPARES_VIEWS) views/spares/

# Every point of the standard-cell rows within the specification's bound of
# a spare of each kind. The check must fail on a DEF without one cluster.
check-spares:
	@python3 scripts/check_spares.py $(SPARES_DIR)/6_final.def --spec $(SPEC) --lef $(CELL_LEF)

check-spares-bad: $(SPARES_DIR)/6_final.gds
	@mkdir -p $(SPARES_DIR)/own/bad $(SPARES_LOGS)
	sed -f tests/cases/bad_spares.sed $(SPARES_DIR)/6_final.def > $(SPARES_DIR)/own/bad/6_final.def
	@! cmp -s $(SPARES_DIR)/6_final.def $(SPARES_DIR)/own/bad/6_final.def || { echo "the sed changed nothing"; exit 1; }
	@python3 scripts/check_spares.py $(SPARES_DIR)/own/bad/6_final.def --spec $(SPEC) --lef $(CELL_LEF) \
	  > $(SPARES_LOGS)/check_spares_bad.log 2>&1 || true
	$(call expect_failure,$(SPARES_LOGS)/check_spares_bad.log,"^FAIL spare_coverage",check_spares)
	@grep "^FAIL" $(SPARES_LOGS)/check_spares_bad.log

# the sign-off of the layout with spares and the project's own checks on it
SPARES_OWN := BUILD_DIR=$(SPARES_DIR) CHAINS=$(BUILD_DIR)/reports/scan_chains.txt

spares-signoff: spares-gds spares-views spares-tables
	@status=0; \
	signoff run signoff/fpr_engine_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fpr_engine_spares \
	  || status=1; \
	$(MAKE) --no-print-directory signoff-own $(SPARES_OWN) || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory check-spares-bad || status=1; \
	exit $$status

# Release 2.0: the same function as a new layout in an outline 15%
# smaller. The stages above run again in a folder of their own, with the
# release's settings read over the shared ones, and the spare stages then
# add the spares in a second folder, which holds the release's layout.
CP_BASE_DIR := build/$(DESIGN)_compact_base
CP_DIR := build/$(DESIGN)_compact
CP_SETTINGS := flow/compact/settings.tcl
CP_THREADS := 7
CP_FLOW = $(MAKE) --no-print-directory BUILD_DIR=$(CP_BASE_DIR) RELEASE_SETTINGS=$(CP_SETTINGS) \
  THREADS=$(CP_THREADS) SPARES_DIR=$(CP_DIR) SPARES_BASE=$(CP_BASE_DIR) \
  SPARES_KEEP_OFF=flow/compact/keep_off.txt SPARES_BASE_CHECK="$(CP_BASE_CHECK)" ECO_ROUNDS="$(CP_ECO_ROUNDS)" \
  ECO_EXTRA=$(SCRIPTS)/eco_shift.tcl ECO_SLEWS=flow/compact/eco_slews.tcl FLOORPLAN_EXTRA=flow/compact/reserve.tcl

# the ECO rounds of flow/compact/settings.tcl (eco_rounds) and one that judges
CP_ECO_ROUNDS := 1 2 3 4 5 6 7

# the base is built in the same run, so there is no release run to compare
CP_BASE_CHECK := echo base: the layout of $(CP_BASE_DIR), built in this run

.PHONY: compact-synth compact-place compact-grt compact-route compact-base-gds compact-gds compact-views \
  compact-ci-flow compact-congestion compact-check-floorplan compact-signoff compact-own compact-own-bad update-compact

compact-synth:
	$(CP_FLOW) synth

compact-place:
	$(CP_FLOW) report

compact-grt:
	$(CP_FLOW) grt

compact-route:
	$(CP_FLOW) eco

compact-base-gds:
	$(CP_FLOW) gds

compact-gds:
	$(CP_FLOW) gds spares-gds

compact-views:
	$(CP_FLOW) gds spares-gds spares-views spares-tables

# the router's congestion map of the first global route, for its record
compact-congestion:
	$(CP_FLOW) grt
	BUILD_DIR=$(CP_BASE_DIR) RELEASE_SETTINGS=$(CP_SETTINGS) THREADS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/compact/congestion.tcl > $(CP_BASE_DIR)/logs/5_grt_congestion.log 2>&1

# CI: the flow through placement and the floorplan and scan targets of 2.0
compact-ci-flow:
	$(CP_FLOW) THREADS=4 ci-flow

compact-check-floorplan:
	$(CP_FLOW) THREADS=4 check-floorplan

# the own checks on the 2.0 layout, with its settings
CP_OWN := BUILD_DIR=$(CP_DIR) RELEASE_SETTINGS=$(CP_SETTINGS) CHAINS=$(CP_BASE_DIR)/reports/scan_chains.txt

compact-own:
	@status=0; \
	$(MAKE) --no-print-directory signoff-own $(CP_OWN) || status=1; \
	$(CP_FLOW) check-spares check-floorplan || status=1; \
	exit $$status

# each of them must fail on its bad input
compact-own-bad:
	@status=0; \
	$(MAKE) --no-print-directory signoff-own-bad $(CP_OWN) || status=1; \
	$(CP_FLOW) check-spares-bad check-floorplan-bad || status=1; \
	exit $$status

compact-signoff: compact-views
	@status=0; \
	signoff run signoff/fpr_engine_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/fpr_engine_compact || status=1; \
	$(MAKE) --no-print-directory compact-own || status=1; \
	$(MAKE) --no-print-directory compact-own-bad || status=1; \
	exit $$status

# after a run that changes the layout: the committed views become copies of
# the built ones, which the rebuilt check compares
CP_VIEWS := $(CP_DIR)/views/$(DESIGN).lef $(CP_DIR)/views/$(DESIGN)_slow.lib $(CP_DIR)/views/$(DESIGN)_fast.lib \
  $(CP_DIR)/reports/spare_cells.txt $(CP_DIR)/reports/spare_clocks.txt $(CP_BASE_DIR)/reports/scan_chains.txt

update-compact:
	@for view in $(CP_VIEWS); do \
	  test -f $$view || { echo "no $$view: run make compact-views first"; exit 1; }; \
	done
	@mkdir -p views/compact
	cp $(CP_VIEWS) views/compact/

# The whole sign-off: every stage from a clean checkout to the GDS and the
# views, the signoff command in full and the project's own checks, on the
# layout without spares and on the one with them (release 1.5), with
# release 2.0 alongside at its own thread count.
.PHONY: signoff signoff-release
RELEASE_THREADS := 8
SIGNOFF_LOGS := build/logs

signoff-release: gds views
	@status=0; \
	signoff run signoff/fpr_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fpr_engine || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory spares-signoff || status=1; \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "release 1.5 in $(SIGNOFF_LOGS)/signoff_release.log, release 2.0 in $(SIGNOFF_LOGS)/signoff_compact.log"
	@status=0; \
	$(MAKE) --no-print-directory signoff-release THREADS=$(RELEASE_THREADS) > $(SIGNOFF_LOGS)/signoff_release.log 2>&1 & \
	release=$$!; \
	$(MAKE) --no-print-directory compact-signoff > $(SIGNOFF_LOGS)/signoff_compact.log 2>&1 & \
	compact=$$!; \
	wait $$release || status=1; \
	wait $$compact || status=1; \
	grep -h "^SIGNOFF\|^signoff-own\|failed the bad input\|did not fail\|Error" \
	  $(SIGNOFF_LOGS)/signoff_release.log $(SIGNOFF_LOGS)/signoff_compact.log; \
	exit $$status

SIGNOFF_CORES ?= 8

# --record writes the run's figures to runs/signoff.csv, after a change that
# moves them
SIGNOFF_FLAGS ?=
