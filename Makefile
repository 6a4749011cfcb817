# Thread count is pinned so that runs repeat exactly.
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci ci-floorplan-check signoff bench lint clean

all: top-place

include flow/stamps.mk
include flow/hrm_slice.mk
include flow/hrm_top.mk
include flow/checks_timing.mk
include flow/checks_sim.mk

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module hrm_top \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/hrm_fault_pkg.sv macros/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# BENCH ON RTL
bench:
	signoff run signoff/hrm_top.toml --only design,bench --out build/signoff/bench

ci:
	.ci/run

# CI places only the partition, so it checks that level; check-floorplan checks both.
ci-floorplan-check: build/hrm_slice/5_place.odb
	CHECK_LEVELS=hrm_slice SLICE_DB=build/hrm_slice/5_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf build/hrm_slice build/hrm_top build/ci
