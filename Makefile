# Dispatcher build: RTL checks, flow stages, sign-off and hand-off views

SHELL := /bin/bash

# A stage that fails leaves no output behind, so the next make runs it again.
.DELETE_ON_ERROR:
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all test ci bench-slice bench-top refmodel early rules rules-final model signoff views clean

all: place-slice place-top

-include model/protocol/model.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/signoff_checks.mk
-include eco/eco.mk

# RTL and testbench
bench-slice:
	$(SIGNOFF) run signoff/dispatcher_slice.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice

bench-top:
	$(SIGNOFF) run signoff/dispatcher.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

refmodel:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# Early constraint checks on the placed slice and the synthesised top
early: place-slice slice-views synth-top
	$(SIGNOFF) run signoff/dispatcher_slice.toml -j $(THREADS) --early build/dispatcher_slice/3_place.odb --out build/signoff/early_slice
	$(SIGNOFF) run signoff/dispatcher.toml -j $(THREADS) --early build/dispatcher/1_synth.v --out build/signoff/early_top

# Floorplan and scan rules of the placed slice, and one damaged copy that the rules must reject
OPENROAD_PY = openroad -python -no_splash -exit

rules: build/dispatcher_slice/4_2_chains.odb
	$(OPENROAD_PY) scripts/check_floorplan.py dispatcher_slice build/dispatcher_slice/4_2_chains.odb
	$(OPENROAD_PY) scripts/damage_floorplan.py build/dispatcher_slice/4_2_chains.odb build/dispatcher_slice/damaged.odb
	! $(OPENROAD_PY) scripts/check_floorplan.py dispatcher_slice build/dispatcher_slice/damaged.odb

rules-top: place-top
	$(OPENROAD_PY) scripts/check_floorplan.py dispatcher build/dispatcher/3_place.odb

# CI test
# The steps run side by side, each into build/test/STEP.log with its exit status in STEP.status, and the
# log of every step that failed is printed at the end. The slice is placed in a step of its own, and the
# early checks and the floorplan rules then build on it at the same time.
TEST_LOGS := build/test
TEST_STEPS := refmodel bench-slice bench-top reset-x reset-x-bad queue-assert-bad place-slice early rules
TEST_RUNS := $(addprefix test-,$(TEST_STEPS))

.PHONY: $(TEST_RUNS)

