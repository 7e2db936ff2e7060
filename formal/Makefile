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
  mutant-93-fault mutant-11-fault mutant-28-fault mutant-2-fault mutant-97-fault mutant-95-fault mutant-100-fault \
  mutant-96 mutant-96-fault

all: mutant-93 mutant-11 mutant-28 mutant-2 mutant-97 mutant-95 mutant-100 mutant-96

faults: mutant-93-fault mutant-11-fault mutant-28-fault mutant-2-fault mutant-97-fault mutant-95-fault \
  mutant-100-fault mutant-96-fault

# The targets whose every part has passed, in about 40 minutes with their faults
proved: mutant-93 mutant-11 mutant-28 mutant-2 mutant-97 mutant-95 mutant-100 mutant-96

proved-faults: mutant-93-fault mutant-11-fault mutant-28-fault mutant-2-fault mutant-97-fault mutant-95-fault \
  mutant-100-fault mutant-96-fault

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

# MUTANT 96: the engine starts once per detection, for a head that owns the
# residual, has no report yet and has its candidate rows loaded, with its
# parameters changed only while the loop is idle, and the report reads rows
# of a valid head only; under these rules every partial result of the mutant
# is overwritten in its row by the final result of its pass, or stays in an
# aborted occasion whose engine fields are never reported. The block rules
# (m96_block.sv) assume the unit rules that the mutant 95 parts prove.
M96_WRITES  := --root $(ROOT) --checks stream_rules.sv,m96_block.sv --timeout 3600 --zero-memories --define M96_WRITES \
  --cut mad_regs,mad_events,mad_power,mad_ingress,mad_occasion,mad_report,mad_msg,mad_iso,mad_correlator,mad_combiner,sram_256x128,sram_256x64
M96_READS   := --root $(ROOT) --checks stream_rules.sv,m95_block.sv,m96_block.sv --engine 'abc pdr' --timeout 3600 \
  --zero-memories --define M95_ASSUMED,M96_READS --cut mad_regs,mad_events,mad_power,mad_ingress,mad_frontend,mad_occasion,mad_msg,mad_iso
M96_CONTROL := --root $(ROOT) --checks stream_rules.sv,m95_block.sv,m96_block.sv --engine 'abc pdr' --timeout 3600 \
  --zero-memories --define M95_ASSUMED \
  --cut mad_regs,mad_events,mad_ingress,mad_frontend,mad_report,mad_engine,sram_256x128,sram_256x64
M96_PAIR    := --root $(ROOT) --chain mad_msg:u_engine --lemmas m96_lemmas.svh \
  --diverge 'u_scale\.(power_final|energy_late|energy_last|done_valid|done_index|done_accept|energy)$$,u_loop\.(res_valid|res_index|res_accept|res_pass|res_energy|fresh)$$,^res_(valid|index|accept|pass|energy)$$'
M96_ROWS    := --root $(ROOT) --lemmas m96_rows_lemmas.svh --diverge 'cand_row,engine_accepted$$,beat_q$$,user_mask$$'

# The tag_last register of the mutant has no load left, so the copy of the
# mutant keeps it, to give both copies of mad_msg the same registers.
mutant-96:
	$(call prove_generated,m96_writes,block.py,$(M96_WRITES) --engine 'smtbmc z3' --depth 3)
	$(call prove_generated,m96_reads,block.py,$(M96_READS))
	$(call prove_generated,m96_control,block.py,$(M96_CONTROL))
	@mkdir -p $(OUT)
	sed 's/^  reg       tag_last;/  (* keep *)\n&/' mad_engine_m96.sv > $(OUT)/m96_engine.sv
	$(call prove_generated,m96,pair.py,$(M96_PAIR) --mutant $(OUT)/m96_engine.sv --depth 2)
	$(call prove_generated,m96_rows,m96_rows.py,$(M96_ROWS) --depth 1)

mutant-96-fault:
	$(call refute_generated,m96_writes_fault,block.py,$(M96_WRITES) --engine 'smtbmc z3' --mode bmc --depth 165 \
	  --swap mad_detector=faults/mad_detector_m96.sv)
	$(call refute_generated,m96_reads_fault,block.py,$(M96_READS) --no-trace --swap mad_report=faults/mad_report_m96.sv)
	$(call refute_generated,m96_control_fault,block.py,$(M96_CONTROL) --no-trace \
	  --swap mad_occasion=faults/mad_occasion_m96_launch.sv)
	$(call refute_generated,m96_fault,pair.py,$(M96_PAIR) --mutant faults/mad_engine_m96.sv)
	$(call refute_generated,m96_rows_fault,m96_rows.py,$(M96_ROWS) --engine 'abc bmc3' --mode bmc --depth 30 \
	  --swap mad_occasion=faults/mad_occasion_m96.sv)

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
# idle and takes the word two cycles after a read with VDD_MSG live and its
# clock running; estimate memory 0 is never read and written in one cycle;
# under these rules mad_msg gives the same word at those times, and the report
# uses no other.
# The block rules are proved unit by unit, each part assuming the rules of
# the parts before it (m95_block.sv), with every unit it does not rest on cut.
M95_UNIT  := --root $(ROOT) --checks stream_rules.sv,m95_block.sv --engine 'abc pdr' --timeout 4500 --zero-memories
M95_HEAD  := $(M95_UNIT) --define M95_HEAD --cut mad_regs,mad_events,mad_power,mad_ingress,mad_frontend,mad_report,mad_msg,mad_iso
M95_SECT  := $(M95_UNIT) --define M95_SECTIONS \
  --cut mad_regs,mad_events,mad_power,mad_frontend,mad_occasion,mad_report,mad_msg,mad_iso
