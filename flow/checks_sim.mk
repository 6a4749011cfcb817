FLOW_HOME ?= /opt/orfs/flow

CHECKS_SIM_OUT ?= build/checks_sim
SIM_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SIM_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
SIM_TOP_DB ?= $(TOP_BUILD)/6_final.odb
SIM_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb

.PHONY: chain-map scan-sim bist-sim reset-sim checks-sim

checks-sim: chain-map scan-sim bist-sim reset-sim

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT names are made from them
# at run time. Flop and latch outputs get 10 ps of delay: with none, a flop
# late on a zero-delay clock tree would take its neighbour's new value.
SIM_CELLS := $(CHECKS_SIM_OUT)/cells
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(SIM_CELLS)/done:
	rm -rf $(SIM_CELLS)
	mkdir -p $(SIM_CELLS)
	for vt in R L SL; do \
	  for model in $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
	      $$model > $(SIM_CELLS)/$${vt}_$$(basename $$model); \
	  done; \
	done
	touch $@

SIM_MACROS := rtl/hrm_pkg.sv tb/hrm_fault_pkg.sv $(wildcard macros/*.sv)
SIM_NETLISTS := $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST)

# CHAIN AND PHASE MAP
SIM_CHAIN_TABLE := $(CHECKS_SIM_OUT)/scan_chains.txt

chain-map: $(SIM_CHAIN_TABLE)

$(SIM_CHAIN_TABLE): $(SIM_TOP_DB) $(SIM_SLICE_DB) scripts/chain_map.tcl
	mkdir -p $(CHECKS_SIM_OUT)
	TOP_DB=$(SIM_TOP_DB) SLICE_DB=$(SIM_SLICE_DB) CHAIN_TABLE=$@ CHAIN_DOC=doc/scan_chains.rst \
	  openroad -no_init -exit scripts/chain_map.tcl

# SCAN SHIFT AND BIST
# Icarus runs both in four states, so an unknown that reaches a chain output
# or the BIST result fails the run. Verilator needed 20 minutes to compile the
# two netlists, as long as the whole shift run takes in Icarus.
SIM_BENCH := $(CHECKS_SIM_OUT)/netlist.vvp

$(SIM_BENCH): $(SIM_CELLS)/done $(SIM_MACROS) tb/netlist/hrm_netlist_tb.sv $(SIM_NETLISTS)
	iverilog -g2012 -o $@ -s hrm_netlist_tb $(SIM_MACROS) tb/netlist/hrm_netlist_tb.sv $(SIM_NETLISTS) $(SIM_CELLS)/*.v \
	  > $(CHECKS_SIM_OUT)/netlist_compile.log 2>&1 || { grep -v sorry $(CHECKS_SIM_OUT)/netlist_compile.log | tail -30; exit 1; }

# Each chain's length and polarity come from the stitched databases.
SIM_CHAINS = $(shell awk '!/^\#/ { flops[$$1] += $$4; inversions[$$1] += $$5 } \
  END { for (c in flops) printf "+chain%d_length=%d +chain%d_invert=%d ", c, flops[c], c, inversions[c] % 2 }' \
  $(SIM_CHAIN_TABLE))

# A run passes when it prints NETLIST PASS and exits with 0.
SIM_RUN = vvp -n $(SIM_BENCH) $(1) > $(CHECKS_SIM_OUT)/$(2).log 2>&1; \
	status=$$?; grep -E '^(SCAN|BIST|ERROR|NETLIST)' $(CHECKS_SIM_OUT)/$(2).log; \
	grep -q '^NETLIST PASS' $(CHECKS_SIM_OUT)/$(2).log && [ $$status -eq 0 ]

scan-sim: $(SIM_BENCH) $(SIM_CHAIN_TABLE)
	$(call SIM_RUN,+test=scan $(SIM_CHAINS),scan)

# The mask has one bit for each failing macro: 3s, 3s+1 and 3s+2 for the
# closest, instance and payload arrays of slice s, and 12+s for bank s.
BIST_RUNS := bist-sim-clean bist-sim-regfile bist-sim-ram32 bist-sim-ram128
.PHONY: $(BIST_RUNS)

bist-sim: $(BIST_RUNS)

bist-sim-clean: $(SIM_BENCH)
	$(call SIM_RUN,+test=bist,bist_clean)

bist-sim-regfile: $(SIM_BENCH)
	$(call SIM_RUN,+test=bist +fault=regfile +expect_mask=0249,bist_regfile)

bist-sim-ram32: $(SIM_BENCH)
	$(call SIM_RUN,+test=bist +fault=ram32 +expect_mask=f492,bist_ram32)

bist-sim-ram128: $(SIM_BENCH)
	$(call SIM_RUN,+test=bist +fault=ram128 +expect_mask=0924,bist_ram128)

# FOUR-STATE RESET
reset-sim: $(SIM_CELLS)/done $(SIM_MACROS) tb/netlist/hrm_reset_tb.sv $(SIM_NETLISTS)
	iverilog -g2012 -o $(CHECKS_SIM_OUT)/reset.vvp -s hrm_reset_tb \
	  $(SIM_MACROS) tb/netlist/hrm_reset_tb.sv $(SIM_NETLISTS) $(SIM_CELLS)/*.v \
	  > $(CHECKS_SIM_OUT)/reset_compile.log 2>&1 || { grep -v sorry $(CHECKS_SIM_OUT)/reset_compile.log | tail -30; exit 1; }
	vvp -n $(CHECKS_SIM_OUT)/reset.vvp > $(CHECKS_SIM_OUT)/reset.log 2>&1; \
	status=$$?; grep -E '^(RESET|ERROR)' $(CHECKS_SIM_OUT)/reset.log; \
	grep -q '^RESET PASS' $(CHECKS_SIM_OUT)/reset.log && [ $$status -eq 0 ]
