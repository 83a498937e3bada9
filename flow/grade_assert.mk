# 1.2 GHz grade: the engine gate assertion on its failing input and on the grade's sources

GRADE_ASSERT_WORK ?= $(BUILD)/grade_assert
GRADE_ASSERT_PATCH = $(FLOW_ROOT)/tests/cases/grade_gate_bad.patch
GRADE_ASSERT_MESSAGE = engine_active_q differs from engine_active
GRADE_ASSERT_TESTS = reset_engine workload
GRADE_ASSERT_PERIOD_NS = 0.833333
GRADE_ASSERT_SECONDS = 60

# Bench build options, as in sign-off's bench build
GRADE_ASSERT_VFLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module sardoal_dpd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000

# The cells that the RTL instantiates are taken from the kit's own models, as in the unit benches.
GRADE_ASSERT_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GRADE_ASSERT_CELLS = $(GRADE_ASSERT_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(GRADE_ASSERT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(GRADE_ASSERT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v

# $(1) is a work folder with the sources in src
grade_assert_build = \
  verilator $(GRADE_ASSERT_VFLAGS) -j 2 --Mdir $(1)/obj -I$(1)/src/tests/tb -I$(1)/src/rtl -I$(FLOW_ROOT) \
    $(GRADE_ASSERT_CELLS) `ls $(1)/src/rtl/macros/*.v $(1)/src/rtl/*.sv | LC_ALL=C sort` \
    $(1)/src/tests/tb/sardoal_dpd_tb.sv > $(1)/build.log 2>&1 && \
  $(MAKE) -s -C $(1)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(1)/build.log 2>&1 && \
  test -x $(1)/obj/bench || { tail -20 $(1)/build.log; echo "bench build failed in $(1)"; exit 1; }

# $(1) is the work folder and $(2) the test. The bench reads its data relative to the repository.
grade_assert_run = \
  cd $(FLOW_ROOT) && prlimit --fsize=50000000 --core=0 --stack=1000000000 timeout $(GRADE_ASSERT_SECONDS) \
    $(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=$(GRADE_ASSERT_PERIOD_NS) > $(1)/$(2).log 2>&1

.PHONY: grade-assert-bad grade-assert-good

# The bad copy registers engine_reset with engine_active (design review, GR-1). Every run must
# stop on the assertion, with the status of Verilator's $stop, and not on a crash or time-out.
grade-assert-bad: grade-src
	rm -rf $(GRADE_ASSERT_WORK)/bad
	mkdir -p $(GRADE_ASSERT_WORK)/bad
	cp -r $(GRADE_SRC) $(GRADE_ASSERT_WORK)/bad/src
	cd $(GRADE_ASSERT_WORK)/bad/src && patch -p1 --no-backup-if-mismatch --quiet < $(GRADE_ASSERT_PATCH)
	grep -q 'assert (engine_active_q == engine_active)' $(GRADE_ASSERT_WORK)/bad/src/rtl/dpd_clocks.sv
	$(call grade_assert_build,$(GRADE_ASSERT_WORK)/bad)

	for test in $(GRADE_ASSERT_TESTS); do \
	  status=0; $(call grade_assert_run,$(GRADE_ASSERT_WORK)/bad,$$test) || status=$$?; \
	  echo "$$test: exit status $$status"; \
	  grep -m 1 'Assertion failed in .*: $(GRADE_ASSERT_MESSAGE)' $(GRADE_ASSERT_WORK)/bad/$$test.log || \
	    { echo "grade-assert-bad: $$test ran without the assertion's message"; exit 1; }; \
	  case $$status in 0|1) ;; *) echo "grade-assert-bad: $$test ended with status $$status"; exit 1 ;; esac; \
	done
	@echo "grade-assert-bad: the assertion failed on the bad copy in every run"

grade-assert-good: grade-src
	rm -rf $(GRADE_ASSERT_WORK)/good
	mkdir -p $(GRADE_ASSERT_WORK)/good
	cp -r $(GRADE_SRC) $(GRADE_ASSERT_WORK)/good/src
	$(call grade_assert_build,$(GRADE_ASSERT_WORK)/good)

	for test in $(GRADE_ASSERT_TESTS); do \
	  status=0; $(call grade_assert_run,$(GRADE_ASSERT_WORK)/good,$$test) || status=$$?; \
	  echo "$$test: exit status $$status"; \
	  if grep -m 1 '$(GRADE_ASSERT_MESSAGE)' $(GRADE_ASSERT_WORK)/good/$$test.log; then \
	    echo "grade-assert-good: $$test reports the assertion"; exit 1; fi; \
	  grep -x 'BENCH PASS' $(GRADE_ASSERT_WORK)/good/$$test.log || \
	    { echo "grade-assert-good: $$test has no pass line"; exit 1; }; \
	  test $$status -eq 0 || { echo "grade-assert-good: $$test ended with status $$status"; exit 1; }; \
	done
	@echo "grade-assert-good: every run passed without the assertion's message"
