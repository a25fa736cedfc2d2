DESIGN := dpd_tx
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SCRATCH_RTL ?=
export DESIGN FLOW_HOME PLATFORM_DIR BUILD SCRATCH_RTL

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads 4

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
SETUP := flow/setup.tcl

.PHONY: all synth floorplan place cts route finish check clean FORCE
all: place

# INPUT STAMPS
# A stage reruns only when the content of one of its inputs changes, not its time stamp.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

SCRATCH := $(if $(SCRATCH_RTL),$(wildcard $(SCRATCH_RTL)/*.sv))

$(STAMPS)/synth.md5: $(RTL) $(SCRATCH) flow/synth.tcl FORCE
	$(stamp)
$(STAMPS)/outline.md5: $(SETUP) flow/floorplan.tcl flow/scan_replace.tcl $(SDC) FORCE
	$(stamp)
$(STAMPS)/macros.md5: $(SETUP) flow/macros.tcl FORCE
	$(stamp)
$(STAMPS)/pins.md5: $(SETUP) flow/pins.tcl FORCE
	$(stamp)
$(STAMPS)/grid.md5: $(SETUP) flow/power.tcl FORCE
	$(stamp)
$(STAMPS)/place.md5: $(SETUP) flow/place.tcl FORCE
	$(stamp)

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_outline.odb: $(BUILD)/1_synth.v $(STAMPS)/outline.md5
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_outline.log 2>&1 || (tail -20 $(LOGS)/2_1_outline.log; exit 1)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_outline.odb $(STAMPS)/macros.md5
	$(OPENROAD) flow/macros.tcl > $(LOGS)/2_2_macros.log 2>&1 || (tail -20 $(LOGS)/2_2_macros.log; exit 1)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(STAMPS)/pins.md5
	$(OPENROAD) flow/pins.tcl > $(LOGS)/2_3_pins.log 2>&1 || (tail -20 $(LOGS)/2_3_pins.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_pins.odb $(STAMPS)/grid.md5
	$(OPENROAD) flow/power.tcl > $(LOGS)/2_4_power.log 2>&1 || (tail -20 $(LOGS)/2_4_power.log; exit 1)

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)

# LATER STAGES
cts route finish:
	@echo "$@: not written yet"
	@exit 1

# CHECKS
check: $(BUILD)/3_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/3_place.odb

clean:
	rm -rf $(BUILD)
