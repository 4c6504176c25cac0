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

.PHONY: all early early-sdi_link early-badajoz ci ci-place check-floorplan test-checks test-floorplan-top clean-flow
all: gds abstract-sdi_link

# stages of each level
STAGES := synth floorplan scan pdn gpl stitch place cts grt route clock_eco final gds
LEVELS := sdi_link badajoz
stage_file = $(BUILD)/$(2)/$(if $(filter synth,$(1)),synth.v,$(if $(filter gds,$(1)),final.gds,$(1).odb))
.PHONY: $(STAGES) $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) abstract-sdi_link abstract-badajoz
$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): $(call stage_file,$(stage),$(level)))))
abstract-sdi_link: $(BUILD)/sdi_link/abstract.done

# synthesis
# each level is synthesized from a clean ORFS work area, so that a change of
# its configuration always takes effect, and ORFS stops at the netlist. ABC
# takes its period from the configuration, so a change of the constraints
# alone does not synthesize again.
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

$(BUILD)/sdi_link/synth.v: $(SDI_LINK_RTL) flow/sdi_link/config.mk
	$(call synthesize,sdi_link,$(SDI_LINK_RTL))

# the top reads the partition as a black box, so the files that only the
# partition uses do not synthesize the top again
PARTITION_ONLY_RTL := $(wildcard rtl/link_*.v) rtl/sram_2p_256x32.v
$(BUILD)/badajoz/synth.v: $(filter-out $(PARTITION_ONLY_RTL),$(BADAJOZ_RTL)) flow/badajoz/config.mk
	$(call synthesize,badajoz,$(BADAJOZ_RTL))

# own stages in OpenROAD, each from the database of the stage before. The
# top's stages up to its antenna ECO read the partition's views as routed,
# ahead of the partition's clock ECO, as the top was laid out; its clock ECO
# and final stage read the partition's final views.
COMMON := flow/common/setup.tcl flow/common/pins.tcl
ROUTED_VIEWS := $(BUILD)/sdi_link/route
stage_env = $(if $(and $(filter badajoz,$(2)),$(filter-out clock_eco final,$(1))),PARTITION_VIEWS=$(ROUTED_VIEWS))
define run_stage
	$(call stage_env,$(1),$*) $(OPENROAD) flow/$*/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 || (tail -30 $(BUILD)/$*/$(1).log; false)
	@grep -E '^(Design area|worst|Total +[0-9]|link capture|chain [0-9]|[a-z]+clk[0-9]*: )' $(BUILD)/$*/$(1).log || true
endef

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl $(COMMON) sdc/%_func.sdc
	$(call run_stage,floorplan)

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb flow/%/scan.tcl
	$(call run_stage,scan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/scan.odb flow/%/pdn.tcl
	$(call run_stage,pdn)

$(BUILD)/%/gpl.odb: $(BUILD)/%/pdn.odb flow/%/gpl.tcl
	$(call run_stage,gpl)

# the top's release loop and raster cells moved into their bands
.PHONY: bands-badajoz
bands-badajoz: $(BUILD)/badajoz/bands.odb
$(BUILD)/badajoz/bands.odb: $(BUILD)/badajoz/gpl.odb flow/badajoz/bands.tcl
	PARTITION_VIEWS=$(ROUTED_VIEWS) $(OPENROAD) flow/badajoz/bands.tcl > $(BUILD)/badajoz/bands.log 2>&1 || (tail -30 $(BUILD)/badajoz/bands.log; false)
	@grep -E '^(release|north) band|copies' $(BUILD)/badajoz/bands.log

# scan chains stitched by location, and their order for the shift simulation
$(BUILD)/%/stitch.odb: $(BUILD)/%/gpl.odb flow/%/stitch.tcl flow/common/stitch.tcl
	$(call run_stage,stitch)
$(BUILD)/badajoz/stitch.odb: $(BUILD)/badajoz/bands.odb
$(BUILD)/badajoz/place.odb: flow/badajoz/crossings.tcl
$(BUILD)/sdi_link/place.odb: flow/common/pin_diodes.tcl
$(BUILD)/sdi_link/route.odb: flow/common/strengthen.tcl flow/common/corner_parasitics.tcl

$(BUILD)/%/place.odb: $(BUILD)/%/stitch.odb flow/%/place.tcl flow/common/port_buffers.tcl flow/common/report.tcl
	$(call run_stage,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/%/cts.tcl flow/common/clocks.tcl flow/common/report.tcl
	$(call run_stage,cts)

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb flow/%/grt.tcl flow/common/antennas.tcl flow/common/clocks.tcl flow/common/report.tcl
	$(call run_stage,grt)

$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb flow/%/route.tcl
	$(call run_stage,route)

# a second repair on the top's global routes
$(BUILD)/%/repair.odb: $(BUILD)/%/grt.odb flow/%/repair.tcl flow/common/report.tcl
	$(call run_stage,repair)

$(BUILD)/badajoz/route.odb: $(BUILD)/badajoz/repair.odb

# the top's repair on its routed database, routed again
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb flow/%/eco.tcl flow/common/corner_parasitics.tcl flow/common/strengthen.tcl flow/common/report.tcl
	$(call run_stage,eco)

# the top's antenna ECO on its routed database: a diode on the free sites
# next to each pin that the eco stage leaves over its ratio
$(BUILD)/%/antenna.odb: $(BUILD)/%/eco.odb flow/%/antenna.tcl flow/badajoz/antenna_setup.tcl flow/common/pin_diodes.tcl flow/common/corner_parasitics.tcl flow/common/strengthen.tcl flow/common/report.tcl \
		$(ROUTED_VIEWS)/sdi_link_antenna.lef
	$(call run_stage,antenna)

# clock ECO on the routed database of each level: sinks moved between the
# tree's buffers, delay cells taken out, added or resized, and the changed
# nets routed again. The top's runs twice and reads the partition's final
# views.
CLOCK_ECO := flow/common/clocks.tcl flow/common/extract.tcl flow/common/corner_parasitics.tcl
$(BUILD)/sdi_link/clock_eco.odb: $(BUILD)/sdi_link/route.odb flow/sdi_link/clock_eco.tcl $(CLOCK_ECO)
	$(OPENROAD) flow/sdi_link/clock_eco.tcl > $(BUILD)/sdi_link/clock_eco.log 2>&1 || (tail -30 $(BUILD)/sdi_link/clock_eco.log; false)
	@grep -E '^clock eco' $(BUILD)/sdi_link/clock_eco.log

$(BUILD)/badajoz/clock_eco_1.odb: $(BUILD)/badajoz/antenna.odb $(BUILD)/sdi_link/abstract.done $(BUILD)/sdi_link/sdi_link_antenna.lef \
		flow/badajoz/clock_eco.tcl $(CLOCK_ECO)
	CLOCK_ECO_FROM=antenna CLOCK_ECO_TO=clock_eco_1 $(OPENROAD) flow/badajoz/clock_eco.tcl > $(BUILD)/badajoz/clock_eco_1.log 2>&1 \
		|| (tail -30 $(BUILD)/badajoz/clock_eco_1.log; false)
	@grep -E '^clock eco: [0-9]+ cells|^clock eco: top' $(BUILD)/badajoz/clock_eco_1.log

$(BUILD)/badajoz/clock_eco_2.odb: $(BUILD)/badajoz/clock_eco_1.odb
	CLOCK_ECO_FROM=clock_eco_1 CLOCK_ECO_TO=clock_eco_2 $(OPENROAD) flow/badajoz/clock_eco.tcl > $(BUILD)/badajoz/clock_eco_2.log 2>&1 \
		|| (tail -30 $(BUILD)/badajoz/clock_eco_2.log; false)
	@grep -E '^clock eco: [0-9]+ cells|^clock eco: top' $(BUILD)/badajoz/clock_eco_2.log

# transitions and antennas on the clock ECO's routes
$(BUILD)/badajoz/clock_eco.odb: $(BUILD)/badajoz/clock_eco_2.odb $(BUILD)/sdi_link/sdi_link_antenna.lef flow/badajoz/route_fix.tcl flow/badajoz/antenna_setup.tcl \
		flow/common/pin_diodes.tcl flow/common/strengthen.tcl
	ROUTE_FIX_FROM=clock_eco_2 ROUTE_FIX_TO=clock_eco $(OPENROAD) flow/badajoz/route_fix.tcl > $(BUILD)/badajoz/route_fix.log 2>&1 \
		|| (tail -30 $(BUILD)/badajoz/route_fix.log; false)
	@grep -E '^route fix: ([0-9]+ (drivers|pins)|setup, [0-9]+ cells)|^worst slack' $(BUILD)/badajoz/route_fix.log

# fill, netlist, DEF and parasitics
$(BUILD)/%/final.odb: $(BUILD)/%/clock_eco.odb flow/%/final.tcl flow/common/report.tcl
	$(call run_stage,final)

# the partition as routed, ahead of its clock ECO, finished in a folder of
# its own for the views that the top's stages up to its antenna ECO read
$(ROUTED_VIEWS)/final.odb: $(BUILD)/sdi_link/route.odb flow/sdi_link/final.tcl flow/common/report.tcl $(COMMON)
	mkdir -p $(@D)
	FINAL_STAGE=route FINAL_DIR=$(@D) $(OPENROAD) flow/sdi_link/final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; false)

# GDS
# the kit's cell and macro layouts are merged into the DEF, as in the stock
# flow's 6_final.gds. The SRAMs' bit-cell placeholders have no layout of
# their own and may stay empty.
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sdi_link_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
badajoz_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
sdi_link_GDS_LEFS := $(foreach macro,$(sdi_link_MACROS),$(SRAM)/lef/$(macro).lef)
sdi_link_GDS_FILES := $(KIT)/gds/sg13g2_stdcell.gds $(foreach macro,$(sdi_link_MACROS),$(SRAM)/gds/$(macro).gds)
badajoz_GDS_LEFS := $(foreach macro,$(badajoz_MACROS),$(SRAM)/lef/$(macro).lef) $(abspath $(BUILD)/sdi_link/sdi_link.lef)
badajoz_GDS_FILES := $(sdi_link_GDS_FILES) $(foreach macro,$(badajoz_MACROS),$(SRAM)/gds/$(macro).gds) $(BUILD)/sdi_link/final.gds
$(BUILD)/badajoz/final.gds: $(BUILD)/sdi_link/final.gds

# the DEF is streamed from a folder of its own, because KLayout also reads
# every LEF beside it
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	mkdir -p $(BUILD)/$*/stream
	cp $(BUILD)/$*/final.def $(BUILD)/$*/stream/$*.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt --output $(BUILD)/$*/stream/klayout.lyt \
		--lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $($*_GDS_LEFS) \
		--reference-dir $(abspath $(BUILD)/$*/stream) --map-files $(KIT)/sg13g2.map > $(BUILD)/$*/gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/stream/$*.def -rd "in_files=$($*_GDS_FILES)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/$*/stream/klayout.lyt -rd layer_map=$(KIT)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/gds.log 2>&1 || (tail -30 $(BUILD)/$*/gds.log; false)

# abstracts
# LEF and one Liberty view a corner, each corner in a session of its own,
# from the final database. The LEF is replaced only when it changes, so that
# a partition change that keeps its outline and pins takes the top back to
# its clock tree and not to its floorplan.
define write_abstract
	for corner in slow typ fast; do \
		LEVEL=$(1) CORNER=$$corner VIEW_DIR=$(2) $(OPENROAD) flow/common/abstract.tcl > $(2)/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(2)/abstract_$$corner.log; exit 1; }; \
	done
	cmp -s $(2)/$(1)_new.lef $(2)/$(1).lef || cp $(2)/$(1)_new.lef $(2)/$(1).lef
	touch $@
