# Hand-off views of both levels

HANDOFF_OUT ?= build/handoff
HANDOFF_RUN ?= unnamed

# Final databases, the partition views and the sign-off runs
HANDOFF_PART_ODB ?= $(FLOW_WORK)/mps_part/results/asap7/mps_part/eco/6_final.odb
# Release 1.1: the top is the database of ECO 1, signed off on its own
# configuration, and the partitions are those of release 1.0
HANDOFF_RELEASE ?= 1.1, ECO 1 (filler words) on the top of release 1.0
HANDOFF_TOP_ODB ?= $(FLOW_WORK)/mps_top/results/asap7/mps_top/eco1/6_final.odb
HANDOFF_PART_GDS ?= $(basename $(HANDOFF_PART_ODB)).gds
HANDOFF_TOP_GDS ?= $(basename $(HANDOFF_TOP_ODB)).gds
HANDOFF_ABSTRACT ?= $(FLOW_WORK)/abstract
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/mps_part
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/mps_top_eco1
HANDOFF_PART_SDC ?= constraints/mps_part.sdc
HANDOFF_TOP_SDC ?= constraints/mps_top.sdc
HANDOFF_SDC_PROCS ?= /opt/signoff/sdc.tcl

# Extraction corners of sign-off, and those of the flat timing
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_FLAT_CORNERS ?= SS FF

# Three sessions of two threads side by side
HANDOFF_THREADS ?= 2
HANDOFF_JOBS ?= 3
PYTHON_EXE ?= python3

handoff_settings = FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
  HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_RELEASE='$(HANDOFF_RELEASE)' \
  HANDOFF_PART_ODB=$(HANDOFF_PART_ODB) HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) \
  HANDOFF_PART_GDS=$(HANDOFF_PART_GDS) HANDOFF_TOP_GDS=$(HANDOFF_TOP_GDS) \
  HANDOFF_ABSTRACT=$(HANDOFF_ABSTRACT) \
  HANDOFF_PART_SIGNOFF=$(HANDOFF_PART_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
  HANDOFF_PART_SDC=$(HANDOFF_PART_SDC) HANDOFF_TOP_SDC=$(HANDOFF_TOP_SDC) HANDOFF_SDC_PROCS=$(HANDOFF_SDC_PROCS) \
  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_FLAT_CORNERS='$(HANDOFF_FLAT_CORNERS)' \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_JOBS=$(HANDOFF_JOBS)

.PHONY: handoff handoff-test-missing
handoff:
	@$(handoff_settings) scripts/handoff.sh

# Run the hand-off on an empty folder, which must stop on the missing
# databases and leave no manifest
HANDOFF_TEST ?= build/handoff-test
handoff-test-missing:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/empty
	@echo "== handoff on the empty folder $(HANDOFF_TEST)/empty"
	@if $(MAKE) --no-print-directory handoff FLOW_WORK=$(HANDOFF_TEST)/empty HANDOFF_SIGNOFF=$(HANDOFF_TEST)/empty \
	    HANDOFF_OUT=$(HANDOFF_TEST)/out > $(HANDOFF_TEST)/handoff.log 2>&1; then \
	  echo "HANDOFF TEST FAIL: make handoff passed without its databases"; exit 1; \
	fi
	@grep '^HANDOFF FAIL' $(HANDOFF_TEST)/handoff.log
	@if ! grep -q '^HANDOFF FAIL: missing database $(HANDOFF_TEST)/empty/mps_part/results/asap7/mps_part/eco/6_final.odb$$' $(HANDOFF_TEST)/handoff.log; then \
	  echo "HANDOFF TEST FAIL: no line names the missing partition database, see $(HANDOFF_TEST)/handoff.log"; exit 1; \
	fi
	@if [ -e $(HANDOFF_TEST)/out/MANIFEST.txt ]; then \
	  echo "HANDOFF TEST FAIL: $(HANDOFF_TEST)/out/MANIFEST.txt was written"; exit 1; \
	fi
	@echo "HANDOFF TEST PASS: make handoff stops on the missing databases and writes no manifest"
