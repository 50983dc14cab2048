# METAL-ONLY CHANGE
# The change's RTL, model and testbench are patches in eco/fix, applied to copies under FIX_SRC. The base's files stay
# as they are, so that the base and the I/O revision still build from them.
FIX_DIR := $(BUILD)/fix
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := $(wildcard eco/fix/*.patch)
FIX_RTL_LIST := $(FIX_SRC)/rtl/files.f
FIX_BENCH_FILES := $(FIX_SRC)/model/smg_model.sv $(FIX_SRC)/tb/smg_tb.sv
FIX_SIM = SIM_DESIGN=design_fix.json SIM_RTL_LIST=$(FIX_RTL_LIST) SIM_INC=$(FIX_SRC)/rtl SIM_BENCH_FILES="$(FIX_BENCH_FILES)" SIM_BUILD=$(FIX_DIR)/tb

.PHONY: fix-sources fix-synth fix-bench fix-bench-verilator

fix-sources: $(FIX_SRC)/.patched

# The copy's file list names the copies, so that no tool falls back to the base's files.
$(FIX_SRC)/.patched: $(FIX_PATCHES) $(RTL_LIST) $(RTL_FILES) rtl/smg_defines.svh model/smg_model.sv tb/smg_tb.sv
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r rtl model tb $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
	    echo "fix-sources: $$patch"; \
	    patch --quiet --no-backup-if-mismatch --forward -p1 -d $(FIX_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's@^rtl/@$(FIX_SRC)/rtl/@' $(FIX_RTL_LIST)
	@! grep -v -E '^$(FIX_SRC)/rtl/|^ *(//|#|$$)' $(FIX_RTL_LIST) || { echo "fix-sources: $(FIX_RTL_LIST) names files outside the copy"; exit 1; }
	@touch $@

# SYNTHESIS
# The change's RTL synthesized as the base's is, for the equivalence of the changed layouts.
FIX_SYNTH_DIR := $(FIX_DIR)/synth

fix-synth: fix-sources
	$(MAKE) --no-print-directory synth RTL_LIST=$(FIX_RTL_LIST) SYNTH_DIR=$(FIX_SYNTH_DIR) STAMPS=$(FIX_DIR)/stamps

# BENCH
# The change's testbench on the change's RTL, in both simulators.
fix-bench: fix-sources
	$(MAKE) --no-print-directory bench $(FIX_SIM)

fix-bench-verilator: fix-sources
	$(MAKE) --no-print-directory bench-verilator $(FIX_SIM)

# ECO SCRIPT
# One script takes each revision's final database to its changed revision: smg to smg_fix, smg_eco to smg_eco_fix.
FIX_REVISIONS := smg_fix smg_eco_fix
FIX_BASE_smg_fix := $(FINAL_DB)
FIX_BASE_smg_eco_fix := $(ECO_DB)
FIX_SDC_smg_fix := $(SDC_FUNC)
FIX_SDC_smg_eco_fix := $(ECO_SDC_FUNC)
FIX_SCRIPT_FILES := eco/smg_fix.tcl flow/extraction.tcl $(STAGE_COMMON)
fix_final = $(FIX_DIR)/$(1)/final

.PHONY: fix $(FIX_REVISIONS)

fix: $(foreach revision,$(FIX_REVISIONS),$(call fix_final,$(revision))/$(TOP).gds)

# fix_stage REVISION
define fix_stage
$(eval $(call content_stamp,$(1),$(PNR_VERSION),$(FIX_BASE_$(1)) $(FIX_SDC_$(1)) $(FIX_SCRIPT_FILES),$(FIX_BASE_$(1)) $(FIX_SDC_$(1))))

$(1): $(call fix_final,$(1))/$(TOP).gds

$(call fix_final,$(1))/$(TOP).odb: $(STAMPS)/$(1).sha
	@rm -rf $$(@D) && mkdir -p $$(@D)
	BASE_DB=$(FIX_BASE_$(1)) FIX_SDC_FUNC=$(FIX_SDC_$(1)) STAGE_DIR=$$(@D) $(call run_pnr,eco/smg_fix.tcl,$$(@D)/fix.log) \
	    || { grep -E 'FAIL|ERROR' $$(@D)/fix.log; exit 1; }
	@grep '^fix:' $$(@D)/fix.log

$(call fix_final,$(1))/$(TOP).gds: $(call fix_final,$(1))/$(TOP).odb flow/stream_gds.py
	$$(call stream_gds,$$(@D))
endef
$(foreach revision,$(FIX_REVISIONS),$(eval $(call fix_stage,$(revision))))
