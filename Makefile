FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := $(CURDIR)/build
FLOW_VARIANT ?= base
ECO_AGAIN_VARIANT ?= closed2
PARTITIONS := tc_bank tc_tag
LEVELS := $(PARTITIONS) mardan_tc

export TMPDIR ?= /tmp

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin and is barred, which leaves synthesis the DFFHQN flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# synthesis maps to LVT and RVT only, and SLVT comes from timing repair alone
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(if $(2),$(2),$(DONT_USE))'
results = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
plan = $(BUILD)/flow/$(1)/floorplan/$(FLOW_VARIANT)
views = $(BUILD)/views/$(1)

.PHONY: all synth floorplan place views images ci ci-place check-floorplan model
all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
images: $(addprefix image-,$(LEVELS))

# the database that the floorplan check reads, and the routed one for check-layout
CHECK_STAGE ?= 3_place
# the database of the slot's picture
IMAGE_STAGE ?= 6_final

# one level through placement
define level
.PHONY: synth-$(1) fit-$(1) floorplan-$(1) global-place-$(1) place-$(1) layout-$(1) eco-$(1) eco-route-$(1) eco-again-$(1) \
	route-eco-$(1) \
	check-floorplan-$(1) \
	image-$(1) clean-$(1)

synth-$(1): $(2)
	python3 flow/stage_stamps.py refresh $(1) $$(FLOW_VARIANT)
	$$(call orfs,$(1),$$(SYNTH_DONT_USE)) synth

$(call plan,$(1))/floorplan.mk: $(call results,$(1))/1_synth.odb flow/floorplan/$(1).py flow/floorplan/plan.py \
		flow/floorplan/outlines.json
	openroad -python -exit flow/floorplan/$(1).py --odb $$< --out $$(@D)

# the synthesized netlist against its frozen outline at the utilization target
fit-$(1):
	openroad -python -exit flow/floorplan/fit.py --level $(1) --odb $(call results,$(1))/1_synth.odb

floorplan-$(1): synth-$(1)
	$$(MAKE) --no-print-directory $(call plan,$(1))/floorplan.mk
	$$(call orfs,$(1)) floorplan

global-place-$(1): floorplan-$(1)
	$$(call orfs,$(1)) 3_3_place_gp

place-$(1): floorplan-$(1)
	$$(call orfs,$(1)) place

check-floorplan-$(1):
	openroad -python -exit flow/check_floorplan.py --level $(1) \
		--odb $(call results,$(1))/$$(CHECK_STAGE).odb --config flow/$(1)/config.mk

image-$(1):
	mkdir -p $(BUILD)/flow/images doc/img
	IMAGE_ODB=$(call results,$(1))/3_place.odb IMAGE_FILE=$(BUILD)/flow/images/$(1)_place.png \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR)/runtime-$(USER) \
		openroad -no_init -gui -exit flow/save_image.tcl
	convert $(BUILD)/flow/images/$(1)_place.png -resize 480x480 -colors 64 doc/img/$(1).png

# clock tree, routing, fill and GDS; the top runs its own clock rebalance and global route stages
layout-$(1): place-$(1)
	$(if $(filter mardan_tc,$(1)),$$(call orfs,$(1)) cts && \
		if [ ! $(call results,$(1))/4_2_rebalance.odb -nt $(call results,$(1))/4_cts.odb ]; then \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/mardan_tc/rebalance_stage.tcl RUN_LOG_NAME_STEM=4_2_rebalance; fi && \
		if [ ! $(call results,$(1))/5_1_grt_setup.odb -nt $(call results,$(1))/4_2_rebalance.odb ]; then \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/mardan_tc/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt; fi && \
		if [ ! $(call results,$(1))/5_1_hold_ports.odb -nt $(call results,$(1))/5_1_grt_setup.odb ]; then \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/mardan_tc/hold_stage.tcl RUN_LOG_NAME_STEM=5_1_hold; fi && \
		if [ ! $(call results,$(1))/5_1_grt.odb -nt $(call results,$(1))/5_1_hold_ports.odb ]; then \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/mardan_tc/hold_route.tcl RUN_LOG_NAME_STEM=5_1_hold_route; fi)
	$$(call orfs,$(1)) finish
	python3 flow/stage_stamps.py record $(1) $$(FLOW_VARIANT)

