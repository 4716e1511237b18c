# Hand-off views of both levels

HANDOFF_RUN ?= unnamed
HANDOFF_SIGNOFF ?= build/signoff

# Release whose views are written: 2.0 by default, 1.1 by make handoff-1.1
HANDOFF_VERSION ?= 2.0

ifeq ($(HANDOFF_VERSION),2.0)
# Release 2.0: both levels in the compact outline, with scan_en timed in
# mode shift
HANDOFF_OUT ?= build/handoff-2.0
HANDOFF_RELEASE ?= 2.0, the function of release 1.1 in the compact outline, with scan_en timed in mode shift
HANDOFF_PART_ODB ?= $(FLOW_WORK)/mps_part_compact/results/asap7/mps_part/eco/6_final.odb
HANDOFF_TOP_ODB ?= $(FLOW_WORK)/mps_top_compact/results/asap7/mps_top/eco/6_final.odb
HANDOFF_ABSTRACT ?= $(FLOW_WORK)/abstract_compact
HANDOFF_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/mps_part_compact
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/mps_top_compact
HANDOFF_PART_CONFIG ?= flow/mps_part_compact/config.mk
HANDOFF_TOP_CONFIG ?= flow/mps_top_compact/config.mk
HANDOFF_SCAN_EN_TIMED ?= 1
HANDOFF_PART_OUTPUT_MIN ?= -10
HANDOFF_PART_OUTPUT_LOAD ?= 45
else ifeq ($(HANDOFF_VERSION),1.1)
# Release 1.1: the top is the database of ECO 1, signed off on its own
# configuration, and the partitions are those of release 1.0
HANDOFF_OUT ?= build/handoff
HANDOFF_RELEASE ?= 1.1, ECO 1 (filler words) on the top of release 1.0
HANDOFF_PART_ODB ?= $(FLOW_WORK)/mps_part/results/asap7/mps_part/eco/6_final.odb
HANDOFF_TOP_ODB ?= $(FLOW_WORK)/mps_top/results/asap7/mps_top/eco1/6_final.odb
HANDOFF_ABSTRACT ?= $(FLOW_WORK)/abstract
HANDOFF_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/mps_part
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/mps_top_eco1
HANDOFF_PART_CONFIG ?= flow/mps_part/config.mk
HANDOFF_TOP_CONFIG ?= flow/mps_top/config.mk
HANDOFF_SCAN_EN_TIMED ?= 0
HANDOFF_PART_OUTPUT_MIN ?= 10
HANDOFF_PART_OUTPUT_LOAD ?= 5
else
$(error HANDOFF_VERSION is $(HANDOFF_VERSION), not 2.0 or 1.1)
endif

HANDOFF_PART_GDS ?= $(basename $(HANDOFF_PART_ODB)).gds
HANDOFF_TOP_GDS ?= $(basename $(HANDOFF_TOP_ODB)).gds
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
  HANDOFF_PART_CONFIG=$(HANDOFF_PART_CONFIG) HANDOFF_TOP_CONFIG=$(HANDOFF_TOP_CONFIG) HANDOFF_SCAN_EN_TIMED=$(HANDOFF_SCAN_EN_TIMED) \
  HANDOFF_PART_OUTPUT_MIN=$(HANDOFF_PART_OUTPUT_MIN) HANDOFF_PART_OUTPUT_LOAD=$(HANDOFF_PART_OUTPUT_LOAD) \
  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_FLAT_CORNERS='$(HANDOFF_FLAT_CORNERS)' \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_JOBS=$(HANDOFF_JOBS)

.PHONY: handoff handoff-1.1 handoff-test-missing
handoff:
	@$(handoff_settings) scripts/handoff.sh

handoff-1.1:
	@$(MAKE) --no-print-directory handoff HANDOFF_VERSION=1.1

# Run the hand-off of each release on an empty folder. Each must stop on
# its own missing databases and leave no manifest.
HANDOFF_TEST ?= build/handoff-test
handoff-test-missing:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/empty
	@for version in 2.0 1.1; do \
	  case $$version in \
	    2.0) part=mps_part_compact/results/asap7/mps_part/eco; top=mps_top_compact/results/asap7/mps_top/eco ;; \
	    1.1) part=mps_part/results/asap7/mps_part/eco; top=mps_top/results/asap7/mps_top/eco1 ;; \
	  esac; \
	  log=$(HANDOFF_TEST)/handoff_$$version.log; \
	  echo "== handoff of release $$version on the empty folder $(HANDOFF_TEST)/empty"; \
	  if $(MAKE) --no-print-directory handoff HANDOFF_VERSION=$$version FLOW_WORK=$(HANDOFF_TEST)/empty \
	      HANDOFF_SIGNOFF=$(HANDOFF_TEST)/empty HANDOFF_OUT=$(HANDOFF_TEST)/out_$$version > $$log 2>&1; then \
	    echo "HANDOFF TEST FAIL: make handoff of release $$version passed without its databases"; exit 1; \
	  fi; \
	  grep '^HANDOFF FAIL' $$log; \
	  for database in $$part $$top; do \
	    if ! grep -q "^HANDOFF FAIL: missing database $(HANDOFF_TEST)/empty/$$database/6_final.odb$$" $$log; then \
	      echo "HANDOFF TEST FAIL: no line names the missing database $$database/6_final.odb of release $$version, see $$log"; exit 1; \
	    fi; \
	  done; \
	  if [ -e $(HANDOFF_TEST)/out_$$version/MANIFEST.txt ]; then \
	    echo "HANDOFF TEST FAIL: $(HANDOFF_TEST)/out_$$version/MANIFEST.txt was written"; exit 1; \
	  fi; \
	done
	@echo "HANDOFF TEST PASS: make handoff of releases 2.0 and 1.1 stops on the missing databases and writes no manifest"