endef

$(BUILD)/%/abstract.done: $(BUILD)/%/final.odb flow/common/abstract.tcl sdc/%_func.sdc
	$(call write_abstract,$*,$(BUILD)/$*)

$(ROUTED_VIEWS)/abstract.done: $(ROUTED_VIEWS)/final.odb flow/common/abstract.tcl sdc/sdi_link_func.sdc
	$(call write_abstract,sdi_link,$(ROUTED_VIEWS))

$(BUILD)/sdi_link/sdi_link.lef: | $(BUILD)/sdi_link/abstract.done ;
$(ROUTED_VIEWS)/sdi_link.lef: | $(ROUTED_VIEWS)/abstract.done ;

# the partition's abstract with the antenna properties of its pins, for the
# top's antenna stage, its sign-off and the hand-off. The top's stages up to
# its eco read the abstract without them, as release 1.0 was built.
OPENROAD_PYTHON := openroad -python -no_splash -exit
$(BUILD)/sdi_link/sdi_link_antenna.lef $(ROUTED_VIEWS)/sdi_link_antenna.lef: %/sdi_link_antenna.lef: %/sdi_link.lef flow/common/antenna_lef.py
	$(OPENROAD_PYTHON) flow/common/antenna_lef.py --odb $(@D)/final.odb --lef $< --out $@ \
		$(addprefix --macro-lef ,$(sdi_link_GDS_LEFS)) > $(@D)/antenna_lef.log 2>&1 || (tail -30 $(@D)/antenna_lef.log; false)
	@tail -1 $(@D)/antenna_lef.log

# the top's stages up to its antenna ECO read the partition's abstract as
# routed
$(BUILD)/badajoz/floorplan.odb: $(ROUTED_VIEWS)/sdi_link.lef
$(BUILD)/badajoz/cts.odb: $(ROUTED_VIEWS)/abstract.done

# layout pictures
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
sdi_link_LEFS := $(KIT_LEFS) $(sdi_link_GDS_LEFS)
badajoz_LEFS := $(KIT_LEFS) $(badajoz_GDS_LEFS)
.PHONY: images
images: runs/sdi_link_place.png runs/badajoz_place.png runs/sdi_link_route.png runs/badajoz_route.png
runs/%_place.png: $(BUILD)/%/place.odb flow/common/image.py
	klayout -b -r flow/common/image.py -rd source=$(BUILD)/$*/place.def -rd "lefs=$(abspath $($*_LEFS))" \
		-rd image=$@ -rd image_width=$(if $(filter badajoz,$*),800,500)
runs/%_route.png: $(BUILD)/%/final.odb flow/common/image.py
	klayout -b -r flow/common/image.py -rd source=$(BUILD)/$*/final.def -rd "lefs=$(abspath $($*_LEFS))" \
		-rd image=$@ -rd image_width=$(if $(filter badajoz,$*),800,500)

# cells coloured by unit at placement, and signal wires without the supply
# grid after routing; the top also reads the partition's SRAM positions
images: runs/sdi_link_units.png runs/badajoz_units.png runs/sdi_link_signals.png runs/badajoz_signals.png runs/badajoz_signals_small.png
view_lefs = $(abspath $($(1)_LEFS) $(if $(filter badajoz,$(1)),$(sdi_link_GDS_LEFS)))
runs/badajoz_units.png: $(BUILD)/sdi_link/place.odb
runs/badajoz_signals.png runs/badajoz_signals_small.png: $(BUILD)/sdi_link/final.odb
runs/%_units.png: $(BUILD)/%/place.odb flow/common/views.py
	klayout -b -r flow/common/views.py -rd view=units -rd source=$(BUILD)/$*/place.def $(if $(filter badajoz,$*),-rd partition=$(BUILD)/sdi_link/place.def) \
		-rd "lefs=$(call view_lefs,$*)" -rd image=$@ -rd image_width=$(if $(filter badajoz,$*),1200,800)
runs/%_signals.png: $(BUILD)/%/final.odb flow/common/views.py
	klayout -b -r flow/common/views.py -rd view=signals -rd source=$(BUILD)/$*/final.def $(if $(filter badajoz,$*),-rd partition=$(BUILD)/sdi_link/final.def) \
		-rd "lefs=$(call view_lefs,$*)" -rd image=$@ -rd image_width=$(if $(filter badajoz,$*),1200,800)