# timing ECO on the routed level, as the variant closed: repair with extracted parasitics,
# route what changed, then the flow's own final report and GDS
eco-$(1): layout-$(1)
	mkdir -p $(BUILD)/flow/$(1)/results/asap7/$(1)/closed
	cp $(call results,$(1))/1_2_yosys.v $(BUILD)/flow/$(1)/results/asap7/$(1)/closed/
	$$(call orfs,$(1)) FLOW_VARIANT=closed ECO_SOURCE=$(call results,$(1)) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_pdn.tcl RUN_LOG_NAME_STEM=eco_pdn
	ulimit -s 1048576 && $$(call orfs,$(1)) FLOW_VARIANT=closed ECO_SOURCE=$(call results,$(1)) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(BUILD)/flow/$(1)/results/asap7/$(1)/closed/6_1_fill.sdc $(BUILD)/flow/$(1)/results/asap7/$(1)/closed/6_final.sdc
	$$(call orfs,$(1)) FLOW_VARIANT=closed do-6_report do-gds

# the ECO's detailed route and what follows it again, from its checkpoint after the global route
eco-route-$(1):
	$$(call orfs,$(1)) FLOW_VARIANT=closed run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(BUILD)/flow/$(1)/results/asap7/$(1)/closed/6_1_fill.sdc $(BUILD)/flow/$(1)/results/asap7/$(1)/closed/6_final.sdc
	$$(call orfs,$(1)) FLOW_VARIANT=closed do-6_report do-gds

# a further ECO round on the routed variant closed, written as the variant ECO_AGAIN_VARIANT: no new
# grid, input ports buffered and unchanged cells held in place; the route follows the level's own
# ECO settings (the tag routes whole again, since a route of the changed nets alone stopped with
# DRT-1231 on an untouched pin even with every unchanged cell held in place, run 036)
eco-again-$(1):
	mkdir -p $(BUILD)/flow/$(1)/results/asap7/$(1)/$$(ECO_AGAIN_VARIANT)
	cp $(BUILD)/flow/$(1)/results/asap7/$(1)/closed/1_2_yosys.v $(BUILD)/flow/$(1)/results/asap7/$(1)/$$(ECO_AGAIN_VARIANT)/
	ulimit -s 1048576 && $$(call orfs,$(1)) FLOW_VARIANT=$$(ECO_AGAIN_VARIANT) \
		ECO_SOURCE=$(BUILD)/flow/$(1)/results/asap7/$(1)/closed ECO_PDN_TCL= \
		ECO_LOCK_UNCHANGED=1 ECO_INPUT_PORT_BUFFERS=1 ECO_NAME_PREFIX=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(BUILD)/flow/$(1)/results/asap7/$(1)/$$(ECO_AGAIN_VARIANT)/6_1_fill.sdc \
		$(BUILD)/flow/$(1)/results/asap7/$(1)/$$(ECO_AGAIN_VARIANT)/6_final.sdc
	$$(call orfs,$(1)) FLOW_VARIANT=$$(ECO_AGAIN_VARIANT) do-6_report do-gds

# the top's route ECO (route_eco.tcl) on its routed database, then fill, final report and GDS
route-eco-$(1):
	cp -n $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_pre_eco.odb
	cp -n $(BUILD)/flow/$(1)/reports/asap7/$(1)/$$(FLOW_VARIANT)/5_route_drc.rpt \
		$(BUILD)/flow/$(1)/reports/asap7/$(1)/$$(FLOW_VARIANT)/5_route_drc_pre_eco.rpt
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/mardan_tc/route_eco_stage.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$$(call orfs,$(1)) do-gds

clean-$(1):
	rm -rf $(BUILD)/flow/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call level,$(partition),)))
$(eval $(call level,mardan_tc,views))

