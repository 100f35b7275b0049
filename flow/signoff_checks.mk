# Flat timing and clock insertion of the routed dispatcher across both levels, each in sta at one corner

STA ?= sta
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SHELL := /bin/bash

FLAT_BUILD ?= build/checks/flat
FLAT_DESIGN ?= dispatcher

.PHONY: flat-timing clock-insertion flat-timing-bad clock-insertion-bad

# Inputs
# The flow's final netlists and its one extraction serve every corner until the sign-off run has
# written its own. With FLAT_INPUTS=signoff the checks read those, whose parasitics are named after
# the kit's corners. FLAT_DESIGN=dispatcher_slice times the slice alone, and FLAT_ROOT=build/eco the
# late-change revision.
FLAT_INPUTS ?= flow
FLAT_ROOT ?= build
KIT_CORNER_slow := SS
KIT_CORNER_typ := TT
KIT_CORNER_fast := FF
ifeq ($(FLAT_INPUTS),signoff)
flat_netlist = build/signoff/$(1)$(FLAT_SIGNOFF_SUFFIX)/layout/final.v
flat_spef = build/signoff/$(1)$(FLAT_SIGNOFF_SUFFIX)/parasitics/$(KIT_CORNER_$(2)).spef
else
flat_netlist = $(FLAT_ROOT)/$(1)/6_final.v
flat_spef = $(FLAT_ROOT)/$(1)/6_final.spef
endif

# One session: script, corner, mode, report name and any input that replaces the usual one. The report
# keeps the whole output and the console gets the result lines.
flat_session = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) FLAT_WORK=$(FLAT_BUILD) \
	FLAT_DESIGN=$(FLAT_DESIGN) FLAT_CORNER=$(2) FLAT_MODE=$(3) \
	FLAT_SLICE_NETLIST=$(call flat_netlist,dispatcher_slice) FLAT_TOP_NETLIST=$(call flat_netlist,dispatcher) \
	FLAT_SLICE_SPEF=$(call flat_spef,dispatcher_slice,$(2)) FLAT_TOP_SPEF=$(call flat_spef,dispatcher,$(2)) $(5) \
	$(STA) -no_splash -exit scripts/$(1).tcl > $(FLAT_BUILD)/$(4).rpt 2>&1; \
	session=$$?; grep -E '^(FLAT_TIMING|CLOCK_INSERTION) ' $(FLAT_BUILD)/$(4).rpt; test $$session -eq 0

# Checks
# Sessions run one after another, because a flat session of the top holds about 14 GB.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift,\
		$(call flat_session,flat_timing,$(corner),$(mode),flat_timing.$(FLAT_DESIGN).$(mode).$(corner)) || status=1;)) \
	exit $$status

clock-insertion:
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(foreach corner,slow typ fast,\
		$(call flat_session,clock_insertion,$(corner),func,clock_insertion.$(FLAT_DESIGN).$(corner)) || status=1;) \
	exit $$status

# Bad inputs
# The slice's clock leaf buffer with the most loads becomes the weakest hold buffer, which the clock
# check must reject on skew or insertion. The first nets of the slice's parasitics are dropped, which
# flat timing must report as unannotated.
FLAT_BAD := $(FLAT_BUILD)/bad

clock-insertion-bad:
	mkdir -p $(FLAT_BAD)
	$(PYTHON) scripts/damage_flat.py clock-leaf $(call flat_netlist,dispatcher_slice) $(FLAT_BAD)/dispatcher_slice.v
	! { $(call flat_session,clock_insertion,slow,func,bad_clock_insertion.$(FLAT_DESIGN).slow,\
		FLAT_SLICE_NETLIST=$(FLAT_BAD)/dispatcher_slice.v); }
	grep -E -q '^CLOCK_INSERTION FAIL corner=slow clock=clk .*reason="(insertion|skew) over' \
		$(FLAT_BUILD)/bad_clock_insertion.$(FLAT_DESIGN).slow.rpt

flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	$(PYTHON) scripts/damage_flat.py spef $(call flat_spef,dispatcher_slice,slow) $(FLAT_BAD)/dispatcher_slice.spef
	! { $(call flat_session,flat_timing,slow,func,bad_flat_timing.$(FLAT_DESIGN).func.slow,\
		FLAT_SLICE_SPEF=$(FLAT_BAD)/dispatcher_slice.spef); }
	grep -E -q '^FLAT_TIMING FAIL mode=func corner=slow .*reason=".*[1-9][0-9]* loaded drivers unannotated' \
		$(FLAT_BUILD)/bad_flat_timing.$(FLAT_DESIGN).func.slow.rpt
