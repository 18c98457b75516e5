# ============================================================================
# proofs.mk
# Proofs that mutant survivors leave the ports unchanged
# ============================================================================

PROOF_DIR   ?= $(BUILD)/proofs
PROOF_FAULT := $(BUILD)/proofs_faults
PROOF_CELLS := $(KIT_CELLS)/verilog/primitives.v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v

MUTATE := python3 tests/proofs/mutate.py
UNGATE := python3 tests/proofs/ungate.py
MITER  := tests/proofs/miter.sh
comma  := ,

# Each proof takes its change by the name of a variable below, so that
# test-proofs can hand it a change that does reach the ports.
SQRT_STICKY       := .sticky_in (remainder[STEPS] != 27'd0)
SQRT_STICKY_ONE   := .sticky_in (1'b1)
SQRT_STICKY_BAD   := .sticky_in (remainder[STEPS] == 27'd0)
SQRT_CHANGE       ?= SQRT_STICKY_ONE

# The mutant of stage 2 holds the gate's reset term at 0, as a gate tied out
# of reset. The tile's control mutant holds stage 4's gate open.
FMA_S2_GATE       := .en      (s1_valid),\n    .scan_en (scan_en),\n    .rst_n   (rst_n),
FMA_S2_GATE_SHUT  := .en      (s1_valid),\n    .scan_en (scan_en),\n    .rst_n   (1'b1),
FMA_S2_GATE_LATE  := .en      (s2_valid),\n    .scan_en (scan_en),\n    .rst_n   (rst_n),
FMA_S2_CHANGE     ?= FMA_S2_GATE_SHUT
FMA_S4_GATE       := .en      (s3_valid),
FMA_S4_GATE_OPEN  := .en      (1'b1),

SEQ_PC_RESET      := if (!rst_n) begin\n      x_pc    <= '0;
SEQ_PC_RESET_BIT7 := if (!rst_n) begin\n      x_pc    <= 9'h080;
SEQ_PC_START      := end else if (start_now) begin\n      x_pc    <= '0;
SEQ_PC_START_BIT7 := end else if (start_now) begin\n      x_pc    <= 9'h080;
SEQ_PC_FIND       ?= SEQ_PC_RESET
SEQ_PC_CHANGE     ?= SEQ_PC_RESET_BIT7

CONSTANT_ROM      ?= rtl/ipm_seq_rom.sv
TILE_DONE_SOURCE  ?= rtl/ipm_tile.sv
PROGRAM_SWEEP     ?= --jobs $(THREADS)

FMA_PROOF_RTL := rtl/ipm_pkg.sv rtl/ipm_fp_lzc.sv rtl/ipm_fp_round.sv
SEQ_PROOF_RTL := rtl/ipm_pkg.sv rtl/ipm_seq_rom.sv rtl/ipm_seq_delay.sv

.PHONY: proofs test-proofs proof-sqrt proof-constant proof-fma proof-fma-s2 proof-fma-s4 \
        proof-tile-done proof-seq-pc proof-program

proofs: proof-sqrt proof-constant proof-fma proof-tile-done proof-seq-pc proof-program

# ---------------------------------------------------------------- square root sticky bit
proof-sqrt:
	mkdir -p $(PROOF_DIR)/sqrt
	$(MUTATE) --source rtl/ipm_sqrt.sv --module ipm_sqrt --rename ipm_sqrt_mutant \
	  --find "$(SQRT_STICKY)" --replace "$($(SQRT_CHANGE))" --output $(PROOF_DIR)/sqrt/ipm_sqrt_mutant.sv
	printf '%s\n' $(PROOF_CELLS) -DFUNCTIONAL -DUNIT_DELAY= rtl/ipm_pkg.sv rtl/ipm_clock_gate.sv \
	  rtl/ipm_fp_round.sv rtl/ipm_sqrt.sv $(PROOF_DIR)/sqrt/ipm_sqrt_mutant.sv tests/proofs/sqrt_tb.sv \
	  > $(PROOF_DIR)/sqrt/files.f
	$(call simulate,$(PROOF_DIR)/sqrt/files.f,sqrt_tb,1,$(PROOF_DIR)/sqrt/sim.log) \
	  || { grep '^PROOF FAIL' $(PROOF_DIR)/sqrt/sim.log || tail -5 $(PROOF_DIR)/sqrt/sim.log; exit 1; }
	grep '^PROOF PASS' $(PROOF_DIR)/sqrt/sim.log

# ---------------------------------------------------------------- step unit x constant
proof-constant:
	mkdir -p $(PROOF_DIR)/constant
	printf '%s\n' rtl/ipm_pkg.sv $(CONSTANT_ROM) tests/proofs/check_constant_tb.sv > $(PROOF_DIR)/constant/files.f
	$(call simulate,$(PROOF_DIR)/constant/files.f,check_constant_tb,1,$(PROOF_DIR)/constant/sim.log) \
	  || { grep '^PROOF FAIL' $(PROOF_DIR)/constant/sim.log || tail -5 $(PROOF_DIR)/constant/sim.log; exit 1; }
	grep '^PROOF PASS' $(PROOF_DIR)/constant/sim.log

# ---------------------------------------------------------------- FMA stage gates
# $(call fma_proof,DIR,FIND,REPLACE)
define fma_proof
	mkdir -p $(1)
	$(MUTATE) --source rtl/ipm_fma.sv --module ipm_fma --rename ipm_fma_mutant \
	  --find "$(2)" --replace "$(3)" --output $(1)/ipm_fma_mutant.sv
	$(UNGATE) --source rtl/ipm_fma.sv --output $(1)/fma_design.sv --gates 5
	$(UNGATE) --source $(1)/ipm_fma_mutant.sv --output $(1)/fma_mutant.sv --gates 5
	$(MITER) $(1)/work fma_gate_proof $(FMA_PROOF_RTL) $(1)/fma_design.sv $(1)/fma_mutant.sv tests/proofs/fma_gate.sv
endef

proof-fma: proof-fma-s2 proof-fma-s4

proof-fma-s2:
	$(call fma_proof,$(PROOF_DIR)/fma_s2,$(FMA_S2_GATE),$($(FMA_S2_CHANGE)))

proof-fma-s4:
	$(call fma_proof,$(PROOF_DIR)/fma_s4,$(FMA_S4_GATE),$(FMA_S4_GATE_OPEN))

# ---------------------------------------------------------------- tile write-back needs a valid result
proof-tile-done:
	mkdir -p $(PROOF_DIR)/tile_done
	$(UNGATE) --source $(TILE_DONE_SOURCE) --output $(PROOF_DIR)/tile_done/tile.sv --gates 2
	$(UNGATE) --source rtl/ipm_fma.sv --output $(PROOF_DIR)/tile_done/fma.sv --gates 5
	$(UNGATE) --source rtl/ipm_regfile.sv --output $(PROOF_DIR)/tile_done/regfile.sv --gates 1
	$(MITER) $(PROOF_DIR)/tile_done/work tile_done_proof $(FMA_PROOF_RTL) $(PROOF_DIR)/tile_done/fma.sv \
	  $(PROOF_DIR)/tile_done/regfile.sv rtl/ipm_lane.sv $(PROOF_DIR)/tile_done/tile.sv tests/proofs/tile_done.sv

# ---------------------------------------------------------------- sequencer program counter reset value
proof-seq-pc:
	mkdir -p $(PROOF_DIR)/seq_pc
	$(UNGATE) --source rtl/ipm_seq.sv --output $(PROOF_DIR)/seq_pc/seq.sv --gates 4
	$(MUTATE) --source $(PROOF_DIR)/seq_pc/seq.sv --module ipm_seq --rename ipm_seq_mutant \
	  --find "$($(SEQ_PC_FIND))" --replace "$($(SEQ_PC_CHANGE))" --output $(PROOF_DIR)/seq_pc/seq_mutant.sv
	MITER_PAIR="ipm_seq ipm_seq_mutant" $(MITER) $(PROOF_DIR)/seq_pc/work seq_pc_proof $(SEQ_PROOF_RTL) \
	  $(PROOF_DIR)/seq_pc/seq.sv $(PROOF_DIR)/seq_pc/seq_mutant.sv

# ---------------------------------------------------------------- program schedule
proof-program:
	mkdir -p $(PROOF_DIR)/program
	python3 tests/proofs/program_sweep.py $(PROGRAM_SWEEP) > $(PROOF_DIR)/program/sweep.log 2>&1 \
	  || { grep '^PROOF FAIL\|^size .*: ' $(PROOF_DIR)/program/sweep.log || tail -5 $(PROOF_DIR)/program/sweep.log; exit 1; }
	tail -1 $(PROOF_DIR)/program/sweep.log

# ---------------------------------------------------------------- bad inputs
# Each proof must fail, with its own message, on a change that does reach
# the ports or on a program that breaks its rule.

# $(call must_fail,NAME,TARGET AND SETTINGS,MESSAGE)
define must_fail
	if $(MAKE) --no-print-directory $(2) PROOF_DIR=$(PROOF_FAULT)/$(1) > $(PROOF_FAULT)/$(1).log 2>&1; then \
	  echo "the proof $(1) passed a bad input"; exit 1; fi
	grep '$(3)' $(PROOF_FAULT)/$(1).log
endef

test-proofs:
	mkdir -p $(PROOF_FAULT)
	$(call must_fail,sqrt,proof-sqrt SQRT_CHANGE=SQRT_STICKY_BAD,^PROOF FAIL: [0-9]* cycles differ)
	python3 tests/proofs/bad_rom.py --source rtl/ipm_seq_rom.sv --output $(PROOF_FAULT)/check_rom.sv --constant 3
	$(call must_fail,constant,proof-constant CONSTANT_ROM=$(PROOF_FAULT)/check_rom.sv,^PROOF FAIL: the CHECK at [0-9]* compares constant 3)
	$(call must_fail,fma,proof-fma-s2 FMA_S2_CHANGE=FMA_S2_GATE_LATE,^PROOF FAIL: fma_gate_proof$(comma) the bounded run)
	$(MUTATE) --source rtl/ipm_tile.sv --module ipm_tile --rename ipm_tile \
	  --find '.issue      (cmd_valid_q & en_q[l]),' --replace '.issue      (cmd_valid_q & en_q[0]),' \
	  --output $(PROOF_FAULT)/tile_one_enable.sv
	$(call must_fail,tile_done,proof-tile-done TILE_DONE_SOURCE=$(PROOF_FAULT)/tile_one_enable.sv,^PROOF FAIL: tile_done_proof$(comma) the bounded run)
	$(call must_fail,seq_pc,proof-seq-pc SEQ_PC_FIND=SEQ_PC_START SEQ_PC_CHANGE=SEQ_PC_START_BIT7,^PROOF FAIL: seq_pc_proof)
	$(call must_fail,program,proof-program PROGRAM_SWEEP='--jobs $(THREADS) --sizes 1 1 1 --drop 0',^size 1$(comma)1$(comma)1 limit: cycle [0-9]*: PE [0-9]* reads undefined RF)