# the routed top's south-east corner: the keep-out, the slot above it and bank 3's corner
SLOT_AREA := 470 10 508.68 45
image-slot:
	mkdir -p $(BUILD)/flow/images doc/img
	IMAGE_ODB=$(call results,mardan_tc)/$(IMAGE_STAGE).odb IMAGE_FILE=$(BUILD)/flow/images/mardan_tc_slot.png \
		IMAGE_AREA="$(SLOT_AREA)" QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR)/runtime-$(USER) \
		openroad -no_init -gui -exit flow/save_image.tcl
	convert $(BUILD)/flow/images/mardan_tc_slot.png -resize 640x640 -colors 64 doc/img/mardan_tc_slot.png

# partition views for the top, one corner a session, from the routed partition.
# VIEW_SOURCE=4_cts gives early views of a partition with its clock tree, and figures that
# rest on them are estimates. Views of a placed partition (3_place) carry the unbuilt clock
# net's delay as the block's insertion delay, and the top's tree then balanced against about
# 4 ns of it with a chain of delay buffers (run 026).
VIEW_SOURCE ?= 6_final
CORNER_NAMES := slow typical fast

define partition_views
.PHONY: views-$(1)
views-$(1): $(if $(filter 6_final,$(VIEW_SOURCE)),layout-$(1),place-$(1))
	mkdir -p $(call views,$(1))
	$$(foreach corner,$$(CORNER_NAMES),$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
		RUN_LOG_NAME_STEM=views_$$(corner) CORNERS=$$(corner) VIEW_SOURCE=$$(VIEW_SOURCE) \
		VIEW_DIR=$(call views,$(1)) &&) true
	$(if $(filter 6_final,$(VIEW_SOURCE)),cp $(call results,$(1))/6_final.gds $(call views,$(1))/$(1).gds)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# the tag partition through global placement
ci-place:
	bash flow/ci_place.sh

model:
	bash model/run_models.sh

# tests and sign-off
SIGNOFF_LEVELS := tc_bank tc_tag mardan_tc
CI_OUT := $(BUILD)/ci
CI_TAG_PLACED := $(BUILD)/flow/tc_tag/results/asap7/tc_tag/ci/3_3_place_gp.odb
CI_TAG_SYNTH := $(BUILD)/flow/tc_tag/results/asap7/tc_tag/ci/1_synth.odb

.PHONY: bench $(addprefix bench-,$(SIGNOFF_LEVELS)) early $(addprefix early-,$(SIGNOFF_LEVELS)) \
	unit model-test check-floorplan-bad ci

# lock, design, bench and mutants of one level, and coverage at the top, whose runs reach
# every module of the design (the partitions' own coverage comes with their whole runs)
bench-tc_bank bench-tc_tag: bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(CI_OUT)/bench-$*

bench-mardan_tc:
	signoff run signoff/mardan_tc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench-mardan_tc

bench: $(addprefix bench-,$(SIGNOFF_LEVELS))

# constraints before routing: the tag on its CI placement, the others on a quick netlist
early-tc_tag:
	signoff run signoff/tc_tag.toml --early $(CI_TAG_PLACED) --out $(CI_OUT)/early-tc_tag

early-tc_bank early-mardan_tc: early-%:
	bash flow/early_netlist.sh $* $(CI_OUT)/netlist-$*.v
	signoff run signoff/$*.toml --early $(CI_OUT)/netlist-$*.v --out $(CI_OUT)/early-$*

early: $(addprefix early-,$(SIGNOFF_LEVELS))

# unit benches of the partitions and the top, and the reference model's own tests
unit:
	bash tests/unit/run_bank.sh
	bash tests/unit/run_tag.sh
	bash tests/unit/run_top.sh

model-test:
	python3 model/test_tc_model.py

