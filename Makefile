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

.PHONY: FORCE flow-setup synth floorplan pdn global place report-place cts global-route route eco eco2 patch patch2 mend final gds check-floorplan \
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
	$(call key,flow/place.tcl flow/mend_procs.tcl $(LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/global.key)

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

LATE_LIBRARY := $(LIBRARY) flow/corners.tcl

$(FLOW)/cts.key: FORCE | $(FLOW)/place.odb
	$(call key,flow/cts.tcl flow/clock_balance.tcl flow/mend_procs.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/place.key)

$(FLOW)/cts.odb: $(FLOW)/cts.key
	$(call RUN,cts) $(OPENROAD) flow/cts.tcl > $(FLOW)/cts.log
	@grep '^cts:' $(FLOW)/cts.log | tail -8

$(FLOW)/global_route.key: FORCE | $(FLOW)/cts.odb
	$(call key,flow/global_route.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/cts.key)

$(FLOW)/global_route.odb: $(FLOW)/global_route.key
	$(call RUN,global_route) $(OPENROAD) flow/global_route.tcl > $(FLOW)/global_route.log
	@grep '^global_route' $(FLOW)/global_route.log | tail -12

$(FLOW)/detail_route.key: FORCE | $(FLOW)/global_route.odb
	$(call key,flow/detail_route.tcl $(LATE_LIBRARY),,$(FLOW)/global_route.key)

$(FLOW)/route.odb: $(FLOW)/detail_route.key
	$(call RUN,detail_route) $(OPENROAD) flow/detail_route.tcl > $(FLOW)/detail_route.log
	@grep -E 'Number of violations|Total wire length' $(FLOW)/detail_route.log | tail -3

# timing and antenna ECO on the routed database
$(FLOW)/eco.key: FORCE | $(FLOW)/route.odb
	$(call key,flow/eco.tcl flow/eco_procs.tcl flow/route_opens.py flow/extract.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/detail_route.key)

$(FLOW)/eco.odb: $(FLOW)/eco.key
	$(call RUN,eco) $(OPENROAD) flow/eco.tcl > $(FLOW)/eco.log
	@grep -E '^eco' $(FLOW)/eco.log | tail -30

# a second ECO round on the first round's database, not in the chain
$(FLOW)/eco2.key: FORCE | $(FLOW)/eco.odb
	$(call key,flow/eco.tcl flow/eco_procs.tcl flow/route_opens.py flow/extract.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/eco.key)

$(FLOW)/eco2.odb: $(FLOW)/eco2.key
	$(call RUN,eco2) env ECO_IN=eco ECO_OUT=eco2 $(OPENROAD) flow/eco.tcl > $(FLOW)/eco2.log
	@grep -E '^eco' $(FLOW)/eco2.log | tail -30

# the patch on the ECO's routes: antenna diodes and buffers, clock buffers
# near the slew limit, slew, setup and hold repair, and the touched nets
# routed again (flow/patch.tcl, runs/patch_def_trials.rst)
$(FLOW)/patch.key: FORCE | $(FLOW)/eco.odb
	$(call key,flow/patch.tcl flow/patch_route.tcl flow/patch_splice.tcl flow/patch_report.tcl flow/patch_procs.tcl flow/eco_procs.tcl flow/route_opens.py flow/extract.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/eco.key)

$(FLOW)/patch.odb: $(FLOW)/patch.key
	$(call RUN,patch) $(OPENROAD) flow/patch.tcl > $(FLOW)/patch.log
	@grep -E '^patch' $(FLOW)/patch.log | grep -v '^patch: buffered' | tail -40

# a second round of the patch on the first round's routes, in sessions of
# its own, since the router refuses a second run in one session
$(FLOW)/patch2.key: FORCE | $(FLOW)/patch.odb
	$(call key,flow/patch.tcl flow/patch_route.tcl flow/patch_splice.tcl flow/patch_report.tcl flow/patch_procs.tcl flow/eco_procs.tcl flow/route_opens.py flow/extract.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/patch.key)

$(FLOW)/patch2.odb: $(FLOW)/patch2.key
	$(call RUN,patch2) env PATCH_IN=patch PATCH_OUT=patch2 $(OPENROAD) flow/patch.tcl > $(FLOW)/patch2.log
	@grep -E '^patch' $(FLOW)/patch2.log | grep -v '^patch: buffered' | tail -40

# the mend round on the second round's routes: tie cells into the fences
# of their loads, and the clock trees' delay cells trimmed or added against
# the median group arrival, with the touched nets routed again as in the
# patch rounds (flow/mend.tcl)
$(FLOW)/mend.key: FORCE | $(FLOW)/patch2.odb
	$(call key,flow/mend.tcl flow/mend_procs.tcl flow/clock_balance.tcl flow/patch.tcl flow/patch_route.tcl flow/patch_splice.tcl flow/patch_report.tcl flow/patch_procs.tcl flow/eco_procs.tcl flow/route_opens.py flow/extract.tcl $(LATE_LIBRARY) $(FUNC_CONSTRAINTS),,$(FLOW)/patch2.key)

$(FLOW)/mend.odb: $(FLOW)/mend.key
	$(call RUN,mend) env PATCH_IN=patch2 PATCH_OUT=mend PATCH_EDITS=flow/mend.tcl $(OPENROAD) flow/patch.tcl > $(FLOW)/mend.log
	@grep -E '^(patch|clock mend|fences)' $(FLOW)/mend.log | tail -40

$(FLOW)/final.key: FORCE | $(FLOW)/mend.odb
	$(call key,flow/final.tcl $(LIBRARY),,$(FLOW)/mend.key)

$(FLOW)/final.odb: $(FLOW)/final.key
	$(call RUN,final) $(OPENROAD) flow/final.tcl > $(FLOW)/final.log

# GDS
# KLayout finds the views by the paths in its technology file, which are
# made absolute, so that the DEF's own folder does not matter.
$(FLOW)/kit/klayout.lyt: $(FLOW)/setup.key
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $@ \
		--lef-files $(abspath $(FLOW)/kit/sky130_fd_sc_hd.tlef) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(abspath $(wildcard $(FLOW)/kit/sky130_sram_*.lef)) \
		--reference-dir $(abspath $(FLOW))

CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

$(FLOW)/final.gds: $(FLOW)/final.odb $(FLOW)/kit/klayout.lyt
	$(call RUN,gds) klayout -zz -rd design_name=dhanbad_l1d -rd in_def=$(FLOW)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW)/kit/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/gds.log 2>&1
	@grep -ci warn $(FLOW)/gds.log | sed 's/^/gds: warnings /'

