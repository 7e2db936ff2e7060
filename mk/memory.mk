# MEMORY WRAPPER ENABLES
# The assertion firings are counted from the simulator output, because Icarus
# gives the bench no count of its own.

BUILD ?= build

MEMORY_BUILD    := $(BUILD)/memory
MEMORY_BENCH    := tb/memory/sram_enable_tb.sv
MEMORY_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
MEMORY_WRAPPERS := rtl/sram_256x128.sv rtl/sram_256x64.sv
MEMORY_FAULT    := tests/faults/sram_256x128_known_only.sv
MEMORY_TIMEOUT  ?= 60

# Verdict on the simulator output. Every line must be a phase, an assertion
# message with its time line, a data error or the end of the run, so that a
# crash, a time-out or an unknown message fails.
MEMORY_VERDICT = \
  function add(text) { reasons = reasons (reasons == "" ? "" : ", ") text } \
  BEGIN { \
    count_modules = split("sram_256x128 sram_256x64", modules, " "); \
    count_phases = split("before-reset reset traffic unknown-enable idle read-with-write after", phases, " "); \
    phase = "start" \
  } \
  /^PHASE / { phase = $$2 " " $$3; seen[phase] = 1; next } \
  /^ERROR: .*: sram_256x(128|64): / { \
    match($$0, /: sram_256x(128|64): /); \
    fired[substr($$0, RSTART + 2, RLENGTH - 4) " in " phase]++; \
    next \
  } \
  /^ +Time: [0-9]+ +Scope: / { next } \
  /^DATA / { wrong[$$2]++; next } \
  /^sram_enable_tb done$$/ { done = 1; next } \
  /: \$$finish called at / { next } \
  { unparsed++; if (unparsed == 1) first = $$0 } \
  END { \
    if (status != 0) add("simulator exit " status); \
    if (!done) add("run did not finish"); \
    if (unparsed) add(unparsed " unparsed lines, first \"" first "\""); \
    for (d = 1; d <= count_modules; d++) \
      for (p = 1; p <= count_phases; p++) \
        if (!((modules[d] " " phases[p]) in seen)) add(modules[d] " " phases[p] " not reached"); \
    for (m = 1; m <= count_modules; m++) \
      for (d = 1; d <= count_modules; d++) \
        for (p = 1; p <= count_phases; p++) { \
          key = modules[m] " in " modules[d] " " phases[p]; \
          count = fired[key] + 0; \
          delete fired[key]; \
          want = (m == d && (phases[p] == "unknown-enable" || phases[p] == "read-with-write")); \
          if (want && count == 0) \
            add(modules[m] (phases[p] == "unknown-enable" ? " unknown enable" : " read with write") " not caught"); \
          else if (count != want) \
            add(modules[m] " fired " count " times in " modules[d] " " phases[p]); \
        } \
    for (key in fired) add(key " fired " fired[key] " times"); \
    for (m = 1; m <= count_modules; m++) \
      if (wrong[modules[m]]) add(modules[m] " read data wrong " wrong[modules[m]] " times"); \
    if (reasons == "") { print "MEMORY CHECK PASS"; exit 0 } \
    print "MEMORY CHECK FAIL: " reasons; \
    exit 1 \
  }

# $(call memory_bench,<run name>,<wrapper sources>)
memory_bench = ( \
  run=$(MEMORY_BUILD)/$(1); rm -rf $$run; mkdir -p $$run; \
  if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then \
    echo "MEMORY CHECK FAIL: iverilog or vvp not found" | tee $$run/verdict.txt; exit 1; fi; \
  if ! iverilog -g2012 -o $$run/sim.vvp -s sram_enable_tb $(MEMORY_BENCH) $(2) $(MEMORY_MODELS) \
    > $$run/compile.log 2>&1; then \
    cat $$run/compile.log; \
    echo "MEMORY CHECK FAIL: compile error, see $$run/compile.log" | tee $$run/verdict.txt; exit 1; fi; \
  timeout $(MEMORY_TIMEOUT) vvp -n $$run/sim.vvp > $$run/sim.log 2>&1; status=$$?; \
  cat $$run/sim.log; \
  awk -v status=$$status '$(MEMORY_VERDICT)' $$run/sim.log > $$run/verdict.txt; verdict=$$?; \
  cat $$run/verdict.txt; \
  [ $$verdict -eq 0 ] && [ "$$(cat $$run/verdict.txt)" = "MEMORY CHECK PASS" ] )

.PHONY: memory-check memory-check-fault

memory-check:
	@$(call memory_bench,check,$(MEMORY_WRAPPERS))

# The fault copy of sram_256x128 excuses an unknown enable in every cycle. The
# target passes only on that exact verdict, so that a compile error, a crash
# or any other miss is never taken for the fault.
memory-check-fault:
	@$(call memory_bench,fault,$(MEMORY_FAULT) rtl/sram_256x64.sv); status=$$?; \
	  verdict=$$(cat $(MEMORY_BUILD)/fault/verdict.txt 2>/dev/null); \
	  if [ $$status -ne 0 ] && [ "$$verdict" = "MEMORY CHECK FAIL: sram_256x128 unknown enable not caught" ]; then \
	    echo "memory-check-fault: the unknown enable of sram_256x128 was not caught, as expected"; \
	  else echo "memory-check-fault: NOT SEEN (exit $$status)"; exit 1; fi