# the floorplan check must fail on a copy with a turned macro and a moved pin, and on one
# whose die has left the frozen outline; the fit check must fail on a netlist grown past it
check-floorplan-bad:
	openroad -python -exit tests/cases/perturb_floorplan.py $(CI_TAG_PLACED) $(CI_OUT)/perturbed.odb
	! openroad -python -exit flow/check_floorplan.py --level tc_tag --odb $(CI_OUT)/perturbed.odb \
		--config flow/tc_tag/config.mk
	openroad -python -exit tests/cases/narrow_outline.py $(CI_TAG_PLACED) $(CI_OUT)/narrowed.odb
	! openroad -python -exit flow/check_floorplan.py --level tc_tag --odb $(CI_OUT)/narrowed.odb \
		--config flow/tc_tag/config.mk > $(CI_OUT)/narrowed.log
	cat $(CI_OUT)/narrowed.log
	grep -q "^FAIL   outline " $(CI_OUT)/narrowed.log
	openroad -python -exit flow/floorplan/fit.py --level tc_tag --odb $(CI_TAG_SYNTH)
	openroad -python -exit tests/cases/grow_netlist.py $(CI_TAG_SYNTH) $(CI_OUT)/grown.odb 2000
	! openroad -python -exit flow/floorplan/fit.py --level tc_tag --odb $(CI_OUT)/grown.odb > $(CI_OUT)/grown.log
	cat $(CI_OUT)/grown.log
	grep -q "^FAIL fit tc_tag: needs a core of" $(CI_OUT)/grown.log

# on a copy of the top's placement with a cell and a row in the slot beside the keep-out, the
# floorplan check must fail on both (outside CI, which places no top)
check-slot-bad:
	mkdir -p $(BUILD)/check-slot-bad
	openroad -python -exit tests/cases/slot_cell.py $(call results,mardan_tc)/3_place.odb \
		$(BUILD)/check-slot-bad/slot.odb
	! openroad -python -exit flow/check_floorplan.py --level mardan_tc --odb $(BUILD)/check-slot-bad/slot.odb \
		--config flow/mardan_tc/config.mk > $(BUILD)/check-slot-bad/check.log
	grep "^FAIL   slot" $(BUILD)/check-slot-bad/check.log
	test $$(grep -c "^FAIL   slot" $(BUILD)/check-slot-bad/check.log) -eq 2

ci:
	bash .ci/checks.sh

# scan shift simulation through every chain, and its failure on a broken chain
SCAN_STAGE ?= 6_final
SCAN_OUT := $(BUILD)/scan
scan_db = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(SIGNED_VARIANT_$(1))/$(SCAN_STAGE).odb

.PHONY: scan $(addprefix scan-,$(LEVELS)) scan-ci scan-bad xprop xprop-bad
scan: $(addprefix scan-,$(LEVELS))

scan-tc_bank scan-tc_tag: scan-%:
	bash tests/scan/run_scan.sh -o $(SCAN_OUT)/$* $(call scan_db,$*)

scan-mardan_tc:
	bash tests/scan/run_scan.sh -o $(SCAN_OUT)/mardan_tc $(call scan_db,mardan_tc) \
		$(call scan_db,tc_bank) $(call scan_db,tc_tag)

# the chains of CI's tag placement, stitched after global placement
scan-ci:
	bash tests/scan/run_scan.sh -o $(CI_OUT)/scan $(CI_TAG_PLACED)

# a copy of the tag's CI netlist with one chain broken must fail
scan-bad:
	mkdir -p $(CI_OUT)/scan-bad
	SCAN_ODB=$(CI_TAG_PLACED) SCAN_NETLIST_DIR=$(CI_OUT)/scan-bad \
		openroad -no_init -exit tests/scan/write_netlist.tcl > $(CI_OUT)/scan-bad/write.log 2>&1
	python3 tests/cases/scan_break_chain.py $(CI_OUT)/scan-bad/tc_tag.v $(CI_OUT)/scan-bad/broken/tc_tag.v
	! bash tests/scan/run_scan.sh -o $(CI_OUT)/scan-bad/run $(CI_OUT)/scan-bad/broken/tc_tag.v \
		> $(CI_OUT)/scan-bad/run.log 2>&1
	cat $(CI_OUT)/scan-bad/run.log
	grep -q "^FAIL scan tc_tag: .*chain" $(CI_OUT)/scan-bad/run.log

# four-state simulation of the RTL, no control output unknown after reset
xprop:
	bash tests/xprop/run_xprop.sh -o $(BUILD)/xprop

