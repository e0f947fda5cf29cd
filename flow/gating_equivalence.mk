# Equivalence of the clock-gated units with their release 1.1 form, scan_en held at 0.
# Every unit is proved at full width from a start of zeros. Signal correspondence merges the
# registers that both forms share before PDR runs, because PDR alone gave no answer in 15
# minutes on the elastic buffer, the deskew FIFO, the comparator, the sequencer and the fail log.
# With it the lane still gave no answer in 15 minutes, so the level tops are compared as text
# instead, and each must be its 1.1 form with scan_en connections added and nothing else.

GATING_EQUIV := build/gating_equiv
GATING_RELEASE := a2b96b9
GATING_BASE := $(GATING_EQUIV)/release_1_1
GATING_UNITS := bond cmp deskew eb fail_log fill lane_regs prog_bank regs seq
GATING_TOPS := pgen_lane pgen_top
GATING_PROVE := python3 tests/equivalence/prove.py --timeout 600 --gated-clocks --scorr

# Modules that a unit reads beside the package and the clock gate
gating_modules_eb := sync_bit sync_reset
gating_modules_fail_log := sram_256x64
gating_modules_prog_bank := sram_256x128
gating_modules_regs := sync_bit
gating_modules_seq := tx_sched
gating_files = pgen_pkg clock_gate $(gating_modules_$(1)) $(1)
GATING_FILES := $(sort $(foreach unit,$(GATING_UNITS),$(call gating_files,$(unit))) $(GATING_TOPS))

# The memories are cut out at their pins, so both forms see the same read data and their
# memory inputs are compared
gating_cut_fail_log := fakeram_256x64
gating_cut_prog_bank := fakeram_256x128

gating_sources = $(patsubst %,$(GATING_BASE)/rtl/%.sv,$(call gating_files,$(1))) tests/equivalence/icg_formal.sv \
	$(if $(gating_cut_$(1)),tests/equivalence/sram_pins.sv --cut $(gating_cut_$(1)))
gating_swaps = $(foreach name,$(call gating_files,$(1)),$(GATING_BASE)/rtl/$(name).sv=rtl/$(name).sv)

.PHONY: gating_equivalence

$(GATING_EQUIV)/inputs.sha: $(patsubst %,rtl/%.sv,$(GATING_FILES)) tests/equivalence/prove.py tests/equivalence/icg_formal.sv \
		tests/equivalence/sram_pins.sv tests/equivalence/counter_load.sv tests/equivalence/scan_connections.py \
		flow/gating_equivalence.mk FORCE
	$(stamp)

# Release 1.1 from history
$(GATING_BASE)/taken: $(GATING_EQUIV)/inputs.sha
	@git cat-file -e $(GATING_RELEASE)^{commit} 2>/dev/null || \
		{ echo "FAIL release 1.1 ($(GATING_RELEASE)) is not in this checkout's history, so its RTL can't be compared (clone without --depth)"; exit 1; }
	@for name in $$(git diff --name-only $(GATING_RELEASE) -- rtl/ | sed 's|^rtl/||; s|\.sv$$||'); do \
		case " $(GATING_UNITS) $(GATING_TOPS) " in *" $$name "*) ;; \
		*) echo "FAIL rtl/$$name.sv differs from release 1.1 and has no proof in gating_equivalence"; exit 1;; esac; \
	done
	rm -rf $(GATING_BASE) && mkdir -p $(GATING_BASE)/rtl
	for name in $(GATING_FILES); do git show $(GATING_RELEASE):rtl/$$name.sv > $(GATING_BASE)/rtl/$$name.sv || exit 1; done
	touch $@

# Level tops
$(GATING_EQUIV)/tops/pass: $(GATING_BASE)/taken
	rm -rf $(@D) && mkdir -p $(@D)
	for name in $(GATING_TOPS); do python3 tests/equivalence/scan_connections.py $(GATING_BASE)/rtl/$$name.sv rtl/$$name.sv || exit 1; done
	sed '0,/(scan_en),/s//(1'\''b0),/' rtl/pgen_lane.sv > $(@D)/pgen_lane_tied.sv
	python3 tests/equivalence/scan_connections.py $(GATING_BASE)/rtl/pgen_lane.sv $(@D)/pgen_lane_tied.sv --expect fail
	touch $@

# The write data register of the lane's block holds between writes since 1.2, so cnt_load_data
# is compared only where the counters take it, and a second proof shows that they take it
# nowhere else
$(GATING_EQUIV)/lane_regs/pass: $(GATING_BASE)/taken
	$(GATING_PROVE) --folder $(@D) --golden lane_regs_load_view --candidate lane_regs_load_view \
		--sources $(call gating_sources,lane_regs) tests/equivalence/counter_load.sv --replace $(call gating_swaps,lane_regs)
	$(GATING_PROVE) --folder $(GATING_EQUIV)/cmp_load --golden cmp --candidate cmp_load_masked \
		--sources $(patsubst %,rtl/%.sv,$(call gating_files,cmp)) tests/equivalence/icg_formal.sv tests/equivalence/counter_load.sv
	touch $@

$(GATING_EQUIV)/%/pass: $(GATING_BASE)/taken
	$(GATING_PROVE) --folder $(@D) --golden $* --candidate $* --hold "scan_en=1'b0" \
		--sources $(call gating_sources,$*) --replace $(call gating_swaps,$*)
	touch $@

# Must fail: every deskew slot's gate held open
$(GATING_EQUIV)/deskew_open/pass: $(GATING_BASE)/taken
	sed 's/\.en      (push & (wr_ptr == 3.(i))),/.en      (1'\''b1),/' rtl/deskew.sv > $(GATING_EQUIV)/deskew_open.sv
	@if cmp -s rtl/deskew.sv $(GATING_EQUIV)/deskew_open.sv; then echo "FAIL the slot gate's enable in rtl/deskew.sv no longer matches the edit"; exit 1; fi
	$(GATING_PROVE) --folder $(@D) --golden deskew --candidate deskew --hold "scan_en=1'b0" --expect fail \
		--sources $(call gating_sources,deskew) \
		--replace $(filter-out %/deskew.sv=rtl/deskew.sv,$(call gating_swaps,deskew)) $(GATING_BASE)/rtl/deskew.sv=$(GATING_EQUIV)/deskew_open.sv
	touch $@

# One proof at a time
.NOTPARALLEL: $(GATING_EQUIV)/pass

$(GATING_EQUIV)/pass: $(GATING_EQUIV)/tops/pass $(patsubst %,$(GATING_EQUIV)/%/pass,$(GATING_UNITS)) $(GATING_EQUIV)/deskew_open/pass
	touch $@

gating_equivalence: $(GATING_EQUIV)/pass
