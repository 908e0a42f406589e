# The project's own checks, beside the sign-off command's
# make -f scripts/checks.mk check-reset check-read-latency check-slvt ...

include flow/kit.mk
include tools/tools.mk

CHECK_THREADS ?= 2
BUILD := build
CHECKS := $(BUILD)/checks
CASES := tests/cases/checks
PENDING := python3 scripts/pending.py

# The release under test: release 1.1's patched copy of rtl/ and tb/
# (make eco-sources)
export OSD_SOURCES ?= $(abspath $(BUILD)/eco_1_1/src)

# Netlists of both levels, from placement until the final ones exist
NETLIST_STAGE ?= placed
TOP_NETLIST := $(BUILD)/gazipur_osd/$(NETLIST_STAGE).v
SLICE_NETLIST := $(BUILD)/osd_slice/$(NETLIST_STAGE).v

.PHONY: checks check-reset check-reset-netlist check-read-latency check-read-latency-netlist \
  check-slvt check-scan-shift check-slice-bench check-slice-bench-netlist power-activity check-power-ratio \
  checks-bad slice-bench-bad

checks: check-reset check-read-latency check-slvt

# Reset from all-X, then video through with no box shown
check-reset:
	$(PENDING) --key reset_check -- python3 scripts/check_reset.py \
	  --simulator '$(SIMULATE)' --work $(CHECKS)/reset

check-reset-netlist:
	$(PENDING) --key reset_check_netlist -- python3 scripts/check_reset.py \
	  --simulator '$(SIMULATE_NETLIST)' --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) \
	  --work $(CHECKS)/reset_$(NETLIST_STAGE)

# Overlay read from request register to read data register, every slice and bank
check-read-latency:
	$(PENDING) --key read_latency -- python3 scripts/check_read_latency.py \
	  --simulator '$(SIMULATE)' --work $(CHECKS)/read_latency

check-read-latency-netlist:
	$(PENDING) --key read_latency_netlist -- python3 scripts/check_read_latency.py \
	  --simulator '$(SIMULATE_NETLIST)' --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --work $(CHECKS)/read_latency_$(NETLIST_STAGE)

# Every scan chain traced from scan_out to scan_in and flushed from X
check-scan-shift:
	$(PENDING) --key scan_shift -- python3 scripts/check_scan_shift.py \
	  --simulator '$(SIMULATE_NETLIST)' --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --work $(CHECKS)/scan_shift_$(NETLIST_STAGE)

# The slice's own testbench, with its clock gate and register file probes
SLICE_BENCH_SEEDS ?= 1 2
SLICE_BENCH_FLAGS := --probes $(foreach seed,$(SLICE_BENCH_SEEDS),--seed $(seed))

check-slice-bench:
	python3 scripts/check_slice_bench.py --simulator '$(SIMULATE)' $(SLICE_BENCH_FLAGS) \
	  --work $(CHECKS)/slice_bench

check-slice-bench-netlist:
	$(PENDING) --key slice_bench_netlist -- python3 scripts/check_slice_bench.py \
	  --simulator '$(SIMULATE_NETLIST)' --netlist $(SLICE_NETLIST) $(SLICE_BENCH_FLAGS) \
	  --work $(CHECKS)/slice_bench_$(NETLIST_STAGE)

# SLVT cells of each level
check-slvt:
	$(PENDING) --key slvt_share -- python3 scripts/check_slvt.py \
	  osd_slice=$(SLICE_NETLIST) gazipur_osd=$(TOP_NETLIST)

# Idle and full-load power of the netlists
POWER := $(CHECKS)/power
POWER_LIBS := $(call cell_libs,TT) $(MEMORY_LIBS)
POWER_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)
POWER_SHELL ?= openroad
SLICE_VIEW := $(BUILD)/osd_slice/abstract

power-activity:
	python3 scripts/power_activity.py --simulator '$(SIMULATE_NETLIST)' --dump '$(SIMULATE_DUMP)' \
	  --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) --work $(POWER)