M95_DET   := --root $(ROOT) --checks stream_rules.sv,m95_block.sv --engine 'smtbmc z3' --timeout 4500 --zero-memories \
  --define M95_DETECTIONS --cut mad_regs,mad_events,mad_power,mad_ingress,mad_occasion,mad_report,mad_msg,mad_iso,mad_correlator,mad_combiner,sram_256x128,sram_256x64
M95_COUNT := $(M95_UNIT) --define M95_COUNT \
  --cut mad_regs,mad_events,mad_power,mad_ingress,mad_detector,mad_correlator,mad_combiner,mad_report,mad_msg,mad_iso,sram_256x128,sram_256x64
M95_READS := $(M95_UNIT) --define M95_REPORT \
  --cut mad_regs,mad_events,mad_power,mad_ingress,mad_frontend,mad_occasion,mad_msg,mad_iso
M95_LOOP  := $(M95_UNIT) --define M95_LOOP \
  --cut mad_regs,mad_events,mad_ingress,mad_frontend,mad_report,mad_engine,sram_256x128,sram_256x64
M95_OWNED := $(M95_UNIT) --define M95_ASSUMED,M95_OWNED \
  --cut mad_regs,mad_events,mad_power,mad_ingress,mad_detector,mad_correlator,mad_combiner,mad_report,mad_msg,mad_iso,sram_256x128,sram_256x64
M95_BLOCK := $(M95_UNIT) \
  --cut mad_regs,mad_events,mad_ingress,mad_frontend,mad_occasion,mad_engine,mad_iso,sram_256x128,sram_256x64
M95_PAIR  := --root $(ROOT) --diverge '^u_est0\.,^est_rd_data$$' --own '^u_est0\.u_macro\.' --lemmas m95_lemmas.svh
M95_TWIN  := --top mad_report --apart est_rd_data --lemmas m95_report.svh
M95_READ  := --read "read_slang --top mad_report --ignore-assertions $(ROOT)/rtl/mad_report.sv"
M95_WRONG := --read "read_slang --top mad_report --ignore-assertions $(CURDIR)/faults/mad_report_trailer.sv"

mutant-95:
	$(call prove_generated,m95_head,block.py,$(M95_HEAD))
	$(call prove_generated,m95_sections,block.py,$(M95_SECT))
	$(call prove_generated,m95_detections,block.py,$(M95_DET) --depth 3)
	$(call prove_generated,m95_count,block.py,$(M95_COUNT))
	$(call prove_generated,m95_reads,block.py,$(M95_READS))
	$(call prove_generated,m95_loop,block.py,$(M95_LOOP))
	$(call prove_generated,m95_owned,block.py,$(M95_OWNED))
	$(call prove_generated,m95_block,block.py,$(M95_BLOCK))
	$(call prove,m95_collide)
	$(call prove_generated,m95,pair.py,$(M95_PAIR) --mutant mad_msg_m95.sv)
	$(call prove_generated,m95_report,twin.py,$(M95_TWIN) $(M95_READ))

mutant-95-fault:
	$(call refute_generated,m95_head_fault,block.py,$(M95_HEAD) --no-trace --swap mad_occasion=faults/mad_occasion_head.sv)
	$(call refute_generated,m95_sections_fault,block.py,$(M95_SECT) --no-trace --swap mad_ingress=faults/mad_ingress.sv)
	$(call refute_generated,m95_detections_fault,block.py,$(M95_DET) --mode bmc --depth 12 --swap mad_frontend=faults/mad_frontend.sv)
	$(call refute_generated,m95_count_fault,block.py,$(M95_COUNT) --no-trace --swap mad_occasion=faults/mad_occasion_count.sv)
	$(call refute_generated,m95_reads_fault,block.py,$(M95_READS) --no-trace --swap mad_report=faults/mad_report.sv)
	$(call refute_generated,m95_loop_fault,block.py,$(M95_LOOP) --no-trace --swap mad_loop=faults/mad_loop.sv)
	$(call refute_generated,m95_live_fault,block.py,$(M95_LOOP) --no-trace --swap mad_occasion=faults/mad_occasion.sv)
	$(call refute_generated,m95_owned_fault,block.py,$(M95_OWNED) --no-trace --swap mad_occasion=faults/mad_occasion_owned.sv)
	$(call refute_generated,m95_block_fault,block.py,$(M95_BLOCK) --no-trace --define M95_BARE)
	$(call refute,m95_collide,fault)
	$(call refute_generated,m95_fault,pair.py,$(M95_PAIR) --mutant faults/mad_msg_m95.sv)
	$(call refute_generated,m95_report_fault,twin.py,$(M95_TWIN) $(M95_WRONG) --mode bmc --depth 12)