flow-setup: $(FLOW)/kit/grade_rules.txt
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
global: $(FLOW)/global.odb
place: $(FLOW)/place.odb
report-place: $(FLOW)/reports/place/done
cts: $(FLOW)/cts.odb
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
eco2: $(FLOW)/eco2.odb
patch: $(FLOW)/patch.odb
patch2: $(FLOW)/patch2.odb
mend: $(FLOW)/mend.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# A failed item passes here only while signoff/pending lists it.
check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan.log || true
	grep -E '^(pass|FAIL|note|check_floorplan)' $(FLOW)/check_floorplan.log || true
	python3 scripts/open_items.py check_floorplan $(FLOW)/check_floorplan.log

# The check must reject a placed database with a macro pushed against the core
# edge, one turned the wrong way, a broken scan chain and a diode of a main-copy
# net in a checker fence.
check-floorplan-bad: $(FLOW)/place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW)/floorplan_bad.log
	if PLACED_DB=$(FLOW)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/floorplan_bad_check.log; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for item in keepout orientation chains fences; do \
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

ci: bench faults check-duplicates check-duplicates-bad check-open-items-bad ci-place signoff-early \
	scan-shift-bad xcheck-bad check-sdc check-sdc-bad check-current-density-bad

test: ci

# open_items must reject an unlisted failure and a log without its summary line
check-open-items-bad:
	for log in tests/cases/open_items_unlisted.log tests/cases/open_items_cut_off.log; do \
		if python3 scripts/open_items.py check_floorplan $$log; then echo "open_items passed $$log"; exit 1; fi; \
	done
	@echo "open_items rejects both bad logs"

