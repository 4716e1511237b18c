# Target checks and clock reports of both levels

FLOW_HOME ?= /opt/orfs/flow
CHECK_REPORTS ?= build/reports
CHECK_PART_ODB ?= $(FLOW_WORK)/mps_part/results/asap7/mps_part/eco/6_final.odb
CHECK_TOP_ODB ?= $(FLOW_WORK)/mps_top/results/asap7/mps_top/eco/6_final.odb
CHECK_TOP_ABSTRACT ?= $(FLOW_WORK)/abstract

# Flow levels whose settings the checks read, for the compact levels too
CHECK_PART_FLOW ?= mps_part
CHECK_TOP_FLOW ?= mps_top

# The final stage writes its SPEF beside the database. Without one the
# clock report estimates parasitics from a global route.
CHECK_PART_SPEF ?= $(wildcard $(basename $(CHECK_PART_ODB)).spef)
CHECK_TOP_SPEF ?= $(wildcard $(basename $(CHECK_TOP_ODB)).spef)

# Utilization limits in percent. The partition starts at 54% and grows by
# repair and hold buffers; the top is mostly partitions and SRAMs.
CHECK_UTIL_MAX_mps_part ?= 65
CHECK_UTIL_MAX_mps_top ?= 80

# Liberty files, parasitics and routing layers of a level, as its flow sets
# them, written as shell exports. The top's Liberty takes the partition views
# that its database was built on.
check_settings = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PART_ABSTRACT_DIR=$(CURDIR)/$(CHECK_TOP_ABSTRACT) \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-LAYER_PARASITICS_FILE print-PLATFORM_DIR \
  print-MIN_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p'

# Run one check script into its log and keep its own lines as the report.
# Progress lines and the kit Liberty's warnings on output-pin timing groups
# are left out. A script that stops without a verdict fails.
# Arguments: report name, script, verdict prefix; the environment comes first.
check_run = openroad -exit -no_init -no_splash -threads 1 $(2) > $(CHECK_REPORTS)/$(1).log 2>&1; status=$$?; \
  grep -v -E '^\[INFO |STA-1212' $(CHECK_REPORTS)/$(1).log > $(CHECK_REPORTS)/$(1).txt; \
  verdict=$$(tail -n 1 $(CHECK_REPORTS)/$(1).txt | grep -o -E '^$(3) (PASS|FAIL)'); \
  if [ "$$status:$$verdict" != "0:$(3) PASS" ] && [ "$$status:$$verdict" != "1:$(3) FAIL" ]; then \
    echo "$(3) FAIL: $(2) stopped without a verdict (status $$status), see $(CHECK_REPORTS)/$(1).log" >> $(CHECK_REPORTS)/$(1).txt; \
  fi

# Print the verdict lines of some reports, and fail on any FAIL
check_verdicts = grep -h -E '^(check|channel|band|TARGETS CHECK|CHANNEL CHECK|CLOCK REPORT) ' $(1); \
  ! grep -q -E '^(TARGETS CHECK|CHANNEL CHECK|CLOCK REPORT) FAIL' $(1)

.PHONY: check-targets-mps_part check-targets-mps_top clock-report-mps_part clock-report-mps_top

# SLVT share, hold-buffer share and utilization of each level
check-targets-mps_part:
	@mkdir -p $(CHECK_REPORTS)
	@echo "== mps_part targets, $(CHECK_PART_ODB)"
	@CHECK_ODB=$(CHECK_PART_ODB) CHECK_LEVEL=mps_part CHECK_UTIL_MAX=$(CHECK_UTIL_MAX_mps_part) \
	  $(call check_run,cell_targets_mps_part,scripts/cell_targets.tcl,TARGETS CHECK)
	@$(call check_verdicts,$(CHECK_REPORTS)/cell_targets_mps_part.txt)

# The top also gets its channel widths
check-targets-mps_top:
	@mkdir -p $(CHECK_REPORTS)
	@echo "== mps_top targets, $(CHECK_TOP_ODB)"
	@CHECK_ODB=$(CHECK_TOP_ODB) CHECK_LEVEL=mps_top CHECK_UTIL_MAX=$(CHECK_UTIL_MAX_mps_top) \
	  $(call check_run,cell_targets_mps_top,scripts/cell_targets.tcl,TARGETS CHECK)
	@CHECK_ODB=$(CHECK_TOP_ODB) $(call check_run,channels_mps_top,scripts/channel_width.tcl,CHANNEL CHECK)
	@$(call check_verdicts,$(CHECK_REPORTS)/cell_targets_mps_top.txt $(CHECK_REPORTS)/channels_mps_top.txt)

# Partition clock report of one corner. The report is kept when its checks
# fail, because the top reads its figures either way, so the verdicts are
# judged by the targets below.
$(CHECK_REPORTS)/clock_mps_part_%.txt: $(CHECK_PART_ODB) scripts/clock_report.tcl constraints/mps_part.sdc
	@mkdir -p $(CHECK_REPORTS)
	@echo "== mps_part clock report, corner $*, $(CHECK_PART_ODB)"
	@eval "$$($(call check_settings,$(CHECK_PART_FLOW)))"; \
	  if [ $* = slow ]; then libs="$$SLOW_LIB_FILES"; else libs="$$FAST_LIB_FILES"; fi; \
	  CHECK_ODB=$(CHECK_PART_ODB) CHECK_LEVEL=mps_part CHECK_CORNER=$* CHECK_SPEF=$(CHECK_PART_SPEF) \
	  CHECK_SDC=constraints/mps_part.sdc CHECK_LIBS="$$libs" \
	  $(call check_run,clock_mps_part_$*,scripts/clock_report.tcl,CLOCK REPORT); \
	  if grep -q 'stopped without a verdict' $@; then mv $@ $@.failed; exit 1; fi

CHECK_PART_CLOCK = $(CHECK_REPORTS)/clock_mps_part_slow.txt $(CHECK_REPORTS)/clock_mps_part_fast.txt

clock-report-mps_part:
	@rm -f $(CHECK_PART_CLOCK)
	@$(MAKE) --no-print-directory $(CHECK_PART_CLOCK)
	@$(call check_verdicts,$(CHECK_PART_CLOCK))

# Top clock report at both corners, on the partition reports of the same
# corners, which are made again when the partition database is newer
clock-report-mps_top: $(CHECK_PART_CLOCK)
	@mkdir -p $(CHECK_REPORTS)
	@eval "$$($(call check_settings,$(CHECK_TOP_FLOW)))"; \
	for corner in slow fast; do \
	  echo "== mps_top clock report, corner $$corner, $(CHECK_TOP_ODB)"; \
	  if [ $$corner = slow ]; then libs="$$SLOW_LIB_FILES"; else libs="$$FAST_LIB_FILES"; fi; \
	  CHECK_ODB=$(CHECK_TOP_ODB) CHECK_LEVEL=mps_top CHECK_CORNER=$$corner CHECK_SPEF=$(CHECK_TOP_SPEF) \
	  CHECK_SDC=constraints/mps_top.sdc CHECK_LIBS="$$libs" \
	  PART_CLOCK_REPORT=$(CHECK_REPORTS)/clock_mps_part_$$corner.txt CHECK_CSV=$(CHECK_REPORTS)/taps_mps_top_$$corner.csv \
	  $(call check_run,clock_mps_top_$$corner,scripts/clock_report.tcl,CLOCK REPORT); \
	done
	@$(call check_verdicts,$(CHECK_REPORTS)/clock_mps_top_slow.txt $(CHECK_REPORTS)/clock_mps_top_fast.txt)
