# Metal-only ECO on the spare fabric
#
# A change is built on the release's final database in $(ITP_FLOW), with
# the release's netlist as the old one, from RTL of its own in
# $(ITP_ECO). The release itself is built in full layers (flow/flow.mk).

ECO_TRIAL    := $(ITP_ROOT)/build/eco-trial
ITP_ECO      ?= $(ECO_TRIAL)/eco
ECO_RTL      ?= $(ECO_TRIAL)/rtl
ECO_START    ?= $(ITP_FLOW)/final.odb
ECO_THREADS  ?= 8
# The patch's mode; a change of it rebuilds nothing, so give a change of
# mode a folder of its own (ITP_ECO)
ECO_PATCH_MODE ?= points
ITP_ECO_HASH := $(ITP_ECO)/hash
ITP_METAL    := ITP_FLOW=$(ITP_ECO) ITP_METAL_ONLY=1 ITP_RTL_DIR=$(abspath $(ECO_RTL))
itp_make     := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# The spare gate types, from the full cluster's list
ECO_SPARE_TYPES = $$(sed -n 's/^set tech(spare_full) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | \
  grep -v -e '^[0-9]' -e '^SDF' -e '^ICG' -e '^TIE' | sort -u | tr '\n' ' ')
# How many of each type one full and one logic cluster hold together
ECO_SPARE_COUNTS = $$(sed -n 's/^set tech(spare_\(full\|logic\)) {\(.*\)}$$/\2/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | \
  paste - - | awk '{count[$$1] += $$2} END {for (name in count) printf "%s=%d,", name, count[name]}')
itp_eco_late = cd $(ITP_ROOT) && ITP_SETUP=$(ITP_SETUP) ITP_FLOW=$(ITP_ECO) ITP_THREADS=$(ECO_THREADS) \
  ITP_CLK_PERIOD=$(ITP_CLK_PERIOD) ITP_ECO_START=$(ECO_START) ITP_ECO_PATCH=$(ITP_ECO)/patch/patch.json $(1) \
  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# The stage's sub-make builds in $(ITP_ECO) as its flow folder, and must not
# see these rules a second time
ifneq ($(ITP_METAL_ONLY),1)

define itp_eco_stamp
$(ITP_ECO_HASH)/$(1).sha256: itp-force $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi
endef

.PHONY: eco-synth metal-final spare-mix eco-trial eco-trial-signoff check-eco-too-large check-eco-patch masks \
  check-masks eco-unobserved eco-spares

# The change, synthesized from its own RTL
eco-synth: $(ITP_SETUP)/tech.tcl
	$(itp_make) $(ITP_METAL) synth
$(ITP_ECO)/synth.v: eco-synth ;

# Its patch: the points where the change begins, re-mapped onto the spare
# types and proven
$(eval $(call itp_eco_stamp,patch,$(ITP_FLOW)/synth.v $(ITP_ECO)/synth.v $(ITP_ROOT)/scripts/eco_patch.py $(ITP_SETUP)/tech.tcl))
$(ITP_ECO)/patch/patch.json: $(ITP_ECO_HASH)/patch.sha256
	cd $(ITP_ROOT) && python3 scripts/eco_patch.py --old $(ITP_FLOW)/synth.v --new $(ITP_ECO)/synth.v \
	  $$(sed -n 's/^set tech(libs,\(slow\|macro\)) {\(.*\)}$$/\2/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | sed 's/^/--liberty /') \
	  --spare-types "$(ECO_SPARE_TYPES)" --spare-counts "$(ECO_SPARE_COUNTS)" --mode $(ECO_PATCH_MODE) --out $(ITP_ECO)/patch

# Built from spares on the release's final database, and routed on the
# changed nets alone
$(eval $(call itp_eco_stamp,metal,$(ECO_START) $(ITP_ECO)/patch/patch.json $(ITP_SCRIPTS)/eco_metal.tcl \
  $(ITP_SCRIPTS)/clock_gates.tcl $(ITP_LATE) $(ITP_SDC)))
$(ITP_ECO)/final.odb: $(ITP_ECO_HASH)/metal.sha256
	@mkdir -p $(ITP_ECO)/reports
	rm -f $(ITP_ECO)/reports/eco_metal_round.txt
	$(call itp_eco_late) $(ITP_SCRIPTS)/eco_metal.tcl
	while grep -q "route again" $(ITP_ECO)/reports/eco_metal_round.txt; do \
	  $(call itp_eco_late,ITP_ECO_RESUME=1) $(ITP_SCRIPTS)/eco_metal.tcl || exit 1; \
	done
	grep -q done $(ITP_ECO)/reports/eco_metal_round.txt
$(ITP_ECO)/final.spef $(ITP_ECO)/final.def: $(ITP_ECO)/final.odb ;

# Its GDS and shift-mode report, made in the change's folder
metal-final: $(ITP_ECO)/final.odb
	$(itp_make) $(ITP_METAL) $(ITP_ECO)/final.gds $(ITP_ECO)/reports/final_shift.txt

# The masks that the change makes anew: the layers whose shapes differ
# between the release's GDS and the change's
ECO_MASKS ?= M1-M7,V1-V6
masks: $(ITP_FLOW)/final.gds metal-final
	cd $(ITP_ROOT) && $(PYTHON_EXE) scripts/mask_diff.py $(ITP_FLOW)/final.gds $(ITP_ECO)/final.gds \
	  --allow $(ECO_MASKS) --out $(ITP_ECO)/reports/masks.txt

# The spares that the change took, by type and by cluster
eco-spares:
	cd $(ITP_ROOT) && python3 scripts/eco_spares_used.py $(ITP_ECO)/reports/eco_metal.txt | tee $(ITP_ECO)/reports/spares_used.txt

# The patch cells that only the new registers, outside the scan chains, read
eco-unobserved:
	cd $(ITP_ROOT) && python3 scripts/eco_unobserved.py $(ITP_ECO)/patch/patch.json | tee $(ITP_ECO)/reports/unobserved.txt

# The compare must fail on the release's GDS with one cell moved
check-masks: $(ITP_FLOW)/final.gds
	cd $(ITP_ROOT) && sh tests/cases/mask_diff_moved_cell/run.sh $(ITP_FLOW)/final.gds

# The trial change on the release, from a patched copy of rtl/, signed off
# at the grade with [frozen] against the release's final database. Its
# design file is design.json with the RTL moved to the copy.
# The trial's patch is made endpoint by endpoint, as release 1.3's was. In
# points mode the patch tool met the new netlist inside the contexts' state
# logic and put 120 spare cells on the response-to-state paths, which then
# missed setup at the grade by 111.2 ps.
eco-trial: $(ECO_TRIAL)/rtl/.patched
	$(itp_make) ECO_RTL=$(ECO_TRIAL)/rtl ITP_ECO=$(ECO_TRIAL)/eco ECO_PATCH_MODE=rectify metal-final
	$(itp_make) eco-trial-signoff

$(ECO_TRIAL)/rtl/.patched: $(ITP_RTL) $(ITP_ROOT)/tests/eco_trial/trial.patch
	rm -rf $(ECO_TRIAL)/rtl && mkdir -p $(ECO_TRIAL)
	cp -r $(ITP_RTL_DIR) $(ECO_TRIAL)/rtl
	cd $(ECO_TRIAL) && patch -p1 < $(ITP_ROOT)/tests/eco_trial/trial.patch
	touch $@

$(ECO_TRIAL)/design.json: $(ITP_ROOT)/design.json $(ECO_TRIAL)/rtl/.patched $(ITP_ROOT)/tests/eco_trial/trial_design.py
	cd $(ITP_ROOT) && python3 tests/eco_trial/trial_design.py --rtl $(patsubst $(ITP_ROOT)/%,%,$(ECO_TRIAL))/rtl --out $@

eco-trial-signoff: $(ECO_TRIAL)/design.json
	cd $(ITP_ROOT) && signoff run signoff/itp_1ghz_trial.toml --out build/signoff/trial -j 8 $(SIGNOFF_ARGS)

# A change larger than the fabric near it must stop the stage. Its patch is
# made endpoint by endpoint, as release 1.3's stage made it: in points mode
# the patch tool's full check keeps refuting it (runs/016-release-1.3.1.rst).
ECO_LARGE := $(ITP_ROOT)/build/eco-large
check-eco-too-large:
	rm -rf $(ECO_LARGE) && mkdir -p $(ECO_LARGE)
	cp -r $(ITP_RTL_DIR) $(ECO_LARGE)/rtl
	cd $(ECO_LARGE) && patch -p1 < $(ITP_ROOT)/tests/eco_trial/too_large.patch
	! $(itp_make) ECO_RTL=$(ECO_LARGE)/rtl ITP_ECO=$(ECO_LARGE)/eco ECO_PATCH_MODE=rectify $(ECO_LARGE)/eco/final.odb \
	  > $(ECO_LARGE)/eco.log 2>&1
	grep "STOP: no free spare" $(ECO_LARGE)/eco/reports/eco_metal.txt
	@echo "eco: the change too large stopped the stage"

endif

# The control logic's cones re-mapped onto the spare types, which the
# fabric's mix follows
spare-mix: $(ITP_FLOW)/synth.v $(ITP_SETUP)/tech.tcl
	cd $(ITP_ROOT) && python3 scripts/spare_mix.py --netlist $(ITP_FLOW)/synth.v \
	  $$(sed -n 's/^set tech(libs,slow) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | grep -e _AO_ -e _OA_ -e _SIMPLE_ -e _INVBUF_ | sed 's/^/--liberty /') \
	  $$(sed -n 's/^set tech(libs,slow) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | grep -e _AO_LVT -e _OA_LVT -e _SIMPLE_LVT -e _INVBUF_LVT | sed 's/^/--map-liberty /') \
	  --spare-types "$(ECO_SPARE_TYPES)" \
	  $$(sed -n 's/^set tech(spare_control) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | sed "s/^/--control /") \
	  | tee $(ITP_FLOW)/reports/spare_mix.txt

# The patch cases, each of which must behave
check-eco-patch: $(ITP_SETUP)/tech.tcl
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_small/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_points/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_rectify/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_identical/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_bad_input/run.sh
	cd $(ITP_ROOT) && python3 tests/cases/eco_patch_proofs/run.py
	@echo "eco: every patch case behaved"
