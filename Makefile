DESIGN := dpd_tx
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export DESIGN FLOW_HOME PLATFORM_DIR BUILD

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads 4

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
SETUP := flow/setup.tcl

.PHONY: all synth floorplan place cts route eco finish clock-report test-clock exception-report gate-report hold-buffers test-tables check check-fails picture picture-cells picture-final views views-commit view-check test-view-check area-report test-area rxslot-power test-rxslot-power shift-power test-shift-power scan-shift test-scan reset-x test-reset-x breakdown test-breakdown lockstep test-lockstep test-controller-reset signoff ci clean FORCE
all: place

# INPUT STAMPS
# A stage reruns only when the content of one of its inputs changes, not its time stamp.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMPS)/synth.md5: $(RTL) flow/synth.tcl flow/keep_flop.v FORCE
	$(stamp)
$(STAMPS)/outline.md5: $(SETUP) flow/floorplan.tcl flow/scan_replace.tcl $(SDC) FORCE
	$(stamp)
$(STAMPS)/macros.md5: $(SETUP) flow/macros.tcl FORCE
	$(stamp)
$(STAMPS)/pins.md5: $(SETUP) flow/pins.tcl FORCE
	$(stamp)
$(STAMPS)/grid.md5: $(SETUP) flow/power.tcl FORCE
	$(stamp)
$(STAMPS)/place.md5: $(SETUP) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

# Runs one OpenROAD stage script with its log, and shows the log's end when it fails.
define openroad_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || (tail -20 $(LOGS)/$(2).log; exit 1)
endef

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_outline.odb: $(BUILD)/1_synth.v $(STAMPS)/outline.md5
	$(call openroad_stage,floorplan,2_1_outline)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_outline.odb $(STAMPS)/macros.md5
	$(call openroad_stage,macros,2_2_macros)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(STAMPS)/pins.md5
	$(call openroad_stage,pins,2_3_pins)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_pins.odb $(STAMPS)/grid.md5
	$(call openroad_stage,power,2_4_power)

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/place.md5
	$(call openroad_stage,place,3_place)

$(STAMPS)/cts.md5: $(SETUP) flow/corners.tcl flow/cts.tcl flow/cts_gates.tcl flow/scan_order.tcl $(SDC) FORCE
	$(stamp)
$(STAMPS)/shift_hold.md5: $(SETUP) flow/corners.tcl flow/shift_hold.tcl $(SDC) FORCE
	$(stamp)
$(STAMPS)/route.md5: $(SETUP) flow/corners.tcl flow/route.tcl FORCE
	$(stamp)
$(STAMPS)/extract.md5: $(SETUP) flow/corners.tcl flow/extract.tcl FORCE
	$(stamp)
$(STAMPS)/eco_shift.md5: $(SETUP) flow/corners.tcl flow/eco_shift.tcl $(SDC) FORCE
	$(stamp)
$(STAMPS)/eco.md5: $(SETUP) flow/corners.tcl flow/eco.tcl $(SDC) FORCE
	$(stamp)
$(STAMPS)/finish.md5: $(SETUP) flow/corners.tcl flow/finish.tcl FORCE
	$(stamp)

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_2_func.odb: $(BUILD)/3_place.odb $(STAMPS)/cts.md5
	$(call openroad_stage,cts,4_1_cts)

# Hold in the shift mode, in a session of its own.
$(BUILD)/4_cts.odb: $(BUILD)/4_2_func.odb $(STAMPS)/shift_hold.md5
	$(call openroad_stage,shift_hold,4_2_shift_hold)

# ROUTING
# Routing and finishing take eight threads.
route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(STAMPS)/route.md5
	@mkdir -p $(LOGS)
	openroad -no_init -exit -threads 8 flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)

# TIMING ECO
# Extracted wires of the routed design, hold repair under the shift constraints, then clock leaf
# sizing and repair under the functional ones, whose touched nets are routed again.
eco: $(BUILD)/5_eco.odb

$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(STAMPS)/extract.md5
	@mkdir -p $(LOGS)
	STAGE=5_route openroad -no_init -exit flow/extract.tcl > $(LOGS)/5_2_extract.log 2>&1 || (tail -20 $(LOGS)/5_2_extract.log; exit 1)

$(BUILD)/5_eco_shift.odb: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(STAMPS)/eco_shift.md5
	$(call openroad_stage,eco_shift,5_3_eco_shift)

# A stage that stops on a pin without access records the pin and runs once more (flow/eco.tcl).
$(BUILD)/5_eco.odb: $(BUILD)/5_eco_shift.odb $(BUILD)/5_route.spef $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/5_eco.access
	openroad -no_init -exit -threads 8 flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 || \
	  (test -s $(BUILD)/5_eco.access && openroad -no_init -exit -threads 8 flow/eco.tcl > $(LOGS)/5_4_eco_again.log 2>&1) || \
	  (tail -20 $(LOGS)/5_4_eco.log $(LOGS)/5_4_eco_again.log; exit 1)

# FINISH
finish: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb $(BUILD)/6_final.gds: $(BUILD)/5_eco.odb $(STAMPS)/finish.md5
	@mkdir -p $(LOGS)
	openroad -no_init -exit -threads 8 flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; exit 1)

