# METAL-ONLY CHANGE
# The change's RTL, model and testbench are patches in eco/fix, applied to copies under FIX_SRC. The base's files stay
# as they are, so that the base and the I/O revision still build from them.
FIX_DIR := $(BUILD)/fix
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := $(wildcard eco/fix/*.patch)
FIX_RTL_LIST := $(FIX_SRC)/rtl/files.f
FIX_BENCH_FILES := $(FIX_SRC)/model/smg_model.sv $(FIX_SRC)/tb/smg_tb.sv
FIX_SIM_BUILD ?= $(FIX_DIR)/tb
FIX_SIM = SIM_DESIGN=design_fix.json SIM_RTL_LIST=$(FIX_RTL_LIST) SIM_INC=$(FIX_SRC)/rtl SIM_BENCH_FILES="$(FIX_BENCH_FILES)" \
    SIM_BUILD=$(FIX_SIM_BUILD)

.PHONY: fix-sources fix-synth fix-bench fix-bench-verilator fix-bench-fast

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
# The change's RTL synthesized as the base's is, the reference for sign-off's equivalence of the changed layouts.
FIX_SYNTH_DIR := $(FIX_DIR)/synth

fix-synth: fix-sources
	$(MAKE) --no-print-directory synth RTL_LIST=$(FIX_RTL_LIST) SYNTH_DIR=$(FIX_SYNTH_DIR) STAMPS=$(FIX_DIR)/stamps

# BENCH
# The change's testbench on the change's RTL, in both simulators, and in Verilator at the faster grade's period.
fix-bench: fix-sources
	$(MAKE) --no-print-directory bench $(FIX_SIM)

fix-bench-verilator: fix-sources
	$(MAKE) --no-print-directory bench-verilator $(FIX_SIM)

fix-bench-fast: fix-sources
	$(MAKE) --no-print-directory bench-fast $(FIX_SIM)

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

# CLOCK REPORTS
.PHONY: fix-clock-report

fix-clock-report: fix
	@for revision in $(FIX_REVISIONS); do \
	    $(MAKE) --no-print-directory clock-report CLOCK_DIR=$(FIX_DIR)/$$revision/final || exit 1; \
	done

# PICTURES
# Each change alone beside the macros.
.PHONY: fix-pictures

fix-pictures: $(foreach revision,$(FIX_REVISIONS),$(call fix_final,$(revision))/$(TOP)_change.png)

$(FIX_DIR)/%/final/$(TOP)_change.png: $(FIX_DIR)/%/final/$(TOP).odb eco/fix_picture.tcl
	DEF=$(<D)/$(TOP).def CHANGED=$(<D)/reports/changed_nets.txt USED=$(<D)/reports/used_spares.txt IMAGE=$@ \
	    $(call run_openroad,eco/fix_picture.tcl,$(<D)/picture.log)

# HAND-OFF VIEWS
# Each changed revision's views, its spare-cell list with the used spares marked, and a package that replays the
# change on the revision's 1.3 final database.
FIX_REPLAY_COMMON := eco/smg_fix.tcl constraints/smg_common.sdc flow/settings.tcl flow/corners.tcl flow/constraints.tcl \
    flow/extraction.tcl $(PNR_SETUP)
FIX_REPLAY_FILES_smg_fix := $(FIX_REPLAY_COMMON) $(SDC_FUNC)
FIX_REPLAY_FILES_smg_eco_fix := $(FIX_REPLAY_COMMON) $(ECO_SDC_FUNC) eco/smg_func.sdc.patch

# fix_revision REVISION
define fix_revision

$(BUILD)/views/$(1)/spare_cells.csv: $(SPARE_LIST) $(call fix_final,$(1))/$(TOP).odb
	@mkdir -p $$(@D)
	awk -F , 'FNR == NR { used[$$$$1] = 1; next } FNR == 1 { print $$$$0 ",used"; next } { print $$$$0 "," ($$$$1 in used ? "yes" : "no") }' \
	    $(call fix_final,$(1))/reports/used_spares.txt $(SPARE_LIST) > $$@
	@test $$$$(grep -c ',yes$$$$' $$@) -eq $$$$(wc -l < $(call fix_final,$(1))/reports/used_spares.txt) \
	    || { echo "views: $$@ does not mark every used spare"; exit 1; }

$(BUILD)/views/$(1)/$(TOP)_replay.tar: $(FIX_REPLAY_FILES_$(1))
	@mkdir -p $$(@D)
	tar --create --file $$@ --mtime=@0 --owner=0 --group=0 --numeric-owner --mode=a+r,go-w $$^

views-$(1): replay-$(1)

# The package is unpacked alone and the script runs there on the revision's 1.3 database with only the environment
# below. Its DEF must be the changed revision's, byte for byte; without the common constraints it must fail.
replay-$(1): $(BUILD)/views/$(1)/$(TOP)_replay.tar $(call fix_final,$(1))/$(TOP).odb
	@rm -rf $(FIX_DIR)/$(1)/replay && mkdir -p $(FIX_DIR)/$(1)/replay
	$$(call fix_replay,$(1),$(FIX_DIR)/$(1)/replay) || { grep -E 'FAIL|ERROR|^Error' $(FIX_DIR)/$(1)/replay/replay.log; exit 1; }
	@cmp $(FIX_DIR)/$(1)/replay/$(TOP).def $(call fix_final,$(1))/$(TOP).def \
	    || { echo "replay-$(1): FAIL the replayed DEF differs from $(call fix_final,$(1))/$(TOP).def"; exit 1; }
	@echo "replay-$(1): the replayed DEF equals $(call fix_final,$(1))/$(TOP).def, sha256 $$$$(sha256sum < $(FIX_DIR)/$(1)/replay/$(TOP).def | cut -c 1-16)"
	@rm -rf $(CASES_DIR)/replay_missing_$(1)
	$$(call expect_failure,replay_missing_$(1),$$(call fix_replay,$(1),$(CASES_DIR)/replay_missing_$(1),rm constraints/smg_common.sdc),read file "constraints/smg_common.sdc": no such file)
endef

FIX_REPLAY_ENV = PATH="$$PATH" TOP=$(TOP) PNR_SETUP=$(PNR_SETUP) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
    LIB_SLOW=$(abspath $(LIB_SLOW)) LIB_FAST=$(abspath $(LIB_FAST)) SRAM_LIBS="$(abspath $(SRAM_LIBS))" \
    RC_RULES_MAX=$(abspath $(RC_RULES_MAX))
# fix_replay REVISION FOLDER EDIT: EDIT runs in the unpacked package before the script, which writes into FOLDER
fix_replay = (scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && tar --extract --file $(abspath $(BUILD)/views/$(1)/$(TOP)_replay.tar) \
    --directory "$$scratch" && cd "$$scratch" && $(if $(3),$(3) &&) env -i $(FIX_REPLAY_ENV) BASE_DB=$(abspath $(FIX_BASE_$(1))) \
    FIX_SDC_FUNC=$(FIX_SDC_$(1)) STAGE_DIR=$(abspath $(2)) $(call run_pnr,eco/smg_fix.tcl,$(abspath $(2))/replay.log))

.PHONY: $(foreach revision,$(FIX_REVISIONS),replay-$(revision))
$(foreach revision,$(FIX_REVISIONS),$(eval VIEW_EXTRA_$(revision) := spare_cells.csv $(TOP)_replay.tar))
$(foreach revision,$(FIX_REVISIONS),$(eval $(call hand_off_views,$(revision),$(call fix_final,$(revision))/$(TOP).odb,$(call \
    fix_final,$(revision))/$(TOP).gds,$(FIX_SDC_$(revision)),constraints/smg_shift.sdc)))
$(foreach revision,$(FIX_REVISIONS),$(eval $(call fix_revision,$(revision))))
include eco/fix_checks.mk
