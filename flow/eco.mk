# Metal-only ECO on the spare fabric

ITP_ECO      ?= $(ITP_ROOT)/build/eco
ECO_START    ?= $(ITP_FLOW)/final.odb
ECO_THREADS  ?= 8
ECO_SIGNOFF  ?= $(ITP_ROOT)/build/signoff/eco

# The spare gate types, from the full cluster's list
ECO_SPARE_TYPES = $$(sed -n 's/^set tech(spare_full) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | \
  grep -v -e '^[0-9]' -e '^SDF' -e '^ICG' -e '^TIE' | sort -u | tr '\n' ' ')
itp_eco_late = cd $(ITP_ROOT) && ITP_SETUP=$(ITP_SETUP) ITP_FLOW=$(ITP_ECO) ITP_THREADS=$(ECO_THREADS) \
  ITP_ECO_START=$(ECO_START) ITP_ECO_PATCH=$(ITP_ECO)/patch/patch.json $(1) \
  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

.PHONY: spare-mix eco-metal eco-signoff eco-trial check-eco-too-large check-eco-patch

# The control logic's cones re-mapped onto the spare types, which the
# fabric's mix follows
spare-mix: $(ITP_FLOW)/synth.v $(ITP_SETUP)/tech.tcl
	cd $(ITP_ROOT) && python3 scripts/spare_mix.py --netlist $(ITP_FLOW)/synth.v \
	  $$(sed -n 's/^set tech(libs,slow) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | grep -e _AO_ -e _OA_ -e _SIMPLE_ -e _INVBUF_ | sed 's/^/--liberty /') \
	  $$(sed -n 's/^set tech(libs,slow) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | grep -e _AO_LVT -e _OA_LVT -e _SIMPLE_LVT -e _INVBUF_LVT | sed 's/^/--map-liberty /') \
	  --spare-types "$(ECO_SPARE_TYPES)" \
	  $$(sed -n 's/^set tech(spare_control) {\(.*\)}$$/\1/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | sed "s/^/--control /") \
	  | tee $(ITP_FLOW)/reports/spare_mix.txt

# Synthesize the changed RTL, find its patch, build it from spares, route
# the changed nets, then stream and write the views of the result
eco-metal: $(ITP_SETUP)/tech.tcl
	@test -n "$(ECO_RTL)" || { echo "eco: set ECO_RTL to the changed RTL folder"; exit 1; }
	@test -f $(ECO_START) || { echo "eco: no start database $(ECO_START)"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) ITP_FLOW=$(ITP_ECO) ITP_RTL_DIR=$(abspath $(ECO_RTL)) synth
	cd $(ITP_ROOT) && python3 scripts/eco_patch.py --old $(ITP_FLOW)/synth.v --new $(ITP_ECO)/synth.v \
	  $$(sed -n 's/^set tech(libs,\(slow\|macro\)) {\(.*\)}$$/\2/p' $(ITP_SETUP)/tech.tcl | tr ' ' '\n' | sed 's/^/--liberty /') \
	  --spare-types "$(ECO_SPARE_TYPES)" --out $(ITP_ECO)/patch
	@mkdir -p $(ITP_ECO)/reports
	rm -f $(ITP_ECO)/reports/eco_metal_round.txt
	$(call itp_eco_late) $(ITP_SCRIPTS)/eco_metal.tcl
	while grep -q "route again" $(ITP_ECO)/reports/eco_metal_round.txt; do \
	  $(call itp_eco_late,ITP_ECO_RESUME=1) $(ITP_SCRIPTS)/eco_metal.tcl || exit 1; \
	done
	grep -q done $(ITP_ECO)/reports/eco_metal_round.txt
	cd $(ITP_ROOT) && $(PYTHON_EXE) scripts/stream_gds.py --def $(ITP_ECO)/final.def \
	  --out $(ITP_ECO)/final.gds --picture $(ITP_ECO)/reports/final.png
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -o $(ITP_ECO)/final.odb -o $(ITP_ECO)/final.spef ITP_FLOW=$(ITP_ECO) views

# Sign-off of the change against its start, with the frozen base layers
eco-signoff:
	cd $(ITP_ROOT) && signoff run signoff/itp_eco.toml -D flow=$(patsubst $(ITP_ROOT)/%,%,$(ITP_ECO)) \
	  --out $(patsubst $(ITP_ROOT)/%,%,$(ECO_SIGNOFF)) -j 8 $(SIGNOFF_ARGS)

# The trial change, applied in a scratch copy of the RTL
ECO_TRIAL_RTL := $(ITP_ROOT)/build/eco-trial/rtl
eco-trial:
	rm -rf $(dir $(ECO_TRIAL_RTL)) && mkdir -p $(dir $(ECO_TRIAL_RTL))
	cp -r $(ITP_RTL_DIR) $(ECO_TRIAL_RTL)
	cd $(dir $(ECO_TRIAL_RTL)) && patch -p1 < $(ITP_ROOT)/tests/eco_trial/trial.patch
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-metal ECO_RTL=$(ECO_TRIAL_RTL)

# A change larger than the fabric near it must stop the stage
ECO_LARGE := $(ITP_ROOT)/build/eco-large
check-eco-too-large:
	rm -rf $(ECO_LARGE) && mkdir -p $(ECO_LARGE)
	cp -r $(ITP_RTL_DIR) $(ECO_LARGE)/rtl
	cd $(ECO_LARGE) && patch -p1 < $(ITP_ROOT)/tests/eco_trial/too_large.patch
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-metal ECO_RTL=$(ECO_LARGE)/rtl ITP_ECO=$(ECO_LARGE)/eco \
	  > $(ECO_LARGE)/eco.log 2>&1
	grep "STOP: no free spare" $(ECO_LARGE)/eco/reports/eco_metal.txt
	@echo "eco: the change too large stopped the stage"

# The patch cases, each of which must behave
check-eco-patch: $(ITP_SETUP)/tech.tcl
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_small/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_rectify/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_identical/run.sh
	cd $(ITP_ROOT) && sh tests/cases/eco_patch_bad_input/run.sh
	cd $(ITP_ROOT) && python3 tests/cases/eco_patch_proofs/run.py
	@echo "eco: every patch case behaved"