test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(TEST_STEPS)) $(TEST_RUNS); \
	failed=; \
	for step in $(TEST_STEPS); do \
		status=$$(cat $(TEST_LOGS)/$$step.status 2>/dev/null || echo missing); \
		printf '%-12s %-8s %s\n' $$step "$$status" "$$(cat $(TEST_LOGS)/$$step.time 2>/dev/null)"; \
		[ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	for step in $$failed; do \
		printf '\n== %s failed, log %s\n' $$step $(TEST_LOGS)/$$step.log; \
		cat $(TEST_LOGS)/$$step.log; \
	done; \
	test -z "$$failed"

# Every step keeps THREADS (8 in CI), so three wide steps share the CI machine's 15 cores. This works
# because their busy spells mostly fall apart. The top's mutants spend their first four minutes in two
# single-threaded Yosys runs, and that is when the slice's mutants and the slice's placement do most
# of their work.
test-early test-rules: TEST_AFTER := place-slice
test-early test-rules: test-place-slice

$(TEST_RUNS): test-%:
	@log=$(TEST_LOGS)/$*.log; \
	if [ -n "$(TEST_AFTER)" ] && [ "$$(cat $(TEST_LOGS)/$(TEST_AFTER).status)" != 0 ]; then \
		echo "not run, since $(TEST_AFTER) failed" > $$log; \
		echo not-run > $(TEST_LOGS)/$*.status; \
		echo "$* not run, since $(TEST_AFTER) failed"; \
		exit 0; \
	fi; \
	echo "$* started"; \
	start=$$SECONDS; \
	$(MAKE) --no-print-directory $* > $$log 2>&1; \
	status=$$?; \
	echo $$status > $(TEST_LOGS)/$*.status; \
	echo "$$((SECONDS - start)) s" > $(TEST_LOGS)/$*.time; \
	echo "$* ended with status $$status after $$((SECONDS - start)) s"

# Sign-off from a clean checkout
# Both levels go to GDS, the slice's views come from its routed layout, the late-change revision is
# patched onto the base's routed databases, and the sign-off command and the project's own checks run
# on both revisions. The steps of one phase run side by side, each with its log, exit status and wall
# time in build/signoff_run/. The base's top is signed off before the late change is patched onto it.
# The phases keep the large routes apart, because the top's detailed route peaks at about 42 GB and its
# patch route at about 33 GB of the machine's 48 GB. Every step runs, and
# the target fails at the end if any step failed. Thread counts are fixed, so that a rebuild repeats.
SIGNOFF_RUN := build/signoff_run
SIGNOFF_RUN_FLAGS ?= --record

# One phase: each word is a step, as name=command. A step that has ended with status 0 is not run again,
# so that a run stopped part way goes on where it stopped, until build/signoff_run is removed.
signoff_phase = \
	for step in $(1); do \
		name=$${step%%=*}; \
		if [ "$$(cut -d' ' -f1 $(SIGNOFF_RUN)/$$name.status 2>/dev/null)" = 0 ]; then \
			echo "$$name ended before with status 0"; continue; \
		fi; \
		( start=$$SECONDS; echo "$$name started $$(date -u +%H:%M:%S)"; \
		  eval "$${step\#*=}" > $(SIGNOFF_RUN)/$$name.log 2>&1; status=$$?; \
		  echo "$$status $$((SECONDS - start)) s" > $(SIGNOFF_RUN)/$$name.status; \
		  echo "$$name ended with status $$status after $$((SECONDS - start)) s" ) & \
	done; \
	wait

SIGNOFF_PHASE_SLICE = \
	"slice=$(MAKE) final-slice THREADS=6" \
	"eco-sources=$(MAKE) -k eco-designs eco-reset-x" \
	"reset=$(MAKE) reset-x"
SIGNOFF_PHASE_PLACE = \
	"top-place=$(MAKE) $(TOP_BUILD)/5_1_slew.odb SLICE_VIEW_STAGE=final THREADS=8" \
	"eco-slice=$(MAKE) eco-slice eco-synth-slice THREADS=7" \
	"slice-signoff=$(SIGNOFF) run signoff/dispatcher_slice.toml -j 2 $(SIGNOFF_RUN_FLAGS)"
SIGNOFF_PHASE_ROUTE = \
	"top-route=$(MAKE) final-top SLICE_VIEW_STAGE=final THREADS=8" \
	"slice-checks=$(MAKE) -k scan-shift-slice eco-scan-shift-slice sketch-loop eco-count eco-count-bad eco-grid eco-grid-bad eco-bench THREADS=4" \
	"eco-top-synth=$(MAKE) eco-synth-top THREADS=2"
SIGNOFF_PHASE_TOP = \
	"top-signoff=$(SIGNOFF) run signoff/dispatcher.toml -j 8 $(SIGNOFF_RUN_FLAGS)" \
	"flat=$(MAKE) -k flat-timing clock-insertion THREADS=6" \
	"top-checks=$(MAKE) -k rules-final scan-shift-top"
SIGNOFF_PHASE_PATCH = \
	"eco-top=$(MAKE) eco-top THREADS=7" \
	"eco-slice-signoff=$(SIGNOFF) run signoff/dispatcher_slice_eco.toml -j 3 $(SIGNOFF_RUN_FLAGS)"
SIGNOFF_PHASE_ECO = \
	"eco-top-signoff=$(SIGNOFF) run signoff/dispatcher_eco.toml -j 8 $(SIGNOFF_RUN_FLAGS)" \
	"eco-flat=$(MAKE) eco-flat THREADS=6" \
	"eco-top-scan=$(MAKE) eco-scan-shift-top"

signoff:
	mkdir -p $(SIGNOFF_RUN)
	@$(call signoff_phase,$(SIGNOFF_PHASE_SLICE))
	@$(call signoff_phase,$(SIGNOFF_PHASE_PLACE))
	@$(call signoff_phase,$(SIGNOFF_PHASE_ROUTE))
	@$(call signoff_phase,$(SIGNOFF_PHASE_TOP))
	@$(call signoff_phase,$(SIGNOFF_PHASE_PATCH))
	@$(call signoff_phase,$(SIGNOFF_PHASE_ECO))
	@failed=; for status in $(SIGNOFF_RUN)/*.status; do \
		printf '%-20s %s\n' $$(basename $$status .status) "$$(cat $$status)"; \
		[ "$$(cut -d' ' -f1 $$status)" = 0 ] || failed="$$failed $$(basename $$status .status)"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

rules-final: build/dispatcher_slice/6_final.odb build/dispatcher/6_final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py dispatcher_slice build/dispatcher_slice/6_final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py dispatcher build/dispatcher/6_final.odb

# Hand-off views of both levels
# GDS, netlists and the slice's abstract and timing views come from the flow. Parasitics per corner,
# constraints per mode and the timing and IR reports come from the sign-off run, whose SDC files are
# written out whole (effective.sdc), so that they read without the sign-off tool's helpers.
HANDOFF := build/handoff
CORNERS_KIT := SS TT FF

# One revision: $(1) output folder, $(2) build root, $(3) sign-off name suffix
handoff_views = \
	mkdir -p $(1)/timing $(1)/ir && \
	cp $(2)/dispatcher_slice/6_final.gds $(1)/dispatcher_slice.gds && \
	cp $(2)/dispatcher/6_final.gds $(1)/dispatcher.gds && \
	cp $(2)/dispatcher/slice_views/dispatcher_slice.lef $(1)/ && \
	for corner in slow typ fast; do cp $(2)/dispatcher/slice_views/dispatcher_slice.$$corner.lib $(1)/; done && \
	cp $(2)/dispatcher_slice/6_final.v $(1)/dispatcher_slice.v && \
	cp $(2)/dispatcher/6_final.v $(1)/dispatcher.v && \
	for level in dispatcher_slice dispatcher; do \
		for corner in $(CORNERS_KIT); do \
			cp build/signoff/$${level}$(3)/parasitics/$$corner.spef $(1)/$$level.$$corner.spef || exit 1; \
		done; \
		for mode in func shift; do \
			cp build/signoff/$${level}$(3)/timing/$$mode/SS/effective.sdc $(1)/$$level.$$mode.sdc || exit 1; \
			for corner in $(CORNERS_KIT); do \
				for check in setup hold; do \
					cp build/signoff/$${level}$(3)/timing/$$mode/$$corner/$$check.rpt \
						$(1)/timing/$$level.$$mode.$$corner.$$check.rpt || exit 1; \
				done; \
			done; \
		done; \
	done && \
	cp build/signoff/dispatcher$(3)/ir/*.voltage.csv build/signoff/dispatcher$(3)/ir/*.current.csv $(1)/ir/

.PHONY: views-eco
views: build/dispatcher/6_final.gds
	rm -rf $(HANDOFF)/base
	$(call handoff_views,$(HANDOFF)/base,build,)

views-eco: build/eco/dispatcher/6_final.gds
	rm -rf $(HANDOFF)/eco
	$(call handoff_views,$(HANDOFF)/eco,build/eco,_eco)

clean:
	rm -rf build/*