check-power-ratio:
	$(PENDING) --key idle_power_ratio -- python3 scripts/power_ratio.py \
	  --workload $(POWER)/workload.saif --idle $(POWER)/idle.saif \
	  --slice $(BUILD)/osd_slice/$(NETLIST_STAGE).def --top $(BUILD)/gazipur_osd/$(NETLIST_STAGE).def \
	  --lefs '$(POWER_LEFS)' --libs '$(POWER_LIBS)' --rc $(KIT_DIR)/setRC.tcl \
	  --slice-lib $(SLICE_VIEW)/osd_slice_slow.lib --slice-lef $(SLICE_VIEW)/osd_slice.lef \
	  --shell '$(POWER_SHELL)' --work $(POWER)

# Each check must fail on its bad input. These runs leave signoff/pending alone.
checks-bad: slice-bench-bad
	python3 scripts/check_reset.py --simulator '$(SIMULATE)' --patch $(CASES)/reset_regs_gate_shut.patch \
	  --work $(CHECKS)/bad_reset_gate; test $$? -eq 1
	python3 scripts/check_reset.py --simulator '$(SIMULATE)' --patch $(CASES)/reset_box_enable_unreset.patch \
	  --work $(CHECKS)/bad_reset_enable; test $$? -eq 1
	python3 scripts/check_read_latency.py --simulator '$(SIMULATE)' \
	  --patch $(CASES)/read_latency_extra_stage.patch --work $(CHECKS)/bad_read_latency; test $$? -eq 1
	python3 scripts/check_slvt.py osd_slice=$(CASES)/slvt_heavy.v; test $$? -eq 1
	mkdir -p $(CHECKS)/scan_shift_bad
	python3 tests/fixtures/swap_scan_inputs.py $(TOP_NETLIST) $(CHECKS)/scan_shift_bad/gazipur_osd.v
	python3 scripts/check_scan_shift.py --simulator '$(SIMULATE_NETLIST)' --netlist $(CHECKS)/scan_shift_bad/gazipur_osd.v \
	  --slice-netlist $(SLICE_NETLIST) --work $(CHECKS)/scan_shift_bad; test $$? -eq 1
	cp $(CASES)/pending_sample.txt $(CHECKS)/pending_sample
	$(PENDING) --key slvt_share --pending $(CHECKS)/pending_sample -- \
	  python3 scripts/check_slvt.py osd_slice=$(CASES)/slvt_heavy.v; test $$? -eq 1
	grep -q '^slvt_share  osd_slice has 60.0% SLVT' $(CHECKS)/pending_sample
	test $$(grep -c ':' $(CASES)/pending_sample.txt) -eq $$(grep -c '^gazipur_osd:' $(CHECKS)/pending_sample)
	@echo "checks-bad: every bad input was caught"

# scan_out[0] of the slice netlist on a flop that toggles on clk, once reset
# and once left at X. The bench's own comparison cannot see an X move, so the
# second copy must fail on the scan watch while the bench itself passes.
SLICE_BENCH_BAD := $(CHECKS)/slice_bench_bad

slice-bench-bad:
	mkdir -p $(SLICE_BENCH_BAD)/toggle $(SLICE_BENCH_BAD)/unknown
	python3 tests/fixtures/toggle_scan_out.py $(SLICE_NETLIST) $(SLICE_BENCH_BAD)/toggle/osd_slice.v
	python3 scripts/check_slice_bench.py --simulator '$(SIMULATE_NETLIST)' --netlist $(SLICE_BENCH_BAD)/toggle/osd_slice.v \
	  --work $(SLICE_BENCH_BAD)/toggle > $(SLICE_BENCH_BAD)/toggle/check.log; test $$? -eq 1
	grep -q 'BENCH FAIL .*scan_out moved from .* while the slice was idle' $(SLICE_BENCH_BAD)/toggle/check.log
	python3 tests/fixtures/toggle_scan_out.py --no-reset $(SLICE_NETLIST) $(SLICE_BENCH_BAD)/unknown/osd_slice.v
	python3 scripts/check_slice_bench.py --simulator '$(SIMULATE_NETLIST)' --netlist $(SLICE_BENCH_BAD)/unknown/osd_slice.v \
	  --work $(SLICE_BENCH_BAD)/unknown > $(SLICE_BENCH_BAD)/unknown/check.log; test $$? -eq 1
	grep -q 'BENCH PASS$$' $(SLICE_BENCH_BAD)/unknown/check.log
	grep -q 'scan_out unknown in [1-9][0-9]* clocks of the idle window' $(SLICE_BENCH_BAD)/unknown/check.log
	@echo "slice-bench-bad: both netlist copies were caught"