# own checks of the final design
#
# Each check is also run once on a bad input that it must reject.

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

scan-shift: $(FLOW)/final.odb
	python3 scripts/scan_shift.py $(FLOW)/final.v $(FLOW)/scan_chains.txt --out build/scan_shift

# the shift check must reject a broken chain, a clock gate that holds the shift
# clock and a macro selected while shifting
scan-shift-bad:
	@mkdir -p build/scan_shift_bad
	for name in broken_chain gate_blocked macro_selected; do \
		if python3 scripts/scan_shift.py tests/cases/scan_shift_$$name.v tests/cases/scan_shift_chains.txt \
			--out build/scan_shift_bad/$$name > build/scan_shift_bad/$$name.log; then \
			echo "scan_shift passed tests/cases/scan_shift_$$name.v"; exit 1; fi; \
	done
	grep -q '^FAIL trace_chain5:' build/scan_shift_bad/broken_chain.log
	grep -q '^FAIL shift_chain5:' build/scan_shift_bad/broken_chain.log
	grep -q '^FAIL shift_chain1:' build/scan_shift_bad/gate_blocked.log
	grep -q '^FAIL macros:' build/scan_shift_bad/macro_selected.log
	@echo "scan_shift rejects the three bad netlists"

# Icarus cannot elaborate the RTL, so only the final netlist is simulated.
xcheck: $(FLOW)/final.odb
	python3 scripts/xcheck.py $(FLOW)/final.v --out build/xcheck

# the X check must reject a core_req_ready register without reset
xcheck-bad:
	@mkdir -p build/xcheck_bad
	if python3 scripts/xcheck.py tests/cases/xcheck_unreset_ready.v --out build/xcheck_bad > build/xcheck_bad/run.log; then \
		echo "xcheck passed tests/cases/xcheck_unreset_ready.v"; exit 1; fi
	grep -q '^FAIL netlist: core_req_ready unknown' build/xcheck_bad/run.log
	@echo "xcheck rejects the unreset core_req_ready"

CHECKS := build/checks
SIGNOFF_RUN := $(SIGNOFF_OUT)/full

.PHONY: check-clock-slew check-clock-skew check-trunks check-sdc check-current-density \
	check-sdc-bad check-clock-slew-bad check-clock-skew-bad check-trunks-bad check-current-density-bad

check-clock-slew: $(FLOW)/final.odb
	DB=$(FLOW)/final.odb SPEF_DIR=$(SIGNOFF_RUN)/parasitics $(OPENROAD) scripts/check_clock_slew.tcl

check-clock-skew: $(FLOW)/final.odb
	DB=$(FLOW)/final.odb SPEF_DIR=$(SIGNOFF_RUN)/parasitics $(OPENROAD) scripts/check_clock_skew.tcl

check-trunks: $(FLOW)/final.odb
	DB=$(FLOW)/final.odb $(OPENROAD) scripts/check_trunks.tcl

check-sdc: $(FLOW)/place.odb
	DB=$(FLOW)/place.odb $(OPENROAD) scripts/check_sdc.tcl

check-current-density: $(FLOW)/final.odb
	openroad -python -exit scripts/check_current_density.py $(FLOW)/final.odb $(FLOW)/kit/sky130_fd_sc_hd.tlef \
		$(SIGNOFF_RUN)/ir/VDD.current.csv $(SIGNOFF_RUN)/ir/VSS.current.csv

# the SDC check must reject a 4% derate
check-sdc-bad: $(FLOW)/place.odb
	mkdir -p $(CHECKS)
	if DB=$(FLOW)/place.odb SDC_FUNC="constraints/func.sdc constraints/dhanbad_l1d.sdc tests/cases/sdc_derate_4pct.sdc" \
		$(OPENROAD) scripts/check_sdc.tcl > $(CHECKS)/sdc_bad.log; then echo "check_sdc passed a 4% derate"; exit 1; fi
	grep -q '^FAIL derate func design/cell/late/clock' $(CHECKS)/sdc_bad.log

