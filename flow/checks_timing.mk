FLOW_HOME ?= /opt/orfs/flow

# FLAT TIMING
# Both levels' sign-off results, read as one design in a session for each
# mode and corner.
FLAT_TOP_OUT ?= build/hrm_top/signoff
FLAT_SLICE_OUT ?= build/hrm_slice/signoff
FLAT_OUT ?= build/checks/flat_timing
FLAT_JOBS ?= 2

.PHONY: flat-timing targets scan-path-proof

flat-timing:
	FLOW_HOME=$(FLOW_HOME) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) \
	  FLAT_OUT=$(FLAT_OUT) FLAT_JOBS=$(FLAT_JOBS) \
	  sta -no_splash -exit scripts/flat_timing.tcl

# TARGETS THE SIGN-OFF DOES NOT MEASURE
TARGETS_SLICE_BUILD ?= build/hrm_slice
TARGETS_TOP_BUILD ?= build/hrm_top
TARGETS_BENCH ?= build/hrm_top/signoff/bench
TARGETS_OUT ?= build/checks/targets

targets:
	FLOW_HOME=$(FLOW_HOME) \
	  TARGETS_SLICE_DB=$(TARGETS_SLICE_BUILD)/6_final.odb \
	  TARGETS_SLICE_SPEF=$(TARGETS_SLICE_BUILD)/6_final.spef \
	  TARGETS_SLICE_START_DB=$(TARGETS_SLICE_BUILD)/4_scan.odb \
	  TARGETS_SLICE_VIEWS=$(TARGETS_SLICE_BUILD)/views \
	  TARGETS_TOP_DB=$(TARGETS_TOP_BUILD)/6_final.odb \
	  TARGETS_TOP_SPEF=$(TARGETS_TOP_BUILD)/6_final.spef \
	  TARGETS_BENCH=$(TARGETS_BENCH) TARGETS_OUT=$(TARGETS_OUT) \
	  openroad -no_init -no_splash -exit scripts/targets.tcl

# SCAN-LINK FALSE PATH
# The proof of the exception in the func and mbist SDCs, on both final
# netlists and the kit's Liberty (scripts/scan_path_proof.py).
PROOF_TOP_NETLIST ?= build/hrm_top/6_final.v
PROOF_SLICE_NETLIST ?= build/hrm_slice/6_final.v
PROOF_OUT ?= build/checks/scan_path_proof.txt
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

scan-path-proof:
	mkdir -p $(dir $(PROOF_OUT))
	python3 scripts/scan_path_proof.py --top $(PROOF_TOP_NETLIST) --slice $(PROOF_SLICE_NETLIST) \
	  --liberty '$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*VT_TT_*.lib*' --liberty '$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_*VT_TT_*.lib*' \
	  --sdc constraints/hrm_top_func.sdc --sdc constraints/hrm_top_mbist.sdc --report $(PROOF_OUT)
