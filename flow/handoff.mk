HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
PYTHON_EXE ?= python3

# routed files of the signed-off variant, and for the top its partitions' timing views
handoff_inputs = $(addprefix $(call signed,$(1)).,odb gds v spef) \
	$(if $(filter mardan_tc,$(1)),$(foreach partition,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS), \
	$(call views,$(partition))/$(partition)_$(corner).lib)))

handoff_run = $(call orfs,$(1)) FLOW_VARIANT=$(SIGNED_VARIANT_$(1)) LOG_DIR=$(HANDOFF_ROOT)/logs/$(1) \
	HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) run

.PHONY: handoff $(addprefix handoff-,$(LEVELS)) handoff-check-bad
handoff: $(addprefix handoff-,$(LEVELS))

# The inputs are checked by hand rather than made prerequisites, so that a hand-off never starts
# a layout run or an ECO through make's date checks.
$(addprefix handoff-,$(LEVELS)): handoff-%:
	@for file in $(call handoff_inputs,$*); do \
		[ -s $$file ] || { echo "handoff-$*: $$file is missing (the hand-off reads the routed $(SIGNED_VARIANT_$*) variant and builds nothing)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_ROOT)/$*
	mkdir -p $(HANDOFF_ROOT)/$*

	cp $(call signed,$*).gds $(HANDOFF_ROOT)/$*/$*.gds
	cp $(call signed,$*).v $(HANDOFF_ROOT)/$*/$*.v
	cp $(call signed,$*).spef $(HANDOFF_ROOT)/$*/$*.spef

	$(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/write_handoff_lef.tcl RUN_LOG_NAME_STEM=lef
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/write_handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=sdc_$(mode) SIGNOFF_MODE=$(mode) &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/write_handoff_lib.tcl \
		RUN_LOG_NAME_STEM=lib_$(corner) CORNERS=$(corner) &&) true

	$(PYTHON_EXE) flow/check_handoff.py $* $(HANDOFF_ROOT)/$*

# Every case with an expected.txt must fail on exactly its lines, and the good case, which has
# none, must pass. Layouts are written as GDSII text and streamed out here.
HANDOFF_CASES := $(BUILD)/handoff-cases
stream_gds = $(PYTHON_EXE) -c 'import sys, klayout.db; layout = klayout.db.Layout(); \
	layout.read(sys.argv[1]); layout.write(sys.argv[2])'

handoff-check-bad:
	rm -rf $(HANDOFF_CASES)
	for case in tests/cases/handoff_*; do \
		level=$$(basename $$case/*/); \
		views=$(HANDOFF_CASES)/$$(basename $$case)/$$level; \
		mkdir -p $$views && cp $$case/$$level/* $$views/ || exit 1; \
		for text in $$views/*.gds.txt; do \
			[ -e $$text ] || continue; \
			$(stream_gds) $$text $${text%.txt} && rm $$text || exit 1; \
		done; \
		if $(PYTHON_EXE) flow/check_handoff.py $$level $$views > $$views.log; then passed=1; else passed=0; fi; \
		cat $$views.log; \
		if [ -f $$case/expected.txt ]; then \
			[ $$passed = 0 ] || { echo "$$case passed"; exit 1; }; \
			grep "^FAIL " $$views.log | diff $$case/expected.txt - || { echo "$$case failed on other lines"; exit 1; }; \
		elif [ $$passed = 0 ]; then \
			echo "$$case failed"; exit 1; \
		fi; \
	done
