# Queue word 10 clock gate mutant

QUEUE_GATE_DIR := $(BUILD)/mutants/queue_gate
QUEUE_GATE_SOURCES = $(LP_RTL_DIR)/acq_clock_gate.sv $(LP_RTL_DIR)/acq_stream_port.sv \
	tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/proofs/queue_gate_miter.sv tb/proofs/queue_gate_top.v \
	tb/proofs/queue_gate.sby
QUEUE_GATE_TIMEOUT := 1800

# The mutant's gate copy takes a parameter that inverts its clock pin, and the stream port copy
# sets it for word 10 only, which is the sign-off tool's mutant 20 of the low-power level.
QUEUE_GATE_GATE_SED := -e "s/^module acq_clock_gate ($$/module acq_clock_gate_mutant \#(\n  parameter bit INVERT_CLOCK = 1'b0\n) (/" \
	-e "s/^    .CLK  (clk),$$/    .CLK  (INVERT_CLOCK ? ~clk : clk),/"
QUEUE_GATE_PORT_SED := -e "s/^module acq_stream_port \#($$/module acq_stream_port_mutant \#(/" \
	-e "s/^    acq_clock_gate u_word_gate ($$/    acq_clock_gate_mutant \#(.INVERT_CLOCK (word == 10)) u_word_gate (/"

# The bad input lets the alignment match read the head of an empty queue, which on the mutant can be
# word 10 already loaded at the falling edge
QUEUE_GATE_UNGATED_SED := -e "s/^    end else if (!aligned && head_valid) begin$$/    end else if (!aligned) begin/"

# Copy the sources and make the mutant's side, checking that it differs only where it must
# $(call queue_gate_copy,FOLDER)
define queue_gate_copy
	@rm -rf $(1) && mkdir -p $(1)
	cp $(QUEUE_GATE_SOURCES) $(1)/
	sed $(QUEUE_GATE_GATE_SED) $(1)/acq_clock_gate.sv > $(1)/acq_clock_gate_mutant.sv
	sed $(QUEUE_GATE_PORT_SED) $(1)/acq_stream_port.sv > $(1)/acq_stream_port_mutant.sv
	diff $(1)/acq_clock_gate.sv $(1)/acq_clock_gate_mutant.sv > $(1)/mutant.diff || true
	diff $(1)/acq_stream_port.sv $(1)/acq_stream_port_mutant.sv >> $(1)/mutant.diff || true
	@test "$$(grep -c '^<' $(1)/mutant.diff) $$(grep -c '^>' $(1)/mutant.diff)" = "4 6" \
	  && grep -qx '    .CLK  (INVERT_CLOCK ? ~clk : clk),' $(1)/acq_clock_gate_mutant.sv \
	  && grep -qx '    acq_clock_gate_mutant #(.INVERT_CLOCK (word == 10)) u_word_gate (' $(1)/acq_stream_port_mutant.sv \
	  || { cat $(1)/mutant.diff; echo "mutants: the queue gate mutant's copies differ from the design in an unexpected way"; exit 1; }
endef

# Prove the mutant equal to the design at every port of the stream port, by k-induction
mutant-queue-gate: $(LP_RTL_DIR)/.done
	$(call queue_gate_copy,$(QUEUE_GATE_DIR)/prove)
	@echo "mutants: proving queue word 10's inverted gate clock invisible at the stream port"
	@cd $(QUEUE_GATE_DIR)/prove && { timeout $(QUEUE_GATE_TIMEOUT) sby -f queue_gate.sby prove > prove.log 2>&1; echo $$? > prove.rc; }
	@grep "summary:" $(QUEUE_GATE_DIR)/prove/prove.log || true
	@test "$$(cat $(QUEUE_GATE_DIR)/prove/prove.rc)" = 0 && grep -q "DONE (PASS, rc=0)" $(QUEUE_GATE_DIR)/prove/prove.log \
	  || { tail -20 $(QUEUE_GATE_DIR)/prove/prove.log; echo "mutants: the queue gate proof did not pass"; exit 1; }
	@echo "mutants: queue word 10's inverted gate clock shows nothing at the stream port's ports"

# With an ungated head load in both copies the same miter must end in a counterexample at the ports
mutant-queue-gate-bad: $(LP_RTL_DIR)/.done
	$(call queue_gate_copy,$(QUEUE_GATE_DIR)/bad)
	sed -i $(QUEUE_GATE_UNGATED_SED) $(QUEUE_GATE_DIR)/bad/acq_stream_port.sv $(QUEUE_GATE_DIR)/bad/acq_stream_port_mutant.sv
	! cmp -s $(LP_RTL_DIR)/acq_stream_port.sv $(QUEUE_GATE_DIR)/bad/acq_stream_port.sv
	@grep -qx "    end else if (!aligned) begin" $(QUEUE_GATE_DIR)/bad/acq_stream_port_mutant.sv
	@echo "mutants: checking the queue gate miter with an ungated head load, which must fail"
	@cd $(QUEUE_GATE_DIR)/bad && { timeout $(QUEUE_GATE_TIMEOUT) sby -f queue_gate.sby bad > bad.log 2>&1; echo $$? > bad.rc; }
	@grep "summary:" $(QUEUE_GATE_DIR)/bad/bad.log || true
	@test "$$(cat $(QUEUE_GATE_DIR)/bad/bad.rc)" = 2 && grep -q "DONE (FAIL, rc=2)" $(QUEUE_GATE_DIR)/bad/bad.log \
	  && grep -q "failed assertion .* at queue_gate_miter.sv:" $(QUEUE_GATE_DIR)/bad/bad.log \
	  || { tail -20 $(QUEUE_GATE_DIR)/bad/bad.log; echo "mutants: the queue gate miter found no counterexample with an ungated head load"; exit 1; }
	@echo "mutants: the queue gate miter fails with an ungated head load, as it must"

.PHONY: mutant-queue-gate mutant-queue-gate-bad
