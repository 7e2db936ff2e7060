# Equivalence proofs of the mutants that no bench run can catch
#
# A target proves one mutant equivalent to the RTL at the ports, from one or
# more parts. Each part has a fault run that must end in a counterexample on
# a broken design or input. Run from this folder, or with make -C formal.

ROOT   := $(abspath ..)
OUT    ?= $(ROOT)/build/formal
PYTHON ?= python3
SBY    := sby -f

.PHONY: all faults proved proved-faults mutant-93 mutant-11 mutant-28 mutant-2 mutant-97 mutant-95 mutant-100 \
  mutant-93-fault mutant-11-fault mutant-28-fault mutant-2-fault mutant-97-fault mutant-95-fault mutant-100-fault

all: mutant-93 mutant-11 mutant-28 mutant-2 mutant-97 mutant-95 mutant-100

faults: mutant-93-fault mutant-11-fault mutant-28-fault mutant-2-fault mutant-97-fault mutant-95-fault \
  mutant-100-fault

# The targets whose every part has passed, in about five minutes with their faults
proved: mutant-93 mutant-11 mutant-28 mutant-2 mutant-97

proved-faults: mutant-93-fault mutant-11-fault mutant-28-fault mutant-2-fault mutant-97-fault

# STEPS
# A proof passes on status 0. A fault run passes only on status 2, a failed
# assertion, so that an error, a time-out or an undecided run is never taken
# for a caught fault.
define prove
	@mkdir -p $(OUT)
	$(SBY) --prefix $(OUT)/$(1) $(1).sby proof > $(OUT)/$(1)_proof.log 2>&1; status=$$?; \
	  tail -n 1 $(OUT)/$(1)_proof.log; test $$status -eq 0
endef

define refute
	@mkdir -p $(OUT)
	$(SBY) --prefix $(OUT)/$(1) $(1).sby $(2) > $(OUT)/$(1)_$(2).log 2>&1; status=$$?; \
	  grep DONE $(OUT)/$(1)_$(2).log | tail -n 1; test $$status -eq 2
endef

# pair.py, twin.py and block.py write the sby file into OUT/NAME first
define prove_generated
	@mkdir -p $(OUT)/$(1)
	$(PYTHON) $(2) --out $(OUT)/$(1) --name $(1) $(3)
	cd $(OUT)/$(1) && $(SBY) $(1).sby > run.log 2>&1; status=$$?; tail -n 1 $(OUT)/$(1)/run.log; test $$status -eq 0
endef

define refute_generated
	@mkdir -p $(OUT)/$(1)
	$(PYTHON) $(2) --out $(OUT)/$(1) --name $(1) $(3)
	cd $(OUT)/$(1) && $(SBY) $(1).sby > run.log 2>&1; status=$$?; grep DONE $(OUT)/$(1)/run.log | tail -n 1; test $$status -eq 2
endef

# MUTANT 93: mad_detector alone
mutant-93:
	$(call prove,m93)

mutant-93-fault:
	$(call refute,m93,fault)

# MUTANT 11: mad_combiner behind its correlator
mutant-11:
	$(call prove,m11)

mutant-11-fault:
	$(call refute,m11,fault)

# MUTANT 28: the clamps behind the switched domain
mutant-28:
	$(call prove,m28)

mutant-28-fault:
	$(call refute,m28,fault)

# MUTANT 2: the block never reads and writes an RE memory in one cycle, and
# under that rule the mutated wrapper is equivalent
mutant-2:
	$(call prove,m2_block)
	$(call prove,m2)

mutant-2-fault:
	$(call refute,m2_block,fault)
	$(call refute,m2,fault)

# MUTANT 97: a VDD_MSG reset lasts three cycles at least, the original writes
# store 0 before reading it, and under both rules mad_msg is equivalent
M97_PAIR    := --root $(ROOT) --chain mad_msg:u_engine,mad_engine:u_scale \
  --diverge 'u_scale\.(product_valid|shifted_valid|estimate_valid|square_valid|estimate_re|square_re|store\[0\])$$'