# MUTANT 100: an even residual word copied into macro 1 is overwritten there
# before macro 1 reads its row, and under that rule mad_msg is equivalent.
# The rule is proved in parts (m100_block.sv) on the rules of the mutant 95
# parts, which m95_block.sv gives as assumptions.
M100_UNIT  := --root $(ROOT) --checks stream_rules.sv,m100_block.sv --engine 'abc pdr' --timeout 4500 --zero-memories
M100_CTRL  := --root $(ROOT) --checks stream_rules.sv,m95_block.sv,m100_block.sv --timeout 4500 --zero-memories \
  --cut mad_regs,mad_events,mad_ingress,mad_report,mad_detector,mad_correlator,mad_combiner,mad_engine,sram_256x128,sram_256x64
M100_GRP   := $(M100_UNIT) --define M100_GROUPS \
  --cut mad_regs,mad_events,mad_ingress,mad_frontend,mad_report,mad_engine,sram_256x128,sram_256x64
M100_READS := $(M100_UNIT) --define M100_READS \
  --cut mad_regs,mad_events,mad_ingress,mad_frontend,mad_report,mad_occasion,mad_iso,mad_eng_scale,mad_eng_lane,mad_sine_rom,sram_256x128,sram_256x64
M100_FILLS := --root $(ROOT) --checks stream_rules.sv,m100_block.sv --timeout 4500 --zero-memories --define M100_FILLS \
  --cut mad_regs,mad_events,mad_frontend,mad_occasion,mad_report,mad_iso,mad_loop,mad_engine,sram_256x128,sram_256x64
M100_HAND  := $(M100_CTRL) --engine 'abc pdr' --define M100_HANDOVER,M95_ASSUMED
M100_START := $(M100_CTRL) --engine 'smtbmc z3' --define M100_STARTS,M95_ASSUMED
M100_BLOCK := $(M100_UNIT) \
  --cut mad_regs,mad_events,mad_ingress,mad_frontend,mad_occasion,mad_report,mad_iso,mad_engine,sram_256x128,sram_256x64
M100_PAIR  := --root $(ROOT) --own '^u_res1\.u_macro\.' --lemmas m100_lemmas.svh

mutant-100:
	$(call prove_generated,m100_groups,block.py,$(M100_GRP))
	$(call prove_generated,m100_reads,block.py,$(M100_READS))
	$(call prove_generated,m100_fills,block.py,$(M100_FILLS) --engine 'smtbmc z3' --depth 4)
	$(call prove_generated,m100_handover,block.py,$(M100_HAND))
	$(call prove_generated,m100_starts,block.py,$(M100_START) --depth 3)
	$(call prove_generated,m100_block,block.py,$(M100_BLOCK))
	$(call prove_generated,m100,pair.py,$(M100_PAIR) --mutant mad_msg_m100.sv)

mutant-100-fault:
	$(call refute_generated,m100_groups_fault,block.py,$(M100_GRP) --no-trace --swap mad_occasion=faults/mad_occasion_groups.sv)
	$(call refute_generated,m100_reads_fault,block.py,$(M100_READS) --no-trace --swap mad_engine=faults/mad_engine_groups.sv)
	$(call refute_generated,m100_fills_fault,block.py,$(M100_FILLS) --engine 'abc pdr' --no-trace --swap mad_msg=faults/mad_msg_m100.sv)
	$(call refute_generated,m100_handover_fault,block.py,$(M100_HAND) --no-trace --swap mad_occasion=faults/mad_occasion_dmrs.sv)
	$(call refute_generated,m100_starts_fault,block.py,$(M100_START) --engine 'abc pdr' --no-trace --swap mad_loop=faults/mad_loop.sv)
	$(call refute_generated,m100_block_fault,block.py,$(M100_BLOCK) --no-trace --define M100_BARE)
	$(call refute_generated,m100_fault,pair.py,$(M100_PAIR) --mutant faults/mad_msg_m100.sv)
