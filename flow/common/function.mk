# Function cone of both levels

FUNCTION_PART_NETLIST ?= $(FLOW_WORK)/mps_part/results/asap7/mps_part/eco/6_final.v
FUNCTION_TOP_NETLIST ?= $(FLOW_WORK)/mps_top/results/asap7/mps_top/eco/6_final.v

# LEF views of a level as its flow reads them, for a Verilog netlist. The
# top's views take the partition abstract of the checks.
function_lefs = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PART_ABSTRACT_DIR=$(abspath $(CHECK_TOP_ABSTRACT)) \
  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' '

# Print the counts, the cells without function and the verdict of a report,
# and fail on FAIL
function_verdict = grep -h -E '^(Seeds|Function cone|Scan path only|Apart|no function|Cells serving no function|FUNCTION CHECK)[: ]' $(1); \
  ! grep -q -E '^FUNCTION CHECK FAIL' $(1)

.PHONY: check-function-mps_part check-function-mps_top

# Cells whose outputs reach no output port and no macro input
check-function-mps_part:
	@mkdir -p $(CHECK_REPORTS)
	@echo "== mps_part function cone, $(FUNCTION_PART_NETLIST)"
	@CHECK_NETLIST=$(FUNCTION_PART_NETLIST) CHECK_LEVEL=mps_part CHECK_LEFS="$$($(call function_lefs,$(CHECK_PART_FLOW)))" \
	  $(call check_run,function_mps_part,scripts/function_cone.tcl,FUNCTION CHECK)
	@$(call function_verdict,$(CHECK_REPORTS)/function_mps_part.txt)

check-function-mps_top:
	@mkdir -p $(CHECK_REPORTS)
	@echo "== mps_top function cone, $(FUNCTION_TOP_NETLIST)"
	@CHECK_NETLIST=$(FUNCTION_TOP_NETLIST) CHECK_LEVEL=mps_top CHECK_LEFS="$$($(call function_lefs,$(CHECK_TOP_FLOW)))" \
	  $(call check_run,function_mps_top,scripts/function_cone.tcl,FUNCTION CHECK)
	@$(call function_verdict,$(CHECK_REPORTS)/function_mps_top.txt)
