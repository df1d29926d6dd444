# Read-capture assertions of a copy whose macro clocks are gated
#
# make read-capture runs every testbench run of the copy's design.json in the four-state simulator
# and fails on a run without BENCH PASS or with a failed assertion. make read-capture-faults plants
# one changed line for each read-capture assertion (tests/read_capture/faults.json) in a copy of
# the RTL and fails unless that assertion fails.

BUILD ?= build
READ_CAPTURE_DESIGN ?= $(DESIGN_JSON)
READ_CAPTURE_DIR = $(BUILD)/read_capture
READ_CAPTURE_ARGS ?=
READ_CAPTURE_SIMULATOR = $(SIMULATE) -nospecify --seed {seed} --top {top} -f {files} {args}

.PHONY: read-capture read-capture-faults

read-capture:
	python3 tests/read_capture/read_capture.py runs $(READ_CAPTURE_DESIGN) $(READ_CAPTURE_DIR)/runs \
		"$(READ_CAPTURE_SIMULATOR)" $(READ_CAPTURE_ARGS)

read-capture-faults:
	python3 tests/read_capture/read_capture.py faults $(READ_CAPTURE_DESIGN) $(READ_CAPTURE_DIR)/faults \
		"$(READ_CAPTURE_SIMULATOR)" $(READ_CAPTURE_ARGS)
