# Lane partition, OpenROAD-flow-scripts settings (paths from the project root)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hcu_lane
export DESIGN_NICKNAME = hcu_lane

# Sources and constraints
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hcu_lane.json"))["files"]))')
export SDC_FILE = flow/sdc/hcu_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS = build/cells
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export CDL_FILE = $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef

# Restricted Liberty, slow and fast corners, with the banks
ifeq ($(wildcard $(CELLS)/dont_use.txt),)
  $(error $(CELLS)/dont_use.txt is missing: run make cells first)
endif
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export DONT_USE_CELLS = $(shell cat $(CELLS)/dont_use.txt)

# The platform maps with sg13g2_buf_1 and the latch cells, which the restricted
# set removes. Any latch left after synthesis then stops the mapping check.
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
override export LATCH_MAP_FILE =

# Synthesis
# ABC's area script maps for delay against the clock period, and on the lane
# it gave both fewer cells and more slack than the speed script. Adders keep
# the stock Kogge-Stone map.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# Each unit keeps its module, so the physical stages find its cells by
# instance name. Synchronizers, clock gates, stage registers and the
# arithmetic blocks dissolve into their unit. The front end names every
# module after its instance.
export SYNTH_KEEP_MODULES = \
  link_fifo$$hcu_lane.u_fifo \
  hit_decode$$hcu_lane.u_decode \
  epoch_tracker$$hcu_lane.u_epoch \
  lane_ctrl$$hcu_lane.u_ctrl \
  coef_banks$$hcu_lane.u_banks \
  sram_sp_512x64$$hcu_lane.u_banks.u_bank0 \
  sram_sp_512x64$$hcu_lane.u_banks.u_bank1 \
  sram_sp_512x64$$hcu_lane.u_banks.u_bank2 \
  sram_sp_512x64$$hcu_lane.u_banks.u_bank3 \
  energy_unit$$hcu_lane.u_energy \
  walk_unit$$hcu_lane.u_walk \
  lane_bist$$hcu_lane.u_bist

# No other module is kept by its size
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
