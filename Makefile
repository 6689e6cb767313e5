SHELL := /bin/bash
.DELETE_ON_ERROR:

# physical flow
#
# Each stage keeps a key, the hash of its inputs' content and of the previous
# stage's key. A key file is rewritten only when the hash changes, so a stage
# reruns when what it reads has changed, whatever the file dates say.

FLOW := build/flow
export MISS_DEPTH
OPENROAD := openroad -no_init -exit
RUN = /usr/bin/time -f "$(1): %e s, %M KB" -a -o $(FLOW)/times.txt

KIT_SOURCES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef) \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*.lib)
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FUNC_CONSTRAINTS := constraints/func.sdc constraints/dhanbad_l1d.sdc
LIBRARY := flow/common.tcl flow/library.tcl flow/scan.tcl

define key
	@mkdir -p $(FLOW)
	@{ echo "$(2)"; cat $(3) /dev/null; sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

.PHONY: FORCE flow-setup synth floorplan pdn global place report-place check-floorplan \
	check-floorplan-bad ci-place early clean-flow

$(FLOW)/setup.key: FORCE
	$(call key,flow/setup.tcl flow/common.tcl $(KIT_SOURCES))

$(FLOW)/kit/grade_rules.txt: $(FLOW)/setup.key
	tclsh flow/setup.tcl > $(FLOW)/setup.log

$(FLOW)/synth.key: FORCE | $(FLOW)/kit/grade_rules.txt
	$(call key,flow/synth.tcl flow/common.tcl $(RTL),MISS_DEPTH=$(MISS_DEPTH),$(FLOW)/setup.key)

$(FLOW)/synth.v: $(FLOW)/synth.key
	$(call RUN,synth) yosys -c flow/synth.tcl > $(FLOW)/synth.log
	@grep -o 'synth: MISS_DEPTH.*' $(FLOW)/synth.log

$(FLOW)/floorplan.key: FORCE | $(FLOW)/synth.v
	$(call key,flow/floorplan.tcl $(LIBRARY),,$(FLOW)/synth.key)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.key
	$(call RUN,floorplan) $(OPENROAD) flow/floorplan.tcl > $(FLOW)/floorplan.log
	@grep '^floorplan:' $(FLOW)/floorplan.log
	@cat $(FLOW)/floorplan_channels.txt

$(FLOW)/pdn.key: FORCE | $(FLOW)/floorplan.odb
	$(call key,flow/pdn.tcl $(LIBRARY),,$(FLOW)/floorplan.key)

$(FLOW)/pdn.odb: $(FLOW)/pdn.key
	$(call RUN,pdn) $(OPENROAD) flow/pdn.tcl > $(FLOW)/pdn.log

$(FLOW)/global.key: FORCE | $(FLOW)/pdn.odb
	$(call key,flow/global_place.tcl $(LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/pdn.key)

$(FLOW)/global.odb: $(FLOW)/global.key
	$(call RUN,global) $(OPENROAD) flow/global_place.tcl > $(FLOW)/global.log

$(FLOW)/place.key: FORCE | $(FLOW)/global.odb
	$(call key,flow/place.tcl $(LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/global.key)

$(FLOW)/place.odb: $(FLOW)/place.key
	$(call RUN,place) $(OPENROAD) flow/place.tcl > $(FLOW)/place.log
	@grep '^place:' $(FLOW)/place.log

$(FLOW)/report_place.key: FORCE | $(FLOW)/place.odb
	$(call key,flow/report.tcl $(LIBRARY) $(CONSTRAINTS),,$(FLOW)/place.key)

$(FLOW)/reports/place/done: $(FLOW)/report_place.key
	@mkdir -p $(@D)
	for mode in func shift; do \
		STAGE=place MODE=$$mode $(call RUN,report $$mode) $(OPENROAD) flow/report.tcl > $(@D)/$$mode.log || exit 1; \
		grep -E '^(wns|tns|stage C)' $(@D)/$$mode.log; \
	done
	touch $@

flow-setup: $(FLOW)/kit/grade_rules.txt
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
global: $(FLOW)/global.odb
place: $(FLOW)/place.odb
report-place: $(FLOW)/reports/place/done

# A failed item passes here only while signoff/pending lists it.
check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan.log || true
	grep -E '^(pass|FAIL|note|check_floorplan)' $(FLOW)/check_floorplan.log || true
	python3 scripts/open_items.py check_floorplan $(FLOW)/check_floorplan.log

# The check must reject a placed database with a macro pushed against the core
# edge, one turned the wrong way and a broken scan chain.
check-floorplan-bad: $(FLOW)/place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW)/floorplan_bad.log
	if PLACED_DB=$(FLOW)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/floorplan_bad_check.log; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for item in keepout orientation chains; do \
		grep -q "^FAIL $$item:" $(FLOW)/floorplan_bad_check.log || { echo "check_floorplan missed the $$item fault"; exit 1; }; \
	done
	@echo "check_floorplan rejects the bad floorplan"

ci-place: report-place check-floorplan check-floorplan-bad

early: $(FLOW)/place.odb
	signoff run signoff/dhanbad_l1d.toml --early $(FLOW)/place.odb

clean-flow:
	rm -rf $(FLOW)

# verification
#
# The bench, mutants and early checks are the sign-off command's own. Each run
# gets a folder of its own, since a run empties its folder first.

SIGNOFF := signoff run signoff/dhanbad_l1d.toml
SIGNOFF_OUT := build/signoff

.PHONY: bench check-duplicates check-duplicates-bad faults model ci test signoff-early

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

check-duplicates: $(FLOW)/synth.v
	python3 tests/check_duplicates.py $(FLOW)/synth.v

# the check must reject a netlist that lost one FIFO copy
check-duplicates-bad:
	if python3 tests/check_duplicates.py tests/cases/duplicates_copy_removed.v; then \
		echo "check_duplicates passed a netlist with a FIFO copy removed"; exit 1; fi
	@echo "check_duplicates rejects the netlist with a FIFO copy removed"

faults:
	bash tests/run_faults.sh

signoff-early: $(FLOW)/place.odb
	$(SIGNOFF) --early $(FLOW)/place.odb --out $(SIGNOFF_OUT)/early

# protocol models, outside continuous integration
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi model

ci: bench faults check-duplicates check-duplicates-bad check-open-items-bad ci-place signoff-early

test: ci

# open_items must reject an unlisted failure and a log without its summary line
check-open-items-bad:
	for log in tests/cases/open_items_unlisted.log tests/cases/open_items_cut_off.log; do \
		if python3 scripts/open_items.py check_floorplan $$log; then echo "open_items passed $$log"; exit 1; fi; \
	done
	@echo "open_items rejects both bad logs"
