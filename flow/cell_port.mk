# Core reset at the cell port, in simulation

ifndef SIM
include tools/tools.mk
endif

BUILD        ?= build
PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
CELL_MODELS  ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS ?= macros/fakeregfile_128x64.sv

CELL_PORT_RTL     ?= $(RTL_FILES)
CELL_PORT_NETLIST ?= $(BUILD)/pnr/final.v
CELL_PORT_WORK    ?= $(BUILD)/cellport
CELL_PORT_LIMIT_S ?= 600

CELL_PORT_RESET = $(PYTHON) scripts/cell_port_reset.py --cells $(CELL_MODELS) $(addprefix --macro ,$(MACRO_MODELS)) \
                  --bench scripts/cell_port_reset_tb.sv --limit $(CELL_PORT_LIMIT_S)

.PHONY: cell-port-reset cell-port-reset-netlist cell-port-reset-cases

cell-port-reset:
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_RTL_OPTIONS)' --work $(CELL_PORT_WORK)/rtl --expect pass --rtl $(CELL_PORT_RTL)

cell-port-reset-netlist: $(CELL_PORT_NETLIST)
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_NETLIST_OPTIONS)' --work $(CELL_PORT_WORK)/netlist --expect pass \
	  --netlist $(CELL_PORT_NETLIST)

# Bad case
# A0's cell output stage lets the buffered cell out after a core reset that came while the last beat
# was held, so A0's RTL must fail, and in group (a) at least.
cell-port-reset-cases:
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_RTL_OPTIONS)' --work $(CELL_PORT_WORK)/cases_a0 --expect fail --failing a \
	  --rtl $(sort $(wildcard rtl/*.sv))