runs/badajoz_signals_small.png: $(BUILD)/badajoz/final.odb flow/common/views.py
	klayout -b -r flow/common/views.py -rd view=signals -rd source=$(BUILD)/badajoz/final.def -rd partition=$(BUILD)/sdi_link/final.def \
		-rd "lefs=$(call view_lefs,badajoz)" -rd image=$@ -rd image_width=800

# the antenna stage's cells at the top, with the antenna diodes of an older
# layout that they replace, as in make eco-picture OLD_DEF=release-1.0.def
.PHONY: eco-picture
eco-picture: $(BUILD)/badajoz/final.odb flow/common/views.py
	@test -n "$(OLD_DEF)" || { echo "name the older layout's DEF, as in make eco-picture OLD_DEF=old.def"; exit 1; }
	klayout -b -r flow/common/views.py -rd view=eco -rd source=$(BUILD)/badajoz/final.def -rd partition=$(BUILD)/sdi_link/final.def \
		-rd old=$(OLD_DEF) -rd eco_prefix=antenna_fix_ -rd "lefs=$(call view_lefs,badajoz)" -rd image=runs/badajoz_eco.png \
		-rd image_width=1200

# sign-off of both levels, the partition first because the top's check of
# levels reads its run, and the project's own checks on the final layouts.
# The partition is signed off while the top is built, and the project's
# scripts run beside the top's sign-off once it has extracted the top, since
# they read its parasitics; each part leaves its exit status in
# build/signoff/done, and the target fails if any part failed.
.PHONY: signoff handoff
SIGNOFF_SCRIPTS := check-floorplan xcheck clock-gating reset-known proofs scan-shift scan-shift-link-x partition-ports async-pins reset-reach clock-report clock-slew capture-slack flat-timing power-ratio
SIGNOFF_DONE := build/signoff/done
TOP_EXTRACTED := build/signoff/badajoz/parasitics/slow_1p08V_125C.log
signoff:
	rm -rf $(SIGNOFF_DONE)
	-$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_DONE)/sdi_link $(SIGNOFF_DONE)/badajoz $(SIGNOFF_DONE)/scripts \
		$(SIGNOFF_DONE)/antenna
	status=0; \
	for part in sdi_link badajoz scripts antenna; do \
		test "$$(cat $(SIGNOFF_DONE)/$$part 2>/dev/null)" = 0 || { echo "FAIL $$part"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff RUN="$(if $(RUN),$(RUN),make signoff)" || { echo "FAIL handoff"; status=1; }; \
	for check in check-lef check-liberty; do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

$(SIGNOFF_DONE)/sdi_link: $(BUILD)/sdi_link/final.gds $(BUILD)/sdi_link/abstract.done
	mkdir -p $(@D)
	$(SIGNOFF) signoff/sdi_link.toml --out build/signoff/sdi_link -j 4 --record; echo $$? > $@

$(SIGNOFF_DONE)/badajoz: $(BUILD)/badajoz/final.gds $(SIGNOFF_DONE)/sdi_link
	touch $(SIGNOFF_DONE)/badajoz.started
	$(SIGNOFF) signoff/badajoz.toml --out build/signoff/badajoz -j 8 --record; echo $$? > $@

# the strict antenna check reads the GDS that the top's sign-off reads
$(SIGNOFF_DONE)/antenna: $(BUILD)/badajoz/final.gds
	mkdir -p $(@D)
	$(MAKE) --no-print-directory antenna-strict; echo $$? > $@

# the scripts wait for the top's sign-off to have extracted this layout
$(SIGNOFF_DONE)/scripts: $(BUILD)/badajoz/final.gds $(SIGNOFF_DONE)/sdi_link
	until test -f $(SIGNOFF_DONE)/badajoz.started && test $(TOP_EXTRACTED) -nt $(SIGNOFF_DONE)/badajoz.started \
		&& grep -q "SCRIPT FINISHED" $(TOP_EXTRACTED); do \
		if test -f $(SIGNOFF_DONE)/badajoz; then echo "the top's sign-off ended without its parasitics"; exit 1; fi; \
		sleep 30; \
	done; \
	sleep 60
	status=0; \
	for check in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	echo $$status > $@

# hand-off views
# each level's views and their manifest under build/handoff/LEVEL, from the
# final layouts in build/flow. The layouts are read as they stand and never
# remade from here, so the manifest names them by checksum. RUN names the
# layout run in the manifest, as in make handoff RUN=I.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := nice -n 10 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := nice -n 10 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
RUN ?=
SDI_LINK_VIEWS := $(addprefix $(HANDOFF)/sdi_link/,sdi_link.gds sdi_link.lef sdi_link.v sdi_link_func.sdc sdi_link_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),sdi_link_$(corner).lib sdi_link_$(corner).spef))
BADAJOZ_VIEWS := $(addprefix $(HANDOFF)/badajoz/,badajoz.gds badajoz.lef badajoz.v badajoz_func.sdc badajoz_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),badajoz_$(corner).lib badajoz_$(corner).spef sdi_link_$(corner).spef))
need = @for file in $(1); do test -f $$file || { echo "$$file is missing: the flow has not made it"; exit 1; }; done
run_logged = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

.PHONY: handoff-views abstract-badajoz
handoff:
	@test -n "$(RUN)" || { echo "name the layout run, as in make handoff RUN=I"; exit 1; }
	rm -rf $(HANDOFF)/sdi_link $(HANDOFF)/badajoz $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF)/sdi_link/manifest.json $(HANDOFF)/badajoz/manifest.json

abstract-badajoz: $(HANDOFF)/badajoz/badajoz.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/badajoz/badajoz_$(corner).lib)

$(HANDOFF)/sdi_link/manifest.json: $(SDI_LINK_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level sdi_link --run "$(RUN)"

$(HANDOFF)/badajoz/manifest.json: $(BADAJOZ_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level badajoz --run "$(RUN)"

# layouts and netlists
# the top's netlist carries the partition's module after its own
$(HANDOFF)/sdi_link/sdi_link.gds $(HANDOFF)/badajoz/badajoz.gds:
	$(call need,$(BUILD)/$(notdir $(@D))/final.gds)
	mkdir -p $(@D)
	cp $(BUILD)/$(notdir $(@D))/final.gds $@

$(HANDOFF)/sdi_link/sdi_link.v:
	$(call need,$(BUILD)/sdi_link/final.v)
	mkdir -p $(@D)
	cp $(BUILD)/sdi_link/final.v $@

$(HANDOFF)/badajoz/badajoz.v:
	$(call need,$(BUILD)/badajoz/final.v $(BUILD)/sdi_link/final.v)
	mkdir -p $(@D)
	cat $(BUILD)/badajoz/final.v $(BUILD)/sdi_link/final.v > $@

# parasitics of each corner
# the final extraction with the corner's wire capacitance, 12% more at slow
# and 12% less at fast, as sign-off reads it
spef_scale = $(if $(filter slow,$(1)),1.12,$(if $(filter fast,$(1)),0.88,1))
define scale_spef
	$(call need,$(1))
	mkdir -p $(@D)
	grep -qx '\*C_UNIT 1 PF' $(1) || { echo "$(1) has no *C_UNIT 1 PF line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(call spef_scale,$*) PF/' $(1) > $@
endef

$(HANDOFF)/sdi_link/sdi_link_%.spef:
	$(call scale_spef,$(BUILD)/sdi_link/final.spef)

$(HANDOFF)/badajoz/badajoz_%.spef:
	$(call scale_spef,$(BUILD)/badajoz/final.spef)

$(HANDOFF)/badajoz/sdi_link_%.spef: $(HANDOFF)/sdi_link/sdi_link_%.spef
	cp $< $@

# abstracts
# the partition's are the views that the top was built and signed off with.
# The top's LEF comes from its final database, and each Liberty view from the
# flat netlists at one corner alone.
define copy_partition_view
	$(call need,$(BUILD)/sdi_link/$(notdir $@))
	mkdir -p $(@D)
	cp $(BUILD)/sdi_link/$(notdir $@) $@
endef

$(HANDOFF)/sdi_link/sdi_link.lef:
	$(call need,$(BUILD)/sdi_link/sdi_link_antenna.lef)
	mkdir -p $(@D)
	cp $(BUILD)/sdi_link/sdi_link_antenna.lef $@

$(HANDOFF)/sdi_link/sdi_link_%.lib:
	$(copy_partition_view)

$(HANDOFF)/badajoz/badajoz.lef: flow/common/handoff_lef.tcl flow/common/antenna_lef.py
	$(call need,$(BUILD)/badajoz/final.odb $(BUILD)/sdi_link/sdi_link_antenna.lef)
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_logged,badajoz_lef,LEVEL=badajoz THREADS=$(HANDOFF_THREADS) WORK=$(HANDOFF_WORK) OUT=$(HANDOFF_WORK)/badajoz.lef \
		$(HANDOFF_OPENROAD) flow/common/handoff_lef.tcl)
	$(call run_logged,badajoz_lef_antenna,$(OPENROAD_PYTHON) flow/common/antenna_lef.py \
		--odb $(BUILD)/badajoz/final.odb --lef $(HANDOFF_WORK)/badajoz.lef --out $@ \
		$(addprefix --macro-lef ,$(foreach macro,$(badajoz_MACROS),$(SRAM)/lef/$(macro).lef) $(BUILD)/sdi_link/sdi_link_antenna.lef))

$(HANDOFF)/badajoz/badajoz_%.lib: $(HANDOFF)/badajoz/badajoz_%.spef $(HANDOFF)/sdi_link/sdi_link_%.spef \
		flow/common/handoff_liberty.tcl sdc/badajoz_func.sdc sdc/sdi_link_func.sdc
	$(call need,$(BUILD)/badajoz/final.v $(BUILD)/sdi_link/final.v)
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,badajoz_$*_lib,CORNER=$* TOP_SPEF=$(word 1,$^) PARTITION_SPEF=$(word 2,$^) WORK=$(HANDOFF_WORK) OUT=$@ \
		$(HANDOFF_STA) flow/common/handoff_liberty.tcl)

# constraints of each mode
$(HANDOFF)/sdi_link/sdi_link_%.sdc: sdc/sdi_link_%.sdc flow/common/handoff_sdc.tcl \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdi_link/sdi_link_$(corner).spef)
	$(call need,$(BUILD)/sdi_link/final.odb)
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,sdi_link_$*_sdc,LEVEL=sdi_link MODE=$* THREADS=$(HANDOFF_THREADS) SPEF_DIR=$(@D) WORK=$(HANDOFF_WORK) \
		OUT=$@ $(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl)