# CLOCK REPORT
# One session for each corner and mode.
CLOCK_DATABASE ?= $(BUILD)/6_final.odb

clock-report: $(CLOCK_DATABASE)
	@mkdir -p $(LOGS)
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  DATABASE=$(CLOCK_DATABASE) CORNER=$$corner MODE=$$mode openroad -no_init -exit scripts/clock_report.tcl \
	    > $(LOGS)/clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	  sed -n '/^figure/,$$p' $(LOGS)/clock_$${mode}_$${corner}.log; \
	done; done; exit $$status

test-clock: $(BUILD)/4_cts.odb
	tests/cases/clock_moved_tap/run.sh $(BUILD)/4_cts.odb

# TIMING TABLES
# The exceptions of each mode, the clock gate enables at SS and FF and the hold buffers by endpoint, as
# tables for the documents. One session for each mode or corner. The database is no prerequisite, so
# these never rebuild a stage, and each script fails when its database is missing.
TABLE_DATABASE ?= $(BUILD)/6_final.odb
TABLE_SPEF ?= $(basename $(TABLE_DATABASE)).spef

exception-report:
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do \
	  DATABASE=$(TABLE_DATABASE) SPEF=$(TABLE_SPEF) MODE=$$mode CORNER=SS $(OPENROAD) scripts/exception_report.tcl \
	    > $(LOGS)/exceptions_$$mode.log 2>&1 || status=1; \
	  sed -n '/^exception report/,$$p' $(LOGS)/exceptions_$$mode.log; \
	done; exit $$status

gate-report:
	@mkdir -p $(LOGS)
	@status=0; for corner in SS FF; do \
	  DATABASE=$(TABLE_DATABASE) SPEF=$(TABLE_SPEF) CORNER=$$corner $(OPENROAD) scripts/gate_report.tcl \
	    > $(LOGS)/gates_$$corner.log 2>&1 || status=1; \
	  sed -n '/^gate report/,$$p' $(LOGS)/gates_$$corner.log; \
	done; exit $$status

hold-buffers:
	openroad -python -exit scripts/hold_buffers.py $(TABLE_DATABASE)

test-tables:
	@status=0; \
	tests/cases/exception_matches_nothing/run.sh $(TABLE_DATABASE) || status=1; \
	tests/cases/gate_missing_database/run.sh || status=1; \
	tests/cases/gate_logic_enable/run.sh $(BUILD)/4_cts.odb || status=1; \
	tests/cases/hold_buffers_missing_database/run.sh || status=1; \
	exit $$status

# CHECKS
check: $(BUILD)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/3_place.odb

check-fails: $(BUILD)/3_place.odb
	tests/cases/floorplan_rotated_macro/run.sh $(BUILD)/3_place.odb

# PICTURE
picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/3_place.odb PICTURE_PNG=doc/layout_place.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

# The README's picture: the final cells without wires, straps or fill, so that the units can be seen.
picture-cells: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/6_final.odb PICTURE_PNG=doc/layout_cells.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture_cells.log 2>&1

picture-final: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/6_final.odb PICTURE_PNG=doc/layout_final.png PICTURE_ROUTING=1 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture_final.log 2>&1

# HAND-OFF VIEWS
# One OpenROAD session a view, and one a corner and mode for the timing models, so that no model
# sees a second corner.
VIEWS := $(BUILD)/views
VIEW_DATABASE ?= $(BUILD)/6_final.odb
VIEW_BUILD ?= $(BUILD)
VIEW_SESSION = DATABASE=$(VIEW_DATABASE) VIEWS=$(VIEWS) BUILD=$(VIEW_BUILD) $(OPENROAD) flow/views.tcl
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
  $(VIEWS)/$(DESIGN).spef $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc \
  $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))

views: $(VIEW_FILES)

$(STAMPS)/views.md5: $(SETUP) flow/corners.tcl flow/views.tcl $(SDC) FORCE
	$(stamp)

$(VIEWS)/$(DESIGN).gds: $(basename $(VIEW_DATABASE)).gds $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=gds $(VIEW_SESSION) > $(LOGS)/views_gds.log 2>&1 || (tail -20 $(LOGS)/views_gds.log; exit 1)

$(VIEWS)/$(DESIGN).lef: $(VIEW_DATABASE) $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=lef $(VIEW_SESSION) > $(LOGS)/views_lef.log 2>&1 || (tail -20 $(LOGS)/views_lef.log; exit 1)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v &: $(VIEW_DATABASE) $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=netlist $(VIEW_SESSION) > $(LOGS)/views_netlist.log 2>&1 || (tail -20 $(LOGS)/views_netlist.log; exit 1)

$(VIEWS)/$(DESIGN).spef: $(VIEW_DATABASE) $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=spef $(VIEW_SESSION) > $(LOGS)/views_spef.log 2>&1 || (tail -20 $(LOGS)/views_spef.log; exit 1)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN).spef $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=sdc MODE=$* $(VIEW_SESSION) > $(LOGS)/views_sdc_$*.log 2>&1 || (tail -20 $(LOGS)/views_sdc_$*.log; exit 1)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN).spef $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=liberty MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(VIEW_SESSION) \
	  > $(LOGS)/views_lib_$*.log 2>&1 || (tail -20 $(LOGS)/views_lib_$*.log; exit 1)

