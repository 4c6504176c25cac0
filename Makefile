.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
SIGNOFF := signoff run

# RTL file lists, from the design descriptions
rtl_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(1))
BADAJOZ_RTL ?= $(call rtl_files,design.json)
SDI_LINK_RTL ?= $(call rtl_files,$(firstword $(wildcard designs/sdi_link.json) design.json))

.PHONY: all early early-sdi_link early-badajoz ci ci-place check-floorplan test-checks clean-flow
all: place

# stages of each level
STAGES := synth floorplan scan pdn place
LEVELS := sdi_link badajoz
.PHONY: $(STAGES) $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) abstract-sdi_link
$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).$(if $(filter synth,$(stage)),v,odb))))
abstract-sdi_link: $(BUILD)/sdi_link/sdi_link.lef

# synthesis
# each level is synthesized from a clean ORFS work area, so that a change of
# its configuration always takes effect, and ORFS stops at the netlist
define synthesize
	rm -rf $(ORFS_WORK)/*/ihp-sg13g2/$(1)
	mkdir -p $(BUILD)/$(1)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(ORFS_WORK) \
		VERILOG_FILES="$(abspath $(2))" $(ORFS_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
		> $(BUILD)/$(1)/synth.log 2>&1 \
		|| (tail -30 $(BUILD)/$(1)/synth.log; false)
	cp $(ORFS_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
	@grep -E '^ +[0-9]+ .*cells$$' $(BUILD)/$(1)/synth_stat.txt | head -1 | awk '{print "$(1): " $$1 " cells after synthesis"}'
endef

$(BUILD)/sdi_link/synth.v: $(SDI_LINK_RTL) flow/sdi_link/config.mk sdc/sdi_link_func.sdc
	$(call synthesize,sdi_link,$(SDI_LINK_RTL))

$(BUILD)/badajoz/synth.v: $(BADAJOZ_RTL) flow/badajoz/config.mk sdc/badajoz_func.sdc
	$(call synthesize,badajoz,$(BADAJOZ_RTL))

# own stages in OpenROAD, each from the database of the stage before
COMMON := flow/common/setup.tcl flow/common/pins.tcl
define run_stage
	$(OPENROAD) flow/$*/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 || (tail -30 $(BUILD)/$*/$(1).log; false)
	@grep -E '^(Design area|worst|Total +[0-9])' $(BUILD)/$*/$(1).log || true
endef

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl $(COMMON) sdc/%_func.sdc
	$(call run_stage,floorplan)

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb flow/%/scan.tcl
	$(call run_stage,scan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/scan.odb flow/%/pdn.tcl
	$(call run_stage,pdn)

$(BUILD)/%/place.odb: $(BUILD)/%/pdn.odb flow/%/place.tcl flow/common/report.tcl
	$(call run_stage,place)

# clock trees and global routing, so far for the partition only
.PHONY: cts-sdi_link grt-sdi_link
cts-sdi_link: $(BUILD)/sdi_link/cts.odb
grt-sdi_link: $(BUILD)/sdi_link/grt.odb

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/%/cts.tcl flow/common/report.tcl
	$(call run_stage,cts)

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb flow/%/grt.tcl flow/common/report.tcl
	$(call run_stage,grt)

# the top reads the partition's abstract, written from its placed database
# for now, one corner a session
$(BUILD)/badajoz/floorplan.odb: $(BUILD)/sdi_link/sdi_link.lef
$(BUILD)/sdi_link/sdi_link.lef: $(BUILD)/sdi_link/place.odb flow/sdi_link/abstract.tcl
	for corner in slow typ fast; do \
		CORNER=$$corner $(OPENROAD) flow/sdi_link/abstract.tcl > $(BUILD)/sdi_link/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(BUILD)/sdi_link/abstract_$$corner.log; exit 1; }; \
	done

# layout pictures
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
sdi_link_LEFS := $(KIT_LEFS) $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
badajoz_LEFS := $(KIT_LEFS) $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
	$(SRAM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(BUILD)/sdi_link/sdi_link.lef
.PHONY: images
images: runs/sdi_link_place.png runs/badajoz_place.png
runs/%_place.png: $(BUILD)/%/place.odb flow/common/image.py
	klayout -b -r flow/common/image.py -rd source=$(BUILD)/$*/place.def -rd "lefs=$(abspath $($*_LEFS))" \
		-rd image=$@ -rd image_width=$(if $(filter badajoz,$*),800,500)

# checks
# ci-place runs the partition through placement and fails on an unconstrained
# endpoint, a constraint that names nothing, an illegal macro or a supply pin
# off the grid
ci-place: $(BUILD)/sdi_link/place.odb
	LEVEL=sdi_link CHECK_DB=$< $(OPENROAD) flow/common/check_place.tcl

check-floorplan: $(BUILD)/sdi_link/place.odb $(BUILD)/badajoz/place.odb
	status=0; for level in $(LEVELS); do \
		LEVEL=$$level CHECK_DB=$(BUILD)/$$level/place.odb PARTITION_DB=$(BUILD)/sdi_link/place.odb \
			$(OPENROAD) scripts/check_floorplan.tcl \
			> $(BUILD)/$$level/check_floorplan.log 2>&1 || status=1; \
		grep -E '^(FAIL|check_floorplan|utilization|scan flops)' $(BUILD)/$$level/check_floorplan.log; \
	done; exit $$status

# each bad case must make its check fail
test-checks: $(BUILD)/sdi_link/place.odb
	scripts/test_checks.sh

early: early-sdi_link early-badajoz
early-sdi_link: $(BUILD)/sdi_link/place.odb
	$(SIGNOFF) signoff/sdi_link.toml --early $<
early-badajoz: $(BUILD)/badajoz/synth.v
	$(SIGNOFF) signoff/badajoz.toml --early $<

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)

# four-state check of the control outputs after reset, and its bad input
.PHONY: xcheck xcheck-bad
xcheck:
	scripts/xcheck.sh

xcheck-bad:
	mkdir -p build/xcheck
	! scripts/xcheck.sh tests/cases/xcheck_no_reset.patch > build/xcheck/no_reset.out 2>&1
	grep -F 'FAIL raster_valid is unknown' build/xcheck/no_reset.out