# the slew check must reject a clock net behind a weak driver
check-clock-slew-bad: $(FLOW)/cts.odb
	mkdir -p $(CHECKS)
	DB=$(FLOW)/cts.odb PLACE=long CELL=clkbuf_1 OUT=$(CHECKS)/clock_weak.odb $(OPENROAD) tests/cases/clock_swap.tcl
	if DB=$(CHECKS)/clock_weak.odb $(OPENROAD) scripts/check_clock_slew.tcl > $(CHECKS)/clock_slew_bad.log; then \
		echo "check_clock_slew passed a weak driver"; exit 1; fi
	grep -q '^FAIL slew clk_axi func ff_n40C_1v95' $(CHECKS)/clock_slew_bad.log

# the skew check must reject a delayed leaf
check-clock-skew-bad: $(FLOW)/cts.odb
	mkdir -p $(CHECKS)
	DB=$(FLOW)/cts.odb PLACE=leaf CELL=clkdlybuf4s50_2 OUT=$(CHECKS)/clock_delayed.odb $(OPENROAD) tests/cases/clock_swap.tcl
	if DB=$(CHECKS)/clock_delayed.odb $(OPENROAD) scripts/check_clock_skew.tcl > $(CHECKS)/clock_skew_bad.log; then \
		echo "check_clock_skew passed a delayed leaf"; exit 1; fi
	grep -q '^FAIL skew clk_axi func ss_100C_1v60' $(CHECKS)/clock_skew_bad.log

# the trunk check must reject a trunk wire on met2
check-trunks-bad: $(FLOW)/final.odb
	mkdir -p $(CHECKS)
	DB=$(FLOW)/final.odb OUT=$(CHECKS)/trunk_on_met2.odb $(OPENROAD) tests/cases/trunk_on_met2.tcl
	if DB=$(CHECKS)/trunk_on_met2.odb $(OPENROAD) scripts/check_trunks.tcl > $(CHECKS)/trunks_bad.log; then \
		echo "check_trunks passed a met2 trunk"; exit 1; fi
	grep -q '^FAIL trunk .*off met3/met4' $(CHECKS)/trunks_bad.log

# the current check must reject segments over the derated limits
check-current-density-bad: $(FLOW)/place.odb
	mkdir -p $(CHECKS)
	if openroad -python -exit scripts/check_current_density.py $(FLOW)/place.odb $(FLOW)/kit/sky130_fd_sc_hd.tlef \
		tests/cases/current_density_over/VDD.current.csv > $(CHECKS)/current_bad.log; then \
		echo "check_current_density passed segments over the limit"; exit 1; fi
	grep -q '^FAIL VDD met4' $(CHECKS)/current_bad.log
	grep -q '^FAIL VDD via4' $(CHECKS)/current_bad.log

# sign-off
#
# The whole design is rebuilt from the sources to GDS, then the sign-off
# command runs every check in both modes, and the own checks follow. The
# sign-off verdict decides the exit status once the own checks have run.

.PHONY: signoff own-checks check-floorplan-final

check-floorplan-final: $(FLOW)/final.odb
	PLACED_DB=$(FLOW)/final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_final.log || true
	grep -E '^(pass|FAIL|note|check_floorplan)' $(FLOW)/check_floorplan_final.log || true
	python3 scripts/open_items.py check_floorplan $(FLOW)/check_floorplan_final.log check_floorplan_final

own-checks: scan-shift scan-shift-bad xcheck xcheck-bad check-clock-slew check-clock-slew-bad \
	check-clock-skew check-clock-skew-bad check-trunks check-trunks-bad check-sdc check-sdc-bad \
	check-current-density check-current-density-bad check-floorplan-final

signoff: $(FLOW)/final.gds
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) -j 8 --record --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1; echo $$? > $(SIGNOFF_OUT)/full.status
	tail -3 $(SIGNOFF_OUT)/full.log
	$(MAKE) -k own-checks
	exit $$(cat $(SIGNOFF_OUT)/full.status)
