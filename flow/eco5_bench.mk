# The equalizer cases of review row G8 in the 2.3 bench (tests/cases/history of the patched copy), one run
# each with the closed regions' commands: on 2.2's design every case must fail, on 2.3's every case must
# pass. A design that ends in .v is a netlist and runs with the kit's cell models, as in the block checks.
ECO5_G8_CASES = grad_eq overrun_eq strobe_eq_4 strobe_eq_5
ECO5_G8_DESIGN ?= $(ECO3_RTL)
ECO5_G8_23_DESIGN ?= $(ECO5_RTL)
ECO5_G8_22 ?= $(ECO5)/g8_22
ECO5_G8_23 ?= $(ECO5)/g8_23
ECO5_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO5_SRC)/design.json"))["bench"]["files"]))' 2>/dev/null)

ECO5_G8_SIM = $(if $(filter %.v,$(1)), \
	$(SIM_NETLIST_RUN) tb_dugong_tae $(2)/netlist.v $(2)/cells.v sim/macros/*.sv, \
	$(SIM_RUN) tb_dugong_tae $(1) sim/cells/*.sv sim/macros/*.sv) $(ECO5_BENCH_FILES)

eco5_g8_name = $(if $(filter %.v,$(1)),$(1),the RTL in $(dir $(firstword $(1))))

# target, design, folder, and the verdict that every case must get (passed or FAILED)
define eco5_g8
mkdir -p $(3); \
$(call need,$(1),$(2)); \
$(if $(filter %.v,$(2)),$(call netlist,$(1),$(2),$(3));) \
count=0; for name in $(ECO5_G8_CASES); do \
	log=$(3)/$$name.log; \
	$(call ECO5_G8_SIM,$(2),$(3)) +test=closed +case=history/$$name > $$log 2>&1; \
	line=$$(grep "^case history/$$name: \(passed\|FAILED\)" $$log | tail -1); \
	if [ -z "$$line" ]; then echo "$(1): $$name did not reach a verdict, see $$log"; continue; fi; \
	echo "$(1): $${line#case history/}"; \
	case "$$line" in *": $(4)"*) count=$$((count + 1)) ;; esac; \
done; \
if [ $$count -eq $(words $(ECO5_G8_CASES)) ]; then \
	echo "$(1): every case $(4) on $(call eco5_g8_name,$(2)), as expected"; \
else \
	echo "$(1): $$count of $(words $(ECO5_G8_CASES)) cases $(4) on $(call eco5_g8_name,$(2)), logs in $(3)"; exit 1; \
fi
endef

.PHONY: eco5-g8-22 eco5-g8-23

eco5-g8-22: $(ECO5_SRC)/.patched $(ECO3_SRC)/.patched
	@$(call eco5_g8,eco5-g8-22,$(ECO5_G8_DESIGN),$(ECO5_G8_22),FAILED)

eco5-g8-23: $(ECO5_SRC)/.patched
	@$(call eco5_g8,eco5-g8-23,$(ECO5_G8_23_DESIGN),$(ECO5_G8_23),passed)