$(HANDOFF)/badajoz/badajoz_%.sdc: sdc/badajoz_%.sdc flow/common/handoff_sdc.tcl \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/badajoz/badajoz_$(corner).spef)
	$(call need,$(BUILD)/badajoz/final.odb)
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,badajoz_$*_sdc,LEVEL=badajoz MODE=$* THREADS=$(HANDOFF_THREADS) SPEF_DIR=$(@D) WORK=$(HANDOFF_WORK) \
		OUT=$@ $(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl)

# checks of the hand-off views, each with the bad inputs that must fail it
.PHONY: check-lef check-lef-bad check-liberty check-liberty-bad
HANDOFF_CHECKS := $(HANDOFF)/checks
CHECK_LEF := nice -n 10 openroad -python -no_splash -exit scripts/check_lef.py
CHECK_LEF_MACROS_sdi_link := $(addprefix --macro-lef ,$(sdi_link_GDS_LEFS))
CHECK_LEF_MACROS_badajoz := $(addprefix --macro-lef ,$(foreach macro,$(badajoz_MACROS),$(SRAM)/lef/$(macro).lef) \
	$(HANDOFF)/sdi_link/sdi_link.lef)

check-lef: $(HANDOFF)/badajoz/badajoz.lef $(HANDOFF)/sdi_link/sdi_link.lef
	$(CHECK_LEF) --level badajoz --lef $(HANDOFF)/badajoz/badajoz.lef $(CHECK_LEF_MACROS_badajoz)
	$(CHECK_LEF) --level sdi_link --lef $(HANDOFF)/sdi_link/sdi_link.lef $(CHECK_LEF_MACROS_sdi_link)

check-lef-bad: $(HANDOFF)/badajoz/badajoz.lef $(HANDOFF)/sdi_link/sdi_link.lef
	mkdir -p $(HANDOFF_CHECKS)/lef_bad
	python3 tests/cases/lef_bad.py $^ $(HANDOFF_CHECKS)/lef_bad
	! $(CHECK_LEF) --level badajoz --lef $(HANDOFF_CHECKS)/lef_bad/pin_wrong_edge.lef \
		> $(HANDOFF_CHECKS)/lef_bad/pin_wrong_edge.out 2>&1
	grep -F 'FAIL edges: raster_valid is on the south edge, the plan has north' $(HANDOFF_CHECKS)/lef_bad/pin_wrong_edge.out
	! $(CHECK_LEF) --level badajoz --lef $(HANDOFF_CHECKS)/lef_bad/obstruction_topmetal2.lef \
		> $(HANDOFF_CHECKS)/lef_bad/obstruction_topmetal2.out 2>&1
	grep -F 'FAIL obstructions: obstruction on TopMetal2, which belongs to the chip' \
		$(HANDOFF_CHECKS)/lef_bad/obstruction_topmetal2.out
	! $(CHECK_LEF) --level badajoz --lef $(HANDOFF_CHECKS)/lef_bad/gate_area_dropped.lef $(CHECK_LEF_MACROS_badajoz) \
		> $(HANDOFF_CHECKS)/lef_bad/gate_area_dropped.out 2>&1
	grep -F 'FAIL antennas: raster_ready: no ANTENNAGATEAREA, the database has' \
		$(HANDOFF_CHECKS)/lef_bad/gate_area_dropped.out
	! $(CHECK_LEF) --level sdi_link --lef $(HANDOFF_CHECKS)/lef_bad/sdi_link_gate_area_dropped.lef $(CHECK_LEF_MACROS_sdi_link) \
		> $(HANDOFF_CHECKS)/lef_bad/sdi_link_gate_area_dropped.out 2>&1
	grep -F 'FAIL antennas: buf_pop: no ANTENNAGATEAREA, the database has' \
		$(HANDOFF_CHECKS)/lef_bad/sdi_link_gate_area_dropped.out

check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/badajoz/badajoz_$(corner).lib)
	scripts/check_liberty.py --views $(HANDOFF)/badajoz --out $(HANDOFF_CHECKS)/liberty

check-liberty-bad: $(HANDOFF)/badajoz/badajoz_slow.lib
	mkdir -p $(HANDOFF_CHECKS)/liberty_bad
	python3 tests/cases/liberty_changed_arc.py $< $(HANDOFF_CHECKS)/liberty_bad/badajoz_slow.lib
	! scripts/check_liberty.py --corners slow --views $(HANDOFF_CHECKS)/liberty_bad --out $(HANDOFF_CHECKS)/liberty_bad \
		> $(HANDOFF_CHECKS)/liberty_bad/check.out 2>&1
	grep -E '^link2 +slow +40 +-[0-9.]+ +[-+][0-9.]+ +FAIL' $(HANDOFF_CHECKS)/liberty_bad/check.out

# checks
# ci-place runs the partition through placement and fails on an unconstrained
# endpoint, a constraint that names nothing, an illegal macro or a supply pin
# off the grid
ci-place: $(BUILD)/sdi_link/place.odb
	LEVEL=sdi_link CHECK_DB=$< $(OPENROAD) flow/common/check_place.tcl

# CI holds the partition to them, make signoff both levels
FLOORPLAN_LEVELS ?= $(LEVELS)
check-floorplan: $(BUILD)/sdi_link/place.odb $(foreach level,$(FLOORPLAN_LEVELS),$(BUILD)/$(level)/place.odb)
	status=0; for level in $(FLOORPLAN_LEVELS); do \
		LEVEL=$$level CHECK_DB=$(BUILD)/$$level/place.odb PARTITION_DB=$(BUILD)/sdi_link/place.odb \
			$(OPENROAD) scripts/check_floorplan.tcl \
			> $(BUILD)/$$level/check_floorplan.log 2>&1 || status=1; \
		grep -E '^(FAIL|check_floorplan|utilization|scan flops|rows|release loop|crossing|raster|pin table|empty region)' $(BUILD)/$$level/check_floorplan.log; \
	done; exit $$status