M97_STORE   := $(M97_PAIR) --mutant mad_eng_scale_m97.sv --lemmas m97_store.svh --single gold --engine 'abc pdr'
M97_FAULT_1 := --root $(ROOT) --chain mad_msg:u_engine --mutant faults/mad_engine.sv --lemmas m97_store.svh \
  --single gate --engine 'abc pdr' --no-trace

mutant-97:
	$(call prove,msg_reset)
	$(call prove_generated,m97_store,pair.py,$(M97_STORE))
	$(call prove_generated,m97,pair.py,$(M97_PAIR) --mutant mad_eng_scale_m97.sv --lemmas m97_lemmas.svh)

mutant-97-fault:
	$(call refute,msg_reset,fault)
	$(call refute_generated,m97_store_fault,pair.py,$(M97_FAULT_1))
	$(call refute_generated,m97_fault,pair.py,$(M97_PAIR) --mutant faults/mad_eng_scale_m97.sv --lemmas m97_lemmas.svh)

# MUTANT 95: the whole block reads estimates for the report only with the loop
# idle and takes the word two cycles after a read with VDD_MSG live; estimate
# memory 0 is never read and written in one cycle; under these rules mad_msg
# gives the same word at those times, and the report uses no other
M95_BLOCK := --root $(ROOT) --checks stream_rules.sv,m95_block.sv --engine 'abc pdr' --timeout 7200 \
  --cut mad_regs,mad_events,mad_corr_lane,mad_combiner,mad_eng_lane,mad_eng_square,sram_256x128,sram_256x64
M95_PAIR  := --root $(ROOT) --diverge '^u_est0\.,^est_rd_data$$' --own '^u_est0\.u_macro\.' --lemmas m95_lemmas.svh
M95_TWIN  := --top mad_report --apart est_rd_data --lemmas m95_report.svh
M95_READ  := --read "read_slang --top mad_report --ignore-assertions $(ROOT)/rtl/mad_report.sv"
M95_WRONG := --read "read_slang --top mad_report --ignore-assertions $(CURDIR)/faults/mad_report_trailer.sv"

mutant-95:
	$(call prove_generated,m95_block,block.py,$(M95_BLOCK))
	$(call prove,m95_collide)
	$(call prove_generated,m95,pair.py,$(M95_PAIR) --mutant mad_msg_m95.sv)
	$(call prove_generated,m95_report,twin.py,$(M95_TWIN) $(M95_READ))

mutant-95-fault:
	$(call refute_generated,m95_block_loop,block.py,$(M95_BLOCK) --no-trace --swap mad_loop=faults/mad_loop.sv)
	$(call refute_generated,m95_block_report,block.py,$(M95_BLOCK) --no-trace --swap mad_report=faults/mad_report.sv)
	$(call refute_generated,m95_block_live,block.py,$(M95_BLOCK) --no-trace --swap mad_occasion=faults/mad_occasion.sv)
	$(call refute,m95_collide,fault)
	$(call refute_generated,m95_fault,pair.py,$(M95_PAIR) --mutant faults/mad_msg_m95.sv)
	$(call refute_generated,m95_report_fault,twin.py,$(M95_TWIN) $(M95_WRONG) --mode bmc --depth 12)

# MUTANT 100: an even residual word copied into macro 1 is overwritten there
# before macro 1 reads its row, and under that rule mad_msg is equivalent
M100_BLOCK := --root $(ROOT) --checks stream_rules.sv,m100_block.sv --engine 'abc pdr' --timeout 7200 \
  --cut mad_regs,mad_events,mad_frontend,mad_eng_scale,mad_eng_lane,sram_256x128,sram_256x64
M100_PAIR  := --root $(ROOT) --own '^u_res1\.u_macro\.' --lemmas m100_lemmas.svh

mutant-100:
	$(call prove_generated,m100_block,block.py,$(M100_BLOCK))
	$(call prove_generated,m100,pair.py,$(M100_PAIR) --mutant mad_msg_m100.sv)

mutant-100-fault:
	$(call refute_generated,m100_block_fault,block.py,$(M100_BLOCK) --no-trace --swap mad_msg=faults/mad_msg_m100.sv)
	$(call refute_generated,m100_fault,pair.py,$(M100_PAIR) --mutant faults/mad_msg_m100.sv)
