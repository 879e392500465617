# Combinational proof of the winning set's cone in each level's ECO netlist
#
# The cone of u_dump.packet_win's D pin is cut from the routed netlist at its 41 register bits
# (set 0's and set 1's first peak powers, the window count and search_abort), and Yosys's miter
# of it against the rule (eco/win_cone_rtl.sv, the same expressions as eco/win_rule.patch) is
# proved by ABC: a short SAT sweep first, then global BDDs. The register's enable and the rest of
# the netlist are the base's, which sign-off's equivalence check proves with the rest of the level.
# Its bad input, one cone gate swapped for a twin of other function, must end in a counterexample
# that the cone netlist is seen to give, which the whole-design proof's bad input
# (win-a0-equiv-bad) does not reach.

YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

WIN_PROOF_LEVEL ?= a0
WIN_PROOF_NETLIST = $(WIN_BUILD)/$(WIN_PROOF_LEVEL)/final.v
WIN_PROOF_DIR = $(WIN_BUILD)/proof/$(WIN_PROOF_LEVEL)
WIN_PROOF_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
WIN_PROOF_THREADS := 4

# Seconds for the BDDs of one case. The slowest case of A0 takes about 70 s.
WIN_PROOF_TIMEOUT := 900

# The proof is split into 16 cases by windows[7:4], which keeps each case's BDDs small
WIN_PROOF_CASES := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

# Yosys script that writes each case's miter as an AIG: $(call win_proof_yosys,DIR)
win_proof_yosys = read_verilog -DFUNCTIONAL -DUNIT_DELAY= $(WIN_PROOF_KIT); \
	read_verilog $(1)/win_cone_netlist.v; hierarchy -check -top win_cone_netlist; flatten; \
	design -save netlist; \
	$(foreach high,$(WIN_PROOF_CASES),design -load netlist; \
	  read_slang -G HIGH=$(high) eco/win_cone_rtl.sv eco/win_cone_miter.sv --top win_cone_miter; \
	  hierarchy -check -top win_cone_miter; flatten; techmap; opt; aigmap; opt_clean; \
	  write_aiger $(1)/case_$(high).aig;)

# Cut the cone from a netlist and prove it against the rule: $(call win_proof_run,NETLIST,DIR,EXPECT)
# EXPECT is proof or counterexample.
define win_proof_run
	@for file in $(1) $(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB) $(WIN_PROOF_KIT); do \
	  test -f $$file || { echo "win proof: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(2) && rm -f $(2)/case_*.aig $(2)/case_*.log
	@echo "win proof: cutting the cone of u_dump.packet_win from $(1)"
	$(PYTHON) eco/win_cone_proof.py $(1) --top $(TOP) --lib $(FLOW_LIB_SLOW) --lib $(FLOW_MACRO_LIB) \
	  --out $(2)/win_cone_netlist.v
	@echo "win proof: writing the miters of $(words $(WIN_PROOF_CASES)) cases, log $(2)/cases.log"
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(2)/cases.log -p "$(call win_proof_yosys,$(2))" > /dev/null 2>&1 \
	  || { tail -20 $(2)/cases.log; echo "win proof: Yosys failed on the miters"; exit 1; }; \
	echo "win proof: the miters took $$(( $$(date +%s) - start )) s"
	$(PYTHON) eco/win_cone_check.py --dir $(2) --netlist $(2)/win_cone_netlist.v --kit $(WIN_PROOF_KIT) \
	  --expect $(3) --threads $(WIN_PROOF_THREADS) --timeout $(WIN_PROOF_TIMEOUT) \
	  --abc $(YOSYS_ABC) --yosys $(YOSYS)
endef

win-cone-proof:
	@echo "win proof: proving the cone of $(WIN_PROOF_LEVEL) equal to the rule"
	$(call win_proof_run,$(WIN_PROOF_NETLIST),$(WIN_PROOF_DIR),proof)

# A copy of the netlist with one cone gate changed to a twin of other function on the same pins,
# which must end in a counterexample
WIN_PROOF_BAD_DIR = $(WIN_PROOF_DIR)_bad
win-cone-proof-bad: eco/win_twin.py
	@test -f $(WIN_BUILD)/$(WIN_PROOF_LEVEL)/cone.tcl && test -f $(WIN_PROOF_NETLIST) \
	  || { echo "win proof: $(WIN_PROOF_LEVEL) has no cone.tcl or final.v"; exit 1; }
	@mkdir -p $(WIN_PROOF_BAD_DIR)
	@set -e; gate=$$($(PYTHON) eco/win_twin.py --cone $(WIN_BUILD)/$(WIN_PROOF_LEVEL)/cone.tcl \
	  --netlist $(WIN_PROOF_NETLIST) --lib $(FLOW_LIB_SLOW)); \
	set -- $$gate; \
	echo "win proof: changing $$1 from $$2 to $$3"; \
	sed -e "s/^\( *\)$$2 \\\\$$1 /\1$$3 \\\\$$1 /" $(WIN_PROOF_NETLIST) > $(WIN_PROOF_BAD_DIR)/final.v; \
	test "$$(grep -c "^ *$$3 \\\\$$1 " $(WIN_PROOF_BAD_DIR)/final.v)" = 1 \
	  || { echo "win proof: the copy does not hold $$1 as $$3"; exit 1; }
	$(call win_proof_run,$(WIN_PROOF_BAD_DIR)/final.v,$(WIN_PROOF_BAD_DIR),counterexample)

# Every level with the rule, one after another, and M1, whose own ECO on the speed grade with the
# rule keeps that cone
win-cone-proofs: $(foreach level,$(WIN_LEVELS),$(WIN_BUILD)/$(level)/11_finish.odb) m1-eco
	@set -e; for level in $(WIN_LEVELS); do \
	  $(MAKE) --no-print-directory win-cone-proof WIN_PROOF_LEVEL=$$level; \
	done
	$(MAKE) --no-print-directory win-cone-proof WIN_PROOF_LEVEL=m1 WIN_PROOF_NETLIST=$(M1_DIR)/final.v

.PHONY: win-cone-proof win-cone-proof-bad win-cone-proofs