# each bad case must make its check fail
test-checks: $(BUILD)/sdi_link/place.odb
	scripts/test_checks.sh

# the top's floorplan rules on a small generated top and its bad cases, as CI
# has no top layout
test-floorplan-top:
	scripts/test_floorplan_top.sh

early: early-sdi_link early-badajoz
early-sdi_link: $(BUILD)/sdi_link/place.odb
	$(SIGNOFF) signoff/sdi_link.toml --early $<
early-badajoz: $(BUILD)/badajoz/synth.v
	$(SIGNOFF) signoff/badajoz.toml --early $<

# the antenna diode site search clear of hard placement blockages
.PHONY: test-diode-sites
test-diode-sites:
	OUT=build/diode_sites $(OPENROAD) tests/cases/diode_site_blockage.tcl > build/diode_sites.log 2>&1 || { cat build/diode_sites.log; false; }
	@grep -E '^(diode|FAIL)' build/diode_sites.log

# two edits in one call of strengthen_slew, a swap before an inserted buffer
.PHONY: test-strengthen
test-strengthen:
	OUT=build/strengthen_edits $(OPENROAD) tests/cases/strengthen_two_edits.tcl > build/strengthen_edits.log 2>&1 || { cat build/strengthen_edits.log; false; }
	@grep -E '^(strengthen|FAIL)' build/strengthen_edits.log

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

# root clock gates against the conditions that may run them, and their bad
# inputs: three that hold the core clock open and two that hold an lclk open
.PHONY: clock-gating clock-gating-bad
clock-gating:
	scripts/clock_gating.sh

clock-gating-bad:
	mkdir -p build/clock_gating
	! scripts/clock_gating.sh tests/cases/clock_gating_queue_empty.patch > build/clock_gating/queue_empty.out 2>&1
	grep -m1 -E '^FAIL cclk gated clock is 1 ' build/clock_gating/queue_empty.out
	! scripts/clock_gating.sh tests/cases/clock_gating_read_busy.patch > build/clock_gating/read_busy.out 2>&1
	grep -m1 -E '^FAIL cclk gated clock is 1 ' build/clock_gating/read_busy.out
	! scripts/clock_gating.sh tests/cases/clock_gating_compare_busy.patch > build/clock_gating/compare_busy.out 2>&1
	grep -m1 -E '^FAIL cclk gated clock is 1 ' build/clock_gating/compare_busy.out
	! scripts/clock_gating.sh tests/cases/clock_gating_lclk2_enable.patch > build/clock_gating/lclk2_enable.out 2>&1
	grep -m1 -E '^FAIL lclk2 gated clock is 1 ' build/clock_gating/lclk2_enable.out
	! grep -E '^FAIL (lclk[013]|cclk|rclk) ' build/clock_gating/lclk2_enable.out
	! scripts/clock_gating.sh tests/cases/clock_gating_lclk_test_mode.patch > build/clock_gating/lclk_test_mode.out 2>&1
	for link in 0 1 2 3; do grep -m1 -E "^FAIL lclk$$link gated clock is 1 " build/clock_gating/lclk_test_mode.out || exit 1; done

# registers known from each reset's assertion, checked by name, and their bad
# inputs, which drop a reset in one link and in every link
.PHONY: reset-known reset-known-bad
reset-known:
	scripts/reset_known.py

reset-known-bad:
	mkdir -p build/reset_known
	! scripts/reset_known.py tests/cases/reset_known_cr_next.patch > build/reset_known/cr_next.out 2>&1
	grep -m1 -F 'FAIL u_link1.u_decoder.cr_next is unknown link1 reset idle at its assertion' build/reset_known/cr_next.out
	! grep -E '^FAIL u_link[023]\.' build/reset_known/cr_next.out
	! scripts/reset_known.py tests/cases/reset_known_request_sync.patch > build/reset_known/request_sync.out 2>&1
	for link in 0 1 2 3; do grep -m1 -F "FAIL u_link$$link.u_ring.u_request_sync.stage2 is unknown link$$link reset idle at its assertion" build/reset_known/request_sync.out || exit 1; done
	! scripts/reset_known.py tests/cases/reset_known_link_sync.patch > build/reset_known/link_sync.out 2>&1
	for link in 0 1 2 3; do grep -m1 -F "FAIL u_link$$link.u_clocks.u_link_rst.stage1 on lclk$$link has no asynchronous reset" build/reset_known/link_sync.out || exit 1; done
	! scripts/reset_known.py tests/cases/reset_known_read_core.patch > build/reset_known/read_core.out 2>&1
	for link in 0 1 2 3; do grep -m1 -F "FAIL u_link$$link.u_ebuf.buf_reset on cclk has no asynchronous reset" build/reset_known/read_core.out || exit 1; done

# scan shift through every chain, and its bad input
.PHONY: scan-shift scan-shift-bad
SCAN_NETLIST_sdi_link ?= $(BUILD)/sdi_link/final.v
SCAN_NETLIST_badajoz ?= $(BUILD)/badajoz/final.v
SCAN_CHAINS_sdi_link ?= $(BUILD)/sdi_link/scan_chains.txt
SCAN_CHAINS_badajoz ?= $(BUILD)/badajoz/scan_chains.txt
scan-shift:
	scripts/scan_shift.sh sdi_link $(SCAN_NETLIST_sdi_link) $(SCAN_CHAINS_sdi_link)
	PARTITION_NETLIST=$(SCAN_NETLIST_sdi_link) PARTITION_CHAINS=$(SCAN_CHAINS_sdi_link) \
		scripts/scan_shift.sh badajoz $(SCAN_NETLIST_badajoz) $(SCAN_CHAINS_badajoz)

scan-shift-bad:
	mkdir -p build/scan/broken
	python3 tests/cases/scan_broken_chain.py $(SCAN_NETLIST_sdi_link) $(SCAN_CHAINS_sdi_link) build/scan/broken/sdi_link.v
	! SCAN_BUILD=build/scan/broken scripts/scan_shift.sh sdi_link build/scan/broken/sdi_link.v $(SCAN_CHAINS_sdi_link) \
		> build/scan/broken/scan_shift.out 2>&1
	grep -E '^chain [0-9]+ length [0-9]+ bits [0-9]+ FAIL' build/scan/broken/scan_shift.out

# link data in shift mode: held at X through a flush of the partition, which
# must still shift every chain clean, and its bad input
.PHONY: scan-shift-link-x scan-shift-link-x-bad
LINK_X_OUT ?= build/scan/link_x
scan-shift-link-x:
	LINK_DATA_X=1 SCAN_BUILD=$(LINK_X_OUT) scripts/scan_shift.sh sdi_link $(SCAN_NETLIST_sdi_link) $(SCAN_CHAINS_sdi_link)

scan-shift-link-x-bad:
	mkdir -p $(LINK_X_OUT)_bad
	python3 tests/cases/scan_link_capture_shift.py $(SCAN_NETLIST_sdi_link) $(LINK_X_OUT)_bad/sdi_link.v
	! LINK_DATA_X=1 SCAN_BUILD=$(LINK_X_OUT)_bad scripts/scan_shift.sh sdi_link $(LINK_X_OUT)_bad/sdi_link.v \
		$(SCAN_CHAINS_sdi_link) > $(LINK_X_OUT)_bad/scan_shift.out 2>&1
	grep -E '^scan_shift FAIL X at scan_out\[[0-9]+\]' $(LINK_X_OUT)_bad/scan_shift.out

# top ports wired straight to a partition meet its own port buffer, which the
# partition's abstract hides from sign-off at the top, and its bad input
.PHONY: partition-ports partition-ports-bad
PORTS_TOP_NETLIST ?= $(BUILD)/badajoz/final.v
PORTS_PARTITION_NETLIST ?= $(BUILD)/sdi_link/final.v
PORTS_OUT ?= build/partition_ports
partition-ports:
	scripts/check_partition_ports.py --top-netlist $(PORTS_TOP_NETLIST) --partition-netlist $(PORTS_PARTITION_NETLIST)