xprop-bad:
	mkdir -p $(BUILD)/xprop-bad
	python3 tests/cases/xprop_drop_reset.py rtl/tc_axi_slave.sv address_held $(BUILD)/xprop-bad/tc_axi_slave.sv
	! bash tests/xprop/run_xprop.sh -o $(BUILD)/xprop-bad \
		--replace rtl/tc_axi_slave.sv=$(BUILD)/xprop-bad/tc_axi_slave.sv > $(BUILD)/xprop-bad/run.log 2>&1
	cat $(BUILD)/xprop-bad/run.log
	grep -q "^FAIL cycle .*: axi_awready is unknown" $(BUILD)/xprop-bad/run.log

# floorplan, utilization, SLVT, keep-out and scan targets on the routed levels, the bank's
# after its ECO
.PHONY: check-layout
check-layout:
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) --no-print-directory check-floorplan-$(level) CHECK_STAGE=6_final \
		FLOW_VARIANT=$(SIGNED_VARIANT_$(level)) &&) true

# every level to GDS, signoff at every level and the project's own checks
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff:
	bash flow/signoff_all.sh

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml

# flat timing across the hierarchy with every level's final netlist and SPEF
.PHONY: flat-timing flat-timing-bad ir-split ir-split-bad
# each level's signed-off variant, as its signoff configuration names it
SIGNED_VARIANT_tc_bank ?= closed
SIGNED_VARIANT_tc_tag ?= closed
SIGNED_VARIANT_mardan_tc ?= base
signed = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(SIGNED_VARIANT_$(1))/6_final
flat_levels = $(foreach level,$(SIGNOFF_LEVELS),FLAT_NETLIST_$(level)=$(call signed,$(level)).v \
	FLAT_SPEF_$(level)=$(call signed,$(level)).spef)

flat-timing:
	$(flat_levels) bash flow/flat_timing.sh $(BUILD)/flow

# a copy of the top's netlist without u_bank3 must fail, on that instance
flat-timing-bad:
	mkdir -p $(BUILD)/flat/bad
	python3 tests/cases/flat_drop_partition.py $(call signed,mardan_tc).v $(BUILD)/flat/bad/mardan_tc.v u_bank3
	! $(flat_levels) FLAT_NETLIST_mardan_tc=$(BUILD)/flat/bad/mardan_tc.v FLAT_OUT=$(BUILD)/flat/bad \
		FLAT_MODES=func FLAT_CORNERS=slow bash flow/flat_timing.sh $(BUILD)/flow
	grep "has no instance u_bank3" $(BUILD)/flat/bad/summary.txt

# the IR split between the levels, from their sign-off reports
ir_split_reports = --top $(1)/mardan_tc/report.json --partition $(1)/tc_bank/report.json \
	--partition $(1)/tc_tag/report.json

ir-split:
	python3 flow/check_ir_split.py $(call ir_split_reports,$(BUILD)/signoff)

# every bad case must fail on the line that its expected.txt gives, and the case within the shares must pass
ir-split-bad:
	python3 flow/check_ir_split.py $(call ir_split_reports,tests/cases/ir_split_within)
	for expected in tests/cases/ir_split_*/expected.txt; do \
		case=$$(dirname $$expected); \
		if output=$$(python3 flow/check_ir_split.py $(call ir_split_reports,$$case)); then \
			echo "$$case passed"; exit 1; \
		fi; \
		echo "$$output" | grep -F -f $$expected || { echo "$$case failed on another check"; exit 1; }; \
	done

include flow/handoff.mk

# the metal-gap deck that signoff runs at every level (decks.own): it must pass a layout whose
# gaps meet the kit's M2 and M3 rules and give exactly the expected markers on one that breaks them
.PHONY: metal-gaps-bad
METAL_GAPS_OUT := $(BUILD)/metal-gaps
metal-gaps-bad:
	python3 tests/cases/metal_gaps.py $(METAL_GAPS_OUT)
	python3 tests/drc/check_metal_gaps.py $(METAL_GAPS_OUT)/good.gds gaps $(METAL_GAPS_OUT)/good
	python3 tests/drc/check_metal_gaps.py $(METAL_GAPS_OUT)/bad.gds gaps $(METAL_GAPS_OUT)/bad \
		> $(METAL_GAPS_OUT)/bad.txt; test $$? -eq 1
	diff tests/cases/metal_gaps/expected.txt $(METAL_GAPS_OUT)/bad.txt
