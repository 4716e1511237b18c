# Flat timing across both levels

FLAT_WORK ?= build/flat
FLAT_PART ?= build/signoff/mps_part
FLAT_TOP ?= build/signoff/mps_top
FLAT_PART_NETLIST ?= $(FLAT_PART)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_PART_SPEF_SS ?= $(FLAT_PART)/parasitics/SS.spef
FLAT_PART_SPEF_FF ?= $(FLAT_PART)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP)/parasitics/FF.spef
FLAT_BUDGETS ?= signoff/mps_part.toml

# FLAT_NO_PARASITICS=1 times netlists without SPEF while they are being
# built, and always ends in FLAT FAIL
FLAT_NO_PARASITICS ?= 0

# FLAT_SCAN_EN_TIMED=1 times scan_en as data in mode shift (release 2.0).
# FLAT_MODES narrows the run to one mode, which then ends in FLAT FAIL.
FLAT_SCAN_EN_TIMED ?= 0
FLAT_MODES ?= func shift

.PHONY: flat-sta
flat-sta:
	@mkdir -p $(FLAT_WORK)
	FLAT_WORK=$(FLAT_WORK) FLAT_BUDGETS=$(FLAT_BUDGETS) \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PART_SPEF_SS=$(FLAT_PART_SPEF_SS) FLAT_PART_SPEF_FF=$(FLAT_PART_SPEF_FF) \
	  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	  FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) \
	  FLAT_SCAN_EN_TIMED=$(FLAT_SCAN_EN_TIMED) FLAT_MODES="$(FLAT_MODES)" \
	  sta -no_init -exit scripts/flat_sta.tcl

# Flat timing of mode shift with scan_en timed must fail on a budgets file
# whose scan_en row of mode shift allows the outside only 1 ns, since the
# top alone takes 4 ns before its port. The test passes only if each copy's
# scan_en pin fails that budget and nothing else stopped the run.
FLAT_TEST_WORK ?= build/flat_test_scan_en

.PHONY: flat-sta-test-scan-en
flat-sta-test-scan-en:
	@mkdir -p $(FLAT_TEST_WORK)
	@echo "flat test: cutting the scan_en budget of mode shift in $(FLAT_BUDGETS) to 1 ns"
	@sed -e '/^name = "scan_en"$$/,/^input_ns/ s/^input_ns = \[\([^,]*\),.*\]/input_ns = [\1, 1.000]/' \
	  $(FLAT_BUDGETS) > $(FLAT_TEST_WORK)/budgets.toml
	@if cmp -s $(FLAT_BUDGETS) $(FLAT_TEST_WORK)/budgets.toml; then \
	  echo "FLAT TEST FAIL: $(FLAT_BUDGETS) has no scan_en row to cut"; exit 1; fi
	@echo "flat test: timing mode shift, log $(FLAT_TEST_WORK)/flat.log"
	@$(MAKE) --no-print-directory flat-sta FLAT_WORK=$(FLAT_TEST_WORK) \
	  FLAT_BUDGETS=$(FLAT_TEST_WORK)/budgets.toml FLAT_SCAN_EN_TIMED=1 FLAT_MODES=shift \
	  > $(FLAT_TEST_WORK)/flat.log 2>&1; status=$$?; \
	grep -E '^(scan_en (u_part|worst)|shift budgets u_part|FLAT )' $(FLAT_TEST_WORK)/flat.log; \
	failing=$$(grep -cE '^scan_en u_part[0-3]: pin .*budget -35\.\.1000 ps, margins -.*: FAIL$$' $(FLAT_TEST_WORK)/flat.log); \
	if [ $$status -eq 0 ]; then echo "FLAT TEST FAIL: flat timing passed on the cut budget"; exit 1; fi; \
	if [ "$$failing" != 4 ]; then echo "FLAT TEST FAIL: $$failing of 4 copies fail the cut scan_en budget"; exit 1; fi; \
	verdict=$$(grep -E '^FLAT FAIL: ' $(FLAT_TEST_WORK)/flat.log); \
	expected="FLAT FAIL: shift budgets of u_part0, shift budgets of u_part1, shift budgets of u_part2, shift budgets of u_part3, modes shift only"; \
	if [ "$$verdict" != "$$expected" ]; then echo "FLAT TEST FAIL: the run failed for another reason: $${verdict:-no verdict}"; exit 1; fi; \
	echo "FLAT TEST PASS: each copy's scan_en pin fails the cut budget"