# COMMITTED VIEWS
# The text views that integration reads are kept in views/. After make views this copies them there,
# and sign-off compares the copies with the next build.
COMMITTED_VIEWS ?= views
VIEW_TEXT := $(DESIGN).lef $(foreach mode,func shift,$(DESIGN)_$(mode).sdc \
  $(foreach corner,SS TT FF,$(DESIGN)_$(mode)_$(corner).lib))

views-commit:
	@for file in $(VIEW_TEXT); do test -f $(VIEWS)/$$file || { echo "views-commit: no $(VIEWS)/$$file"; exit 1; }; done
	@mkdir -p $(COMMITTED_VIEWS)
	for file in $(VIEW_TEXT); do cp $(VIEWS)/$$file $(COMMITTED_VIEWS)/$$file; done

# VIEW CHECK
# The built LEF against the database's pins and keep-out, and the Liberty models' port arcs
# against the design's own timing on its SPEF at SS and FF, one session a corner and mode.
VIEW_CHECK_DATABASE ?= $(BUILD)/6_final.odb
VIEW_CHECK_VIEWS ?= $(VIEWS)

view-check:
	scripts/view_check.sh $(VIEW_CHECK_DATABASE) $(VIEW_CHECK_VIEWS) $(BUILD)/view_check

# A shifted arc and a moved pin, timed against the figures of the last view check.
test-view-check:
	tests/cases/view_shifted_arc/run.sh $(VIEW_CHECK_DATABASE) $(VIEW_CHECK_VIEWS) $(BUILD)/view_check/timing

# AREA REPORT
# Utilisation without the keep-out and the SLVT share of the final cells.
AREA_DATABASE ?= $(BUILD)/6_final.odb

area-report: $(AREA_DATABASE)
	openroad -python -exit scripts/area_report.py $(AREA_DATABASE)

test-area: $(BUILD)/3_place.odb
	tests/cases/slvt_over_limit/run.sh $(BUILD)/3_place.odb

# RECEIVE-SLOT POWER
# Standard-cell power at SS over the receive slot of the rxslot run against full load in the workload
# run, from gate-level activity on the final netlist.
rxslot-power: $(BUILD)/6_final.gds
	scripts/rxslot_power.sh $(BUILD)/6_final.v $(BUILD)/6_final.odb $(BUILD)/6_final.spef

test-rxslot-power: $(BUILD)/6_final.gds
	tests/cases/rxslot_power_full_load/run.sh $(BUILD)/6_final.v $(BUILD)/6_final.odb $(BUILD)/6_final.spef

# SCAN-SHIFT POWER
# Power at SS in the shift mode at 100 MHz, without vectors: every scan flop's output changes in half
# the cycles, and OpenSTA propagates that through the logic. An estimate, not a check of a limit.
shift-power: $(BUILD)/6_final.gds
	DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef openroad -no_init -exit scripts/shift_power.tcl

test-shift-power: $(BUILD)/6_final.gds
	tests/cases/shift_power_missing_spef/run.sh $(BUILD)/6_final.odb

# SCAN SHIFT
# A pattern through every chain of the final netlist, and the same check on a netlist with broken chains.
NETLIST ?= $(BUILD)/6_final.v

scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py $(NETLIST)

test-scan: $(NETLIST)
	tests/cases/scan_broken_chain/run.sh $(NETLIST)

# FOUR-STATE RESET
# Icarus, from X in every register: no control output may stay unknown after reset.
reset-x:
	scripts/reset_x.sh

test-reset-x:
	tests/cases/reset_x_unreset_output/run.sh

# LOCKSTEP
# Every bench run with the design beside the RTL of the reference commit, compared at every output in
# every cycle.
LOCKSTEP_REFERENCE ?= f031ea6

lockstep:
	scripts/lockstep.sh --reference $(LOCKSTEP_REFERENCE)

test-lockstep:
	tests/cases/lockstep_changed_output/run.sh

test-controller-reset:
	tests/cases/controller_reset_term/run.sh

# POWER AND AREA BREAKDOWN
# Full-load power at SS by group, unit and class, and the placed cells and area by unit and class,
# from the workload activity of the last make rxslot-power in the same build folder. The database is
# no prerequisite, so this never rebuilds a stage, and the script fails when an input is missing.
DESIGN_JSON ?= design.json

breakdown:
	scripts/power_breakdown.sh $(BUILD) $(DESIGN_JSON)

test-breakdown:
	tests/cases/breakdown_missing_activity/run.sh $(BUILD) $(DESIGN_JSON)

# SIGN-OFF
# The flow to GDS, the sign-off command and the project's own checks and views. It takes about two
# hours and runs outside CI. SIGNOFF_FLAGS passes --release or --record to the sign-off command.
SIGNOFF_FLAGS ?=

signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh

# CI
# The test command: the function checks under signoff, the unit tests and the flow to placement.
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
