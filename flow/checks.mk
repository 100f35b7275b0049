# Project checks: four-state reset simulation of the RTL, scan shift simulation of the stitched slice

PYTHON ?= python3
OPENROAD ?= openroad
SHELL := /bin/bash

CHECKS_BUILD := build/checks

.PHONY: reset-x reset-x-bad scan-shift-slice scan-shift-bad

# Four-state reset
# A bad input must be rejected by the check itself (status 1). Status 2 means the check could not run.
reset-x:
	$(PYTHON) scripts/reset_four_state.py --work $(CHECKS_BUILD)/reset_x

reset-x-bad:
	$(PYTHON) scripts/reset_four_state_damage.py rtl $(CHECKS_BUILD)/reset_x_bad/rtl
	$(PYTHON) scripts/reset_four_state.py --rtl $(CHECKS_BUILD)/reset_x_bad/rtl --work $(CHECKS_BUILD)/reset_x_bad; \
		test $$? -eq 1

# Scan shift of the stitched slice
# The default database is the routed slice, so that buffers added on the SI nets are simulated too. The netlist is named after the database to keep one stage's netlist from
# standing in for another's.
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_SLICE_DB ?= build/dispatcher_slice/6_final.odb
SCAN_SLICE_NETLIST := $(SCAN_BUILD)/dispatcher_slice.$(basename $(notdir $(SCAN_SLICE_DB))).v
SCAN_SLICE = $(PYTHON) scripts/scan_shift.py $(1) --top dispatcher_slice --chains 4 --work $(SCAN_BUILD)/$(2)

$(SCAN_SLICE_NETLIST): $(SCAN_SLICE_DB) scripts/scan_shift_netlist.tcl
	mkdir -p $(@D)
	rm -f $@.part
	SCAN_DB=$< SCAN_NETLIST=$@.part $(OPENROAD) -no_init -no_splash -exit scripts/scan_shift_netlist.tcl \
		> $(SCAN_BUILD)/netlist.log 2>&1
	test -s $@.part
	mv $@.part $@

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(call SCAN_SLICE,$<,slice)

# One SI link moved, which the trace must reject, and one clock gate's SE tied low, which only the
# shift simulation can see.
scan-shift-bad: $(SCAN_SLICE_NETLIST)
	$(PYTHON) scripts/scan_shift_damage.py $< $(SCAN_BUILD)/bad_si.v --top dispatcher_slice --kind si
	$(call SCAN_SLICE,$(SCAN_BUILD)/bad_si.v,bad_si); test $$? -eq 1
	$(PYTHON) scripts/scan_shift_damage.py $< $(SCAN_BUILD)/bad_se.v --top dispatcher_slice --kind se
	$(call SCAN_SLICE,$(SCAN_BUILD)/bad_se.v,bad_se); test $$? -eq 1

# Scan shift of the routed top: its own five chains and the 32 that run through the slices, with the
# slice's routed netlist in each slice. It takes about half an hour in the simulator.
SCAN_TOP_DB ?= build/dispatcher/6_final.odb
SCAN_TOP_NETLIST := $(SCAN_BUILD)/dispatcher.$(basename $(notdir $(SCAN_TOP_DB))).v

$(SCAN_TOP_NETLIST): $(SCAN_TOP_DB) scripts/scan_shift_netlist.tcl
	mkdir -p $(@D)
	rm -f $@.part
	SCAN_DB=$< SCAN_NETLIST=$@.part $(OPENROAD) -no_init -no_splash -exit scripts/scan_shift_netlist.tcl \
		> $(SCAN_BUILD)/netlist_top.log 2>&1
	test -s $@.part
	mv $@.part $@

.PHONY: scan-shift-top
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --top dispatcher --chains 37 \
		--work $(SCAN_BUILD)/top

# Dispatch queue assertion on a bad input
# With the reorder buffer's cancels to the top cut, a head times out while the top holds its word, and
# the assertion on the branch that coverage excludes must stop the engine-stop run.
QUEUE_BAD := $(CHECKS_BUILD)/queue_assert_bad
QUEUE_BAD_FILES = rtl/macros/fakeregfile_128x64.sv $(shell $(PYTHON) -c \
	"import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: queue-assert-bad
queue-assert-bad:
	rm -rf $(QUEUE_BAD)
	mkdir -p $(QUEUE_BAD)
	cp -r rtl tb $(QUEUE_BAD)/
	sed -i "s/      disp_cancel <= cancel;/      disp_cancel <= 1'b0;/" $(QUEUE_BAD)/rtl/slice/reorder_buffer.sv
	! grep -q "disp_cancel <= cancel;" $(QUEUE_BAD)/rtl/slice/reorder_buffer.sv
	cd $(QUEUE_BAD) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --top-module dispatcher_tb --Mdir obj -o bench -j $(THREADS) \
		$(QUEUE_BAD_FILES) > build.log 2>&1
	! $(QUEUE_BAD)/obj/bench +test=engine_stop +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=1.111 \
		> $(QUEUE_BAD)/run.log 2>&1
	grep -E "Assertion failed in dispatcher_tb\.dut\.u_slice[0-7]\.u_queue" $(QUEUE_BAD)/run.log
