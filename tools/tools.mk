# Tool commands, and the synthesis and equivalence stages

# Tools
SYNTH = gatesyn
PNR   = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM   = poppy sim
EQUIV = eqcheck

empty :=
space := $(empty) $(empty)
comma := ,

MACRO_MASTERS ?= fakeregfile_128x64

# Slow libraries
# The first Vt gives the flops and clock gates, and the register file's view comes last because
# the first library sets the units.
SYNTH_VTS       ?= RVT LVT SLVT
SYNTH_LIB_DIR   ?= $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIB_FILES ?= $(foreach vt,$(SYNTH_VTS),\
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                   $(foreach macro,$(MACRO_MASTERS),$(SYNTH_LIB_DIR)/$(macro).lib)

# Cells that synthesis may not use
# Scan flops come from the layout flow's swap, so only flops with a scan twin are left, and only
# in the first Vt.
vt_tag            = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_$(call vt_tag,$(firstword $(SYNTH_VTS)))
SYNTH_DONT_USE   ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* \
                    $(foreach vt,$(wordlist 2,$(words $(SYNTH_VTS)),$(SYNTH_VTS)),\
                      DFF*_ASAP7_75t_$(call vt_tag,$(vt)) ICG*_ASAP7_75t_$(call vt_tag,$(vt)))

SYNTH_TOP    ?= crq
SYNTH_SDC    ?= constraints/crq_func.sdc
SYNTH_KEEP   ?= *.u_spare *.u_icg
SIGNOFF_DIR  ?= /opt/signoff
MAX_SLVT_PCT ?= 25

SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv

# Content stamps
# A stage reruns when the content of its inputs or settings changes, not their dates. The stamp
# is rewritten only when its sum differs, and make sees that its date stayed.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_SETTINGS = $(SYNTH_TOP) $(SYNTH_VTS) | $(SYNTH_LIB_FILES) | $(SYNTH_DONT_USE) | $(SYNTH_CLOCK_GATE) \
                 | $(SYNTH_KEEP) | $(SYNTH_SDC) | $(shell $(SYNTH) --version 2>&1)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(SIGNOFF_DIR)/sdc.tcl,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/crq.v: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@
	@echo "Synthesis of $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT='$(abspath $(SYNTH_DIR))' THREADS='$(THREADS)' SYNTH_TOP='$(SYNTH_TOP)' \
	SYNTH_LIBS='$(strip $(SYNTH_LIB_FILES))' SYNTH_DONT_USE='$(strip $(SYNTH_DONT_USE))' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_KEEP='$(SYNTH_KEEP)' SYNTH_RTL='$(strip $(RTL_FILES))' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001\|scan_en as test enable" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/crq.v scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $< --top $(SYNTH_TOP) --max-slvt $(MAX_SLVT_PCT) -o $@

synth: $(SYNTH_DIR)/crq.v $(SYNTH_DIR)/cells.txt

# Equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. The scan outputs are taken off both sides, since the
# chains drive them only in the netlist.
EQUIV_NETLIST ?= $(BUILD)/pnr/placed.v
EQUIV_PORTS   ?= scan_out
EQUIV_WALL_S  ?= 3600
EQUIV_SETTINGS = $(SYNTH_TOP) | $(SYNTH_LIB_FILES) | $(EQUIV_PORTS) | $(EQUIV_WALL_S) \
                 | $(shell $(SYNTH) --version 2>&1) | $(shell $(EQUIV) --version 2>&1)

$(EQUIV_DIR)/inputs.sha256: FORCE $(EQUIV_NETLIST) $(SYNTH_DIR)/crq.v
	$(call content_stamp,$(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_DIR)/hints/hints.lec tools/equiv/crq.yaml.in \
	  scripts/remove_ports.py,$(EQUIV_SETTINGS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(SYNTH_DIR)/crq.v
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $@
	@mkdir -p $(EQUIV_DIR)/in
	@echo "Reference of $(SYNTH_TOP), log in $(EQUIV_DIR)/ref.log"
	@$(SYNTH) ref --top $(SYNTH_TOP) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
	  $(foreach port,$(EQUIV_PORTS),--remove-port $(port)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(EQUIV_NETLIST) --top $(SYNTH_TOP) $(foreach port,$(EQUIV_PORTS),--port $(port)) \
	  -o $(EQUIV_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@golden_x=free; \
	if grep -qwE '^(x|undriven|full_case|parallel_case)' $(EQUIV_DIR)/in/ref.findings; then \
	  golden_x=dont_care; echo "The RTL leaves values open, so x in the reference is a don't-care:"; \
	  grep -wE '^(x|undriven|full_case|parallel_case)' $(EQUIV_DIR)/in/ref.findings | head -n 20; \
	fi; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|g" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(SYNTH_LIB_FILES)),'$(lib)'))|" \
	    tools/equiv/crq.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "Equivalence of $(EQUIV_NETLIST) to the RTL, log in $(EQUIV_DIR)/eqcheck.log"
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict\|Found difference\|suspect" eqcheck.out || tail -n 15 eqcheck.out; test $$status -eq 0
	@touch $@

equiv: $(EQUIV_DIR)/passed

# A netlist that must not prove equal to the RTL: the checker must find a difference, not end without an answer
equiv-differs:
	@mkdir -p $(EQUIV_DIR)
	@if $(MAKE) --no-print-directory equiv > $(EQUIV_DIR)/make.log 2>&1; then \
	  echo "FAIL  $(EQUIV_NETLIST) proved equal to the RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/eqcheck.out \
	  || { tail -n 5 $(EQUIV_DIR)/make.log; echo "FAIL  no verdict of difference, see $(EQUIV_DIR)"; exit 1; }
	@echo "$(EQUIV_NETLIST) differs from the RTL, as it must"

# Simulator options of the netlist checks in flow/checks.mk
# Gate netlists run with zero delays, without the cells' timing paths and checks.
CHECK_THREADS       ?= 2
SIM_NETLIST_OPTIONS ?= -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)
SIM_RTL_OPTIONS     ?= --timescale 1ns/1ps --threads $(CHECK_THREADS)
