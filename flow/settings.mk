# Flow settings of the next-fetch predictor

# Design
DESIGN          := next_fetch_predictor
TRACE_MODULE    := trace_domain
RTL_FILES       ?= $(sort $(wildcard rtl/*.v))
SDC_FILE        ?= constraints/next_fetch_predictor.sdc
SDC_MODE        ?= func_on

# Machine
THREADS ?= 8

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_LIST      ?= RVT LVT
VT_TAGS      := $(patsubst %VT,%,$(VT_LIST))
CLOCK_VT     ?= SLVT
CLOCK_TAG    := $(patsubst %VT,%,$(CLOCK_VT))
CELL_LEFS    := $(foreach tag,$(VT_TAGS) $(CLOCK_TAG),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_NAMES  := fakeram_256x128 fakeram_256x64
MACRO_LEFS   := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS   := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
CELL_LIB_STEMS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz \
                  SEQ_%_220123.lib

# Standard-cell Liberty files of one Vt, or of every Vt, at one corner (SS or FF)
vt_libs = $(foreach stem,$(CELL_LIB_STEMS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst _%_,_$(2)VT_$(1)_nldm_,$(stem)))
cell_libs = $(foreach tag,$(VT_TAGS),$(call vt_libs,$(1),$(tag)))

# Synthesis
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
CLOCK_PERIOD_PS ?= 1111
ABC_DRIVER     := BUFx2_ASAP7_75t_R
ABC_LOAD_FF    := 3.9
TIE_HIGH       := TIEHIx1_ASAP7_75t_R H
TIE_LOW        := TIELOx1_ASAP7_75t_R L

# Floorplan: the core outline fixed at RTL freeze, and the utilization and
# aspect targets that the floorplan checks hold it to
CORE_WIDTH       ?= 258.768
CORE_HEIGHT      ?= 129.6
CORE_UTILIZATION ?= 0.54
CORE_ASPECT      ?= 2.0
CORE_MARGIN      ?= 2.16
MACRO_HALO       ?= 2.0
BANK_CHANNEL     ?= 12.0
TRACE_UTILIZATION ?= 0.32
TRACE_TOP_BAND   ?= 8.1

# Routing layers: signals up to M7, M8 and M9 for the supplies only
ROUTE_TOP_LAYER ?= M7

# Power grid
BUMP_PITCH ?= 50.0

# Placement
PLACE_DENSITY    ?= 0.62
PLACE_BINS       ?= 128
TAP_DISTANCE     ?= 25
SETUP_MARGIN_PS  ?= 0
HOLD_MARGIN_PS   ?= 15
# Margins of the slew and capacitance repairs at placement and after the
# tree, in percent, as the routed wires come out longer than the estimate
REPAIR_SLEW_MARGIN ?= 20
REPAIR_CAP_MARGIN  ?= 20

# Finishing: fill of every Vt in the design, since the filler placer needs a
# filler of each implant that the rows hold (DPL-0050 without them), and no
# decap cells, which can break spacing to the routed wires
FILL_CELLS ?= $(foreach tag,$(VT_TAGS) $(CLOCK_TAG),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