partition-ports-bad:
	mkdir -p $(PORTS_OUT)
	python3 tests/cases/partition_port_to_flop.py $(PORTS_PARTITION_NETLIST) $(PORTS_OUT)/port_to_flop.v
	! scripts/check_partition_ports.py --top-netlist $(PORTS_TOP_NETLIST) --partition-netlist $(PORTS_OUT)/port_to_flop.v \
		> $(PORTS_OUT)/port_to_flop.out 2>&1
	grep -E '^FAIL link[0-3]_data\[0\] at u_link[0-3]/link_data\[0\] meets 2 pins' $(PORTS_OUT)/port_to_flop.out

# the partition pins that the top times as crossings (core_rst_n and
# analysis_run) reach nothing but their synchronizers, and the bad input, a
# register reset from core_rst_n in the synthesized netlist
.PHONY: async-pins async-pins-bad
ASYNC_PINS_NETLIST ?= $(BUILD)/sdi_link/final.v
ASYNC_PINS_OUT ?= build/async_pins
ASYNC_PINS := nice -n 10 scripts/async_pins.py --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(sdi_link_MACROS),--liberty $(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
async-pins:
	$(ASYNC_PINS) --netlist $(ASYNC_PINS_NETLIST)

async-pins-bad: $(BUILD)/sdi_link/synth.v scripts/async_pins.py tests/cases/async_pin_extra_load.py
	mkdir -p $(ASYNC_PINS_OUT)
	python3 tests/cases/async_pin_extra_load.py $< $(ASYNC_PINS_OUT)/extra_load.v
	! $(ASYNC_PINS) --netlist $(ASYNC_PINS_OUT)/extra_load.v > $(ASYNC_PINS_OUT)/extra_load.out 2>&1
	grep -E '^FAIL core_rst_n reaches u_decoder\.active\$$\S* RESET_B \(reset\), no synchronizer of this port$$' \
		$(ASYNC_PINS_OUT)/extra_load.out
	test "$$(grep -c '^FAIL' $(ASYNC_PINS_OUT)/extra_load.out)" = 1

# every register that a reset reaches asynchronously, traced through the
# partition's netlist stitched in at each u_linkN, is cleared by the same reset
# or is a synchronizer first stage. RESET_REACH_STAGE=synth reads the
# synthesized netlists. The bad input clears the register behind buf_high from
# link_rst_n as well, and names one stale exemption.
.PHONY: reset-reach reset-reach-bad
RESET_REACH_STAGE ?= final
RESET_REACH_TOP ?= $(BUILD)/badajoz/$(RESET_REACH_STAGE).v
RESET_REACH_PARTITION ?= $(BUILD)/sdi_link/$(RESET_REACH_STAGE).v
RESET_REACH_OUT ?= build/reset_reach
RESET_REACH := nice -n 10 scripts/reset_reach.py --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(sdi_link_MACROS) $(badajoz_MACROS),--liberty $(SRAM)/lib/$(macro)_typ_1p20V_25C.lib) \
	--exemptions scripts/reset_reach_exemptions.txt
reset-reach:
	$(RESET_REACH) --top $(RESET_REACH_TOP) --partition $(RESET_REACH_PARTITION)

reset-reach-bad: $(BUILD)/badajoz/synth.v $(BUILD)/sdi_link/synth.v scripts/reset_reach.py tests/cases/reset_reach_far_clear.py
	mkdir -p $(RESET_REACH_OUT)
	python3 tests/cases/reset_reach_far_clear.py $(BUILD)/sdi_link/synth.v $(RESET_REACH_OUT)/far_clear.v
	! $(RESET_REACH) --exemptions tests/cases/reset_reach_stale.txt --top $(BUILD)/badajoz/synth.v \
		--partition $(RESET_REACH_OUT)/far_clear.v > $(RESET_REACH_OUT)/far_clear.out 2>&1
	for link in 0 1 2 3; do \
		grep -m1 -E "^FAIL link$${link}_rst_n: u_release\.\S+ D, clock cclk, from u_link$${link}/u_ebuf\.buf_high$$" \
			$(RESET_REACH_OUT)/far_clear.out || exit 1; \
	done
	grep -E '^FAIL exemption tests/cases/reset_reach_stale\.txt:[0-9]+ \(core_rst_n u_release\.pops\[\*\] D\) matches no endpoint$$' \
		$(RESET_REACH_OUT)/far_clear.out

# own measurements on the final layout: clock trees, clock-path slew, link
# capture slack, flat timing and the idle power ratio, each with the bad input
# that must fail it.
# MEASURE_ARGS can point them at other views, for example
# "--estimate badajoz --top-db build/flow/badajoz/place.odb" before the top is routed.
.PHONY: clock-report clock-report-bad clock-slew clock-slew-bad capture-slack capture-slack-bad flat-timing flat-timing-bad release-path release-path-bad power-ratio power-ratio-bad
MEASURE := build/measure
MEASURE_ARGS ?=

clock-report:
	scripts/timing_view.py clock $(MEASURE_ARGS)

# the other links are copies of the same partition, so link 0 passing in the
# same run shows that link 2 fails on the delay of the bad input alone
clock-report-bad:
	mkdir -p $(MEASURE)
	! scripts/timing_view.py clock $(MEASURE_ARGS) --doctor tests/cases/clock_late_capture_branch.tcl \
		--out $(MEASURE)/clock_bad > $(MEASURE)/clock_bad.out 2>&1
	grep -E '^lclk2 capture skew .*FAIL' $(MEASURE)/clock_bad.out
	grep -E '^lclk0 capture skew .*PASS' $(MEASURE)/clock_bad.out

# the bad input's pin is within the clock-path limit at the slow corner and
# over the macro's own limit at the fast corner, where it must be the only one
clock-slew:
	scripts/timing_view.py slew $(MEASURE_ARGS)

clock-slew-bad:
	mkdir -p $(MEASURE)
	! scripts/timing_view.py slew $(MEASURE_ARGS) --levels badajoz --modes func \
		--doctor tests/cases/clock_slew_macro_pin.tcl --out $(MEASURE)/slew_bad > $(MEASURE)/slew_bad.out 2>&1
	grep -E '^ +0\.0500 +0\.4500 +0\.5000 +constraints +RM_IHPSG13_2P_1024x32_c2_bm_bist/B_CLK +cclk +u_line_buffer\.u_lb7\.u_macro/B_CLK$$' \
		$(MEASURE)/slew_bad/badajoz_func_slow.pins
	grep -E '^badajoz func fast: [0-9]+ clock pins, .* 1 over the limit$$' $(MEASURE)/slew_bad.out
	grep -E '^ +-0\.070 +0\.450 +0\.380 +RM_IHPSG13_2P_1024x32_c2_bm_bist/B_CLK +u_line_buffer\.u_lb7\.u_macro/B_CLK$$' \
		$(MEASURE)/slew_bad.out
	grep -E '^badajoz func fast: FAIL$$' $(MEASURE)/slew_bad.out

capture-slack:
	scripts/timing_view.py capture $(MEASURE_ARGS)

capture-slack-bad:
	mkdir -p $(MEASURE)
	! scripts/timing_view.py capture $(MEASURE_ARGS) --doctor tests/cases/capture_late_data_bit.tcl \
		--out $(MEASURE)/capture_bad > $(MEASURE)/capture_bad.out 2>&1
	grep -E '^1 +slow +-[0-9.]+ .*FAIL' $(MEASURE)/capture_bad.out

flat-timing:
	scripts/timing_view.py flat $(MEASURE_ARGS)

flat-timing-bad:
	mkdir -p $(MEASURE)
	! scripts/timing_view.py flat $(MEASURE_ARGS) --doctor tests/cases/flat_slow_release.tcl \
		--out $(MEASURE)/flat_bad > $(MEASURE)/flat_bad.out 2>&1
	grep -E '^  release u_link3 setup +-[0-9]' $(MEASURE)/flat_bad.out
	! scripts/timing_view.py flat $(MEASURE_ARGS) --doctor tests/cases/flat_slow_far_reset.tcl \
		--out $(MEASURE)/flat_far_bad > $(MEASURE)/flat_far_bad.out 2>&1
	grep -E '^func +slow +-[0-9.]+ / .*FAIL' $(MEASURE)/flat_far_bad.out
	grep -E '^  setup u_link2/u_clocks\.u_read_rst\.stage3' $(MEASURE)/flat_far_bad.out

# worst path of each side of the release loop, with its slew and the routed
# wire of its nets, for comparing layouts. Its bad input is the top's database
# from global routing, whose nets have no routed wire.
RELEASE_PATH_BAD_DB ?= $(BUILD)/badajoz/grt.odb

release-path:
	scripts/timing_view.py release $(MEASURE_ARGS)

release-path-bad:
	mkdir -p $(MEASURE)
	! scripts/timing_view.py release $(MEASURE_ARGS) --top-db $(RELEASE_PATH_BAD_DB) \
		--out $(MEASURE)/release_bad > $(MEASURE)/release_bad.out 2>&1
	grep -E '^net \S+: no routed wire in ' $(MEASURE)/release_bad.out
	grep -E '^release: FAIL, not measured$$' $(MEASURE)/release_bad.out

power-ratio:
	scripts/power_ratio.py $(MEASURE_ARGS)

power-ratio-bad:
	mkdir -p $(MEASURE)
	! scripts/power_ratio.py --reports tests/cases/power_idle_high_idle.rpt tests/cases/power_idle_high_workload.rpt \
		> $(MEASURE)/power_bad.out 2>&1
	grep -E '^idle / full, cells .*FAIL' $(MEASURE)/power_bad.out

# the mismatch log against its version before the slot packing, and its bad
# input (a mask bit flipped into the new log every 1,000 cycles)
.PHONY: log-cosim log-cosim-bad
LOG_COSIM := build/log_cosim
LOG_BEFORE := 5c2ca0c
$(LOG_COSIM)/sim: tests/cases/mismatch_log_cosim.v rtl/mismatch_log.v
	mkdir -p $(LOG_COSIM)
	git show $(LOG_BEFORE):rtl/mismatch_log.v | sed 's/^module mismatch_log /module mismatch_log_old /' > $(LOG_COSIM)/before.v
	iverilog -g2005 -s mismatch_log_cosim -o $@ $< $(LOG_COSIM)/before.v rtl/mismatch_log.v

log-cosim: $(LOG_COSIM)/sim
	vvp -n $< | tee $(LOG_COSIM)/cosim.out
	grep -E '^cycles 100000 .* mismatches 0 PASS$$' $(LOG_COSIM)/cosim.out

log-cosim-bad: $(LOG_COSIM)/sim
	vvp -n $< +bad=1 > $(LOG_COSIM)/cosim_bad.out
	grep -E '^cycles 100000 .* mismatches [1-9][0-9]* FAIL$$' $(LOG_COSIM)/cosim_bad.out

# the read side with its head register against its version with the select,
# on random inputs, and the bad input with one read-data bit flipped into it
.PHONY: read-cosim read-cosim-bad
READ_COSIM := build/read_cosim
READ_BEFORE := cd0b6a1
$(READ_COSIM)/sim: tests/cases/lb_read_cosim.v rtl/lb_read.v
	mkdir -p $(READ_COSIM)
	git show $(READ_BEFORE):rtl/lb_read.v | sed 's/^module lb_read /module lb_read_old /' > $(READ_COSIM)/before.v
	iverilog -g2005 -s lb_read_cosim -o $@ $< $(READ_COSIM)/before.v rtl/lb_read.v

read-cosim: $(READ_COSIM)/sim
	vvp -n $< | tee $(READ_COSIM)/cosim.out
	grep -E '^cycles 100000 beats [1-9][0-9]* mismatches 0 PASS$$' $(READ_COSIM)/cosim.out

read-cosim-bad: $(READ_COSIM)/sim
	vvp -n $< +bad=1 > $(READ_COSIM)/cosim_bad.out
	grep -E '^cycles 100000 .* mismatches [1-9][0-9]* FAIL$$' $(READ_COSIM)/cosim_bad.out

# tables of the integration notes, from the final layouts and a ring
# simulation of the RTL. The layouts are read as they stand and never remade
# from here.
.PHONY: integration-tables pin-table chain-table edge-clearance ring-latency
INTEGRATION_PYTHON := nice -n 10 openroad -python -no_splash -exit
integration-tables: pin-table chain-table edge-clearance ring-latency

pin-table:
	$(INTEGRATION_PYTHON) scripts/pin_table.py --db $(BUILD)/badajoz/final.odb --out doc/integration_pins.rst

chain-table:
	$(INTEGRATION_PYTHON) scripts/chain_table.py --db $(BUILD)/badajoz/final.odb \
		--top-chains $(BUILD)/badajoz/scan_chains.txt --partition-chains $(BUILD)/sdi_link/scan_chains.txt \
		--out doc/integration_chains.rst

edge-clearance:
	$(INTEGRATION_PYTHON) scripts/edge_clearance.py --gds $(BUILD)/badajoz/final.gds --out doc/integration_edges.rst

ring-latency:
	nice -n 10 scripts/ring_latency.sh doc/integration_ring.rst

# strict antenna check of the top's layout
# sign-off's antenna check cannot see the gates behind the partition's
# abstract, and the kit's deck takes a diode anywhere on the finished net as
# protection. This check counts a diode only from the layer where it joins.
.PHONY: antenna-strict antenna-strict-bad
ANTENNA_STRICT := nice -n 10 python3 scripts/antenna_strict.py --threads 3
ANTENNA_BAD := build/antenna/bad

antenna-strict: $(BUILD)/badajoz/final.gds
	$(ANTENNA_STRICT) --gds $< --top badajoz --out build/antenna/badajoz

# the bad case has three gates on long Metal2 wires: one without a diode, one
# whose diode joins only through Metal3, and one with its diode on Metal2.
# The check must find exactly the first two.
antenna-strict-bad: tests/cases/antenna_long_metal2.py scripts/antenna_strict.py
	rm -rf $(ANTENNA_BAD)
	mkdir -p $(ANTENNA_BAD)
	klayout -b -r tests/cases/antenna_long_metal2.py -rd output=$(ANTENNA_BAD)/antenna_long_metal2.gds
	! $(ANTENNA_STRICT) --gds $(ANTENNA_BAD)/antenna_long_metal2.gds --top antenna_long_metal2 --out $(ANTENNA_BAD) \
		> $(ANTENNA_BAD)/check.out 2>&1
	grep -E '^Ant\.b_Metal2 +2 +[0-9.]+ +200 ' $(ANTENNA_BAD)/check.out
	grep -E '^marker Ant\.b_Metal2 ratio [0-9.]+ at \(0\.30, 0\.50\) FAIL$$' $(ANTENNA_BAD)/check.out
	grep -E '^marker Ant\.b_Metal2 ratio [0-9.]+ at \(20\.30, 0\.50\) FAIL$$' $(ANTENNA_BAD)/check.out
	grep -E '^antenna-strict antenna_long_metal2: FAIL, ' $(ANTENNA_BAD)/check.out

# the strict deck's ratios against the router's count of the same gate pins,
# from a ratio of 50 on every metal layer, as a measurement. Both levels'
# routed databases are read, so that the partition's own nets are compared
# with its own count.
.PHONY: antenna-compare
COMPARE_GDS ?= $(BUILD)/badajoz/final.gds
COMPARE_ODB ?= $(BUILD)/badajoz/final.odb
COMPARE_PARTITION ?= $(BUILD)/sdi_link/final.odb
COMPARE_OUT ?= build/antenna/compare

antenna-compare: $(COMPARE_GDS) $(COMPARE_ODB) $(COMPARE_PARTITION)
	nice -n 10 openroad -python scripts/antenna_compare.py --gds $(COMPARE_GDS) --odb $(COMPARE_ODB) \
		--partition sdi_link=$(COMPARE_PARTITION) --out $(COMPARE_OUT) --above 50 --threads 3

# changes between two layouts of the top, as between two releases: a flat
# XOR of every layer, and the DEFs' components, pins, nets and special nets.
# The verdict passes when every change of a placed cell is an addition of
# one of ONLY_ADDED or a move of one of ALLOW_MOVED, and the changed cells
# with their fill take exactly the sites that they free.
.PHONY: layout-changes layout-changes-bad
LAYOUT_PYTHON := nice -n 10 $(or $(PYTHON_EXE),python3)
FILL_MASTERS := sg13g2_fill_1,sg13g2_fill_2,sg13g2_fill_4,sg13g2_fill_8
LAYOUT_LEFS := $(KIT)/lef/sg13g2_stdcell.lef $(sdi_link_GDS_LEFS) $(foreach macro,$(badajoz_MACROS),$(SRAM)/lef/$(macro).lef) \
	$(wildcard $(BUILD)/sdi_link/sdi_link.lef)
LAYOUT_CHANGES := $(LAYOUT_PYTHON) scripts/layout_changes.py --threads 3 --layers $(KIT)/sg13g2.lyp \
	--fill-masters $(FILL_MASTERS) --lef $(LAYOUT_LEFS)
ONLY_ADDED ?= sg13g2_antennanp
ALLOW_MOVED ?=
# instances that may be removed, as the older layout's own antenna diodes
# where an antenna stage starts again from the database before them
ALLOW_REMOVED ?=
# LAYOUT_OPTIONS=--flat takes the XOR over the whole die, about half an hour on the top
LAYOUT_OPTIONS ?=
LAYOUT_CHANGES_NEEDS := OLD_GDS NEW_GDS OLD_DEF NEW_DEF OUT

layout-changes:
	@missing="$(strip $(foreach name,$(LAYOUT_CHANGES_NEEDS),$(if $($(name)),,$(name))))"; \
	test -z "$$missing" || { echo "layout-changes needs $$missing, as in make layout-changes" \
		"OLD_GDS=old.gds NEW_GDS=new.gds OLD_DEF=old.def NEW_DEF=new.def OUT=folder"; exit 1; }
	$(LAYOUT_CHANGES) --top badajoz --old-gds $(OLD_GDS) --new-gds $(NEW_GDS) --old-def $(OLD_DEF) --new-def $(NEW_DEF) \
		--only-added "$(ONLY_ADDED)" --allow-moved "$(ALLOW_MOVED)" --allow-removed "$(ALLOW_REMOVED)" --out $(OUT) $(LAYOUT_OPTIONS)

# the bad cases are generated from a release of four cells on two rows: a
# diode added on fill sites passes, the same with one inverter moved fails,
# a diode dropped on fill that stays fails, and so does the release with the
# inverter's own layout changed. The moved case is also compared over the
# whole die, which must give the same XOR table. The diode taken off again
# (the diode case as the older layout) fails unless it is allowed by name.
LAYOUT_BAD := build/layout_changes/bad
layout_case = $(LAYOUT_CHANGES) --top layout_moved_cell --tile 10 --only-added sg13g2_antennanp \
	--old-gds $(LAYOUT_BAD)/release.gds --new-gds $(LAYOUT_BAD)/$(1).gds \
	--old-def $(LAYOUT_BAD)/release.def --new-def $(LAYOUT_BAD)/$(1).def
layout_undo = $(LAYOUT_CHANGES) --top layout_moved_cell --tile 10 --only-added sg13g2_antennanp \
	--old-gds $(LAYOUT_BAD)/diode.gds --new-gds $(LAYOUT_BAD)/release.gds \
	--old-def $(LAYOUT_BAD)/diode.def --new-def $(LAYOUT_BAD)/release.def

layout-changes-bad: tests/cases/layout_moved_cell.py scripts/layout_changes.py
	rm -rf $(LAYOUT_BAD)
	$(LAYOUT_PYTHON) tests/cases/layout_moved_cell.py $(LAYOUT_BAD) $(KIT)/lef/sg13g2_stdcell.lef
	$(call layout_case,diode) --out $(LAYOUT_BAD)/diode > $(LAYOUT_BAD)/diode.out
	grep -E '^layout-changes: PASS, components added: sg13g2_antennanp 1; ' $(LAYOUT_BAD)/diode.out
	! $(call layout_case,moved) --out $(LAYOUT_BAD)/moved > $(LAYOUT_BAD)/moved.out
	grep -E '^  moved u_inv_1 sg13g2_inv_1 \(4800 3780\) FS to \(6720 3780\) FS' $(LAYOUT_BAD)/moved.out
	grep -E '^Activ +1/0 .* yes$$' $(LAYOUT_BAD)/moved.out
	grep -E '^layout-changes: FAIL, 1 component moved \(u_inv_1\); ' $(LAYOUT_BAD)/moved.out
	! $(call layout_case,moved) --flat --out $(LAYOUT_BAD)/moved_flat > $(LAYOUT_BAD)/moved_flat.out
	cmp $(LAYOUT_BAD)/moved/xor_table.txt $(LAYOUT_BAD)/moved_flat/xor_table.txt
	! $(call layout_case,overlap) --out $(LAYOUT_BAD)/overlap > $(LAYOUT_BAD)/overlap.out
	grep -E '^layout-changes: FAIL, the changed cells do not take exactly the sites that they free \(0.000 um2 left empty, 5.443 um2 taken' \
		$(LAYOUT_BAD)/overlap.out
	! $(call layout_case,library) --out $(LAYOUT_BAD)/library > $(LAYOUT_BAD)/library.out
	grep -E '^layout-changes: FAIL, the GDS content of 1 cell differs \(sg13g2_inv_1\); ' $(LAYOUT_BAD)/library.out
	! $(layout_undo) --out $(LAYOUT_BAD)/removed > $(LAYOUT_BAD)/removed.out
	grep -E '^layout-changes: FAIL, 1 component removed \(antenna_diode_0_0\)' $(LAYOUT_BAD)/removed.out
	! $(layout_undo) --allow-removed antenna_diode_0_1 --out $(LAYOUT_BAD)/removed_other > $(LAYOUT_BAD)/removed_other.out
	grep -E '^layout-changes: FAIL, 1 component removed \(antenna_diode_0_0\)' $(LAYOUT_BAD)/removed_other.out
	$(layout_undo) --allow-removed antenna_diode_0_0 --out $(LAYOUT_BAD)/removed_allowed > $(LAYOUT_BAD)/removed_allowed.out
	grep -E '^layout-changes: PASS, components added: none; removed as allowed: antenna_diode_0_0; ' $(LAYOUT_BAD)/removed_allowed.out

# proofs that mutation survivors change no output, each with the bad input
# that must make it fail (a change that does reach the outputs)
.PHONY: proofs proofs-bad
PROOF_OUT ?= build/proofs
PROOFS := link_reference:proof ebuf_skip_full:proof link_ln_wrap:proof link_restart_shift:proof \
	decoder_cr_next:proof release_rate:sum release_rate:result
PROOFS_BAD := link_reference ebuf_skip_full link_ln_wrap link_restart_shift decoder_cr_next release_rate
proofs:
	mkdir -p $(PROOF_OUT)
	status=0; for entry in $(PROOFS); do \
		name=$${entry%%:*}; task=$${entry#*:}; \
		if nice -n 10 sby -f -d $(PROOF_OUT)/$$name-$$task tests/proofs/$$name.sby $$task \
			> $(PROOF_OUT)/$$name-$$task.out 2>&1 && grep -q 'DONE (PASS, rc=0)' $(PROOF_OUT)/$$name-$$task.out; then \
			echo "PASS $$name $$task"; \
		else \
			echo "FAIL $$name $$task, see $(PROOF_OUT)/$$name-$$task.out"; status=1; \
		fi; \
	done; exit $$status

proofs-bad:
	mkdir -p $(PROOF_OUT)
	status=0; for name in $(PROOFS_BAD); do \
		nice -n 10 sby -f -d $(PROOF_OUT)/$$name-bad tests/proofs/$$name.sby bad > $(PROOF_OUT)/$$name-bad.out 2>&1; \
		if [ $$? -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(PROOF_OUT)/$$name-bad.out; then \
			echo "ok    $$name fails on its bad input"; \
		else \
			echo "ERROR $$name did not fail on its bad input, see $(PROOF_OUT)/$$name-bad.out"; status=1; \
		fi; \
	done; exit $$status
